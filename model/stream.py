from dataclasses import dataclass

import numpy as np

TURBO = 0
VITERBI_TAIL_BITING = 1
VITERBI_TERMINATED = 2
MODE_UNDEFINED = 3

# CONFIGURATION BEAT FIELDS (lsb, width)
FIELDS = {
    "mode": (0, 2),
    "length": (2, 13),
    "f1": (15, 13),
    "f2": (28, 13),
    "iterations": (41, 4),
    "early_stop": (45, 1),
    "crc_b": (46, 1),
    "filler": (47, 6),
    "tag": (53, 8),
    "spare": (61, 3),
}


@dataclass
class Config:
    mode: int
    length: int
    f1: int = 0
    f2: int = 0
    iterations: int = 0
    early_stop: int = 0
    crc_b: int = 0
    filler: int = 0
    tag: int = 0
    spare: int = 0

    def pack(self):
        word = 0
        for name, (lsb, width) in FIELDS.items():
            value = getattr(self, name)
            if not 0 <= value < 1 << width:
                raise ValueError(f"{name}={value} does not fit {width} bits")
            word |= value << lsb
        return word

    @classmethod
    def unpack(cls, word):
        return cls(**{name: word >> lsb & ((1 << width) - 1) for name, (lsb, width) in FIELDS.items()})


@dataclass
class Beat:
    data: int
    user: int = 0
    last: int = 0


@dataclass
class Word:
    data: int
    user: int = 0
    last: int = 0


def to_signed(value, width=5):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def llr_field(value):
    if not -16 <= value <= 15:
        raise ValueError(f"LLR {value} outside -16..15")
    return int(value) & 31


# LLR BEATS
def pack_llr_beats(first, second, third, ignored=None):
    """Four steps a beat, slots of 15 bits; ignored gives bits 63:60 of each beat."""
    steps = len(first)
    count = -(-steps // 4)
    beats = []
    for n in range(count):
        word = 0
        for j in range(4):
            step = 4 * n + j
            if step >= steps:
                continue
            slot = (llr_field(first[step]) | llr_field(second[step]) << 5
                    | llr_field(third[step]) << 10)
            word |= slot << (15 * j)
        if ignored is not None:
            word |= int(ignored[n]) << 60
        beats.append(word)
    return beats


def unpack_llr_beats(words, steps):
    llr = np.zeros((3, 4 * len(words)), dtype=np.int64)
    for n, word in enumerate(words):
        for j in range(4):
            for i in range(3):
                llr[i, 4 * n + j] = to_signed(word >> (15 * j + 5 * i))
    return llr[:, :steps]


def pack_tail(tail, ignored=0):
    word = 0
    for i, value in enumerate(tail):
        word |= llr_field(value) << (5 * i)
    return word | ignored << 60


def unpack_tail(word):
    return np.array([to_signed(word >> (5 * i)) for i in range(12)], dtype=np.int64)


# OUTPUT WORDS
def pack_bits(bits):
    bits = np.asarray(bits, dtype=np.int64)
    words = []
    for n in range(-(-bits.size // 32)):
        chunk = bits[32 * n:32 * n + 32]
        words.append(int(np.sum(chunk << np.arange(chunk.size))))
    return words


def unpack_bits(words, count):
    bits = [(word >> i) & 1 for word in words for i in range(32)]
    return np.array(bits[:count], dtype=np.int64)


def status_word(tag, error=0, code=0, crc_ok=0, stopped=0, half_iterations=0, mode=0, core=0):
    return (tag | error << 8 | code << 9 | crc_ok << 12 | stopped << 13 | half_iterations << 14
            | mode << 19 | core << 21)


def unpack_status(word):
    return {
        "tag": word & 0xFF,
        "error": word >> 8 & 1,
        "code": word >> 9 & 7,
        "crc_ok": word >> 12 & 1,
        "stopped": word >> 13 & 1,
        "half_iterations": word >> 14 & 31,
        "mode": word >> 19 & 3,
        "core": word >> 21 & 3,
        "zero": word >> 23,
    }
