# -----------------------------------------------------------------------------
# test_meq_model.py  Checks of the bit-accurate reference model
# -----------------------------------------------------------------------------

import math
import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import meq_model as mm  # noqa: E402

W_RMS_LIMIT = 1.0
SIGMA_LIMIT = 0.02
WEIGHT_SLACK = 4


def quantize(values):
    return [(mm.sat(round(x.real * 2048), 12), mm.sat(round(x.imag * 2048), 12))
            for x in values]


def rayleigh(rng, antennas=mm.CLUSTER_ANTENNAS):
    h = (rng.standard_normal((antennas, mm.LAYERS))
         + 1j * rng.standard_normal((antennas, mm.LAYERS))) / math.sqrt(2 * 64)
    return [quantize(row) for row in h]


def check_against_float(rho, channels=100, seed=7):
    rng = np.random.default_rng(seed)
    for _ in range(channels):
        h = rayleigh(rng)
        w_fixed, s_fixed = mm.solve(h, rho)
        w_float, s_float = mm.float_lmmse(h, rho)

        w = np.array([[complex(*x) for x in row] for row in w_fixed])
        rms = math.sqrt(np.mean(np.abs(w - 128 * w_float) ** 2))
        assert rms <= W_RMS_LIMIT, f"W error {rms:.2f} LSB rms"

        relative = np.max(np.abs(np.array(s_fixed) / 4096.0 - s_float) / s_float)
        assert relative <= SIGMA_LIMIT, f"sigma2 error {100 * relative:.2f}%"


# =============================================================================
# Primitives
# =============================================================================

