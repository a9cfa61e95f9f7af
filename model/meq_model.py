# -----------------------------------------------------------------------------
# meq_model.py  Bit-accurate reference model of the equalizer
# -----------------------------------------------------------------------------

CLUSTERS = 4
CLUSTER_ANTENNAS = 16
ANTENNAS = CLUSTERS * CLUSTER_ANTENNAS
LAYERS = 8

SAMPLE_BITS = 12
ENTRY_BITS = 2 * SAMPLE_BITS
WORD_ANTENNAS = 8
VECTOR_WORDS = 8
BEAT_ENTRIES = 4
SUBBAND_BEATS = 128

SUBBANDS = 138
CARRIER_SUBBANDS = 69
SUBBAND_SUBCARRIERS = 48
RB_SUBCARRIERS = 12

COEFFICIENT_BITS = 10
LOCAL_BITS = 16
VARIANCE_BITS = 16
WEIGHT_BITS = 12
VARIANCE_MAX = (1 << VARIANCE_BITS) - 1
VARIANCE_INVALID = VARIANCE_MAX
WEIGHT_ONE = 1 << 11
ENABLE_ALL = (1 << CLUSTERS) - 1

FILTER_MACROS = 12
FILTER_WORDS = 21
FILTER_WORD_BITS = 128
WEIGHT_MACROS = 3

RECIP_BITS = 17


# =============================================================================
# Integer primitives
# =============================================================================

def rnd(x, n):
    if n < 1:
        raise ValueError(f"rounding shift {n} below 1")
    return (x + (1 << (n - 1))) >> n


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(x, low), high)


def scale_floor(x, n):
    return x << n if n >= 0 else x >> -n


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def conj(x):
    return (x[0], -x[1])


def cmul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def cmul_conj(x, y):
    """conj(x) * y"""
    return (x[0] * y[0] + x[1] * y[1], x[0] * y[1] - x[1] * y[0])


def cscale(x, k):
    return (x[0] * k, x[1] * k)


def cadd(x, y):
    return (x[0] + y[0], x[1] + y[1])


def csub(x, y):
    return (x[0] - y[0], x[1] - y[1])


def crnd(x, n):
    return (rnd(x[0], n), rnd(x[1], n))


def csat(x, width):
    return (sat(x[0], width), sat(x[1], width))


# =============================================================================
# Reciprocal
# =============================================================================

