"""Bit-exact arithmetic of the Snowfinch-MCE slice.

Complex values are (re, im) tuples of ints and a 2x2 matrix is [[a11, a12], [a21, a22]].
"""

REFRESH_CYCLES = 310
RING_CYCLES = 384
LATENCY = 390


# number formats

def rne(x, s):
    if s <= 0:
        return x << -s
    quotient = x >> s
    remainder = x - (quotient << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return max(low, min(high, x))


def usat(x, n):
    return max(0, min((1 << n) - 1, x))


def bitlen(v):
    assert v >= 0
    return v.bit_length()


def mag(x):
    return x if x >= 0 else -x - 1


def norm(values, n):
    return max(0, bitlen(max(mag(x) for x in values)) - (n - 1))


# complex helpers

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cscale(a, k):
    return (a[0] * k, a[1] * k)


def conj(a):
    return (a[0], -a[1])


def cneg(a):
    return (-a[0], -a[1])


def cnorm2(a):
    return a[0] * a[0] + a[1] * a[1]


def crne(a, s):
    return (rne(a[0], s), rne(a[1], s))


def csat(a, n):
    return (sat(a[0], n), sat(a[1], n))


def parts(matrix):
    return [x for row in matrix for entry in row for x in entry]


def mapm(function, matrix):
    return [[function(entry) for entry in row] for row in matrix]


# word layouts

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def word_lanes(word):
    return [to_signed(word >> (8 * k), 8) for k in range(8)]


def lanes_word(lanes):
    word = 0
    for k, lane in enumerate(lanes):
        word |= (lane & 0xFF) << (8 * k)
    return word


def bin_samples(word, half):
    """(x, y) complex samples of bin 2p + half carried by a data word."""
    lanes = word_lanes(word)
    base = 4 * half
    return (lanes[base], lanes[base + 1]), (lanes[base + 2], lanes[base + 3])


def weight_bits(weights):
    """80-bit field of one bin: w11, w12, w21, w22, each {im, re} of 10 bits."""
    bits = 0
    for index, entry in enumerate(parts(weights)):
        bits |= (entry & 0x3FF) << (10 * index)
    return bits


def weight_row(weights_even, weights_odd):
    return weight_bits(weights_even) | (weight_bits(weights_odd) << 80)


def smoothing_word(hs, r, raw):
    r11, r22, r12 = r
    word = 0
    for index, value in enumerate(parts(hs)):
        word |= (value & 0xFFFF) << (16 * index)
    word |= (r11 & 0xFFFF) << 128
    word |= (r22 & 0xFFFF) << 144
    word |= (r12[0] & 0xFFFF) << 160
    word |= (r12[1] & 0xFFFF) << 176
    for index, value in enumerate(parts(raw)):
        word |= (value & 0xFF) << (192 + 8 * index)
    return word


def unpack_smoothing_word(word):
    def matrix(values):
        pairs = [(values[2 * i], values[2 * i + 1]) for i in range(4)]
        return [[pairs[0], pairs[1]], [pairs[2], pairs[3]]]

    hs = matrix([to_signed(word >> (16 * i), 16) for i in range(8)])
    r11 = (word >> 128) & 0xFFFF
    r22 = (word >> 144) & 0xFFFF
    r12 = (to_signed(word >> 160, 16), to_signed(word >> 176, 16))
    raw = matrix([to_signed(word >> (192 + 8 * i), 8) for i in range(8)])
    return hs, (r11, r22, r12), raw


# pilot symbols

def pilot_symbol(pattern, b):
    """Signs (s_i, s_q) of bin b from the four pattern registers of one block."""
    bits = (pattern[b // 16] >> (2 * (b % 16))) & 3
    return (-1 if bits & 1 else 1, -1 if bits & 2 else 1)


# LS estimator

def ls(r, s):
    r_i, r_q = r
    s_i, s_q = s
    return (sat(rne(r_i * s_i + r_q * s_q, 1), 8), sat(rne(r_q * s_i - r_i * s_q, 1), 8))


def ls_estimate(x_word, y_word, b, pattern_x, pattern_y):
    """Raw H of bin b from the X and Y pilot words of pair b // 2."""
    symbol_x = pilot_symbol(pattern_x, b)
    symbol_y = pilot_symbol(pattern_y, b)
    x_block_x, x_block_y = bin_samples(x_word, b % 2)
    y_block_x, y_block_y = bin_samples(y_word, b % 2)
    return [[ls(x_block_x, symbol_x), ls(y_block_x, symbol_y)],
            [ls(x_block_y, symbol_x), ls(y_block_y, symbol_y)]]


# smoothing and noise covariance

def sample_covariance(h, h_old):
    e = [[csub(h[i][j], h_old[i][j]) for j in range(2)] for i in range(2)]
    s11 = usat(sum(cnorm2(e[0][j]) for j in range(2)), 16)
    s22 = usat(sum(cnorm2(e[1][j]) for j in range(2)), 16)
    cross = (0, 0)
    for j in range(2):
        cross = cadd(cross, cmul(e[0][j], conj(e[1][j])))
    return s11, s22, csat(cross, 16)


def smoothing_update(hs, r, raw, h, c, k):
    """One bin's stored (H_s, R, raw) after pair c (c = 1 is the first) with estimate h."""
    if c == 1:
        return mapm(lambda x: cscale(x, 256), h), (0, 0, (0, 0)), h

    s11, s22, s12 = sample_covariance(h, raw)
    if c == 2:
        return mapm(lambda x: cscale(x, 256), h), (s11, s22, s12), h

    r11, r22, r12 = r
    new_hs = [[csat(cadd(hs[i][j], crne(csub(cscale(h[i][j], 256), hs[i][j]), k)), 16)
               for j in range(2)] for i in range(2)]
    new_r11 = usat(r11 + rne(s11 - r11, k), 16)
    new_r22 = usat(r22 + rne(s22 - r22, k), 16)
    new_r12 = csat(cadd(r12, crne(csub(s12, r12), k)), 16)
    return new_hs, (new_r11, new_r22, new_r12), h


# update engine

def reciprocal(m):
    assert (1 << 15) <= m < (1 << 16)
    return min(65535, (1 << 31) // m)


def engine(hs, r11, r22, r12, floor, intermediates=False):
    """Weights (2x2 complex, 10-bit parts) of one bin, steps E1 to E5."""
    key = (tuple(parts(hs)), r11, r22, r12, floor)
    if key not in _engine_results:
        _engine_results[key] = _engine(hs, r11, r22, r12, floor)
    weights, stages = _engine_results[key]
    return (weights, stages) if intermediates else weights


_engine_results = {}


def _engine(hs, r11, r22, r12, floor):
    f = floor if floor else 1

    # E1
    h = mapm(lambda x: csat(crne(x, 4), 12), hs)
    a = min(r11 + f, 65535)
    d = min(r22 + f, 65535)
    q = a * d - r12[0] ** 2 - r12[1] ** 2
    if q > 0:
        b = r12
        det_r = q
    else:
        b = (0, 0)
        det_r = a * d

    # E2
    h11, h12 = h[0]
    h21, h22 = h[1]
    c11 = csub(cscale(conj(h11), d), cmul(conj(h21), conj(b)))
    c12 = cadd(cneg(cmul(conj(h11), b)), cscale(conj(h21), a))
    c21 = csub(cscale(conj(h12), d), cmul(conj(h22), conj(b)))
    c22 = cadd(cneg(cmul(conj(h12), b)), cscale(conj(h22), a))
    c_full = [[c11, c12], [c21, c22]]
    e_c = norm(parts(c_full), 12)
    cq = mapm(lambda x: csat(crne(x, e_c), 12), c_full)

    # E3
    det_h = csub(cmul(h11, h22), cmul(h12, h21))
    e_d = norm(list(det_h), 12)
    dq = csat(crne(det_h, e_d), 12)
    adj_h = [[h22, cneg(h12)], [cneg(h21), h11]]
    n_full = [[cadd(cscale(cmul(conj(dq), adj_h[i][j]), 1 << e_d), cscale(cq[i][j], 1 << (8 + e_c)))
               for j in range(2)] for i in range(2)]
    e_n = norm(parts(n_full), 12)
    nq = mapm(lambda x: csat(crne(x, e_n), 12), n_full)

    # E4
    trace = (cmul(cq[0][0], h11)[0] + cmul(cq[0][1], h21)[0]
             + cmul(cq[1][0], h12)[0] + cmul(cq[1][1], h22)[0])
    t = max(0, trace)
    g = rne(cnorm2(dq), 4 - 2 * e_d)
    sigma = g + t * (1 << (e_c + 4)) + 4096 * det_r
    length = bitlen(sigma)
    m = sigma >> (length - 16) if length >= 16 else sigma << (16 - length)
    r = reciprocal(m)

    # E5
    sh = 2 + length - e_n
    weights = mapm(lambda x: (sat(rne(x[0] * r, sh), 10), sat(rne(x[1] * r, sh), 10)), nq)

    return weights, {
        'h': h, 'a': a, 'd': d, 'q': q, 'b': b, 'D': det_r,
        'C': c_full, 'eC': e_c, 'Cq': cq,
        'dH': det_h, 'eD': e_d, 'dq': dq, 'N': n_full, 'eN': e_n, 'Nq': nq,
        't': t, 'g': g, 'sigma': sigma, 'l': length, 'm': m, 'r': r, 'sh': sh, 'W': weights,
    }


# combiner

def combine_bin(weights, x, y, scale):
    shift = 13 - scale
    out = []
    for i in range(2):
        acc = cadd(cmul(weights[i][0], x), cmul(weights[i][1], y))
        out.append(csat(crne(acc, shift), 8))
    return out


def combine(weights, word, scale, bypass):
    """Output word of one data word; weights is (W of bin 2p, W of bin 2p+1) or None before the first swap."""
    if weights is None:
        return 0
    if bypass:
        return word
    lanes = []
    for half in range(2):
        x, y = bin_samples(word, half)
        out_x, out_y = combine_bin(weights[half], x, y, scale)
        lanes += [out_x[0], out_x[1], out_y[0], out_y[1]]
    return lanes_word(lanes)
