"""Bit-accurate model of the coefficient engine (dpd_engine), with a floating-point reference."""

import math
from fractions import Fraction

import numpy as np

# Rotator formats
ITERATIONS = 16
FRACTION = 20
U_WIDTH = 24
A_WIDTH = 26
B_WIDTH = 32
R_LIMIT = (1 << 30) - 1
U_LIMIT = (1 << (U_WIDTH - 1)) - 1
INPUT_SHIFT = FRACTION - 15

# Gain compensation: x by 159187 / 2^18 (1 / K), y by 96667 / 2^18 (1 / K^2)
COMP_SHIFT = 18

# Solver formats
COEF_FRACTION = 24
ACC_WIDTH = 64
P_FRACTION = 16

ELEMENTS = 14
COLUMNS = 15


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, limit):
    return max(-limit - 1, min(limit, value))


def cordic_gain(iterations=ITERATIONS):
    gain = 1.0
    for i in range(iterations):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain


def element_layout(taps):
    """Return, per tap, the list of element indices in order d = 0, 1, ..."""
    counts = [5, 5, 4] if taps == 3 else [4, 4, 3, 3]
    layout = []
    base = 0
    for count in counts:
        layout.append(list(range(base, base + count)))
        base += count
    return layout


# Shifted Legendre polynomials and the constant table of the evaluator
LEGENDRE = [
    [1],
    [-1, 2],
    [1, -6, 6],
    [-1, 12, -30, 20],
    [1, -20, 90, -140, 70],
]


def legendre_exact(d, q):
    return sum(Fraction(c) * q ** n for n, c in enumerate(LEGENDRE[d]))


def p_rom():
    rom = []
    for d in range(5):
        row = []
        for b in range(33):
            value = legendre_exact(d, Fraction(b * b, 1024)) * (1 << P_FRACTION)
            row.append(math.floor(value + Fraction(1, 2)))
        rom.append(row)
    return rom


P_ROM = p_rom()


# CORDIC stages
def cordic(x, y, width, directions=None):
    """Run ITERATIONS micro-rotations. With directions None the element is vectored and its
    directions are returned, otherwise the given directions are applied."""
    vectoring = directions is None
    if vectoring:
        directions = []
    for i in range(ITERATIONS):
        if vectoring:
            d = 1 if y >= 0 else 0
            directions.append(d)
        else:
            d = directions[i]
        if d:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
        assert -(1 << (width - 1)) <= x < (1 << (width - 1)), "rotator overflow"
        assert -(1 << (width - 1)) <= y < (1 << (width - 1)), "rotator overflow"
    return x, y, directions


# Signed power-of-two terms of both constants
COMP_X_TERMS = [(17, 1), (15, 1), (12, -1), (9, -1), (6, -1), (4, 1), (2, 1), (0, -1)]
COMP_Y_TERMS = [(17, 1), (15, -1), (11, -1), (9, 1), (7, -1), (5, 1), (2, -1), (0, -1)]
COMP_GUARD = 2


def scale(value, terms):
    """value * constant / 2^18, each term floored at two guard bits, then rounded."""
    total = 0
    for exponent, sign in terms:
        shift = COMP_SHIFT - COMP_GUARD - exponent
        term = value >> shift if shift >= 0 else value << -shift
        total += sign * term
    return (total + (1 << (COMP_GUARD - 1))) >> COMP_GUARD


def compensate_x(x, forget_k):
    scaled = scale(x, COMP_X_TERMS)
    scaled = scaled - (scaled >> (forget_k + 1))
    return saturate(scaled, R_LIMIT)


def compensate_y(y):
    return saturate(scale(y, COMP_Y_TERMS), U_LIMIT)


def to_signed16(value):
    return wrap(value, 16)


def unpack_row(row_int):
    """Split a 480-bit row into 15 complex (I, Q) pairs of 16-bit signed values."""
    pairs = []
    for e in range(COLUMNS):
        word = (row_int >> (32 * e)) & 0xFFFFFFFF
        pairs.append((to_signed16(word & 0xFFFF), to_signed16(word >> 16)))
    return pairs


def pack_row(pairs):
    value = 0
    for e, (i_part, q_part) in enumerate(pairs):
        value |= ((q_part & 0xFFFF) << 16 | (i_part & 0xFFFF)) << (32 * e)
    return value


