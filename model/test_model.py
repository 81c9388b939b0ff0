#!/usr/bin/env python3
import random
import sys

from mce_model import (LATENCY, combine, engine, lanes_word, ls_estimate, norm, reciprocal, rne, sat,
                       smoothing_update, smoothing_word, unpack_smoothing_word, usat, weight_row,
                       word_lanes)
from mce_slice import simulate

failures = []


def check(name, condition, detail=''):
    if not condition:
        failures.append(name)
        print(f'FAIL {name} {detail}')


def inverse(matrix):
    (a, b), (c, d) = matrix
    det = a * d - b * c
    return [[d / det, -b / det], [-c / det, a / det]]


def product(x, y):
    return [[sum(x[i][k] * y[k][j] for k in range(2)) for j in range(2)] for i in range(2)]


def mmse(hs, r11, r22, r12, floor):
    f = floor if floor else 1
    h = [[complex(*entry) / 256 for entry in row] for row in hs]
    r = [[r11 + f, complex(*r12)], [complex(*r12).conjugate(), r22 + f]]
    hh = [[h[j][i].conjugate() for j in range(2)] for i in range(2)]
    c = product(hh, inverse(r))
    b = product(c, h)
    b = [[b[0][0] + 1, b[0][1]], [b[1][0], b[1][1] + 1]]
    w = product(inverse(b), c)
    return [[entry * 8192 for entry in row] for row in w]


def diagonal(value):
    return [[(value, 0), (0, 0)], [(0, 0), (value, 0)]]


# rounding and saturation
check('rne ties to even', [rne(x, 1) for x in (-3, -1, 1, 3, 5)] == [-2, 0, 0, 2, 2])
check('rne above half', rne(11, 3) == 1 and rne(13, 3) == 2 and rne(-13, 3) == -2)
check('rne left shift', rne(-5, -3) == -40 and rne(7, 0) == 7)
check('sat', sat(128, 8) == 127 and sat(-129, 8) == -128 and sat(5, 8) == 5)
check('usat', usat(-1, 16) == 0 and usat(70000, 16) == 65535)
check('norm', norm([2047, -2048], 12) == 0 and norm([2048], 12) == 1 and norm([-2049], 12) == 1)

# reciprocal range ends
check('reciprocal 2^15', reciprocal(1 << 15) == 65535, reciprocal(1 << 15))
check('reciprocal 2^16-1', reciprocal((1 << 16) - 1) == 32768, reciprocal((1 << 16) - 1))
check('reciprocal monotone',
      all(reciprocal(m) >= reciprocal(m + 1) for m in range(1 << 15, (1 << 16) - 1)))

# identity channel, default floor
weights = engine(diagonal(64 * 256), 0, 0, (0, 0), 16)
check('H = 64 I gives 128 I',
      all(abs(weights[i][i][0] - 128) <= 1 and weights[i][i][1] == 0 for i in range(2))
      and weights[0][1] == (0, 0) and weights[1][0] == (0, 0), weights)

# identity channel returns the symbol at scale 6
symbol_word = lanes_word([64, -64, -64, 64, 64, 64, -64, -64])
output = word_lanes(combine((weights, weights), symbol_word, 6, False))
check('scale 6 returns 64 LSB', all(abs(abs(lane) - 64) <= 1 for lane in output), output)
check('bypass', combine((weights, weights), symbol_word, 6, True) == symbol_word)
check('zero before first swap', combine(None, symbol_word, 6, True) == 0)

# rank-1 channel, zero-covariance first pairs, R = 4 I
hs = [[(64 * 256, 0)] * 2, [(64 * 256, 0)] * 2]
raw = [[(64, 0)] * 2, [(64, 0)] * 2]
state = smoothing_update(None, None, None, raw, 1, 5)
check('first pair R zero', state[1] == (0, 0, (0, 0)) and state[0] == hs)
state = smoothing_update(*state, raw, 2, 5)
check('second pair R zero', state[1] == (0, 0, (0, 0)) and state[0] == hs)
weights, stages = engine(state[0], *state[1], 4, intermediates=True)
check('rank-1 denominator positive', stages['sigma'] > 0
      and (1 << 15) <= stages['m'] < (1 << 16), stages)
check('rank-1 weights in range', all(-512 <= x <= 511 for row in weights for w in row for x in w))

# det(R) not positive after the floor
hs = [[(60 * 256, 5 * 256), (-20 * 256, 8 * 256)], [(12 * 256, -30 * 256), (55 * 256, 0)]]
weights, stages = engine(hs, 97, 100, (100, 0), 1, intermediates=True)
check('det(R) = -102', stages['q'] == -102, stages['q'])
check('r12 dropped', stages['b'] == (0, 0) and stages['D'] == 98 * 101)
check('r12 dropped same as no r12', weights == engine(hs, 97, 100, (0, 0), 1))
check('floor 0 used as 1', engine(hs, 97, 100, (100, 0), 0) == weights)
check('r12 kept when det(R) positive', engine(hs, 97, 102, (99, 0), 1, True)[1]['b'] == (99, 0))

