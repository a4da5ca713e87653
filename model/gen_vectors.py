import argparse
import os
import sys
import zlib

import numpy as np

import channel
import chdec_model
import hexfile
import viterbi_decoder
from stream import (MODE_UNDEFINED, VITERBI_TAIL_BITING, VITERBI_TERMINATED, Beat, Config,
                    pack_llr_beats, unpack_status)

SEED = 36212
VITERBI_EBN0 = 3.0


def turbo_ebn0(k, iterations):
    """Eb/N0 in dB at which most codewords of this size and cap decode.

    One iteration needs more, because both of its half-iterations start every window and segment
    from equal metrics.
    """
    if iterations == 1:
        return 5.0
    if k <= 128:
        return 3.0
    return 1.5


class Scenario:
    """Blocks of one vector file pair, with a seed of its own."""

    def __init__(self, name, window):
        self.name = name
        self.window = window
        self.rng = np.random.default_rng(SEED + zlib.crc32(name.encode()))
        self.beats = []
        self.next_tag = 0

    def tag(self, tag):
        if tag is None:
            tag = self.next_tag
        self.next_tag = (tag + 1) % 256
        return tag

    def add(self, block):
        self.beats += block.beats
        return block

    def turbo_config(self, k, tag=None, **fields):
        return channel.turbo_config(k, tag=self.tag(tag), **fields)

    def turbo(self, k, ebn0=None, noise=False, junk=False, tag=None, **fields):
        config = self.turbo_config(k, tag=tag, **fields)
        if ebn0 is None:
            ebn0 = turbo_ebn0(k, config.iterations)
        if junk:
            config.spare = int(self.rng.integers(0, 8))
        if noise:
            return self.add(channel.turbo_noise_block(config, self.rng, junk))
        return self.add(channel.turbo_block(config, ebn0, self.rng, junk))

    def viterbi(self, mode, length, ebn0=VITERBI_EBN0, junk=False, tag=None, **fields):
        config = Config(mode=mode, length=length, tag=self.tag(tag), **fields)
        if junk:
            # fields that Viterbi blocks do not use, and never checked
            config.f1 = int(self.rng.integers(0, 1 << 13))
            config.f2 = int(self.rng.integers(0, 1 << 13))
            config.iterations = int(self.rng.integers(0, 16))
            config.early_stop = int(self.rng.integers(0, 2))
            config.filler = int(self.rng.integers(0, 64))
            config.spare = int(self.rng.integers(0, 8))
        return self.add(channel.viterbi_block(config, ebn0, self.rng, junk))

    def viterbi_llr(self, mode, llr, tag=None, **fields):
        """A Viterbi block of given LLRs, shape (3, L)."""
        config = Config(mode=mode, length=llr.shape[1], tag=self.tag(tag), **fields)
        beats = [Beat(config.pack(), user=1)] + [Beat(word) for word in pack_llr_beats(*llr)]
        beats[-1].last = 1
        self.beats += beats

    def config_only(self, config, data_beats=2, last_on_config=False):
        """A configuration beat and some LLR beats, for blocks that are rejected."""
        config.tag = self.tag(None)
        self.beats.append(Beat(config.pack(), user=1, last=int(last_on_config)))
        self.stray(data_beats)

    def stray(self, count):
        for n in range(count):
            data = int(self.rng.integers(0, 1 << 63)) << 1 | int(self.rng.integers(0, 2))
            self.beats.append(Beat(data, last=int(n == count - 1)))

    def search(self, make, wanted, tries=50):
        """First candidate block whose decoding alone gives wanted(record)."""
        for _ in range(tries):
            block = make()
            cluster = chdec_model.Cluster(self.window)
            cluster.run(block.beats)
            if wanted(cluster.blocks[-1]):
                return self.add(block)
        raise RuntimeError(f"{self.name}: no block found in {tries} tries")


# SCENARIOS
def workload(s):
    for tag in range(4):
        s.turbo(6144, noise=True, iterations=3, early_stop=0, tag=tag)


def first_block(s):
    s.turbo(1024, iterations=3)
    s.turbo(6144, iterations=3)
    s.turbo(1024, iterations=3)


def sizes(s):
    s.turbo(40, iterations=1, crc_b=0, junk=True)
    s.turbo(56, iterations=2, crc_b=1, early_stop=1, filler=16, junk=True)
    s.turbo(320, iterations=3, crc_b=0, early_stop=1)
    s.turbo(512, iterations=4, crc_b=1, early_stop=0, junk=True)
    s.turbo(1024, iterations=2, crc_b=1, early_stop=1)
    s.turbo(6144, iterations=1, crc_b=0, early_stop=0)

    # An odd filler count starts the output in the middle of a group of four decisions.
    s.turbo(104, iterations=2, crc_b=0, early_stop=1, filler=13)


