"""Bit-exact arithmetic of the OFDR data path.

Every function here is the definition that the RTL follows. Values are
plain Python integers; complex samples are (re, im) tuples of integers.
"""

import math

# word widths and table scales
SAMPLE_BITS = 14
POINT_BITS = 16
PHASE_BITS = 16
QUARTER = 1 << (PHASE_BITS - 2)
MU_BITS = 15
TWIDDLE_SHIFT = 14
WINDOW_SHIFT = 14
FARROW_SHIFT = 14
CORDIC_STAGES = 14
CORDIC_WIDTH = 19
FFT_POINTS = 1024
GATE_POINTS = 32
POSITION_FRACTION_BITS = 10


# rounding and saturation

def rne_shift(value, shift):
    """value / 2**shift, rounded to nearest with ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def rne_div(numerator, denominator):
    """numerator / denominator (denominator > 0), nearest, ties to even."""
    magnitude = abs(numerator)
    quotient, remainder = divmod(magnitude, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and (quotient & 1)):
        quotient += 1
    return -quotient if numerator < 0 else quotient


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# tables

def cordic_angles():
    """Angle of atan(2**-i) in units of 2**-16 turn."""
    return [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << PHASE_BITS))
            for i in range(CORDIC_STAGES)]


def twiddle(exponent, size, inverse=False):
    """W = exp(-+j 2 pi exponent / size) in Q1.14."""
    angle = 2 * math.pi * exponent / size
    sign = 1 if inverse else -1
    return (round(math.cos(angle) * (1 << TWIDDLE_SHIFT)),
            round(sign * math.sin(angle) * (1 << TWIDDLE_SHIFT)))


def twiddle_table():
    """W_1024^e for e = 0..1023, forward sign, Q1.14."""
    return [twiddle(e, FFT_POINTS) for e in range(FFT_POINTS)]


def inverse_twiddle_table():
    """W_32^-e for e = 0..31, inverse sign, Q1.14."""
    return [twiddle(e, GATE_POINTS, inverse=True) for e in range(GATE_POINTS)]


def hann_table():
    """Periodic Hann window, 0.5 - 0.5 cos(2 pi n / 32), in Q1.14."""
    return [round((0.5 - 0.5 * math.cos(2 * math.pi * n / GATE_POINTS)) * (1 << WINDOW_SHIFT))
            for n in range(GATE_POINTS)]


# Cubic Lagrange interpolation on the nodes -2, -1, 0, 1 written in
# Farrow form: c_k = sum_m FARROW[k][m] * p_m, y(mu) = sum_k c_k mu^k,
# where p_0..p_3 are the samples at the nodes and mu in [0, 1).
FARROW_REAL = [
    [0.0, 0.0, 1.0, 0.0],
    [1.0 / 6, -1.0, 0.5, 1.0 / 3],
    [0.0, 0.5, -1.0, 0.5],
    [-1.0 / 6, 0.5, -0.5, 1.0 / 6],
]


def farrow_table():
    return [[round(c * (1 << FARROW_SHIFT)) for c in row] for row in FARROW_REAL]


# front end

def cordic_phase(aux_i, aux_q, angles=None):
    """Phase of aux_i + j aux_q in units of 2**-16 turn, modulo 2**16."""
    angles = angles or cordic_angles()
    x = aux_i << 2
    y = aux_q << 2
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << (PHASE_BITS - 1)
    for i in range(CORDIC_STAGES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angles[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angles[i]
    return z & ((1 << PHASE_BITS) - 1)


def phase_step(previous, current):
    """Signed phase step in [-2**15, 2**15)."""
    step = (current - previous) & ((1 << PHASE_BITS) - 1)
    if step >= 1 << (PHASE_BITS - 1):
        step -= 1 << PHASE_BITS
    return step


def crossings(previous, current):
    """Quarter-turn crossings of one step, nearest the previous sample first.

    Returns a list of numerators; each crossing's offset is
    mu = fraction(numerator, abs(step)).
    """
    step = phase_step(previous, current)
    low = previous & (QUARTER - 1)
    count = (low + step) >> (PHASE_BITS - 2)
    result = []
    if count > 0:
        for k in range(1, count + 1):
            result.append(k * QUARTER - low)
    elif count < 0:
        for k in range(1, -count + 1):
            result.append(low + (k - 1) * QUARTER)
    return step, result


def fraction(numerator, denominator):
    """mu = floor(numerator * 2**15 / denominator), at most 2**15 - 1."""
    if denominator == 0:
        return 0
    return min((numerator << MU_BITS) // denominator, (1 << MU_BITS) - 1)


def farrow(stencil, mu, table=None):
    """Interpolate one real component.

    stencil: the four 14-bit samples x[n-3], x[n-2], x[n-1], x[n];
    mu: Q0.15 position after x[n-1]. Returns a 16-bit value.
    """
    table = table or farrow_table()
    points = [s << 2 for s in stencil]
    coefficient = [rne_shift(sum(table[k][m] * points[m] for m in range(4)), FARROW_SHIFT)
                   for k in range(4)]
    accumulator = coefficient[3]
    for k in (2, 1, 0):
        accumulator = rne_shift(accumulator * mu, MU_BITS) + coefficient[k]
    return sat(accumulator, POINT_BITS)


def mark_point(beat_i, beat_q):
    """The point taken at a sweep mark: the sample itself, scaled to 16 bits."""
    return (beat_i << 2, beat_q << 2)


# butterflies and rotations

def complex_multiply(value, weight, shift):
    """Product rounded once per component, then saturated to 16 bits."""
    re = value[0] * weight[0] - value[1] * weight[1]
    im = value[0] * weight[1] + value[1] * weight[0]
    return (sat(rne_shift(re, shift), POINT_BITS), sat(rne_shift(im, shift), POINT_BITS))


def rotate(value, quarter):
    """Exact multiplication by -j (quarter = -1) or +j (quarter = +1), kept wide."""
    re, im = value
    if quarter < 0:
        return (im, -re)
    if quarter > 0:
        return (-im, re)
    return (re, im)


def butterfly(top, bottom, quarter=0):
    """Radix-2 butterfly with halving: ((a + b') / 2, (a - b') / 2), b' = b rotated.

    The sum and difference are formed wide, rounded half to even and
    saturated to 16 bits.
    """
    b = rotate(bottom, quarter)
    total = tuple(sat(rne_shift(top[i] + b[i], 1), POINT_BITS) for i in range(2))
    difference = tuple(sat(rne_shift(top[i] - b[i], 1), POINT_BITS) for i in range(2))
    return total, difference


SIGMA = (0, 2, 1, 3)


def forward_transform(points, table=None):
    """1,024-point radix-2^2 decimation-in-time transform.

    points: x[0..1023] in natural order. Returns X[0..1023] in natural
    order, scaled by 1/1024 (each of the ten radix-2 stages halves).
    The stream order, the stage pairs and the twiddle placement are
    those of the single-delay-feedback pipeline.
    """
    table = table or twiddle_table()
    n = FFT_POINTS
    data = [points[bitrev(p, 10)] for p in range(n)]
    # pairs of stages (span h, span 2h) for h = 1, 4, 16, 64, 256
    for h in (1, 4, 16, 64, 256):
        block = 4 * h
        if h > 1:
            # general twiddles ahead of the pair
            for p in range(n):
                offset = p % block
                k1 = offset % h
                m = offset // h
                exponent = k1 * SIGMA[m] * (n // block)
                data[p] = complex_multiply(data[p], table[exponent], TWIDDLE_SHIFT)
        # stage A, span h
        for base in range(0, n, 2 * h):
            for k in range(h):
                a, b = data[base + k], data[base + k + h]
                data[base + k], data[base + k + h] = butterfly(a, b)
        # stage B, span 2h, with -j on the operand at offsets [3h, 4h)
        for base in range(0, n, block):
            for k in range(2 * h):
                quarter = -1 if k >= h else 0
                a, b = data[base + k], data[base + k + 2 * h]
                data[base + k], data[base + k + 2 * h] = butterfly(a, b, quarter)
    return data


def window(gate, table=None):
    """Hann window on 32 complex bins."""
    table = table or hann_table()
    return [(sat(rne_shift(gate[n][0] * table[n], WINDOW_SHIFT), POINT_BITS),
             sat(rne_shift(gate[n][1] * table[n], WINDOW_SHIFT), POINT_BITS))
            for n in range(GATE_POINTS)]


def inverse_transform(bins, table=None):
    """32-point radix-2^2 decimation-in-frequency inverse transform.

    bins: 32 values in natural order. Returns the outputs in stream
    order, which is bit-reversed: element p holds time sample bitrev5(p).
    Each of the five stages halves.
    """
    table = table or inverse_twiddle_table()
    n = GATE_POINTS
    data = list(bins)
    # pairs of stages (span 2h, span h) for h = 8, 2, then a last stage of span 1
    for h in (8, 2):
        block = 4 * h
        # stage A, span 2h
        for base in range(0, n, block):
            for k in range(2 * h):
                a, b = data[base + k], data[base + k + 2 * h]
                data[base + k], data[base + k + 2 * h] = butterfly(a, b)
        # stage B, span h, with +j on the operand at offsets [3h, 4h)
        for base in range(0, n, 2 * h):
            for k in range(h):
                quarter = 1 if (base % block) >= 2 * h else 0
                a, b = data[base + k], data[base + k + h]
                data[base + k], data[base + k + h] = butterfly(a, b, quarter)
        # general twiddles after the pair
        for p in range(n):
            offset = p % block
            k1 = offset % h
            m = offset // h
            exponent = k1 * SIGMA[m] * (n // block)
            data[p] = complex_multiply(data[p], table[exponent], TWIDDLE_SHIFT)
    # last stage, span 1
    for base in range(0, n, 2):
        a, b = data[base], data[base + 1]
        data[base], data[base + 1] = butterfly(a, b)
    return data


def power(value, shift):
    """re^2 + im^2, rounded down by shift bits (half to even), 16-bit unsigned."""
    return sat_unsigned(rne_shift(value[0] * value[0] + value[1] * value[1], shift), 16)


def peak_index(powers):
    """First maximum of 32 powers in natural order."""
    best = 0
    for n in range(1, GATE_POINTS):
        if powers[n] > powers[best]:
            best = n
    return best


def centroid(powers):
    """Five-bin centroid. Returns (position Q5.10, peak index, peak power, zero flag)."""
    k = peak_index(powers)
    numerator = 0
    denominator = 0
    for d in range(-2, 3):
        value = powers[(k + d) % GATE_POINTS]
        numerator += d * value
        denominator += value
    if denominator == 0:
        return (k << POSITION_FRACTION_BITS, k, powers[k], 1)
    offset = rne_div(numerator << POSITION_FRACTION_BITS, denominator)
    position = ((k << POSITION_FRACTION_BITS) + offset) % (GATE_POINTS << POSITION_FRACTION_BITS)
    return (position, k, powers[k], 0)


def gate_spectrum(bins, start, shift):
    """Window, inverse transform and powers of the gate at start.

    Returns powers[0..31] in natural (time) order and the centroid tuple.
    """
    gate = window(bins[start:start + GATE_POINTS])
    stream = inverse_transform(gate)
    powers = [0] * GATE_POINTS
    for p in range(GATE_POINTS):
        powers[bitrev(p, 5)] = power(stream[p], shift)
    return powers, centroid(powers)