class Engine:
    """Fixed-point QR-RLS state and the refill arithmetic, exactly as the RTL computes them."""

    def __init__(self, taps=3, forget_k=8):
        self.taps = taps
        self.forget_k = forget_k
        self.reset()

    def reset(self):
        self.reset_rows()
        self.coefficients = [(0, 0)] * ELEMENTS
        self.coefficients_valid = False

    def engine_reset(self, in_refill):
        # A refill cut short leaves the coefficient area half written
        self.reset_rows()
        if in_refill:
            self.coefficients_valid = False

    def reset_rows(self):
        self.r = [[(0, 0)] * ELEMENTS for _ in range(ELEMENTS)]
        self.diagonal = [0] * ELEMENTS
        self.z = [(0, 0)] * ELEMENTS

    # Row update
    def update(self, row_int):
        pairs = unpack_row(row_int)
        u = [(i << INPUT_SHIFT, q << INPUT_SHIFT) for i, q in pairs]
        for k in range(ELEMENTS):
            # phase of the leading element
            x, y = u[k]
            flip = x < 0
            if flip:
                x, y = ~x, ~y
            lead, _, phase = cordic(x, y, A_WIDTH)

            # real rotation against the diagonal
            x_out, _, angle = cordic(self.diagonal[k], lead, B_WIDTH)
            self.diagonal[k] = compensate_x(x_out, self.forget_k)

            for j in range(k + 1, COLUMNS):
                x, y = u[j]
                if flip:
                    x, y = ~x, ~y
                u_re, u_im, _ = cordic(x, y, A_WIDTH, phase)
                stored = self.z[k] if j == ELEMENTS else self.r[k][j]
                r_re, y_re, _ = cordic(stored[0], u_re, B_WIDTH, angle)
                r_im, y_im, _ = cordic(stored[1], u_im, B_WIDTH, angle)
                new = (compensate_x(r_re, self.forget_k), compensate_x(r_im, self.forget_k))
                if j == ELEMENTS:
                    self.z[k] = new
                else:
                    self.r[k][j] = new
                u[j] = (compensate_y(y_re), compensate_y(y_im))
        return u[ELEMENTS]

    # Back-substitution
    def solve(self):
        a_re = [0] * ELEMENTS
        a_im = [0] * ELEMENTS
        for k in reversed(range(ELEMENTS)):
            for part in (0, 1):
                acc = wrap(self.z[k][part] << (COEF_FRACTION), ACC_WIDTH)
                for j in range(k + 1, ELEMENTS):
                    r_re, r_im = self.r[k][j]
                    if part == 0:
                        acc = wrap(acc - r_re * a_re[j], ACC_WIDTH)
                        acc = wrap(acc + r_im * a_im[j], ACC_WIDTH)
                    else:
                        acc = wrap(acc - r_re * a_im[j], ACC_WIDTH)
                        acc = wrap(acc - r_im * a_re[j], ACC_WIDTH)
                quotient = divide(acc, self.diagonal[k])
                if part == 0:
                    a_re[k] = quotient
                else:
                    a_im[k] = quotient
        self.coefficients = list(zip(a_re, a_im))
        self.coefficients_valid = True
        return self.coefficients

    # Table evaluation
    def tables(self):
        words = []
        for elements in element_layout(self.taps):
            g16 = []
            for b in range(33):
                point = []
                for part in (0, 1):
                    acc = 0
                    for d, e in enumerate(elements):
                        acc = wrap(acc + self.coefficients[e][part] * P_ROM[d][b], ACC_WIDTH)
                    point.append((acc + (1 << 25)) >> 26)
                g16.append(point)
            tap_words = []
            for b in range(32):
                gain = [saturate(g16[b][p], 32767) for p in (0, 1)]
                slope = [saturate(g16[b + 1][p] - g16[b][p], 32767) for p in (0, 1)]
                word = (gain[0] & 0xFFFF) | (gain[1] & 0xFFFF) << 16
                word |= (slope[0] & 0xFFFF) << 32 | (slope[1] & 0xFFFF) << 48
                tap_words.append(word)
            words.append(tap_words)
        return words

    def coefficient_words(self):
        """Coefficient window words: 2w = part I, 2w + 1 = part Q of coefficient w."""
        out = []
        for re, im in self.coefficients:
            out.append(re & 0xFFFFFFFF)
            out.append(im & 0xFFFFFFFF)
        return out

    def coefficient_read(self, word):
        """AXI response and data of a COEF_WINDOW read while the engine is idle."""
        if not self.coefficients_valid:
            return "SLVERR", 0
        return "OKAY", self.coefficient_words()[word]


