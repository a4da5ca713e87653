import argparse
import os
import sys

import numpy as np

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import channel  # noqa: E402
import encoders  # noqa: E402
import viterbi_decoder  # noqa: E402
from stream import pack_llr_beats  # noqa: E402

RECORD_WORDS = 256
LLR_BASE = 1
DECISION_BASE = 64
SURVIVOR_BASE = 128

TAIL_BITING = 1
TERMINATED = 2

# DECISION PERMISSION PATTERNS (bench side)
ALLOW_ALWAYS = 0
ALLOW_LATE = 1
ALLOW_RANDOM = 2
ALLOW_RESET = 3


def reference(llr, tail_biting):
    lines = []
    bits = viterbi_decoder.decode(llr, tail_biting, lines.append)
    survivors = {}
    start = None
    for line in lines:
        fields = line.split()
        if fields[0] == "surv":
            survivors[(int(fields[2]), int(fields[3]))] = int(fields[4], 16)
        elif fields[0] == "traceback":
            start = int(fields[2])
    last = 2 if tail_biting else 1
    steps = llr.shape[1]
    return bits, [survivors[(last, k)] for k in range(steps)], start


def block_llr(kind, mode, length, rng):
    tail_biting = mode == TAIL_BITING
    outputs = 3 if tail_biting else 2
    llr = channel.random_llr((3, length), rng)
    if kind == "clean" or kind.startswith("noisy"):
        count = length if tail_biting else length - 6
        info = rng.integers(0, 2, count)
        code = encoders.convolutional(info, tail_biting)
        ebn0 = None if kind == "clean" else float(kind.split("_")[1])
        llr[:outputs] = channel.quantise(code, ebn0, 1.0 / outputs, rng)
        return llr, info
    if kind == "last_step_flipped":
        # All-zero codeword at +8, the last step's code bits at -1. Traced back from the best final
        # metric alone, the last bit would come out 1.
        llr[:outputs] = 8
        llr[:outputs, -1] = -1
        return llr, np.zeros(length, dtype=np.int64)
    if kind == "zero":
        llr[:outputs] = 0
    elif kind == "sparse":
        llr[:outputs] = rng.integers(-1, 2, (outputs, length))
    elif kind == "extreme":
        llr[:outputs] = np.where(rng.integers(0, 2, (outputs, length)) == 1, -16, 15)
    return llr, None


def record(mode, length, kind, allow, rng):
    tail_biting = mode == TAIL_BITING
    llr, info = block_llr(kind, mode, length, rng)
    bits, survivors, start = reference(llr, tail_biting)
    if kind in ("clean", "last_step_flipped") and not np.array_equal(bits, info):
        raise AssertionError(f"reference fails a {kind} block: mode {mode} L {length}")

    # slots beyond step L - 1 and output 2 of a terminated block carry junk
    count = -(-length // 4)
    padded = np.concatenate([llr, channel.random_llr((3, 4 * count - length), rng)], axis=1)
    words = pack_llr_beats(padded[0], padded[1], padded[2], rng.integers(0, 16, count))

    out = [0] * RECORD_WORDS
    out[0] = mode | length << 8 | allow << 16 | start << 24 | len(bits) << 32
    for n, word in enumerate(words):
        out[LLR_BASE + n] = word
    for k, bit in enumerate(bits):
        out[DECISION_BASE + k // 64] |= int(bit) << (k % 64)
    for k, word in enumerate(survivors):
        out[SURVIVOR_BASE + k] = word
    return out, f"{'tail_biting' if tail_biting else 'terminated'} L {length} {kind} allow {allow}"


def main():
    parser = argparse.ArgumentParser(description="Write the Viterbi unit bench's cases.")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    plan = []
    for mode in (TAIL_BITING, TERMINATED):
        for length in (16, 17, 40, 127, 128):
            plan.append((mode, length, "clean", ALLOW_ALWAYS))
            plan.append((mode, length, "noisy_2.0", ALLOW_RANDOM))
            plan.append((mode, length, "noisy_0.0", ALLOW_LATE))
            plan.append((mode, length, "noise", ALLOW_ALWAYS))
        plan.append((mode, 128, "extreme", ALLOW_RANDOM))
        plan.append((mode, 40, "zero", ALLOW_ALWAYS))
        plan.append((mode, 33, "sparse", ALLOW_ALWAYS))
        plan.append((mode, 128, "sparse", ALLOW_LATE))
        plan.append((mode, 64, "noise", ALLOW_RESET))
        for length in rng.integers(16, 129, 4):
            plan.append((mode, int(length), "noisy_1.0", int(rng.integers(0, 3))))
    plan.append((TAIL_BITING, 40, "last_step_flipped", ALLOW_ALWAYS))
    plan.append((TAIL_BITING, 128, "last_step_flipped", ALLOW_RANDOM))

    records = []
    with open(args.output + ".txt", "w") as names:
        for number, (mode, length, kind, allow) in enumerate(plan):
            out, name = record(mode, length, kind, allow, rng)
            records.extend(out)
            names.write(f"{number} {name}\n")

    with open(args.output, "w") as f:
        f.write(f"{len(plan):016x}\n")
        for word in records:
            f.write(f"{word:016x}\n")
    print(f"{len(plan)} cases, largest path metric spread {viterbi_decoder.BOUND.largest}")


if __name__ == "__main__":
    main()
