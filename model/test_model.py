import os
import tempfile

import numpy as np
import pytest

import channel
import chdec_model
import crc24
import encoders
import gen_vectors
import hexfile
import qpp
import trellis
import viterbi_decoder
from stream import (MODE_UNDEFINED, TURBO, VITERBI_TAIL_BITING, VITERBI_TERMINATED, Beat, Config,
                    pack_bits, pack_llr_beats, unpack_llr_beats, unpack_status, unpack_tail)

WINDOW = chdec_model.package_window()


def rng(seed):
    return np.random.default_rng(seed)


def run(beats, window=WINDOW):
    cluster = chdec_model.Cluster(window)
    words = cluster.run(beats)
    return cluster, words


def statuses(words):
    return [unpack_status(word.data) for word in words if word.user]


# CRC-24
def polynomial_remainder(bits, generator):
    """Long division over GF(2) of bits(D) D^0 ... by the full generator, first bit highest."""
    value = 0
    for bit in bits:
        value = value << 1 | int(bit)
    degree = generator.bit_length() - 1
    while value.bit_length() - 1 >= degree:
        value ^= generator << (value.bit_length() - 1 - degree)
    return value


@pytest.mark.parametrize("crc_b", [0, 1])
def test_crc_matches_long_division(crc_b):
    generator = (1 << 24) | crc24.polynomial(crc_b)
    for n in (1, 24, 40, 333):
        bits = rng(n).integers(0, 2, n)
        assert crc24.remainder(bits, crc_b) == polynomial_remainder(list(bits) + [0] * 24, generator)
        assert polynomial_remainder(list(crc24.attach(bits, crc_b)), generator) == 0


@pytest.mark.parametrize("crc_b", [0, 1])
def test_crc_attach_and_check(crc_b):
    bits = crc24.attach(rng(1).integers(0, 2, 100), crc_b)
    assert crc24.check(bits, crc_b)
    assert crc24.check(np.concatenate([np.zeros(16, dtype=np.int64), bits]), crc_b)
    for position in (0, 50, 123):
        flipped = bits.copy()
        flipped[position] ^= 1
        assert not crc24.check(flipped, crc_b)
    assert not crc24.check(bits, 1 - crc_b)


# ENCODERS
def gf2_multiply_truncated(bits, taps):
    out = np.zeros(len(bits), dtype=np.int64)
    for delay in taps:
        out[delay:] ^= bits[:len(bits) - delay]
    return out


def test_constituent_encoder_transfer_function():
    # z(D) (1 + D^2 + D^3) = u(D) (1 + D + D^3)
    bits = rng(2).integers(0, 2, 200)
    parity, tail_x, tail_z = encoders.constituent(bits)
    assert np.array_equal(gf2_multiply_truncated(parity, (0, 2, 3)),
                          gf2_multiply_truncated(bits, (0, 1, 3)))
    # the tail returns the register to zero: encoding bits + tail inputs as plain inputs
    full, _, _ = encoders.constituent(np.concatenate([bits, tail_x]))
    assert np.array_equal(full[-3:], tail_z)


def test_turbo_encoder_uses_interleaver():
    k = 40
    f1, f2 = qpp.TABLE[k]
    bits = rng(3).integers(0, 2, k)
    systematic, parity_1, parity_2, tail = encoders.turbo(bits, f1, f2)
    assert np.array_equal(systematic, bits)
    assert np.array_equal(parity_2, encoders.constituent(bits[qpp.permutation(k, f1, f2)])[0])
    assert tail.size == 12


@pytest.mark.parametrize("tail_biting", [True, False])
def test_convolutional_encoder_generators(tail_biting):
    bits = rng(4).integers(0, 2, 30)
    code = encoders.convolutional(bits, tail_biting)
    inputs = bits if tail_biting else np.concatenate([bits, np.zeros(6, dtype=np.int64)])
    steps = len(inputs)
    for i in range(code.shape[0]):
        taps = [j for j in range(7) if encoders.GENERATORS[i] >> (6 - j) & 1]
        for k in range(steps):
            expected = 0
            for j in taps:
                if tail_biting:
                    expected ^= int(inputs[(k - j) % steps])
                elif k - j >= 0:
                    expected ^= int(inputs[k - j])
            assert code[i, k] == expected