def divide(numerator, divisor):
    if divisor <= 0:
        return 0
    magnitude = abs(numerator)
    if magnitude >= divisor << 31:
        quotient = (1 << 31) - 1
    else:
        quotient = magnitude // divisor
    return -quotient if numerator < 0 else quotient


# Floating-point reference
def float_fit(rows, forget_k):
    """Exponentially weighted least squares on the same rows, weight (1 - 2^-(k+1))^2 per row."""
    scale = (1.0 - 2.0 ** -(forget_k + 1)) ** 2
    count = len(rows)
    basis = np.zeros((count, ELEMENTS), dtype=complex)
    desired = np.zeros(count, dtype=complex)
    for n, row_int in enumerate(rows):
        pairs = unpack_row(row_int)
        weight = math.sqrt(scale ** (count - 1 - n))
        basis[n] = [complex(i, q) / 32768.0 * weight for i, q in pairs[:ELEMENTS]]
        desired[n] = complex(*pairs[ELEMENTS]) / 32768.0 * weight
    solution, *_ = np.linalg.lstsq(basis, desired, rcond=None)
    return solution


def float_tables(coefficients, taps):
    out = []
    for elements in element_layout(taps):
        points = []
        for b in range(33):
            q = b * b / 1024.0
            points.append(sum(coefficients[e] * float(legendre_exact(d, Fraction(q)))
                              for d, e in enumerate(elements)))
        out.append(points)
    return out


# Test rows
def make_rows(count, taps=3, seed=1, rms=0.3, noise=1e-4):
    """Rows in the interface layout from a random observation and a known coefficient set."""
    rng = np.random.default_rng(seed)
    layout = element_layout(taps)
    truth = np.zeros(ELEMENTS, dtype=complex)
    for elements in layout:
        for d, e in enumerate(elements):
            size = 1.0 if d == 0 else 0.08 / d
            truth[e] = size * np.exp(1j * rng.uniform(-math.pi, math.pi))
        truth[elements[0]] = 0.9 + 0.1j if elements[0] == 0 else 0.05 * truth[elements[0]]
    spacing = taps
    samples = (rng.normal(size=count + spacing) + 1j * rng.normal(size=count + spacing)) * rms / math.sqrt(2)
    samples = np.clip(samples.real, -0.99, 0.99) + 1j * np.clip(samples.imag, -0.99, 0.99)
    rows = []
    for n in range(count):
        terms = np.zeros(ELEMENTS, dtype=complex)
        for m, elements in enumerate(layout):
            y = samples[n + spacing - m]
            q = min(abs(y) ** 2, 32767 / 32768)
            for d, e in enumerate(elements):
                terms[e] = y * float(legendre_exact(d, Fraction(q)))
        quantized = [(int(round(t.real * 32768)), int(round(t.imag * 32768))) for t in terms]
        quantized = [(saturate(i, 32767), saturate(q, 32767)) for i, q in quantized]
        values = np.array([complex(i, q) / 32768 for i, q in quantized])
        desired = values @ truth + noise * (rng.normal() + 1j * rng.normal())
        d_pair = (saturate(int(round(desired.real * 32768)), 32767),
                  saturate(int(round(desired.imag * 32768)), 32767))
        rows.append(pack_row(quantized + [d_pair]))
    return rows, truth


def main():
    gain = cordic_gain()
    assert sum(sign << e for e, sign in COMP_X_TERMS) == math.floor(2 ** COMP_SHIFT / gain)
    assert sum(sign << e for e, sign in COMP_Y_TERMS) == round(2 ** COMP_SHIFT / gain ** 2)
    engine = Engine(taps=3, forget_k=8)
    rows, truth = make_rows(300)
    for row in rows:
        engine.update(row)
    fixed = engine.solve()
    fixed_c = np.array([complex(re, im) / (1 << COEF_FRACTION) for re, im in fixed])
    reference = float_fit(rows, 8)
    error = np.max(np.abs(fixed_c - reference))
    print("largest coefficient difference to the float fit: %.3g" % error)
    print("largest float-fit difference to the true set: %.3g" % np.max(np.abs(reference - truth)))
    words = engine.tables()
    ref_tables = float_tables(reference, 3)
    worst = 0
    for m, tap_words in enumerate(words):
        for b, word in enumerate(tap_words):
            gain = complex(to_signed16(word & 0xFFFF), to_signed16((word >> 16) & 0xFFFF)) / 16384
            worst = max(worst, abs(gain - ref_tables[m][b]))
    print("largest table gain difference to the float fit: %.3g" % worst)


if __name__ == "__main__":
    main()
