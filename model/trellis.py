import numpy as np

# TURBO CONSTITUENT TRELLIS
# State s = 4 s1 + 2 s2 + s3, transition index i = 2 s + u.
STATES = 8
SOURCE = np.repeat(np.arange(STATES), 2)
INPUT = np.tile(np.arange(2), STATES)
S1 = SOURCE >> 2 & 1
S2 = SOURCE >> 1 & 1
S3 = SOURCE & 1
FEEDBACK = INPUT ^ S2 ^ S3
PARITY = FEEDBACK ^ S1 ^ S3
TARGET = 4 * FEEDBACK + 2 * S1 + S2

# transitions into each state, and out of each state
INTO = np.array([np.nonzero(TARGET == s)[0] for s in range(STATES)])
OUT_OF = np.array([[2 * s, 2 * s + 1] for s in range(STATES)])
INPUT_ZERO = np.nonzero(INPUT == 0)[0]
INPUT_ONE = np.nonzero(INPUT == 1)[0]

METRIC_BITS = 9
METRIC_MAX = (1 << (METRIC_BITS - 1)) - 1
METRIC_MIN = -(1 << (METRIC_BITS - 1))
KNOWN_OTHERS = -128


def branch(a, b):
    """Branch metrics of the 16 transitions, for A and B of any shape."""
    a = np.asarray(a)[..., None]
    b = np.asarray(b)[..., None]
    return np.where(INPUT == 0, a, 0) + np.where(PARITY == 0, b, 0)


def known_state():
    metric = np.full(STATES, KNOWN_OTHERS, dtype=np.int64)
    metric[0] = 0
    return metric


def equal():
    return np.zeros(STATES, dtype=np.int64)


def termination(tail):
    """beta(K, s) - beta(K, 0) from the three tail steps (x, z pairs) of one encoder."""
    metric = np.zeros(STATES, dtype=np.int64)
    for start in range(STATES):
        state = start
        total = 0
        for step in range(3):
            x = tail[2 * step]
            z = tail[2 * step + 1]
            s1 = state >> 2 & 1
            s2 = state >> 1 & 1
            s3 = state & 1
            u = s2 ^ s3
            p = s1 ^ s3
            total += (x if u == 0 else 0) + (z if p == 0 else 0)
            state = 2 * s1 + s2
        metric[start] = total
    return metric - metric[0]


def forward_step(alpha, a, b):
    candidate = alpha[..., SOURCE] + branch(a, b)
    new = np.maximum(candidate[..., INTO[:, 0]], candidate[..., INTO[:, 1]])
    return new - new[..., :1]


def backward_step(beta, a, b):
    candidate = branch(a, b) + beta[..., TARGET]
    new = np.maximum(candidate[..., OUT_OF[:, 0]], candidate[..., OUT_OF[:, 1]])
    return new - new[..., :1]


def a_posteriori(alpha, beta_next, a, b):
    total = alpha[..., SOURCE] + branch(a, b) + beta_next[..., TARGET]
    return total[..., INPUT_ZERO].max(axis=-1) - total[..., INPUT_ONE].max(axis=-1)


def pack_metric(metric):
    """Seven 9-bit differences, state 1 in bits 8:0, as on the nbe_/nbw_ ports."""
    word = 0
    for s in range(1, STATES):
        word |= (int(metric[s]) & 0x1FF) << (9 * (s - 1))
    return word


class MetricBound:
    """Largest metric difference seen, and the check of the 9-bit range."""

    def __init__(self):
        self.largest = 0

    def check(self, metrics, what):
        metrics = np.asarray(metrics)
        low = int(metrics.min())
        high = int(metrics.max())
        if low < METRIC_MIN or high > METRIC_MAX:
            raise AssertionError(f"{what}: metric difference {low}..{high} outside 9 bits")
        self.largest = max(self.largest, -low, high)


BOUND = MetricBound()