def recip(x):
    if not 1 <= x < (1 << RECIP_BITS):
        raise ValueError(f"reciprocal operand {x} out of range")
    e = RECIP_BITS - x.bit_length()
    m = min((1 << 33) // (x << e), (1 << RECIP_BITS) - 1)
    return m, e


# =============================================================================
# Channel solve
# =============================================================================

def gram(h):
    """Full Hermitian G, F = 22. The Gram section forms the entries i <= j."""
    g = [[None] * LAYERS for _ in range(LAYERS)]
    for i in range(LAYERS):
        for j in range(i, LAYERS):
            acc = (0, 0)
            for a in range(CLUSTER_ANTENNAS):
                acc = cadd(acc, cmul_conj(h[a][i], h[a][j]))
            g[i][j] = acc
            g[j][i] = conj(acc)
    return g


def solve_trace(h, rho):
    """Every intermediate of the solver, keyed by the names of the arithmetic."""
    if not 0 <= rho < (1 << 16):
        raise ValueError(f"rho {rho} out of range")
    n = LAYERS
    g = gram(h)

    # regularization
    a_mat = [[None] * n for _ in range(n)]
    for i in range(n):
        for j in range(i, n):
            entry = crnd(g[i][j], 6)
            if i == j:
                entry = (entry[0] + rho, 0)
            a_mat[i][j] = csat(entry, 18)
            a_mat[j][i] = conj(a_mat[i][j])

    # factor
    u_mat = [[None] * n for _ in range(n)]
    l_mat = [[None] * n for _ in range(n)]
    d = [0] * n
    m = [0] * n
    e = [0] * n
    for j in range(n):
        for i in range(j, n):
            acc = cscale(a_mat[i][j], 1 << 14)
            for k in range(j):
                acc = csub(acc, cmul(u_mat[i][k], conj(l_mat[j][k])))
            u_mat[i][j] = csat(crnd(acc, 14), 18)
        d[j] = max(u_mat[j][j][0], 1)
        m[j], e[j] = recip(d[j])
        for i in range(j + 1, n):
            l_mat[i][j] = csat(crnd(cscale(u_mat[i][j], m[j]), 19 - e[j]), 18)

    # inverse of the unit triangle
    unit = (1 << 14, 0)
    m_mat = [[None] * n for _ in range(n)]
    for j in range(n):
        m_mat[j][j] = unit
        for i in range(j + 1, n):
            acc = cscale(l_mat[i][j], 1 << 14)
            for k in range(j + 1, i):
                acc = cadd(acc, cmul(l_mat[i][k], m_mat[k][j]))
            m_mat[i][j] = csat(crnd((-acc[0], -acc[1]), 14), 18)

    v_mat = [[None] * n for _ in range(n)]
    for j in range(n):
        for k in range(j, n):
            v_mat[k][j] = csat(crnd(cscale(m_mat[k][j], m[k]), 19 - e[k]), 20)

    # P is Hermitian, so its diagonal is taken as real. The rounded V leaves
    # an imaginary residue of a few LSB at F = 26 that is dropped here.
    p_mat = [[None] * n for _ in range(n)]
    for i in range(n):
        for j in range(i, n):
            acc = (0, 0)
            for k in range(j, n):
                acc = cadd(acc, cmul_conj(m_mat[k][i], v_mat[k][j]))
            entry = csat(crnd(acc, 16), 20)
            if i == j:
                entry = (entry[0], 0)
            p_mat[i][j] = entry
            p_mat[j][i] = conj(entry)

    # variances
    t = [0] * n
    mu = [0] * n
    q = [0] * n
    sigma2 = [0] * n
    for u in range(n):
        p = max(p_mat[u][u][0], 0)
        t[u] = min(rnd(rho * p, 10), (1 << 16) - (1 << 6))
        mu[u] = (1 << 16) - t[u]
        mu_m, mu_e = recip(mu[u])
        q[u] = scale_floor(mu_m, mu_e - 5)
        sigma2[u] = min(max(rnd(t[u] * q[u], 16), 1), VARIANCE_MAX)

    # filter
    r_mat = [[None] * CLUSTER_ANTENNAS for _ in range(n)]
    w_mat = [[None] * CLUSTER_ANTENNAS for _ in range(n)]
    for u in range(n):
        for a in range(CLUSTER_ANTENNAS):
            acc = (0, 0)
            for j in range(n):
                acc = cadd(acc, cmul(p_mat[u][j], conj(h[a][j])))
            r_mat[u][a] = csat(crnd(acc, 7), 24)
            w_mat[u][a] = csat(crnd(cscale(r_mat[u][a], q[u]), 19), COEFFICIENT_BITS)

    return {
        "G": g, "A": a_mat, "U": u_mat, "L": l_mat, "d": d, "m": m, "e": e,
        "M": m_mat, "V": v_mat, "P": p_mat, "t": t, "mu": mu, "q": q,
        "sigma2": sigma2, "R": r_mat, "W": w_mat,
    }


def solve(h, rho):
    trace = solve_trace(h, rho)
    return trace["W"], trace["sigma2"]


# =============================================================================
# Filter store and weight store
# =============================================================================

def filter_image(w_mat, sigma2):
    field_mask = (1 << COEFFICIENT_BITS) - 1
    coefficients = 0
    for u in range(LAYERS):
        for a in range(CLUSTER_ANTENNAS):
            re, im = w_mat[u][a]
            field = (re & field_mask) | ((im & field_mask) << COEFFICIENT_BITS)
            coefficients |= field << (2 * COEFFICIENT_BITS * (CLUSTER_ANTENNAS * u + a))

    word_mask = (1 << FILTER_WORD_BITS) - 1
    words = [(coefficients >> (FILTER_WORD_BITS * w)) & word_mask
             for w in range(FILTER_WORDS - 1)]
    variances = 0
    for u in range(LAYERS):
        variances |= (sigma2[u] & VARIANCE_MAX) << (VARIANCE_BITS * u)
    words.append(variances)
    return words


def unpack_filter_image(words):
    coefficients = 0
    for w in range(FILTER_WORDS - 1):
        coefficients |= words[w] << (FILTER_WORD_BITS * w)
    w_mat = [[None] * CLUSTER_ANTENNAS for _ in range(LAYERS)]
    for u in range(LAYERS):
        for a in range(CLUSTER_ANTENNAS):
            field = coefficients >> (2 * COEFFICIENT_BITS * (CLUSTER_ANTENNAS * u + a))
            w_mat[u][a] = (signed(field, COEFFICIENT_BITS),
                           signed(field >> COEFFICIENT_BITS, COEFFICIENT_BITS))
    sigma2 = [(words[FILTER_WORDS - 1] >> (VARIANCE_BITS * u)) & VARIANCE_MAX
              for u in range(LAYERS)]
    return w_mat, sigma2


def filter_location(subband, word):
    """(macro, address) of word 0..20 of a subband in the filter store."""
    g = FILTER_WORDS * subband + word
    return g % FILTER_MACROS, g // FILTER_MACROS


def weight_entry(nu, fused_sigma2):
    entry = 0
    for c in range(CLUSTERS):
        entry |= (nu[c] & ((1 << WEIGHT_BITS) - 1)) << (WEIGHT_BITS * c)
    return entry | ((fused_sigma2 & VARIANCE_MAX) << (WEIGHT_BITS * CLUSTERS))


def weight_location(subband, layer):
    """(macro, address, half) of the weight entry of a subband and layer."""
    entry = LAYERS * subband + layer
    word = entry // 2
    return word % WEIGHT_MACROS, word // WEIGHT_MACROS, entry % 2


# =============================================================================
# Local estimate, weights and fusion
# =============================================================================

def local_estimate(w_mat, y, valid=True):
    if not valid:
        return [(0, 0)] * LAYERS
    z = []
    for u in range(LAYERS):
        acc = (0, 0)
        for a in range(CLUSTER_ANTENNAS):
            acc = cadd(acc, cmul(w_mat[u][a], y[a]))
        z.append(csat(crnd(acc, 6), LOCAL_BITS))
    return z


def weights(sigmas, enable=ENABLE_ALL):
    """Bit c of enable set: partition c takes part in the fusion."""
    inverse = []
    for c, sigma in enumerate(sigmas):
        m, e = recip(sigma)
        inverse.append(scale_floor(m, e - 5) if (enable >> c) & 1 else 0)

    # S = 0 lies outside the reciprocal's range. The design gives weights of 0
    # and the saturated variance there, as for a subband without a filter.
    total = sum(inverse)
    if total == 0:
        return [0] * CLUSTERS, VARIANCE_MAX
    k = max(0, total.bit_length() - RECIP_BITS)
    m_s, e_s = recip(total >> k)

    fused_sigma2 = min(max(scale_floor(m_s, e_s - k - 5), 1), VARIANCE_MAX)
    nu = [min(rnd(i_c * m_s, 22 + k - e_s), WEIGHT_ONE) for i_c in inverse]
    return nu, fused_sigma2


def fuse(nu, zs, fused_sigma2, valid=True):
    if not valid:
        return 0, 0, VARIANCE_INVALID
    acc = (0, 0)
    for c in range(CLUSTERS):
        acc = cadd(acc, cscale(zs[c], nu[c]))
    zi, zq = csat(crnd(acc, 11), LOCAL_BITS)
    return zi, zq, fused_sigma2


# =============================================================================
# Stream formats
# =============================================================================

def subband_of(v, rb0, rb1):
    n0 = RB_SUBCARRIERS * rb0
    n1 = RB_SUBCARRIERS * rb1
    if v < n0:
        return v // SUBBAND_SUBCARRIERS
    if v < n0 + n1:
        return CARRIER_SUBBANDS + (v - n0) // SUBBAND_SUBCARRIERS
    return None


def pack_entry(x):
    mask = (1 << SAMPLE_BITS) - 1
    return (x[0] & mask) | ((x[1] & mask) << SAMPLE_BITS)


def unpack_entry(value):
    return (signed(value, SAMPLE_BITS), signed(value >> SAMPLE_BITS, SAMPLE_BITS))


def _pack_entries(entries):
    word = 0
    for j, x in enumerate(entries):
        word |= pack_entry(x) << (ENTRY_BITS * j)
    return word


def _unpack_entries(word, count):
    return [unpack_entry(word >> (ENTRY_BITS * j)) for j in range(count)]


def pack_sample_word(antennas8):
    return _pack_entries(antennas8)


def unpack_sample_word(word):
    return _unpack_entries(word, WORD_ANTENNAS)


def pack_vector(y64):
    return [pack_sample_word(y64[WORD_ANTENNAS * k:WORD_ANTENNAS * (k + 1)])
            for k in range(VECTOR_WORDS)]


def pack_beat(entries4):
    return _pack_entries(entries4)


def unpack_beat(beat):
    return _unpack_entries(beat, BEAT_ENTRIES)


def cluster_beats(h64):
    """All 128 beats of a subband. Partition c takes beats 32c to 32c + 31."""
    beats = []
    for b in range(SUBBAND_BEATS):
        entries = []
        for i in range(BEAT_ENTRIES):
            entry = BEAT_ENTRIES * b + i
            entries.append(h64[entry // LAYERS][entry % LAYERS])
        beats.append(pack_beat(entries))
    return beats


def pack_local(z):
    return (z[0] & 0xFFFF) | ((z[1] & 0xFFFF) << 16)


def pack_output(zi, zq, var):
    return (zi & 0xFFFF) | ((zq & 0xFFFF) << 16) | ((var & VARIANCE_MAX) << 32)


def unpack_output(word):
    return signed(word, 16), signed(word >> 16, 16), (word >> 32) & VARIANCE_MAX


# =============================================================================
# Full chain
# =============================================================================

def equalize(h64, rho, y64, enable=ENABLE_ALL):
    estimates = []
    variances = []
    for c in range(CLUSTERS):
        antennas = slice(CLUSTER_ANTENNAS * c, CLUSTER_ANTENNAS * (c + 1))
        w_mat, sigma2 = solve(h64[antennas], rho)
        estimates.append(local_estimate(w_mat, y64[antennas]))
        variances.append(sigma2)

    out = []
    for u in range(LAYERS):
        nu, fused_sigma2 = weights([variances[c][u] for c in range(CLUSTERS)], enable)
        zi, zq, var = fuse(nu, [estimates[c][u] for c in range(CLUSTERS)], fused_sigma2)
        out.append(pack_output(zi, zq, var))
    return out


def equalize_invalid():
    return [pack_output(0, 0, VARIANCE_INVALID)] * LAYERS


# =============================================================================
# Floating-point reference
# =============================================================================

def float_lmmse(h16, rho):
    """Unbiased L-MMSE of one partition in real units, from the same integers
    as solve(). Returns W (8 x 16 complex array) and sigma2 (8 reals)."""
    import numpy as np

    h = np.array([[complex(x[0], x[1]) for x in row] for row in h16]) / 2.0**11
    r = rho / 2.0**16
    a = h.conj().T @ h + r * np.eye(LAYERS)
    p = np.linalg.inv(a)
    mu = 1.0 - r * np.real(np.diag(p))
    w = (p @ h.conj().T) / mu[:, None]
    sigma2 = (1.0 - mu) / mu
    return w, sigma2
