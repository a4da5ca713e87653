import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402
import hexfile  # noqa: E402
import numpy as np  # noqa: E402
import qpp  # noqa: E402
from stream import VITERBI_TAIL_BITING, VITERBI_TERMINATED, Config  # noqa: E402

# VECTOR RECORDS
# One line each, eight hex fields: opcode, then up to seven values.
OP_BLOCK = 1     # segment length S
OP_LLR = 2       # core, word, value
OP_HI = 3        # half-iteration, order, termination metric of the order
OP_READ = 5      # core, step, ext even, sys even, ext odd, sys odd
OP_WRITE = 6     # core, n, step, packed {ext, sys, hd} odd then even
OP_EAST = 7      # core, metric
OP_WEST = 8      # core, metric
OP_SAVED = 9     # core, window, metric
OP_RUN = 10
OP_VIT_BLOCK = 11  # core, tail-biting, L, cycles before seq_tb_allow
OP_DECISION = 12   # step, bit
OP_VIT_RUN = 13
OP_BIST_CHECK = 14
OP_END = 15

ORDERS = {"natural": 0, "interleaved": 1}


def contention_free_pair(k):
    """A QPP pair for K that is a contention-free permutation over four cores."""
    if k in qpp.TABLE:
        return qpp.TABLE[k]
    for f2 in range(2, k, 2):
        for f1 in range(1, k, 2):
            if qpp.is_permutation(k, f1, f2) and qpp.is_contention_free(k, f1, f2):
                return f1, f2
    raise SystemExit(f"no contention-free QPP pair for K={k}")


def run_trace(case, out_dir, window):
    name, k, options = case
    path = os.path.join(out_dir, f"{name}.trace")
    f1, f2 = contention_free_pair(k)
    command = [sys.executable, os.path.join(ROOT, "model", "trace.py"), "--k", str(k),
               "--f1", str(f1), "--f2", str(f2), "-o", path] + options
    if window:
        command += ["--window", str(window)]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return path


def run_viterbi(case, out_dir, lines):
    """Viterbi block in one core: LLR words from the block's beats, decisions from the trace."""
    name, spec, options = case
    core, mode, length, allow_delay = spec.split("-")
    tail_biting = mode == "tb"
    config = Config(mode=VITERBI_TAIL_BITING if tail_biting else VITERBI_TERMINATED,
                    length=int(length))
    seed = int(options[0]) if options else 1
    block = channel.viterbi_block(config, 2.0, np.random.default_rng(seed))
    beats_path = os.path.join(out_dir, f"{name}_in.hex")
    hexfile.write_beats(beats_path, block.beats)
    path = os.path.join(out_dir, f"{name}.trace")
    command = [sys.executable, os.path.join(ROOT, "model", "trace.py"), "--input", beats_path,
               "-o", path]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)

    lines.append((OP_VIT_BLOCK, int(core), int(tail_biting), int(length), int(allow_delay)))
    for word, beat in enumerate(block.beats[1:]):
        lines.append((OP_LLR, int(core), word, beat.data))
    decisions = 0
    with open(path) as f:
        for text in f:
            field = text.split()
            if field and field[0] == "dec":
                step, bit = int(field[2]), int(field[5])
                if field[3] != ("odd" if step % 2 else "even") or int(field[4]) != step // 2:
                    raise SystemExit(f"{path}: unexpected decision record: {text.strip()}")
                lines.append((OP_DECISION, step, bit))
                decisions += 1
    expected = int(length) if tail_biting else int(length) - 6
    if decisions != expected:
        raise SystemExit(f"{path}: {decisions} decisions, expected {expected}")
    lines.append((OP_VIT_RUN,))


def signed_field(value, bits):
    return int(value) & ((1 << bits) - 1)