def early_stop(s):
    def stops_at_3(record):
        return record.stopped and record.half_iterations == 3 and record.crc_ok

    def passes_last_only(record):
        return (not record.stopped and record.crc_ok and record.checks
                and not any(passed for _, passed in record.checks))

    tag = s.next_tag
    s.search(lambda: channel.turbo_block(s.turbo_config(6144, tag=tag, iterations=3, early_stop=1),
                                         4.0, s.rng), stops_at_3)
    s.turbo(1024, ebn0=2.5, iterations=2, early_stop=1)
    tag = s.next_tag
    s.search(lambda: channel.turbo_block(s.turbo_config(512, tag=tag, iterations=3, early_stop=1),
                                         0.9, s.rng), passes_last_only)
    s.turbo(512, ebn0=2.5, iterations=2, early_stop=1)
    s.turbo(512, noise=True, iterations=2, early_stop=1)


def viterbi(s):
    for length in (16, 17, 40, 127, 128):
        s.viterbi(VITERBI_TAIL_BITING, length, junk=length % 2 == 1)
        s.viterbi(VITERBI_TERMINATED, length, crc_b=1, junk=length % 2 == 0)

    # Deep noise, one block a core, so that every metric and tie decides some output bit.
    for mode, length in ((VITERBI_TAIL_BITING, 128), (VITERBI_TERMINATED, 96), (VITERBI_TAIL_BITING, 64),
                         (VITERBI_TERMINATED, 128)):
        s.viterbi(mode, length, ebn0=-3.0)

    # All-zero codeword whose last step alone leans to 1. A traceback from the best final state
    # decodes the last bit as 1.
    llr = np.full((3, 40), 8, dtype=np.int64)
    llr[:, -1] = -1
    s.viterbi_llr(VITERBI_TAIL_BITING, llr)

    # Noise blocks for cores 3 and 0 whose best final state lies deep in the start search's tree, so
    # that a wrong step of that search changes the bits.
    for _ in range(2):
        s.viterbi_llr(VITERBI_TAIL_BITING, start_search_llr(s.rng, 24))


def start_search_llr(rng, length, tries=2000):
    """Tail-biting LLRs whose best final state is 40 or 41, and whose first trace from 0 to 3, 42 or 43
    would end in another state than the trace from the best state."""
    for _ in range(tries):
        llr = channel.random_llr((3, length), rng)
        metrics = viterbi_decoder.branch_metrics(llr)
        start_metric = np.zeros(viterbi_decoder.STATES, dtype=np.int64)
        metric, _ = viterbi_decoder.run_pass(start_metric, metrics, "search")
        metric, decisions = viterbi_decoder.run_pass(metric, metrics, "search")
        best = int(np.argmax(metric))
        if best not in (40, 41):
            continue
        _, start = viterbi_decoder.traceback(decisions, best)
        if all(viterbi_decoder.traceback(decisions, other)[1] != start for other in (0, 1, 2, 3, 42, 43)):
            return llr
    raise RuntimeError(f"no start search block found in {tries} tries")


def mixed(s):
    s.turbo(6144, iterations=1)
    s.viterbi(VITERBI_TAIL_BITING, 128)
    s.viterbi(VITERBI_TERMINATED, 128)
    s.viterbi(VITERBI_TAIL_BITING, 64)
    s.viterbi(VITERBI_TERMINATED, 40)
    s.turbo(6144, iterations=1)
    s.turbo(40, iterations=2)


def viterbi_queue(s):
    s.turbo(6144, iterations=1)
    for _ in range(4):
        s.viterbi(VITERBI_TAIL_BITING, 128)


def malformed(s):
    def good():
        s.turbo(40, iterations=2)

    s.stray(3)
    bad_configs = [
        Config(mode=MODE_UNDEFINED, length=40, f1=3, f2=10, iterations=1),
        Config(mode=0, length=520, f1=3, f2=10, iterations=1),
        Config(mode=0, length=6208, f1=3, f2=10, iterations=1),
        Config(mode=VITERBI_TAIL_BITING, length=15),
        Config(mode=VITERBI_TERMINATED, length=129),
        Config(mode=0, length=40, f1=4, f2=10, iterations=1),
        Config(mode=0, length=40, f1=3, f2=11, iterations=1),
        Config(mode=0, length=40, f1=41, f2=10, iterations=1),
        Config(mode=0, length=40, f1=3, f2=40, iterations=1),
        Config(mode=0, length=40, f1=3, f2=10, iterations=0),
        Config(mode=0, length=40, f1=3, f2=10, iterations=9),
        Config(mode=0, length=40, f1=3, f2=10, iterations=1, filler=40),
    ]
    for config in bad_configs:
        s.config_only(config)
        good()

    # configuration beat with tlast
    s.config_only(channel.turbo_config(40, iterations=1), data_beats=0, last_on_config=True)
    good()

    # early tlast, then the rest of the block
    block = channel.turbo_block(s.turbo_config(40, iterations=1), 3.0, s.rng)
    block.beats[4].last = 1
    s.add(block)
    good()

    # missing tlast, then beats up to a late tlast
    block = channel.turbo_block(s.turbo_config(40, iterations=1), 3.0, s.rng)
    block.beats[-1].last = 0
    s.add(block)
    s.stray(2)
    good()

    # configuration beat inside a block; the new block is good
    block = channel.turbo_block(s.turbo_config(40, iterations=1), 3.0, s.rng)
    block.beats = block.beats[:5]
    s.add(block)
    good()
    s.stray(2)


