import numpy as np

import qpp

# VITERBI GENERATORS (octal 133, 171, 165), bit 6 is the current input
GENERATORS = (0o133, 0o171, 0o165)


def constituent(bits):
    """LTE 8-state recursive encoder with its own trellis termination.

    Returns the parity of each input bit, then the three tail inputs and tail parities.
    """
    s1 = s2 = s3 = 0
    parity = np.zeros(len(bits), dtype=np.int64)
    for i, u in enumerate(np.asarray(bits, dtype=np.int64).tolist()):
        a = u ^ s2 ^ s3
        parity[i] = a ^ s1 ^ s3
        s1, s2, s3 = a, s1, s2
    tail_x = []
    tail_z = []
    for _ in range(3):
        u = s2 ^ s3
        tail_x.append(u)
        tail_z.append(s1 ^ s3)
        s1, s2, s3 = 0, s1, s2
    return parity, np.array(tail_x), np.array(tail_z)


def turbo(bits, f1, f2):
    """LTE turbo encoder (3GPP TS 36.212, section 5.1.3.2).

    Returns systematic, parity 1 and parity 2 (interleaved order) of the K positions, and the twelve
    tail bits in the order x(K), z(K), x(K+1), z(K+1), x(K+2), z(K+2), then the same for encoder 2.
    """
    bits = np.asarray(bits, dtype=np.int64)
    k = bits.size
    interleaved = bits[qpp.permutation(k, f1, f2)]
    parity_1, x1, z1 = constituent(bits)
    parity_2, x2, z2 = constituent(interleaved)
    tail = np.array([x1[0], z1[0], x1[1], z1[1], x1[2], z1[2],
                     x2[0], z2[0], x2[1], z2[1], x2[2], z2[2]], dtype=np.int64)
    return bits.copy(), parity_1, parity_2, tail


def parity(value):
    return bin(value).count("1") & 1


def convolutional(bits, tail_biting):
    """Constraint-length 7 encoder (3GPP TS 36.212, section 5.1.3.1).

    Tail-biting: rate 1/3, register preset with the last six inputs. Terminated: rate 1/2, six zero
    inputs appended. Returns an array of shape (outputs, steps).
    """
    bits = np.asarray(bits, dtype=np.int64).tolist()
    if tail_biting:
        state = 0
        for u in bits[-6:]:
            state = (64 * u + state) >> 1
        outputs = 3
        inputs = bits
    else:
        state = 0
        outputs = 2
        inputs = bits + [0] * 6
    code = np.zeros((outputs, len(inputs)), dtype=np.int64)
    for k, u in enumerate(inputs):
        register = 64 * u + state
        for i in range(outputs):
            code[i, k] = parity(register & GENERATORS[i])
        state = register >> 1
    return code