# against floating-point MMSE over random channels
generator = random.Random(7)
errors = []
for trial in range(3000):
    hs = [[(generator.randint(-70, 70) * 256 + generator.randint(-255, 255),
            generator.randint(-70, 70) * 256 + generator.randint(-255, 255))
           for _ in range(2)] for _ in range(2)]
    r11 = generator.randint(0, 400)
    r22 = generator.randint(0, 400)
    limit = int((r11 * r22) ** 0.5 * 0.9)
    r12 = (generator.randint(-limit, limit) // 2, generator.randint(-limit, limit) // 2)
    floor = generator.randint(1, 64)
    weights, stages = engine(hs, r11, r22, r12, floor, intermediates=True)
    check(f'random {trial} reciprocal input', (1 << 15) <= stages['m'] < (1 << 16))
    check(f'random {trial} weights in range', all(-512 <= x <= 511 for x in sum(sum(weights, []), ())))
    reference = mmse(hs, r11, r22, r12, floor)
    if all(abs(reference[i][j]) < 400 for i in range(2) for j in range(2)):
        error = max(abs(complex(*weights[i][j]) - reference[i][j]) for i in range(2) for j in range(2))
        scale = max(abs(reference[i][j]) for i in range(2) for j in range(2))
        errors.append(error / max(scale, 16))

# one exponent for all of C leaves a tail of larger errors for strongly unequal r11 and r22
errors.sort()
median = errors[len(errors) // 2]
tail = errors[len(errors) * 99 // 100]
print(f"random channels against MMSE: median {median:.4f}, 99th percentile {tail:.4f}")
check("random channels near MMSE", median < 0.01 and tail < 0.05, (median, tail))

# LS estimate of a known channel and pattern
channel = [[(50, -10), (7, 3)], [(-4, 9), (45, 20)]]
pattern_x = [0x1B1B1B1B, 0xE4E4E4E4, 0, 0xFFFFFFFF]
pattern_y = [0x6C6C6C6C, 0, 0x93939393, 0x55555555]
for b in (0, 1, 17, 62, 63):
    bits_x = (pattern_x[b // 16] >> (2 * (b % 16))) & 3
    bits_y = (pattern_y[b // 16] >> (2 * (b % 16))) & 3
    symbol_x = (-1 if bits_x & 1 else 1, -1 if bits_x & 2 else 1)
    symbol_y = (-1 if bits_y & 1 else 1, -1 if bits_y & 2 else 1)

    def received(column, symbol):
        return [(channel[i][column][0] * symbol[0] - channel[i][column][1] * symbol[1],
                 channel[i][column][0] * symbol[1] + channel[i][column][1] * symbol[0]) for i in range(2)]

    x_rx = received(0, symbol_x)
    y_rx = received(1, symbol_y)
    x_lanes = [0] * 8
    y_lanes = [0] * 8
    base = 4 * (b % 2)
    x_lanes[base:base + 4] = [x_rx[0][0], x_rx[0][1], x_rx[1][0], x_rx[1][1]]
    y_lanes[base:base + 4] = [y_rx[0][0], y_rx[0][1], y_rx[1][0], y_rx[1][1]]
    estimate = ls_estimate(lanes_word(x_lanes), lanes_word(y_lanes), b, pattern_x, pattern_y)
    check(f'ls estimate bin {b}', estimate == channel, estimate)

# smoothing from the third pair
hs = [[(100 * 256, 0)] * 2] * 2
raw = [[(100, 0)] * 2] * 2
h = [[(110, -3)] * 2] * 2
new_hs, new_r, new_raw = smoothing_update(hs, (40, 50, (3, -4)), raw, h, 3, 2)
check('smoothing H_s', new_hs[0][0] == (100 * 256 + 640, -192), new_hs[0][0])
check('smoothing R', new_r == (40 + rne(2 * 109 - 40, 2), 50 + rne(2 * 109 - 50, 2),
                               (3 + rne(2 * 109 - 3, 2), -4 + rne(4, 2))), new_r)
check('smoothing raw', new_raw == h)
check('smoothing word round trip', unpack_smoothing_word(smoothing_word(new_hs, new_r, new_raw))
      == (new_hs, new_r, new_raw))
check('weight row', weight_row(diagonal(-1), diagonal(1)) ==
      (0x3FF | (0x3FF << 60) | (1 << 80) | (1 << 140)))

# slice: a back-to-back pair is combined with its own weights, the block before it is not
stim = [(0, 0, 0, 0, 0, 0)] * 8 + [(1, 1, 0, 0, 0, 0)] * 400
for block in range(4):
    for offset in range(32):
        word = lanes_word([(block * 7 + offset + k) % 100 - 50 for k in range(8)])
        stim.append((1, 1, 1, int(offset == 0), int(block in (1, 2)), word))
stim += [(1, 1, 0, 0, 0, 0)] * 500
ops = [(20, 'W', 0x01, 20), (40, 'R', 0x01)]
outputs, reads, core, config = simulate(stim, ops)
edges = sorted(outputs)
check('slice latency', edges[0] == 408 + LATENCY and len(edges) == 128, edges[:1])
check('slice zero before the swap', all(outputs[edge][2] == 0 for edge in edges[:32]))
check('slice pair uses new weights', any(outputs[edge][2] != 0 for edge in edges[32:64]))
check('slice flags', [outputs[edge][:2] for edge in edges[::32]] == [(1, 0), (1, 1), (1, 1), (1, 0)])
check('slice swap at the X window', [event[2] for event in core.events if event[1] == 'swap'] == [2])
check('slice read', reads == [(1, 20, 0xFFFFFFFF)], reads)

if failures:
    print(f'{len(failures)} model checks failed')
    sys.exit(1)
print('model checks passed')
