import numpy as np

# CRC-24A and CRC-24B generators of 3GPP TS 36.212, section 5.1.1, without the D^24 term
POLY_A = 0x864CFB
POLY_B = 0x800063


def polynomial(crc_b):
    return POLY_B if crc_b else POLY_A


def remainder(bits, crc_b=False):
    poly = polynomial(crc_b)
    register = 0
    for bit in np.asarray(bits, dtype=np.int64).tolist():
        feedback = ((register >> 23) & 1) ^ (bit & 1)
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= poly
    return register


def parity_bits(bits, crc_b=False):
    register = remainder(bits, crc_b)
    return np.array([(register >> (23 - i)) & 1 for i in range(24)], dtype=np.int64)


def attach(bits, crc_b=False):
    bits = np.asarray(bits, dtype=np.int64)
    return np.concatenate([bits, parity_bits(bits, crc_b)])


def check(bits, crc_b=False):
    return remainder(bits, crc_b) == 0
