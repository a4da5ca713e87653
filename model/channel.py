from dataclasses import dataclass

import numpy as np

import crc24
import encoders
from stream import (TURBO, VITERBI_TAIL_BITING, Beat, Config, pack_llr_beats, pack_tail)

LLR_MIN = -16
LLR_MAX = 15
# LLR units for a noiseless symbol; leaves room for noise before the 5-bit limit
SCALE = 4.0


def quantise(code_bits, ebn0_db, rate, rng, scale=None):
    """BPSK over AWGN, then 5-bit LLRs; None gives noiseless symbols."""
    scale = SCALE if scale is None else scale
    symbols = 1.0 - 2.0 * np.asarray(code_bits, dtype=np.float64)
    if ebn0_db is not None:
        sigma = np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0)))
        symbols = symbols + sigma * rng.standard_normal(symbols.shape)
    return np.clip(np.rint(scale * symbols), LLR_MIN, LLR_MAX).astype(np.int64)


def random_llr(shape, rng):
    return rng.integers(LLR_MIN, LLR_MAX + 1, size=shape)


@dataclass
class Block:
    config: Config
    beats: list
    bits: np.ndarray = None


def payload(length, crc_b, rng):
    """Random bits ending in their CRC-24 when there is room for one."""
    if length > 24:
        return crc24.attach(rng.integers(0, 2, length - 24), crc_b)
    return rng.integers(0, 2, length)


def turbo_block(config, ebn0_db, rng, junk=False):
    """A codeword of K - F payload bits behind F filler bits (encoded as 0)."""
    k = config.length
    info = payload(k - config.filler, config.crc_b, rng)
    bits = np.concatenate([np.zeros(config.filler, dtype=np.int64), info])
    systematic, parity_1, parity_2, tail = encoders.turbo(bits, config.f1, config.f2)
    code = np.stack([systematic, parity_1, parity_2])
    llr = quantise(code, ebn0_db, 1.0 / 3.0, rng)
    tail_llr = quantise(tail, ebn0_db, 1.0 / 3.0, rng)
    if junk:
        # filler slots carry anything, since the cluster forces them
        llr[0:2, :config.filler] = random_llr((2, config.filler), rng)
    return Block(config, turbo_beats(config, llr, tail_llr, rng, junk), info)


def turbo_noise_block(config, rng, junk=False):
    k = config.length
    llr = random_llr((3, k), rng)
    tail = random_llr(12, rng)
    return Block(config, turbo_beats(config, llr, tail, rng, junk))


def turbo_beats(config, llr, tail, rng, junk):
    count = config.length // 4
    ignored = rng.integers(0, 16, count + 1) if junk else np.zeros(count + 1, dtype=np.int64)
    beats = [Beat(config.pack(), user=1)]
    beats += [Beat(word) for word in pack_llr_beats(llr[0], llr[1], llr[2], ignored[:count])]
    beats.append(Beat(pack_tail(tail, int(ignored[count])), last=1))
    return beats


def viterbi_block(config, ebn0_db, rng, junk=False):
    """Tail-biting blocks carry L bits, terminated blocks L - 6 bits and six zero tail inputs."""
    tail_biting = config.mode == VITERBI_TAIL_BITING
    length = config.length if tail_biting else config.length - 6
    info = payload(length, config.crc_b, rng)
    code = encoders.convolutional(info, tail_biting)
    rate = 1.0 / code.shape[0]
    llr = np.zeros((3, config.length), dtype=np.int64)
    llr[:code.shape[0]] = quantise(code, ebn0_db, rate, rng)
    count = -(-config.length // 4)
    if junk:
        if not tail_biting:
            llr[2] = random_llr(config.length, rng)
        padded = np.concatenate([llr, random_llr((3, 4 * count - config.length), rng)], axis=1)
        ignored = rng.integers(0, 16, count)
    else:
        padded = llr
        ignored = np.zeros(count, dtype=np.int64)
    words = pack_llr_beats(padded[0], padded[1], padded[2], ignored)
    beats = [Beat(config.pack(), user=1)] + [Beat(word) for word in words]
    beats[-1].last = 1
    return Block(config, beats, info)


def turbo_config(k, f1=None, f2=None, **fields):
    import qpp
    if f1 is None:
        f1, f2 = qpp.TABLE[k]
    return Config(mode=TURBO, length=k, f1=f1, f2=f2, **fields)
