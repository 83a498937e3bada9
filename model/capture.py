"""Bit-accurate model of the capture unit: buffers, alignment filter, observation rounding, basis terms and rows."""

import math

BUFFER_SAMPLES = 512
ROW_ELEMENTS = 15
DESIRED = 14
FILTER_TAPS = 6
FILTER_CENTRE = 3
FILTER_SHIFT = 14
FILTER_BAND = 0.4
RESET_FILTER = (0, 0, 0, 1 << FILTER_SHIFT, 0, 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def round_shift(value, shift):
    """Round half up, then arithmetic shift right (floor)."""
    return (value + (1 << (shift - 1))) >> shift


def term_counts(taps):
    """Number of odd orders per tap (orders 1, 3, 5, ... give degrees d = 0, 1, 2, ...)."""
    if taps == 3:
        return [5, 5, 4]
    if taps == 4:
        return [4, 4, 3, 3]
    raise ValueError("taps must be 3 or 4")


def element_index(taps, tap, degree):
    return sum(term_counts(taps)[:tap]) + degree


def pack(i_part, q_part):
    return ((q_part & 0xFFFF) << 16) | (i_part & 0xFFFF)


def unpack(word):
    return signed(word, 16), signed(word >> 16, 16)


# Observation rounding

def round_observation(word48):
    """48-bit FIFO word ([23:0] I, [47:24] Q, full scale 2^23) to a packed {Q, I} sample."""
    i24 = signed(word48, 24)
    q24 = signed(word48 >> 24, 24)
    return pack(saturate16(round_shift(i24, 8)), saturate16(round_shift(q24, 8)))


# Alignment filter

def sinc(x):
    return 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)


def solve(matrix, vector):
    """Gaussian elimination with partial pivoting."""
    size = len(vector)
    rows = [list(matrix[r]) + [vector[r]] for r in range(size)]
    for k in range(size):
        pivot = max(range(k, size), key=lambda r: abs(rows[r][k]))
        rows[k], rows[pivot] = rows[pivot], rows[k]
        for r in range(k + 1, size):
            factor = rows[r][k] / rows[k][k]
            for col in range(k, size + 1):
                rows[r][col] -= factor * rows[k][col]
    result = [0.0] * size
    for k in reversed(range(size)):
        total = rows[k][size] - sum(rows[k][col] * result[col] for col in range(k + 1, size))
        result[k] = total / rows[k][k]
    return result


def alignment_coefficients(instant):
    """Q2.14 taps h(0) .. h(5) that take the reference at clk_root edge m(i) + instant.

    Least-squares interpolator for the band of +-0.2 of the clk_root rate, tap j at position 3 - j.
    """
    positions = [FILTER_CENTRE - j for j in range(FILTER_TAPS)]
    matrix = [[sinc(FILTER_BAND * (p - q)) for q in positions] for p in positions]
    target = [sinc(FILTER_BAND * (p - instant)) for p in positions]
    scale = 1 << FILTER_SHIFT
    return [max(-32768, min(32767, math.floor(h * scale + 0.5))) for h in solve(matrix, target)]


def filter_registers(coefficients):
    """ALIGN_FILTER0 .. ALIGN_FILTER2, tap 2k in bits [15:0] and tap 2k + 1 in bits [31:16] of word k."""
    return [((coefficients[2 * k + 1] & 0xFFFF) << 16) | (coefficients[2 * k] & 0xFFFF)
            for k in range(FILTER_TAPS // 2)]


def filter_part(coefficients, values):
    total = sum(h * v for h, v in zip(coefficients, values))
    return saturate16(round_shift(total, FILTER_SHIFT))


# Buffers

def reference_buffer(reference_stream, command_index, coefficients=RESET_FILTER):
    """reference_stream[n] is the ref_data value held in the clk_root cycle after edge n.

    Sample i is the filter output around m = command_index + 2 i + 1, the value loaded one clk_root
    edge before the (i + 1)-th clk_div2 edge after the command edge. Tap j takes the value of
    edge m + 3 - j, so the reset coefficients give the value of edge m itself.
    """
    samples = []
    for i in range(BUFFER_SAMPLES):
        centre = command_index + 2 * i + 1
        window = [unpack(reference_stream[centre + FILTER_CENTRE - j]) for j in range(FILTER_TAPS)]
        i_part = filter_part(coefficients, [value[0] for value in window])
        q_part = filter_part(coefficients, [value[1] for value in window])
        samples.append(pack(i_part, q_part))
    return samples


def observation_buffer(popped_words, loop_delay):
    """popped_words[j] is the FIFO word of pop j after the prefill."""
    skip = max(loop_delay, 8) - 8
    return [round_observation(popped_words[skip + s]) for s in range(BUFFER_SAMPLES)]


def buffer_words(samples):
    """Macro words: sample 2w in bits [31:0], sample 2w + 1 in bits [63:32]."""
    return [(samples[2 * w + 1] << 32) | samples[2 * w] for w in range(len(samples) // 2)]


# Basis

def legendre(i_part, q_part, max_degree):
    """Fixed-point P_d(q), d = 0 .. max_degree, in units of 2^-15."""
    power = i_part * i_part + q_part * q_part
    q15 = min(power >> 15, 32767)
    t = 2 * q15 - 32768
    u = round_shift(t * t, 15)
    a3 = (5 * u - 98303) >> 1
    b4 = (35 * u - 983032) >> 4
    p2 = (3 * u - 32767) >> 1
    values = [32768, t, p2, round_shift(a3 * t, 15), round_shift(b4 * u, 14) + 12288]
    return values[:max_degree + 1]


def basis_terms(sample, max_degree):
    """Packed terms y * P_d(q) for d = 0 .. max_degree of one packed observation sample."""
    i_part, q_part = unpack(sample)
    terms = [pack(i_part, q_part)]
    for value in legendre(i_part, q_part, max_degree)[1:]:
        term_i = saturate16(round_shift(i_part * value, 15))
        term_q = saturate16(round_shift(q_part * value, 15))
        terms.append(pack(term_i, term_q))
    return terms


def max_degree(taps):
    return term_counts(taps)[0] - 1


# Rows

def row_indices(taps, align_offset, row_count):
    """Reference indices i of the rows of one row pass."""
    indices = []
    i = taps - 1
    while i + align_offset < BUFFER_SAMPLES and len(indices) < row_count:
        indices.append(i)
        i += 1
    return indices


def row(reference, observation, taps, align_offset, i):
    """Fifteen packed elements of the row for reference index i."""
    degree = max_degree(taps)
    elements = [0] * ROW_ELEMENTS
    for tap, count in enumerate(term_counts(taps)):
        terms = basis_terms(observation[i + align_offset - tap], degree)
        for d in range(count):
            elements[element_index(taps, tap, d)] = terms[d]
    elements[DESIRED] = reference[i]
    return elements


def rows(reference, observation, taps, align_offset, row_count):
    return [row(reference, observation, taps, align_offset, i)
            for i in row_indices(taps, align_offset, row_count)]


def row_word(elements):
    """row_data as one integer, element e in bits [32e + 31 : 32e]."""
    word = 0
    for e, element in enumerate(elements):
        word |= (element & 0xFFFFFFFF) << (32 * e)
    return word


if __name__ == "__main__":
    sample = pack(16384, 8192)
    print("P_d x 2^15:", legendre(16384, 8192, 4))
    print("terms (I, Q):", [unpack(term) for term in basis_terms(sample, 4)])
    print("alignment filter at 0.5:", alignment_coefficients(0.5))