def iteration_cap(s):
    def decodes(record):
        return record.error == 0 and record.crc_ok

    def stops_at(half_iteration):
        return lambda record: record.stopped and record.half_iterations == half_iteration and record.crc_ok

    def stops_late(record):
        return record.stopped and record.half_iterations >= 11 and record.crc_ok

    # A decodes. B, same K and polynomial with cap 0, is rejected and must not send A's bits.
    tag = s.next_tag
    s.search(lambda: channel.turbo_block(s.turbo_config(6144, tag=tag, iterations=2, crc_b=1), 1.5,
                                         s.rng), decodes)
    s.turbo(6144, iterations=0, crc_b=1)

    # failing blocks back to back, the last two without LLR beats
    s.turbo(6144, iterations=9, crc_b=1)
    s.config_only(Config(mode=MODE_UNDEFINED, length=40), data_beats=0)
    s.config_only(channel.turbo_config(40, iterations=0, crc_b=1), data_beats=0)

    # first CRC pass in a late natural half-iteration
    tag = s.next_tag
    s.search(lambda: channel.turbo_block(s.turbo_config(1024, tag=tag, iterations=8, early_stop=1, crc_b=1),
                                         0.7, s.rng), stops_late)
    tag = s.next_tag
    s.search(lambda: channel.turbo_block(s.turbo_config(512, tag=tag, iterations=4, early_stop=1), 0.8,
                                         s.rng), stops_at(7))


def mbist_race(s):
    s.turbo(40, iterations=1)


def mbist_noise(s):
    s.turbo(512, noise=True, iterations=2, early_stop=1)


def reset_after(s):
    s.turbo(40, iterations=2)
    s.viterbi(VITERBI_TERMINATED, 16)


SCENARIOS = {
    "workload": workload,
    "first_block": first_block,
    "sizes": sizes,
    "early_stop": early_stop,
    "viterbi": viterbi,
    "mixed": mixed,
    "viterbi_queue": viterbi_queue,
    "malformed": malformed,
    "iteration_cap": iteration_cap,
    "mbist_race": mbist_race,
    "mbist_noise": mbist_noise,
    "reset_after": reset_after,
}


def generate(name, directory, window):
    scenario = Scenario(name, window)
    SCENARIOS[name](scenario)
    cluster = chdec_model.Cluster(window)
    words = cluster.run(scenario.beats)
    hexfile.write_beats(os.path.join(directory, f"{name}_in.hex"), scenario.beats)
    hexfile.write_words(os.path.join(directory, f"{name}_out.hex"), words)
    print(f"{name}: {len(scenario.beats)} beats, {len(words)} words, {len(cluster.blocks)} blocks")
    for index, record in enumerate(cluster.blocks):
        status = unpack_status(record.words[-1].data)
        config = record.config
        print(f"  {index:3d} mode {config.mode} length {config.length:5d} tag {status['tag']:3d} "
              f"error {status['code']} crc_ok {status['crc_ok']} stopped {status['stopped']} "
              f"half_iterations {status['half_iterations']:2d} core {status['core']} "
              f"words {len(record.words)}")
    return cluster


def main():
    parser = argparse.ArgumentParser(
        description="Write the testbench's stimulus and expected output files, NAME_in.hex and "
                    "NAME_out.hex, for each scenario.")
    parser.add_argument("names", nargs="*", help=f"scenarios (default all): {' '.join(SCENARIOS)}")
    parser.add_argument("--out", default=os.path.join(chdec_model.REPOSITORY, "tb", "vectors"))
    parser.add_argument("--window", type=int, help="override WINDOW of rtl/chdec_pkg.sv")
    args = parser.parse_args()

    names = args.names or list(SCENARIOS)
    unknown = [name for name in names if name not in SCENARIOS]
    if unknown:
        parser.error(f"unknown scenario {' '.join(unknown)}")
    os.makedirs(args.out, exist_ok=True)
    for name in names:
        generate(name, args.out, args.window)
    return 0


if __name__ == "__main__":
    sys.exit(main())