def convert(path, lines):
    term = {}
    hi = None
    counts = {"block": 0, "hi": 0, "wr": 0}
    with open(path) as f:
        for text in f:
            field = text.split()
            if not field:
                continue
            key = field[0]
            if key == "block":
                if field[1] != "turbo":
                    raise SystemExit(f"{path}: only turbo blocks are traced here: {text.strip()}")
                segment = int(field[field.index("S") + 1])
                lines.append((OP_BLOCK, segment))
                counts["block"] += 1
            elif key == "term":
                term[ORDERS[field[1]]] = int(field[2], 16)
            elif key == "llr":
                lines.append((OP_LLR, int(field[1]), int(field[2]), int(field[3], 16)))
            elif key == "hi":
                if hi is not None:
                    lines.append((OP_RUN,))
                hi = int(field[1])
                order = ORDERS[field[2]]
                lines.append((OP_HI, hi, order, term[order]))
                counts["hi"] += 1
            elif key == "rd":
                core, step = int(field[2]), int(field[3])
                values = [signed_field(field[4], 6), signed_field(field[5], 5),
                          signed_field(field[6], 6), signed_field(field[7], 5)]
                lines.append((OP_READ, core, step, *values))
            elif key == "wr":
                core, n, step = int(field[2]), int(field[3]), int(field[4])
                lines.append((OP_WRITE, core, n, step, pack_write(field[5:11])))
                counts["wr"] += 1
            elif key == "east":
                lines.append((OP_EAST, int(field[2]), int(field[3], 16)))
            elif key == "west":
                lines.append((OP_WEST, int(field[2]), int(field[3], 16)))
            elif key == "saved":
                lines.append((OP_SAVED, int(field[2]), int(field[3]), int(field[4], 16)))
            elif key == "conflict":
                raise SystemExit(f"{path}: QPP conflict, pick another pair")
            elif key in ("index", "qpp", "core", "alpha_start", "beta_start", "crc", "end", "out",
                         "fm", "bm", "app"):
                continue
            else:
                raise SystemExit(f"{path}: unknown record: {text.strip()}")
    if hi is not None:
        lines.append((OP_RUN,))
    if counts["block"] != 1 or counts["hi"] == 0 or counts["wr"] == 0:
        raise SystemExit(f"{path}: incomplete trace {counts}")


def pack_write(values):
    """{ext_odd, sys_odd, hd_odd, ext_even, sys_even, hd_even} as 6 + 5 + 1 bits each."""
    ext_e, sys_e, hd_e, ext_o, sys_o, hd_o = (int(v) for v in values)
    even = signed_field(ext_e, 6) << 6 | signed_field(sys_e, 5) << 1 | hd_e
    odd = signed_field(ext_o, 6) << 6 | signed_field(sys_o, 5) << 1 | hd_o
    return odd << 12 | even


def main():
    parser = argparse.ArgumentParser(description="Turn model traces into unit bench vectors.")
    parser.add_argument("output")
    parser.add_argument("--case", action="append", required=True,
                        help="NAME:K[:model options separated by commas], "
                             "NAME:CORE-tb|term-L-ALLOW_DELAY[:seed] for Viterbi, or bist_check")
    parser.add_argument("--window", type=int, help="WINDOW other than the package's")
    args = parser.parse_args()

    out_dir = os.path.dirname(os.path.abspath(args.output))
    lines = []
    for spec in args.case:
        if spec == "bist_check":
            lines.append((OP_BIST_CHECK,))
            continue
        parts = spec.split(":")
        options = parts[2].split(",") if len(parts) > 2 and parts[2] else []
        if "-" in parts[1]:
            run_viterbi((parts[0], parts[1], options), out_dir, lines)
            continue
        case = (parts[0], int(parts[1]), options)
        convert(run_trace(case, out_dir, args.window), lines)
    lines.append((OP_END,))

    with open(args.output, "w") as f:
        for record in lines:
            values = list(record) + [0] * (8 - len(record))
            f.write(" ".join(f"{v:x}" for v in values) + "\n")
    print(f"{args.output}: {len(args.case)} cases, {len(lines)} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
