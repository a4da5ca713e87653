from dataclasses import dataclass

import numpy as np

import crc24
import qpp
import trellis
from trellis import BOUND

CORES = qpp.CORES
NATURAL = 0
INTERLEAVED = 1
ORDER_NAMES = ("natural", "interleaved")
FILLER_LLR = 15
EXT_LIMIT = 31


class UndefinedOutcome(Exception):
    """The specification leaves the outcome of this block open."""


@dataclass
class TurboResult:
    decisions: np.ndarray
    half_iterations: int
    stopped: bool
    error: int


def windows(steps, window):
    """(start, end) radix-4 steps of each window of a segment of T radix-4 steps."""
    count = -(-steps // window)
    return [(w * window, min((w + 1) * window, steps)) for w in range(count)]


def extrinsic(a_posteriori, a):
    scaled = (3 * (a_posteriori - a)) >> 2
    return np.clip(scaled, -EXT_LIMIT, EXT_LIMIT)


def metric_tokens(metric):
    return [f"{trellis.pack_metric(metric):016x}"] + [str(int(v)) for v in metric[1:]]


class OrderState:
    """Boundary metrics kept from the previous half-iteration of one order."""

    def __init__(self, window_count):
        self.valid = False
        self.from_west = np.zeros((CORES, trellis.STATES), dtype=np.int64)
        self.from_east = np.zeros((CORES, trellis.STATES), dtype=np.int64)
        self.saved = np.zeros((CORES, window_count, trellis.STATES), dtype=np.int64)


class TurboDecoder:

    def __init__(self, config, systematic, parity_1, parity_2, tail, window, trace=None,
                 metrics=False):
        self.config = config
        self.k = config.length
        self.segment = self.k // CORES
        self.steps = self.segment // 2
        self.window = window
        self.windows = windows(self.steps, window)
        self.trace = trace
        self.metrics = metrics

        # FILLER FORCING
        self.systematic = np.array(systematic, dtype=np.int64)
        self.parity_1 = np.array(parity_1, dtype=np.int64)
        self.parity_2 = np.array(parity_2, dtype=np.int64)
        self.systematic[:config.filler] = FILLER_LLR
        self.parity_1[:config.filler] = FILLER_LLR
        self.tail = np.array(tail, dtype=np.int64)

        # POSITIONS OF EACH CORE'S LOCAL STEPS
        self.natural = np.arange(self.k).reshape(CORES, self.segment)
        self.permutation = qpp.permutation(self.k, config.f1, config.f2)
        self.interleaved = self.permutation[self.natural]
        self.conflicts = qpp.conflict_steps(self.k, config.f1, config.f2)
        if self.conflicts.size == 0 and not qpp.is_permutation(self.k, config.f1, config.f2):
            raise UndefinedOutcome(f"K={self.k} f1={config.f1} f2={config.f2} is conflict-free "
                                   "but not a permutation")

        # A PRIORI MEMORY CONTENT BY POSITION
        self.ap_ext = np.zeros(self.k, dtype=np.int64)
        self.ap_sys = np.zeros(self.k, dtype=np.int64)
        self.ap_hd = np.zeros(self.k, dtype=np.int64)

        self.checks = []
        self.orders = [OrderState(len(self.windows)), OrderState(len(self.windows))]
        self.termination = [trellis.termination(self.tail[:6]), trellis.termination(self.tail[6:])]
        BOUND.check(self.termination, "termination metric")

    def emit(self, *tokens):
        if self.trace is not None:
            self.trace(" ".join(str(t) for t in tokens))

    # BLOCK
    def run(self):
        config = self.config
        self.trace_block()
        stopped = False
        half_iteration = 0
        for half_iteration in range(1, 2 * config.iterations + 1):
            order = NATURAL if half_iteration % 2 else INTERLEAVED

            if order == INTERLEAVED and self.conflicts.size:
                self.emit("conflict", half_iteration, "step", int(self.conflicts[0]))
                return TurboResult(self.ap_hd.copy(), half_iteration, False, 7)

            if order == NATURAL and config.early_stop and half_iteration >= 3:
                remainder = crc24.remainder(self.ap_hd, config.crc_b)
                self.checks.append((half_iteration, remainder == 0))
                self.emit("crc", half_iteration, f"{remainder:06x}", int(remainder == 0))
                if remainder == 0:
                    stopped = True
                    if self.trace is None:
                        break

            self.half_iteration(half_iteration, order)
            if stopped:
                break

        return TurboResult(self.ap_hd.copy(), half_iteration, stopped, 0)

    # HALF-ITERATION
    def half_iteration(self, h, order):
        state = self.orders[order]
        segment = self.segment
        first = h == 1

        if order == NATURAL:
            positions = self.natural
            ls = self.systematic[positions]
            lp = self.parity_1[positions]
            la = np.zeros_like(ls) if first else self.ap_ext[positions]
            read_ext = la
            read_sys = np.zeros_like(ls) if first else self.ap_sys[positions]
        else:
            positions = self.interleaved
            ls = self.ap_sys[positions]
            la = self.ap_ext[positions]
            lp = self.parity_2[self.natural]
            read_ext = la
            read_sys = ls
        a = ls + la
        b = lp

        # FORWARD
        alpha = np.zeros((segment + 1, CORES, trellis.STATES), dtype=np.int64)
        alpha[0, 0] = trellis.known_state()
        if state.valid:
            alpha[0, 1:] = state.from_west[1:]
        for k in range(segment):
            alpha[k + 1] = trellis.forward_step(alpha[k], a[:, k], b[:, k])
        BOUND.check(alpha, f"HI {h} forward")

        # BACKWARD, WINDOW BY WINDOW FROM THE SEGMENT END
        last = len(self.windows) - 1
        starts = np.zeros((len(self.windows), CORES, trellis.STATES), dtype=np.int64)
        if state.valid:
            starts[last, :CORES - 1] = state.from_east[:CORES - 1]
            starts[:last] = state.saved[:, 1:].transpose(1, 0, 2)
        starts[last, CORES - 1] = self.termination[order]
        BOUND.check(starts, f"HI {h} backward start")

        beta_next = np.zeros((segment, CORES, trellis.STATES), dtype=np.int64)
        beta_window = np.zeros((segment, CORES, trellis.STATES), dtype=np.int64)
        computed = np.zeros((len(self.windows), CORES, trellis.STATES), dtype=np.int64)
        for w in range(last, -1, -1):
            low, high = self.windows[w]
            beta = starts[w]
            for k in range(2 * high - 1, 2 * low - 1, -1):
                beta_next[k] = beta
                beta = trellis.backward_step(beta, a[:, k], b[:, k])
                beta_window[k] = beta
            computed[w] = beta
        BOUND.check(beta_window, f"HI {h} backward")

        # A POSTERIORI, EXTRINSIC, DECISION
        llr = trellis.a_posteriori(alpha[:segment], beta_next, a.T, b.T).T
        ext = extrinsic(llr, a)
        hd = (llr < 0).astype(np.int64)

        self.trace_half_iteration(h, order, state, alpha, starts, computed, read_ext, read_sys,
                                  ext, ls, hd, llr, beta_window)

        # A PRIORI MEMORY WRITES
        if order == NATURAL:
            self.ap_ext[positions] = ext
            self.ap_sys[positions] = ls
        else:
            self.ap_ext[positions] = ext
            self.ap_hd[positions] = hd

        # COMMIT AT THE END OF THE HALF-ITERATION
        state.from_west[1:] = alpha[segment, :CORES - 1]
        state.from_east[:CORES - 1] = computed[0, 1:]
        state.saved = computed.transpose(1, 0, 2).copy()
        state.valid = True

    # TRACE
    def trace_block(self):
        if self.trace is None:
            return
        config = self.config
        self.emit("block turbo K", self.k, "S", self.segment, "T", self.steps, "window", self.window,
                  "windows", len(self.windows), "f1", config.f1, "f2", config.f2,
                  "iterations", config.iterations, "early_stop", config.early_stop,
                  "crc_b", config.crc_b, "filler", config.filler, "tag", config.tag)
        for order in (NATURAL, INTERLEAVED):
            self.emit("term", ORDER_NAMES[order], *metric_tokens(self.termination[order]))

        # LLR memory words as the loader writes them
        words = -(-self.segment // 4)
        for c in range(CORES):
            for w in range(words):
                word = 0
                for j in range(4):
                    local = 4 * w + j
                    if local >= self.segment:
                        continue
                    p = c * self.segment + local
                    slot = ((int(self.systematic[p]) & 31) | (int(self.parity_1[p]) & 31) << 5
                            | (int(self.parity_2[p]) & 31) << 10)
                    word |= slot << (15 * j)
                self.emit("llr", c, w, f"{word:016x}")

        # interleaved read addresses and memory of each core, in read order
        for t in range(self.steps):
            even = self.interleaved[:, 2 * t]
            odd = self.interleaved[:, 2 * t + 1]
            self.emit("qpp", t, (int(even[0]) % self.segment) // 2, (int(odd[0]) % self.segment) // 2,
                      *[int(v) // self.segment for v in even], *[int(v) // self.segment for v in odd])

    def trace_half_iteration(self, h, order, state, alpha, starts, computed, read_ext, read_sys,
                             ext, ls, hd, llr, beta_window):
        if self.trace is None:
            return
        self.emit("hi", h, ORDER_NAMES[order], "valid", int(state.valid))
        for c in range(CORES):
            self.emit("core", h, c)
            self.emit("alpha_start", h, c, *metric_tokens(alpha[0, c]))
            for w in range(len(self.windows)):
                self.emit("beta_start", h, c, w, *metric_tokens(starts[w, c]))
            for t in range(self.steps):
                self.emit("rd", h, c, t, read_ext[c, 2 * t], read_sys[c, 2 * t],
                          read_ext[c, 2 * t + 1], read_sys[c, 2 * t + 1])
            n = 0
            for low, high in self.windows:
                for t in range(high - 1, low - 1, -1):
                    self.emit("wr", h, c, n, t, ext[c, 2 * t], ls[c, 2 * t], hd[c, 2 * t],
                              ext[c, 2 * t + 1], ls[c, 2 * t + 1], hd[c, 2 * t + 1])
                    n += 1
            if self.metrics:
                for t in range(self.steps):
                    self.emit("fm", h, c, t, *metric_tokens(alpha[2 * t, c]))
                for t in range(self.steps):
                    self.emit("bm", h, c, t, *metric_tokens(beta_window[2 * t, c]))
                for t in range(self.steps):
                    self.emit("app", h, c, t, llr[c, 2 * t], llr[c, 2 * t + 1])
            for w in range(1, len(self.windows)):
                self.emit("saved", h, c, w, *metric_tokens(computed[w, c]))
            self.emit("east", h, c, *metric_tokens(alpha[self.segment, c]))
            self.emit("west", h, c, *metric_tokens(computed[0, c]))
