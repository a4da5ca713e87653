import numpy as np

# QPP coefficients (K: f1, f2) from 3GPP TS 36.212, Table 5.1.3-3 "Turbo code internal interleaver
# parameters", for the sizes the tests use
TABLE = {
    40: (3, 10),
    48: (7, 12),
    56: (19, 42),
    64: (7, 16),
    104: (7, 26),
    120: (103, 90),
    320: (21, 120),
    512: (31, 64),
    1024: (31, 64),
    1056: (17, 66),
    2048: (31, 64),
    6144: (263, 480),
}

CORES = 4


def is_lte_size(k):
    if 40 <= k <= 512:
        return k % 8 == 0
    if 512 < k <= 1024:
        return k % 16 == 0
    if 1024 < k <= 2048:
        return k % 32 == 0
    if 2048 < k <= 6144:
        return k % 64 == 0
    return False


def permutation(k, f1, f2):
    x = np.arange(k, dtype=np.int64)
    return (f1 * x + f2 * x * x) % k


def memory_index(k, f1, f2):
    """Memory that core c addresses at local step j, shape (CORES, S): 2 x segment + parity."""
    segment = k // CORES
    pi = permutation(k, f1, f2)
    return (2 * (pi // segment) + pi % 2).reshape(CORES, segment)


def conflict_steps(k, f1, f2):
    """Radix-4 steps whose eight requests (four cores, two positions) meet in one memory."""
    memory = memory_index(k, f1, f2)
    requests = memory.reshape(CORES, -1, 2).transpose(1, 0, 2).reshape(-1, 2 * CORES)
    ordered = np.sort(requests, axis=1)
    clash = (ordered[:, 1:] == ordered[:, :-1]).any(axis=1)
    return np.nonzero(clash)[0]


def is_permutation(k, f1, f2):
    return np.unique(permutation(k, f1, f2)).size == k


def is_contention_free(k, f1, f2):
    return conflict_steps(k, f1, f2).size == 0
