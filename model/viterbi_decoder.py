import numpy as np

from encoders import GENERATORS, parity

STATES = 64
KNOWN_OTHERS = -160
DIFFERENCE_LIMIT = 512

# REGISTER r = 64 u + s AND ITS CODE BITS
REGISTERS = np.arange(2 * STATES)
CODE = np.array([[parity(int(r) & g) for r in REGISTERS] for g in GENERATORS])

# predecessors of next state n: (2n mod 64) and (2n mod 64) + 1, input n >> 5
NEXT = np.arange(STATES)
FIRST = (2 * NEXT) % STATES
SECOND = FIRST + 1
REGISTER_FIRST = 64 * (NEXT >> 5) + FIRST
REGISTER_SECOND = 64 * (NEXT >> 5) + SECOND


class DifferenceBound:

    def __init__(self):
        self.largest = 0

    def check(self, metrics, what):
        spread = int(metrics.max() - metrics.min())
        if spread >= DIFFERENCE_LIMIT:
            raise AssertionError(f"{what}: path metric difference {spread} reaches {DIFFERENCE_LIMIT}")
        self.largest = max(self.largest, spread)


BOUND = DifferenceBound()


def branch_metrics(llr):
    """Branch metric of each register, shape (steps, 128), from llr of shape (outputs, steps)."""
    llr = np.asarray(llr, dtype=np.int64)
    outputs = llr.shape[0]
    code = CODE[:outputs]
    return np.einsum("os,or->sr", llr, (code == 0).astype(np.int64))


def run_pass(metric, metrics_by_register, what):
    steps = metrics_by_register.shape[0]
    decisions = np.zeros((steps, STATES), dtype=np.int64)
    for k in range(steps):
        bm = metrics_by_register[k]
        first = metric[FIRST] + bm[REGISTER_FIRST]
        second = metric[SECOND] + bm[REGISTER_SECOND]
        decisions[k] = second > first
        metric = np.maximum(first, second)
        BOUND.check(metric, f"{what} step {k}")
    return metric, decisions


def traceback(decisions, state):
    """Bits of every step from the state at the last step; also the state reached at step 0."""
    steps = decisions.shape[0]
    bits = np.zeros(steps, dtype=np.int64)
    for k in range(steps - 1, -1, -1):
        bits[k] = state >> 5
        state = (2 * state) % STATES + int(decisions[k, state])
    return bits, state


def survivor_word(decisions):
    word = 0
    for n in range(STATES):
        word |= int(decisions[n]) << n
    return word


def decode(llr, tail_biting, trace=None, core=0):
    """llr: (3, L) LLRs of the code's outputs 0, 1, 2; output 2 unused when terminated."""
    llr = np.asarray(llr, dtype=np.int64)
    steps = llr.shape[1]
    if tail_biting:
        bm = branch_metrics(llr[:3])
        metric = np.zeros(STATES, dtype=np.int64)
        BOUND.check(metric, "tail-biting start")
        metric, first_pass = run_pass(metric, bm, "tail-biting pass 1")
        metric, decisions = run_pass(metric, bm, "tail-biting pass 2")
        passes = [first_pass, decisions]

        # The best final state alone leaves the last steps almost unchecked. A tail-biting path
        # ends where it starts, so a first trace finds the state at step 0 and a second trace
        # from that state at step L gives the bits.
        best = int(np.argmax(metric))
        _, start = traceback(decisions, best)
        bits, _ = traceback(decisions, start)
    else:
        bm = branch_metrics(llr[:2])
        metric = np.full(STATES, KNOWN_OTHERS, dtype=np.int64)
        metric[0] = 0
        BOUND.check(metric, "terminated start")
        metric, decisions = run_pass(metric, bm, "terminated")
        passes = [decisions]
        best = start = 0
        bits, _ = traceback(decisions, start)
        bits = bits[:steps - 6]

    if trace is not None:
        for number, survivors in enumerate(passes, start=1):
            for k in range(steps):
                trace(f"surv {core} {number} {k} {survivor_word(survivors[k]):016x}")
        trace(f"traceback {core} {start} {best}")
        for k, bit in enumerate(bits):
            trace(f"dec {core} {k} {'odd' if k % 2 else 'even'} {k // 2} {bit}")
    return bits