def test_rounding_and_saturation():
    assert [mm.rnd(x, 1) for x in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert mm.rnd(-(1 << 13), 14) == 0
    assert mm.rnd(-(1 << 13) - 1, 14) == -1
    assert mm.sat(1 << 20, 10) == 511
    assert mm.sat(-(1 << 20), 10) == -512
    assert mm.scale_floor(-5, -1) == -3
    with pytest.raises(ValueError):
        mm.rnd(1, 0)


# =============================================================================
# Reciprocal
# =============================================================================

def recip_inputs():
    values = set(range(1, 513))
    for n in range(17):
        values.update({(1 << n) - 1, 1 << n, (1 << n) + 1})
    values.update(random.Random(3).sample(range(1, 1 << 17), 300))
    return sorted(v for v in values if 1 <= v < (1 << 17))


def test_recip_definition():
    for x in recip_inputs():
        m, e = mm.recip(x)
        assert 2**16 <= x * 2**e < 2**17, x
        if x * 2**e == 2**16:
            assert m == 2**17 - 1, x
        else:
            assert m * x * 2**e <= 2**33 < (m + 1) * x * 2**e, x


def test_recip_edges():
    assert mm.recip(1) == (2**17 - 1, 16)
    assert mm.recip(3) == (87381, 15)
    assert mm.recip(2**16) == (2**17 - 1, 0)
    assert mm.recip(2**17 - 1) == (65536, 0)
    for x in (0, -1, 2**17):
        with pytest.raises(ValueError):
            mm.recip(x)


# =============================================================================
# Solve
# =============================================================================

def test_gram_exact():
    rng = np.random.default_rng(5)
    h = rayleigh(rng)
    g = mm.gram(h)
    hc = np.array([[complex(*x) for x in row] for row in h])
    exact = hc.conj().T @ hc
    for i in range(mm.LAYERS):
        for j in range(i, mm.LAYERS):
            assert g[i][j] == (int(exact[i, j].real), int(exact[i, j].imag))
        assert g[i][i][1] == 0


@pytest.mark.parametrize("rho", [1024, 4096, 16384])
def test_solve_against_float(rho):
    check_against_float(rho)


@pytest.mark.parametrize("shift, fault", [(19, -1), (16, 1), (7, 1)])
def test_wrong_shift_is_caught(monkeypatch, shift, fault):
    exact = mm.rnd

    def faulty(x, n):
        return exact(x, n + fault if n == shift else n)

    monkeypatch.setattr(mm, "rnd", faulty)
    with pytest.raises(AssertionError):
        check_against_float(4096, channels=5)


def test_solve_degenerate_channel():
    zero = [[(0, 0)] * mm.LAYERS for _ in range(mm.CLUSTER_ANTENNAS)]
    w, sigma2 = mm.solve(zero, 0)
    assert all(x == (0, 0) for row in w for x in row)
    assert sigma2 == [1] * mm.LAYERS


# =============================================================================
# Memory layouts
# =============================================================================

def test_filter_image_layout():
    w = [[((37 * u + 5 * a) % 1024 - 512, (11 * u - 7 * a) % 1024 - 512)
          for a in range(mm.CLUSTER_ANTENNAS)] for u in range(mm.LAYERS)]
    sigma2 = [0x1000 + 0x111 * u for u in range(mm.LAYERS)]
    words = mm.filter_image(w, sigma2)

    assert len(words) == mm.FILTER_WORDS
    assert all(0 <= word < 1 << 128 for word in words)
    assert mm.unpack_filter_image(words) == (w, sigma2)

    # coefficient 6 straddles words 0 and 1
    field = (words[0] >> 120) | ((words[1] & 0xFFF) << 8)
    assert mm.signed(field, 10) == w[0][6][0]
    assert mm.signed(field >> 10, 10) == w[0][6][1]
    assert (words[20] >> 48) & 0xFFFF == sigma2[3]


def test_store_locations():
    assert mm.filter_location(0, 0) == (0, 0)
    assert mm.filter_location(1, 0) == (9, 1)
    assert mm.filter_location(137, 20) == (2897 % 12, 2897 // 12)
    assert mm.weight_location(1, 3) == (2, 1, 1)
    assert mm.weight_entry([1, 2, 3, 2048], 0xFFFF) == 0xFFFF_8000_0300_2001


# =============================================================================
# Weights and fusion
# =============================================================================

def variance_cases(seed=11):
    rng = random.Random(seed)
    cases = [[1] * 4, [0xFFFF] * 4, [1, 0xFFFF, 0xFFFF, 0xFFFF], [100, 200, 400, 800]]
    cases += [[rng.randint(1, 0xFFFF) for _ in range(4)] for _ in range(300)]
    cases += [[int(2 ** rng.uniform(0, 16)) for _ in range(4)] for _ in range(300)]
    return cases


def test_weights_sum():
    for sigmas in variance_cases():
        nu, fused = mm.weights(sigmas)
        assert 2048 - WEIGHT_SLACK <= sum(nu) <= 2048 + WEIGHT_SLACK, sigmas
        harmonic = 1.0 / sum(1.0 / s for s in sigmas)
        assert abs(fused - harmonic) <= 0.01 * harmonic + 1, sigmas


@pytest.mark.parametrize("nu", [[512] * 4, [2048, 0, 0, 0], [1000, 48, 500, 500]])
def test_fuse_equal_inputs(nu):
    for z in [(0, 0), (1, -1), (4096, -4096), (32767, -32768), (-1234, 987)]:
        assert mm.fuse(nu, [z] * 4, 321) == (z[0], z[1], 321)


def test_fuse_equal_variances():
    nu, fused = mm.weights([2048] * 4)
    assert fused == 512
    for z in [(4096, -4096), (300, -7)]:
        zi, zq, var = mm.fuse(nu, [z] * 4, fused)
        assert abs(zi - z[0]) <= abs(z[0]) * WEIGHT_SLACK / 2048 + 0.5
        assert abs(zq - z[1]) <= abs(z[1]) * WEIGHT_SLACK / 2048 + 0.5
        assert var == fused


def test_invalid_outputs():
    assert mm.local_estimate(None, None, valid=False) == [(0, 0)] * 8
    assert mm.fuse(None, None, 5, valid=False) == (0, 0, 0xFFFF)
    assert mm.equalize_invalid() == [0xFFFF << 32] * 8


# =============================================================================
# Partition enable
# =============================================================================

def release_weights(sigmas):
    """Weights of release 1.0.1, in which every partition takes part."""
    inverse = [mm.scale_floor(m, e - 5) for m, e in map(mm.recip, sigmas)]
    total = sum(inverse)
    k = max(0, total.bit_length() - 17)
    m_s, e_s = mm.recip(total >> k)
    fused = min(max(mm.scale_floor(m_s, e_s - k - 5), 1), 0xFFFF)
    return [min(mm.rnd(i * m_s, 22 + k - e_s), 2048) for i in inverse], fused


def test_enable_all_is_release_rule():
    for sigmas in variance_cases():
        assert mm.weights(sigmas, 0xF) == release_weights(sigmas), sigmas
        assert mm.weights(sigmas) == release_weights(sigmas), sigmas


def test_enable_none():
    rng = random.Random(17)
    for sigmas in variance_cases():
        assert mm.weights(sigmas, 0) == ([0] * 4, 0xFFFF), sigmas
    for _ in range(100):
        zs = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
        assert mm.fuse([0] * 4, zs, 0xFFFF) == (0, 0, 0xFFFF)

    rng = np.random.default_rng(19)
    h64 = rayleigh(rng, mm.ANTENNAS)
    y64 = quantize(rng.standard_normal(mm.ANTENNAS) / 4)
    assert mm.equalize(h64, 256, y64, 0) == mm.equalize_invalid()


# A single partition's weight is exactly 2048, so the fused estimate is its
# own. Its variance comes back exactly only below 0x4000: above, I_c keeps
# fewer bits than sigma_c, and the rule returns up to 15 LSB more.
SINGLE_EXACT_BELOW = 0x4000
SINGLE_EXCESS_MAX = 15


@pytest.mark.parametrize("partition", range(4))
def test_single_partition(partition):
    rng = random.Random(23 + partition)
    sigmas = list(range(1, 0x10000, 7)) + [0x3FFF, 0x4000, 0x4001, 0xFFFE, 0xFFFF]
    for sigma in sigmas:
        others = [rng.randint(1, 0xFFFF) for _ in range(4)]
        others[partition] = sigma
        nu, fused = mm.weights(others, 1 << partition)
        assert nu == [2048 if c == partition else 0 for c in range(4)], sigma
        if sigma < SINGLE_EXACT_BELOW:
            assert fused == sigma, sigma
        else:
            assert sigma <= fused <= sigma + SINGLE_EXCESS_MAX, sigma
        zs = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
        assert mm.fuse(nu, zs, fused)[:2] == zs[partition]


@pytest.mark.parametrize("enable", [0x3, 0x5, 0x6, 0x9, 0xA, 0xC, 0x7, 0xB, 0xD, 0xE])
def test_enable_subset(enable):
    rng = random.Random(enable)
    members = [c for c in range(4) if (enable >> c) & 1]
    for sigmas in variance_cases(seed=enable):
        nu, fused = mm.weights(sigmas, enable)
        assert all(nu[c] == 0 for c in range(4) if c not in members), sigmas
        assert 2048 - WEIGHT_SLACK <= sum(nu) <= 2048 + WEIGHT_SLACK, sigmas
        harmonic = 1.0 / sum(1.0 / sigmas[c] for c in members)
        assert abs(fused - harmonic) <= 0.01 * harmonic + 1, sigmas

        # a disabled partition's variance has no effect
        changed = [sigma if c in members else rng.randint(1, 0xFFFF)
                   for c, sigma in enumerate(sigmas)]
        assert mm.weights(changed, enable) == (nu, fused), sigmas


# =============================================================================
# Stream formats
# =============================================================================

def test_subband_mapping():
    assert [mm.subband_of(v, 273, 273) for v in (0, 47, 48, 3275, 3276, 6551, 6552)] == \
        [0, 0, 1, 68, 69, 137, None]
    assert [mm.subband_of(v, 1, 0) for v in (0, 11, 12)] == [0, 0, None]
    assert [mm.subband_of(v, 5, 2) for v in (59, 60, 83, 84)] == [1, 69, 69, None]


def test_word_and_beat_formats():
    antennas = [(-2048, 2047), (-1, 0), (0, -1), (1, 2), (100, -100), (2047, -2048), (5, 6), (7, 8)]
    word = mm.pack_sample_word(antennas)
    assert (word >> 24) & 0xFFFFFF == 0x000FFF
    assert word & 0xFFFFFF == 0x7FF800
    assert mm.unpack_sample_word(word) == antennas
    assert mm.unpack_beat(mm.pack_beat(antennas[:4])) == antennas[:4]
    assert mm.pack_local((-2, 3)) == 0x0003_FFFE
    assert mm.pack_output(-1, 2, 0xFFFF) == 0xFFFF_0002_FFFF
    assert mm.unpack_output(0xFFFF_0002_FFFF) == (-1, 2, 0xFFFF)


def test_cluster_beats_order():
    h64 = [[(a, u) for u in range(mm.LAYERS)] for a in range(mm.ANTENNAS)]
    beats = mm.cluster_beats(h64)
    assert len(beats) == 128
    assert mm.unpack_beat(beats[0]) == [(0, u) for u in range(4)]
    assert mm.unpack_beat(beats[1]) == [(0, u) for u in range(4, 8)]
    assert mm.unpack_beat(beats[2]) == [(1, u) for u in range(4)]
    assert mm.unpack_beat(beats[32]) == [(16, u) for u in range(4)]
    assert mm.unpack_beat(beats[127]) == [(63, u) for u in range(4, 8)]


# =============================================================================
# Full chain
# =============================================================================

def test_equalize_recovers_symbols():
    rng = np.random.default_rng(13)
    for _ in range(3):
        h64 = rayleigh(rng, mm.ANTENNAS)
        symbols = (rng.choice((-1.0, 1.0), 8) + 1j * rng.choice((-1.0, 1.0), 8)) / math.sqrt(2)
        hc = np.array([[complex(*x) for x in row] for row in h64]) / 2048.0
        y64 = quantize(hc @ symbols)

        out = [mm.unpack_output(word) for word in mm.equalize(h64, 256, y64)]
        z = np.array([complex(zi, zq) for zi, zq, _ in out]) / 4096.0
        assert np.max(np.abs(z - symbols)) < 0.05
        assert all(1 <= var < 0xFFFF for _, _, var in out)