# QPP
@pytest.mark.parametrize("k", sorted(qpp.TABLE))
def test_qpp_table_entries(k):
    f1, f2 = qpp.TABLE[k]
    assert qpp.is_lte_size(k)
    assert qpp.is_permutation(k, f1, f2)
    assert qpp.is_contention_free(k, f1, f2)
    pi = qpp.permutation(k, f1, f2)
    assert np.array_equal(pi % 2, np.arange(k) % 2)


def test_lte_size_rule():
    sizes = [k for k in range(8192) if qpp.is_lte_size(k)]
    assert len(sizes) == 188
    assert sizes[0] == 40 and sizes[-1] == 6144
    assert 520 not in sizes and 528 in sizes and 1056 in sizes and 2112 in sizes


def test_field_checks_leave_no_colliding_pair():
    # f1 odd and f2 even already make the eight memories of a step distinct, so the crossbar's
    # conflict flag (code 7) cannot be reached through the configuration; f2 odd can collide
    generator = rng(5)
    sizes = [k for k in range(40, 6145) if qpp.is_lte_size(k)]
    for k in sizes:
        for _ in range(3):
            f1 = 2 * int(generator.integers(0, k // 2)) + 1
            f2 = 2 * int(generator.integers(0, k // 2))
            assert qpp.is_contention_free(k, f1, f2)
    for f1 in range(1, 40, 2):
        for f2 in range(0, 40, 2):
            assert qpp.is_contention_free(40, f1, f2)
    assert qpp.conflict_steps(40, 3, 11).size


# SCALAR REFERENCE OF THE DECODING ARITHMETIC
def reference_step(state, u):
    s1, s2, s3 = state >> 2 & 1, state >> 1 & 1, state & 1
    a = u ^ s2 ^ s3
    return 4 * a + 2 * s1 + s2, a ^ s1 ^ s3


def reference_gamma(u, p, a, b):
    return (a if u == 0 else 0) + (b if p == 0 else 0)


def normalise(metric):
    return [m - metric[0] for m in metric]


def reference_siso(a, b, alpha0, beta_starts, bounds):
    """One segment: a, b per local step; beta_starts per window; bounds (low, high) local steps."""
    steps = len(a)
    alpha = [alpha0]
    for k in range(steps):
        new = [None] * 8
        for s in range(8):
            for u in (0, 1):
                n, p = reference_step(s, u)
                value = alpha[k][s] + reference_gamma(u, p, a[k], b[k])
                if new[n] is None or value > new[n]:
                    new[n] = value
        alpha.append(normalise(new))
    beta_next = [None] * steps
    boundary = []
    for (low, high), start in zip(bounds, beta_starts):
        beta = start
        for k in range(high - 1, low - 1, -1):
            beta_next[k] = beta
            new = []
            for s in range(8):
                best = None
                for u in (0, 1):
                    n, p = reference_step(s, u)
                    value = reference_gamma(u, p, a[k], b[k]) + beta[n]
                    best = value if best is None or value > best else best
                new.append(best)
            beta = normalise(new)
        boundary.append(beta)
    llr = []
    for k in range(steps):
        best = [None, None]
        for s in range(8):
            for u in (0, 1):
                n, p = reference_step(s, u)
                value = alpha[k][s] + reference_gamma(u, p, a[k], b[k]) + beta_next[k][n]
                if best[u] is None or value > best[u]:
                    best[u] = value
        llr.append(best[0] - best[1])
    return alpha[steps], boundary, llr


def reference_turbo(config, llr, tail, window):
    k = config.length
    segment = k // 4
    steps = segment // 2
    count = -(-steps // window)
    bounds = [(2 * w * window, 2 * min((w + 1) * window, steps)) for w in range(count)]
    systematic = [int(v) for v in llr[0]]
    parity_1 = [int(v) for v in llr[1]]
    parity_2 = [int(v) for v in llr[2]]
    for p in range(config.filler):
        systematic[p] = 15
        parity_1[p] = 15
    pi = [(config.f1 * x + config.f2 * x * x) % k for x in range(k)]
    ext = [0] * k
    sys_copy = [0] * k
    hd = [0] * k
    zero = [0] * 8
    known = [0] + [-128] * 7
    terminations = [trellis.termination(tail[:6]).tolist(), trellis.termination(tail[6:]).tolist()]
    kept = [None, None]
    half_iteration = 0
    stopped = False
    for half_iteration in range(1, 2 * config.iterations + 1):
        order = (half_iteration + 1) % 2
        if order == 0 and config.early_stop and half_iteration >= 3 and crc24.check(hd, config.crc_b):
            stopped = True
            break
        previous = kept[order]
        results = []
        for c in range(4):
            positions = [c * segment + j for j in range(segment)]
            if order == 0:
                a = [systematic[p] + (0 if half_iteration == 1 else ext[p]) for p in positions]
                b = [parity_1[p] for p in positions]
                used_sys = [systematic[p] for p in positions]
            else:
                a = [sys_copy[pi[p]] + ext[pi[p]] for p in positions]
                b = [parity_2[p] for p in positions]
                used_sys = [sys_copy[pi[p]] for p in positions]
            alpha0 = known if c == 0 else (previous["east"][c - 1] if previous else zero)
            starts = []
            for w in range(count):
                if w == count - 1:
                    if c == 3:
                        starts.append(terminations[order])
                    else:
                        starts.append(previous["west"][c + 1] if previous else zero)
                else:
                    starts.append(previous["saved"][c][w + 1] if previous else zero)
            alpha_end, boundary, llr_out = reference_siso(a, b, alpha0, starts, bounds)
            results.append((positions, a, used_sys, alpha_end, boundary, llr_out))
        for positions, a, used_sys, _, _, llr_out in results:
            for j, p in enumerate(positions):
                target = p if order == 0 else pi[p]
                le = llr_out[j] - a[j]
                ext[target] = max(-31, min(31, (3 * le) // 4))
                if order == 0:
                    sys_copy[target] = used_sys[j]
                else:
                    hd[target] = int(llr_out[j] < 0)
        kept[order] = {
            "east": [r[3] for r in results],
            "west": [r[4][0] for r in results],
            "saved": [r[4] for r in results],
        }
    return np.array(hd), half_iteration, stopped, np.array(ext)


@pytest.mark.parametrize("k,window,early,seed", [
    (40, WINDOW, 0, 10), (56, WINDOW, 1, 11), (320, WINDOW, 0, 12), (320, 24, 1, 13),
    (320, 48, 0, 14), (104, 4, 0, 15),
])
def test_decoder_matches_scalar_reference(k, window, early, seed):
    generator = rng(seed)
    config = channel.turbo_config(k, iterations=3, early_stop=early, filler=8 if k == 56 else 0)
    block = channel.turbo_block(config, 1.0, generator, junk=True)
    cluster, _ = run(block.beats, window)
    record = cluster.blocks[0]
    data = [beat.data for beat in block.beats[1:]]
    llr = unpack_llr_beats(data[:-1], k)
    hd, half_iterations, stopped, _ = reference_turbo(config, llr, unpack_tail(data[-1]), window)
    assert record.half_iterations == half_iterations
    assert record.stopped == stopped
    assert np.array_equal(record.bits, hd[config.filler:])


# DECODING PERFORMANCE
def test_turbo_bit_error_rate():
    k = 1024
    blocks = 8
    print()
    print(f"turbo K={k}, 3 iterations, 5-bit channel, 6-bit extrinsic, 9-bit metrics, "
          f"WINDOW {WINDOW}, {blocks} blocks a point")
    ber = {}
    for ebn0 in (0.5, 1.0, 1.5, 2.0):
        generator = rng(int(ebn0 * 10))
        errors = 0
        block_errors = 0
        for _ in range(blocks):
            config = channel.turbo_config(k, iterations=3)
            block = channel.turbo_block(config, ebn0, generator)
            cluster, _ = run(block.beats)
            wrong = int(np.sum(cluster.blocks[0].bits != block.bits))
            errors += wrong
            block_errors += wrong > 0
        ber[ebn0] = errors / (blocks * k)
        print(f"  Eb/N0 {ebn0:.1f} dB  BER {ber[ebn0]:.2e}  BLER {block_errors}/{blocks}")
    assert ber[0.5] > ber[1.5]
    assert ber[1.5] < 1e-3
    assert ber[2.0] < 1e-3


def test_noiseless_codewords_decode_at_every_cap():
    generator = rng(20)
    for k in (40, 56, 512):
        for iterations in (1, 2):
            config = channel.turbo_config(k, iterations=iterations)
            block = channel.turbo_block(config, None, generator)
            cluster, _ = run(block.beats)
            assert np.array_equal(cluster.blocks[0].bits, block.bits)
            assert cluster.blocks[0].crc_ok


def test_metric_bound_under_extreme_inputs():
    generator = rng(21)
    trellis.BOUND.largest = 0
    for k in (40, 512):
        for _ in range(3):
            config = channel.turbo_config(k, iterations=4)
            llr = generator.choice([-16, 15], size=(3, k))
            tail = generator.choice([-16, 15], size=12)
            cluster, _ = run(channel.Block(config, channel.turbo_beats(config, llr, tail,
                                                                        generator, False)).beats)
    print(f"\nlargest turbo metric difference {trellis.BOUND.largest} (plan bound 189)")
    assert trellis.BOUND.largest <= 189
    with pytest.raises(AssertionError):
        trellis.BOUND.check(np.array([0, 256]), "overflow")


# VITERBI
@pytest.mark.parametrize("mode", [VITERBI_TAIL_BITING, VITERBI_TERMINATED])
@pytest.mark.parametrize("length", [16, 17, 40, 127, 128])
def test_viterbi_clean_blocks(mode, length):
    config = Config(mode=mode, length=length)
    block = channel.viterbi_block(config, None, rng(length))
    cluster, words = run(block.beats)
    record = cluster.blocks[0]
    assert np.array_equal(record.bits, block.bits)
    assert statuses(words)[0]["error"] == 0


def test_viterbi_noisy_blocks():
    generator = rng(30)
    errors = {VITERBI_TAIL_BITING: 0, VITERBI_TERMINATED: 0}
    bits = {VITERBI_TAIL_BITING: 0, VITERBI_TERMINATED: 0}
    viterbi_decoder.BOUND.largest = 0
    for mode in errors:
        for _ in range(20):
            config = Config(mode=mode, length=128)
            block = channel.viterbi_block(config, 4.0, generator)
            cluster, _ = run(block.beats)
            errors[mode] += int(np.sum(cluster.blocks[0].bits != block.bits))
            bits[mode] += block.bits.size
    print(f"\nViterbi at Eb/N0 4 dB: tail-biting BER {errors[1] / bits[1]:.2e}, "
          f"terminated BER {errors[2] / bits[2]:.2e}, largest spread {viterbi_decoder.BOUND.largest}")
    assert errors[1] / bits[1] < 1e-2
    assert errors[2] / bits[2] < 1e-2


def test_viterbi_terminated_is_maximum_likelihood():
    generator = rng(31)
    length = 16
    data_bits = length - 6
    words = np.array([[w >> (data_bits - 1 - i) & 1 for i in range(data_bits)]
                      for w in range(1 << data_bits)])
    codes = np.array([encoders.convolutional(w, False) for w in words])
    for _ in range(10):
        llr = generator.integers(-16, 16, size=(3, length))
        bits = viterbi_decoder.decode(llr, False)
        metric = np.sum(np.where(codes == 0, llr[None, :2], 0), axis=(1, 2))
        best = np.max(metric)
        chosen = int(np.sum(bits << np.arange(data_bits - 1, -1, -1)))
        assert metric[chosen] == best


def reference_tail_biting(llr):
    """Scalar tail-biting Viterbi: two passes, a first trace to step 0, a second trace that writes."""
    steps = llr.shape[1]

    def code_bit(register, generator):
        return bin(register & generator).count("1") & 1

    metric = [0] * 64
    for _ in range(2):
        survivors = []
        for k in range(steps):
            new = [0] * 64
            chosen = [0] * 64
            for n in range(64):
                values = []
                for low in (0, 1):
                    register = 64 * (n >> 5) + (2 * n) % 64 + low
                    gain = sum(int(llr[i, k]) for i in range(3)
                               if code_bit(register, encoders.GENERATORS[i]) == 0)
                    values.append(metric[(2 * n) % 64 + low] + gain)
                chosen[n] = int(values[1] > values[0])
                new[n] = max(values)
            survivors.append(chosen)
            metric = new

    def trace(state):
        bits = [0] * steps
        for k in range(steps - 1, -1, -1):
            bits[k] = state >> 5
            state = (2 * state) % 64 + survivors[k][state]
        return bits, state

    _, start = trace(metric.index(max(metric)))
    bits, _ = trace(start)
    return np.array(bits)


@pytest.mark.parametrize("length", [16, 40, 128])
def test_viterbi_tail_biting_last_step_leaning_to_one(length):
    # all-zero codeword, every LLR +8 except the last step's three at -1
    llr = np.full((3, length), 8, dtype=np.int64)
    llr[:, -1] = -1
    assert not viterbi_decoder.decode(llr, True).any()

    # a traceback from the best final state gets the last bit wrong, so the case tells the rules apart
    metric = np.zeros(viterbi_decoder.STATES, dtype=np.int64)
    bm = viterbi_decoder.branch_metrics(llr)
    metric, _ = viterbi_decoder.run_pass(metric, bm, "pass 1")
    metric, decisions = viterbi_decoder.run_pass(metric, bm, "pass 2")
    bits, _ = viterbi_decoder.traceback(decisions, int(np.argmax(metric)))
    assert np.flatnonzero(bits).tolist() == [length - 1]

    # the same block through the stream
    config = Config(mode=VITERBI_TAIL_BITING, length=length, tag=9)
    beats = [Beat(config.pack(), user=1)] + [Beat(w) for w in pack_llr_beats(*llr)]
    beats[-1].last = 1
    cluster, words = run(beats)
    assert not cluster.blocks[0].bits.any()
    assert statuses(words)[0]["error"] == 0


def test_viterbi_tail_biting_matches_scalar_reference():
    generator = rng(32)
    for length in (16, 17, 29, 40):
        for ebn0 in (None, 0.0, -3.0):
            config = Config(mode=VITERBI_TAIL_BITING, length=length)
            block = channel.viterbi_block(config, ebn0, generator)
            llr = unpack_llr_beats([beat.data for beat in block.beats[1:]], length)
            assert np.array_equal(viterbi_decoder.decode(llr, True), reference_tail_biting(llr))
        llr = generator.integers(-16, 16, size=(3, length))
        assert np.array_equal(viterbi_decoder.decode(llr, True), reference_tail_biting(llr))


def test_viterbi_trace_names_both_start_states():
    llr = np.full((3, 40), 8, dtype=np.int64)
    llr[:, -1] = -1
    lines = []
    viterbi_decoder.decode(llr, True, lines.append)
    assert [line for line in lines if line.startswith("traceback")] == ["traceback 0 0 32"]


# ITERATION CAP AND EARLY STOPPING
@pytest.mark.parametrize("iterations", range(16))
def test_iteration_cap_range(iterations):
    config = channel.turbo_config(40, iterations=iterations)
    assert chdec_model.check_config(config) == (0 if 1 <= iterations <= 8 else chdec_model.CODE_FIELD)


def test_cap_zero_after_good_block_sends_no_data():
    # Block A decodes; B has the same K and polynomial and cap 0. B gives its status word alone.
    generator = rng(44)
    first = channel.turbo_block(channel.turbo_config(512, iterations=2, crc_b=1, tag=1), 3.0, generator)
    second = channel.turbo_block(channel.turbo_config(512, iterations=0, crc_b=1, tag=2), 3.0, generator)
    cluster, words = run(first.beats + second.beats)
    assert cluster.blocks[0].crc_ok and np.array_equal(cluster.blocks[0].bits, first.bits)
    assert words[-1].user == 1 and words[-2].user == 1
    assert len(words) == 512 // 32 + 2
    assert unpack_status(words[-1].data) == {"tag": 2, "error": 1, "code": 3, "crc_ok": 0, "stopped": 0,
                                             "half_iterations": 0, "mode": TURBO, "core": 0, "zero": 0}


@pytest.mark.parametrize("iterations", range(1, 9))
def test_early_stop_checks_every_natural_half_iteration(iterations):
    config = channel.turbo_config(40, iterations=iterations, early_stop=1)
    block = channel.turbo_noise_block(config, rng(50 + iterations))
    cluster, _ = run(block.beats)
    record = cluster.blocks[0]
    assert not record.stopped
    assert [h for h, _ in record.checks] == list(range(3, 2 * iterations, 2))
    assert record.half_iterations == 2 * iterations


def test_late_pass_matches_scalar_reference():
    generator = rng(51)
    for _ in range(40):
        config = channel.turbo_config(320, iterations=8, early_stop=1, crc_b=1)
        block = channel.turbo_block(config, 0.8, generator)
        cluster, _ = run(block.beats)
        record = cluster.blocks[0]
        if record.stopped and record.half_iterations >= 7:
            break
    else:
        pytest.fail("no block passed first in a natural half-iteration from 7 on")
    assert [passed for _, passed in record.checks] == [False] * (len(record.checks) - 1) + [True]
    data = [beat.data for beat in block.beats[1:]]
    hd, half_iterations, stopped, _ = reference_turbo(config, unpack_llr_beats(data[:-1], 320),
                                                      unpack_tail(data[-1]), WINDOW)
    assert (half_iterations, stopped) == (record.half_iterations, True)
    assert np.array_equal(record.bits, hd)


# FRAMING AND ERROR CODES
def good_block(tag, generator):
    return channel.turbo_block(channel.turbo_config(40, iterations=2, tag=tag), 6.0, generator)


@pytest.mark.parametrize("config,code", [
    (Config(mode=MODE_UNDEFINED, length=40), 1),
    (Config(mode=TURBO, length=44, f1=3, f2=10, iterations=1), 2),
    (Config(mode=TURBO, length=6208, f1=3, f2=10, iterations=1), 2),
    (Config(mode=VITERBI_TAIL_BITING, length=15), 2),
    (Config(mode=VITERBI_TERMINATED, length=129), 2),
    (Config(mode=TURBO, length=40, f1=2, f2=10, iterations=1), 3),
    (Config(mode=TURBO, length=40, f1=3, f2=9, iterations=1), 3),
    (Config(mode=TURBO, length=40, f1=43, f2=10, iterations=1), 3),
    (Config(mode=TURBO, length=40, f1=3, f2=40, iterations=1), 3),
    (Config(mode=TURBO, length=40, f1=3, f2=10, iterations=0), 3),
    (Config(mode=TURBO, length=40, f1=3, f2=10, iterations=9), 3),
    (Config(mode=TURBO, length=40, f1=3, f2=10, iterations=1, filler=40), 3),
])
def test_rejected_configuration(config, code):
    generator = rng(40)
    config.tag = 77
    beats = [Beat(config.pack(), user=1), Beat(123), Beat(456, last=1)]
    beats += good_block(78, generator).beats
    _, words = run(beats)
    first, second = statuses(words)
    assert first == {"tag": 77, "error": 1, "code": code, "crc_ok": 0, "stopped": 0,
                     "half_iterations": 0, "mode": config.mode, "core": 0, "zero": 0}
    assert words[0].user == 1 and words[0].last == 1
    assert second["tag"] == 78 and second["error"] == 0 and second["crc_ok"] == 1


def test_framing_errors():
    generator = rng(41)
    beats = [Beat(5), Beat(6, last=1)]
    block = good_block(1, generator)
    beats.append(Beat(block.beats[0].data, user=1, last=1))
    block = good_block(2, generator)
    block.beats[3].last = 1
    beats += block.beats
    block = good_block(3, generator)
    block.beats[-1].last = 0
    beats += block.beats + [Beat(7), Beat(8, last=1)]
    block = good_block(4, generator)
    beats += block.beats[:6]
    block = good_block(5, generator)
    beats += block.beats + [Beat(9)]
    _, words = run(beats)
    found = [(s["tag"], s["error"], s["code"]) for s in statuses(words)]
    assert found == [(1, 1, 5), (2, 1, 5), (3, 1, 6), (4, 1, 4), (5, 0, 0)]
    assert len(words) == 4 + 3


def test_viterbi_unused_fields_and_cores_in_turn():
    generator = rng(42)
    beats = []
    for n in range(6):
        config = Config(mode=VITERBI_TERMINATED, length=40, f1=2, f2=3, iterations=0, filler=63,
                        early_stop=1, tag=n)
        beats += channel.viterbi_block(config, None, generator, junk=True).beats
        if n == 2:
            beats += good_block(99, generator).beats
    cluster, words = run(beats)
    found = [(s["tag"], s["error"], s["core"], s["half_iterations"], s["mode"]) for s in statuses(words)]
    assert found == [(0, 0, 0, 0, 2), (1, 0, 1, 0, 2), (2, 0, 2, 0, 2), (99, 0, 0, 4, 0),
                     (3, 0, 3, 0, 2), (4, 0, 0, 0, 2), (5, 0, 1, 0, 2)]
    assert all(record.crc_ok for record in cluster.blocks)


def test_filler_slots_and_ignored_bits_do_not_matter():
    generator = rng(43)
    config = channel.turbo_config(56, iterations=2, filler=16, tag=5)
    block = channel.turbo_block(config, 3.0, generator, junk=False)
    changed = [Beat(beat.data, beat.user, beat.last) for beat in block.beats]
    for beat in changed[1:5]:
        beat.data ^= 0x3FF | 0x3FF << 15 | 0x3FF << 30 | 0x3FF << 45
    for beat in changed[1:]:
        beat.data |= 0xF << 60
    changed[0].data |= 7 << 61
    _, words = run(block.beats)
    _, words_changed = run(changed)
    assert words == words_changed
    assert len(words) == 1 + 2


def test_output_packing():
    bits = np.array([1, 0, 1] + [0] * 29 + [1], dtype=np.int64)
    assert pack_bits(bits) == [0b101, 1]


# VECTOR FILES
def test_vector_files_match_generator():
    directory = os.path.join(chdec_model.REPOSITORY, "tb", "vectors")
    with tempfile.TemporaryDirectory() as scratch:
        for name in gen_vectors.SCENARIOS:
            gen_vectors.generate(name, scratch, None)
            for suffix in ("_in.hex", "_out.hex"):
                with open(os.path.join(scratch, name + suffix)) as fresh, \
                        open(os.path.join(directory, name + suffix)) as stored:
                    assert fresh.read() == stored.read(), f"{name}{suffix} is stale"
            cluster = chdec_model.Cluster()
            words = cluster.run(hexfile.read_beats(os.path.join(directory, name + "_in.hex")))
            assert words == hexfile.read_words(os.path.join(directory, name + "_out.hex"))
            assert len(statuses(words)) == len(cluster.blocks)
