import argparse
import os
import re
import sys
from dataclasses import dataclass, field

import numpy as np

import crc24
import hexfile
import qpp
import turbo_decoder
import viterbi_decoder
from stream import (MODE_UNDEFINED, TURBO, VITERBI_TAIL_BITING, Config, Word, pack_bits,
                    status_word, unpack_llr_beats, unpack_tail)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(REPOSITORY, "rtl", "chdec_pkg.sv")

# ERROR CODES OF THE STATUS WORD
CODE_MODE = 1
CODE_LENGTH = 2
CODE_FIELD = 3
CODE_CONFIG_INSIDE = 4
CODE_EARLY_LAST = 5
CODE_MISSING_LAST = 6
CODE_CONFLICT = 7


def package_window(path=PACKAGE):
    with open(path) as f:
        text = f.read()
    match = re.search(r"localparam\s+int\s+WINDOW\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{path}: no localparam WINDOW")
    return int(match.group(1))


def check_config(config):
    if config.mode == MODE_UNDEFINED:
        return CODE_MODE
    if config.mode == TURBO:
        k = config.length
        if not qpp.is_lte_size(k):
            return CODE_LENGTH
        if (config.f1 % 2 == 0 or config.f1 >= k or config.f2 % 2 == 1 or config.f2 >= k
                or not 1 <= config.iterations <= 8 or config.filler >= k):
            return CODE_FIELD
        return 0
    if not 16 <= config.length <= 128:
        return CODE_LENGTH
    return 0


def beats_expected(config):
    if config.mode == TURBO:
        return config.length // 4 + 1
    return -(-config.length // 4)


@dataclass
class BlockRecord:
    config: Config
    error: int = 0
    core: int = 0
    bits: np.ndarray = None
    half_iterations: int = 0
    stopped: bool = False
    crc_ok: bool = False
    checks: list = field(default_factory=list)
    words: list = field(default_factory=list)


class Cluster:

    def __init__(self, window=None, trace=None, metrics=False, traced_blocks=None):
        self.window = package_window() if window is None else window
        self.trace = trace
        self.metrics = metrics
        self.traced_blocks = traced_blocks
        self.reset()

    def reset(self):
        self.next_core = 0
        self.blocks = []
        self.output = []
        self.open = None
        self.beats = []

    def tracing(self):
        index = len(self.blocks) - 1
        return self.trace is not None and (self.traced_blocks is None or index in self.traced_blocks)

    def emit(self, text):
        if self.tracing():
            self.trace(text)

    def decoder_trace(self):
        return self.trace if self.tracing() else None

    # INPUT STREAM
    def run(self, beats):
        for beat in beats:
            self.accept(beat)
        return self.output

    def accept(self, beat):
        if beat.user:
            if self.open is not None:
                self.finish(self.open, CODE_CONFIG_INSIDE)
            self.configure(beat)
            return
        if self.open is None:
            return
        self.beats.append(beat.data)
        expected = beats_expected(self.open.config)
        if len(self.beats) < expected:
            if beat.last:
                self.finish(self.open, CODE_EARLY_LAST)
            return
        if beat.last:
            self.decode(self.open)
        else:
            self.finish(self.open, CODE_MISSING_LAST)

    def configure(self, beat):
        config = Config.unpack(beat.data)
        record = BlockRecord(config)
        self.blocks.append(record)
        self.emit(f"index {len(self.blocks) - 1} config {beat.data:016x} last {beat.last}")
        code = check_config(config)
        if code == 0 and beat.last:
            code = CODE_EARLY_LAST
        if code:
            self.finish(record, code)
            return
        if config.mode != TURBO:
            record.core = self.next_core
            self.next_core = (self.next_core + 1) % qpp.CORES
        self.open = record
        self.beats = []

    # BLOCK END
    def finish(self, record, code):
        record.error = code
        self.emit(f"end {len(self.blocks) - 1} error {code}")
        self.send(record, status_word(record.config.tag, error=1, code=code, mode=record.config.mode))
        self.open = None

    def send(self, record, status, data=()):
        for value in data:
            word = Word(value)
            record.words.append(word)
            self.output.append(word)
        word = Word(status, user=1, last=1)
        record.words.append(word)
        self.output.append(word)
        for word in record.words:
            self.emit(f"out {word.user} {word.last} {word.data:08x}")

    def decode(self, record):
        config = record.config
        self.open = None
        if config.mode == TURBO:
            k = config.length
            llr = unpack_llr_beats(self.beats[:-1], k)
            tail = unpack_tail(self.beats[-1])
            decoder = turbo_decoder.TurboDecoder(config, llr[0], llr[1], llr[2], tail, self.window,
                                                 self.decoder_trace(), self.metrics)
            result = decoder.run()
            record.checks = decoder.checks
            if result.error:
                self.finish(record, result.error)
                return
            record.bits = result.decisions[config.filler:]
            record.half_iterations = result.half_iterations
            record.stopped = result.stopped
        else:
            tail_biting = config.mode == VITERBI_TAIL_BITING
            llr = unpack_llr_beats(self.beats, config.length)
            self.emit(f"block viterbi {'tail_biting' if tail_biting else 'terminated'} "
                      f"L {config.length} core {record.core} crc_b {config.crc_b} tag {config.tag}")
            record.bits = viterbi_decoder.decode(llr, tail_biting, self.decoder_trace(), record.core)
        record.crc_ok = crc24.check(record.bits, config.crc_b)
        status = status_word(config.tag, crc_ok=int(record.crc_ok), stopped=int(record.stopped),
                             half_iterations=record.half_iterations, mode=config.mode,
                             core=record.core)
        self.emit(f"end {len(self.blocks) - 1} error 0 half_iterations {record.half_iterations} "
                  f"stopped {int(record.stopped)} crc_ok {int(record.crc_ok)}")
        self.send(record, status, pack_bits(record.bits))


def main():
    parser = argparse.ArgumentParser(
        description="Run an input beat file (NAME_in.hex) through the cluster model and write or "
                    "compare the output word file (NAME_out.hex).")
    parser.add_argument("input", help="input beat file")
    parser.add_argument("-o", "--output", help="write the output words here")
    parser.add_argument("--compare", help="compare with this output word file")
    parser.add_argument("--window", type=int, help="override WINDOW of rtl/chdec_pkg.sv")
    args = parser.parse_args()

    cluster = Cluster(args.window)
    words = cluster.run(hexfile.read_beats(args.input))
    if args.output:
        hexfile.write_words(args.output, words)
    print(f"{len(cluster.blocks)} blocks, {len(words)} output words, WINDOW {cluster.window}")
    if args.compare:
        expected = hexfile.read_words(args.compare)
        for n, (got, want) in enumerate(zip(words, expected)):
            if got != want:
                print(f"word {n}: model {got} file {want}")
                return 1
        if len(words) != len(expected):
            print(f"model gives {len(words)} words, file has {len(expected)}")
            return 1
        print("match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
