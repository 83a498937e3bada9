"""Float reference of the predistortion loop: actuator, PA, decimated observation and indirect-learning fit."""

import numpy as np

import pa

TAP_SPACING = 2
BINS = 32
Q_SHIFT = 14
ORDERS = {
    3: ((1, 3, 5, 7, 9), (1, 3, 5, 7, 9), (1, 3, 5, 7)),
    4: ((1, 3, 5, 7), (1, 3, 5, 7), (1, 3, 5), (1, 3, 5)),
}


def modulated_signal(length, seed=1, rms=0.22, clip=0.75, band=0.15):
    """Band-limited complex noise (OFDM-like), scaled to rms and clipped in amplitude, as Q1.15 integers."""
    rng = np.random.default_rng(seed)
    spectrum = np.zeros(length, dtype=complex)
    used = int(band * length)
    spectrum[1 : used + 1] = np.exp(2j * np.pi * rng.random(used))
    spectrum[length - used :] = np.exp(2j * np.pi * rng.random(used))
    x = np.fft.ifft(spectrum)
    x *= rms / np.sqrt(np.mean(np.abs(x) ** 2))
    amplitude = np.abs(x)
    x = np.where(amplitude > clip, x * clip / np.maximum(amplitude, 1e-12), x)
    i = np.clip(np.round(x.real * 32768), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(x.imag * 32768), -32768, 32767).astype(np.int64)
    return i, q


def legendre(d, q):
    """Shifted Legendre polynomial P_d on [0, 1]."""
    coefficients = (
        (1.0,),
        (-1.0, 2.0),
        (1.0, -6.0, 6.0),
        (-1.0, 12.0, -30.0, 20.0),
        (1.0, -20.0, 90.0, -140.0, 70.0),
    )[d]
    return sum(c * q**k for k, c in enumerate(coefficients))


def basis_power(y):
    """q of the basis, from 16-bit observation samples given as complex integers."""
    power = (np.round(y.real).astype(np.int64) ** 2 + np.round(y.imag).astype(np.int64) ** 2) >> 15
    return np.minimum(power, 32767) / 32768.0


def rows(y, taps, first, count, offset=0):
    """Basis rows (count x 14) for reference indices first.., from decimated observation y in Q1.15 units."""
    q = basis_power(y)
    matrix = []
    for i in range(first, first + count):
        row = []
        for m, orders in enumerate(ORDERS[taps]):
            n = i + offset - m
            for k in orders:
                row.append(y[n] / 32768.0 * legendre((k - 1) // 2, q[n]))
        matrix.append(row)
    return np.array(matrix)


def fit(matrix, desired, forget_k):
    """Weighted least squares, newest row weight 1, older rows by lambda = 1 - 2^-K per row."""
    lam = 1.0 - 2.0 ** (-forget_k)
    weights = np.sqrt(lam ** np.arange(len(desired) - 1, -1, -1))
    solution, *_ = np.linalg.lstsq(matrix * weights[:, None], desired * weights, rcond=None)
    return solution


def gain_functions(coefficients, taps):
    """Split the coefficient vector into one polynomial gain G_m(q) per tap."""
    functions = []
    e = 0
    for orders in ORDERS[taps]:
        terms = []
        for k in orders:
            terms.append(((k - 1) // 2, coefficients[e]))
            e += 1
        functions.append(terms)
    return functions


def evaluate_gain(terms, q):
    return sum(a * legendre(d, q) for d, a in terms)


def tables(coefficients, taps):
    """Gain and slope per tap and bin at q_b = b^2 / 1024, saturated Q2.14 integers [(gI, gQ, sI, sQ)]."""
    result = []
    for terms in gain_functions(coefficients, taps):
        edges = [evaluate_gain(terms, b * b / 1024.0) for b in range(BINS + 1)]
        words = []
        for b in range(BINS):
            gain = edges[b]
            slope = edges[b + 1] - edges[b]
            parts = [gain.real, gain.imag, slope.real, slope.imag]
            words.append(tuple(int(max(-32768, min(32767, np.floor(v * (1 << Q_SHIFT) + 0.5)))) for v in parts))
        result.append(words)
    return result


def actuator_float(x, table_words, taps):
    """Float actuator: per-tap gain interpolated linearly in power between bin edges."""
    y = np.zeros_like(x)
    for m in range(taps):
        delayed = np.zeros_like(x)
        shift = TAP_SPACING * m
        delayed[shift:] = x[: len(x) - shift]
        power = np.minimum(np.abs(delayed) ** 2, 1.0)
        position = np.sqrt(power) * BINS
        b = np.minimum(np.floor(position).astype(int), BINS - 1)
        fraction = np.minimum((power * 1024.0 - b * b) / (2 * b + 1), 1.0)
        words = np.array(table_words[m], dtype=float) / (1 << Q_SHIFT)
        gain = (words[b, 0] + fraction * words[b, 2]) + 1j * (words[b, 1] + fraction * words[b, 3])
        y += delayed * gain
    return y


def nmse_db(y, x):
    return 10.0 * np.log10(np.sum(np.abs(y - x) ** 2) / np.sum(np.abs(x) ** 2))


def find_offset(ref, obs, lags=32):
    """Lag of the observation against the reference by cross-correlation, as firmware finds it."""
    span = len(ref) - lags
    scores = [abs(np.vdot(obs[lag : lag + span], ref[:span])) for lag in range(lags)]
    return int(np.argmax(scores))


def run(taps=3, length=4096, fit_rows=128, forget_k=8, first=1024, seed=1, rms=0.27, clip=0.8, delay=9):
    """One loop iteration from a cold start. Returns coefficients, tables and residuals before and after.

    The observation is the PA output decimated by two and delayed by delay decimated samples; the fit finds
    that delay by cross-correlation before it forms the rows.
    """
    i, q = modulated_signal(length, seed, rms, clip)
    x = (i + 1j * q) / 32768.0
    before = pa.pa(x)

    ref = x[0::2] * 32768.0
    obs_i, obs_q = pa.to_observation(before[0::2])
    obs = (np.clip(np.floor((obs_i + 128) / 256.0), -32768, 32767) + 1j * np.clip(np.floor((obs_q + 128) / 256.0), -32768, 32767))
    obs = np.concatenate([np.zeros(delay, dtype=complex), obs])[: len(ref)]
    start = first // 2
    offset = find_offset(ref[start:], obs[start:])
    matrix = rows(obs, taps, start, fit_rows, offset)
    desired = ref[start : start + fit_rows] / 32768.0
    coefficients = fit(matrix, desired, forget_k)
    residual = desired - matrix @ coefficients

    words = tables(coefficients, taps)
    after = pa.pa(actuator_float(x, words, taps))
    settled = slice(16, None)
    return {
        "coefficients": coefficients,
        "tables": words,
        "fit_residual_db": 10.0 * np.log10(np.sum(np.abs(residual) ** 2) / np.sum(np.abs(desired) ** 2)),
        "nmse_before_db": nmse_db(before[settled], x[settled]),
        "nmse_after_db": nmse_db(after[settled], x[settled]),
        "condition": np.linalg.cond(matrix),
        "offset": offset,
    }


FILTER_POSITIONS = 3 - np.arange(6)
FILTER_BAND = 0.2
SEARCH_POSITIONS = np.arange(-7, 9)
SEARCH_BAND = 0.36


def interpolator(positions, instant, band):
    """Least-squares interpolator over +-band: taps at positions (samples) for the value at instant."""
    matrix = np.sinc(2 * band * (positions[:, None] - positions[None, :]))
    return np.linalg.solve(matrix, np.sinc(2 * band * (positions - instant)))


def alignment_filter(instant):
    """ALIGN_FILTER taps h(0) .. h(5), Q2.14 integers, for the reference at m(i) + instant."""
    taps = interpolator(FILTER_POSITIONS, instant, FILTER_BAND)
    return [int(v) for v in np.clip(np.floor(taps * 16384 + 0.5), -32768, 32767)]


def filtered_reference(dac, coefficients):
    """Reference samples r(i) from Q1.15 dac_out integers, taken at even indices m(i) = 2i (bit-exact filter)."""
    result = []
    for part in (np.round(dac.real).astype(np.int64), np.round(dac.imag).astype(np.int64)):
        padded = np.concatenate([np.zeros(8, dtype=np.int64), part, np.zeros(8, dtype=np.int64)])
        total = np.zeros(len(part), dtype=np.int64)
        for h, position in zip(coefficients, FILTER_POSITIONS):
            total += h * padded[8 + position : 8 + position + len(part)]
        result.append(np.clip((total + 8192) >> 14, -32768, 32767))
    return (result[0] + 1j * result[1])[0::2]


def band_limited_delay(signal, delay):
    """The signal late by delay samples, as an ideally band-limited (circular) delay."""
    frequency = np.fft.fftfreq(len(signal))
    return np.fft.ifft(np.fft.fft(signal) * np.exp(-2j * np.pi * frequency * delay))


def interpolate(reference, lag):
    """The reference window at k - lag, by the 16-tap least-squares interpolator at the decimated rate."""
    whole = int(np.floor(lag))
    taps = interpolator(SEARCH_POSITIONS, whole - lag, SEARCH_BAND)
    result = np.zeros(len(reference), dtype=complex)
    for h, position in zip(taps, SEARCH_POSITIONS):
        result += h * np.roll(reference, whole - position)
    return result


def lag_residual(reference, observation, lag, first=40, last=470):
    """Residual of the observation fitted by r and r |r|^2 of the reference at k - lag, each at lags 0, 1 and 2."""
    interpolated = interpolate(reference, lag)
    delayed = [interpolated[first - m : last - m] for m in range(3)]
    matrix = np.column_stack(delayed + [d * np.abs(d) ** 2 for d in delayed])
    target = observation[first:last]
    solution, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    return np.sum(np.abs(target - matrix @ solution) ** 2) / np.sum(np.abs(target) ** 2)


def lag_correlation(reference, observation, lag, first=40, last=470):
    """Normalized cross-correlation magnitude of the observation with the reference at k - lag."""
    interpolated = interpolate(reference, lag)[first:last]
    return np.abs(np.vdot(interpolated, observation[first:last])) / np.linalg.norm(interpolated)


def find_lag(reference, observation):
    """Firmware step 2: the lag in decimated samples to a fraction.

    The cross-correlation peak, interpolated on a grid of 0.05, lands within about 0.03 of the lag, since the
    amplifier's memory pulls it. The residual then has its one minimum in the 0.1 around that, where golden-section
    search finds it; further out, the fit's own lags make other minima.
    """
    whole = find_offset(reference, observation)
    grid = whole + np.arange(-0.75, 0.7501, 0.05)
    peak = grid[int(np.argmax([lag_correlation(reference, observation, t) for t in grid]))]
    low, high = peak - 0.1, peak + 0.1
    golden = (np.sqrt(5.0) - 1.0) / 2.0
    while high - low > 0.001:
        left = high - golden * (high - low)
        right = low + golden * (high - low)
        if lag_residual(reference, observation, left) < lag_residual(reference, observation, right):
            high = right
        else:
            low = left
    return (low + high) / 2.0


def run_aligned(taps=3, loop_delay=18.0, align=True, length=4096, fit_rows=150, forget_k=15, seed=1, rms=0.27,
                clip=0.8, start=512):
    """One loop iteration from a cold start with the observation late by loop_delay clk_root samples.

    The receiver takes the amplifier output at every other clk_root instant less the loop delay, band-limited.
    With align, firmware measures the delay on a first capture and sets the alignment filter and the offset for a
    second one, as the specification's section Firmware alignment gives; without, the reference is the plain
    decimated dac_out and only the whole lag is found.
    """
    i, q = modulated_signal(length, seed, rms, clip)
    dac = i + 1j * q
    before = pa.pa(dac / 32768.0)
    obs_i, obs_q = pa.to_observation(band_limited_delay(before, loop_delay)[0::2])
    obs = (np.clip(np.floor((obs_i + 128) / 256.0), -32768, 32767)
           + 1j * np.clip(np.floor((obs_q + 128) / 256.0), -32768, 32767))
    window = slice(start // 2, start // 2 + 512)

    reset = alignment_filter(0.0)
    reference = filtered_reference(dac, reset)
    measured = None
    instant = 0.0
    if align:
        lag = find_lag(reference[window], obs[window])
        measured = 2.0 * lag
        offset = int(np.floor((measured + 1.5) / 2.0))
        instant = 2.0 * offset - measured
        reference = filtered_reference(dac, alignment_filter(instant))
    offset = find_offset(reference[window], obs[window])
    first = start // 2
    matrix = rows(obs, taps, first, fit_rows, offset)
    desired = reference[first : first + fit_rows] / 32768.0
    coefficients = fit(matrix, desired, forget_k)
    residual = desired - matrix @ coefficients
    uncorrected = desired - matrix[:, 0]

    words = tables(coefficients, taps)
    after = pa.pa(actuator_float(dac / 32768.0, words, taps))
    settled = slice(64, length - 64)
    x = dac / 32768.0
    return {
        "fit_residual_db": 10.0 * np.log10(np.sum(np.abs(residual) ** 2) / np.sum(np.abs(desired) ** 2)),
        "uncorrected_db": 10.0 * np.log10(np.sum(np.abs(uncorrected) ** 2) / np.sum(np.abs(desired) ** 2)),
        "nmse_before_db": nmse_db(before[settled], x[settled]),
        "nmse_after_db": nmse_db(after[settled], x[settled]),
        "measured_delay": measured,
        "instant": instant,
        "offset": offset,
    }


def alignment_table(delays=(18.0, 19.0, 18.125, 18.25, 18.5, 18.37, 19.75), seeds=(1, 2, 3)):
    """Normalized error after the swap at each loop delay, without and with the alignment filter."""
    for taps in (3, 4):
        for delay in delays:
            for seed in seeds:
                plain = run_aligned(taps, delay, align=False, seed=seed)
                aligned = run_aligned(taps, delay, align=True, seed=seed)
                print(f"TAPS {taps} delay {delay:7.3f} seed {seed}: before {plain['nmse_before_db']:6.1f} dB, "
                      f"after {plain['nmse_after_db']:6.1f} dB unaligned, {aligned['nmse_after_db']:6.1f} dB aligned "
                      f"(measured {aligned['measured_delay']:.4f}, filter at {aligned['instant']:+.4f}, "
                      f"offset {aligned['offset']}; fit residual {aligned['fit_residual_db']:.1f} dB against "
                      f"{aligned['uncorrected_db']:.1f} dB uncorrected)")


if __name__ == "__main__":
    import sys

    if sys.argv[1:] == ["alignment"]:
        alignment_table()
        sys.exit(0)
    for taps in (3, 4):
        result = run(taps=taps)
        print(f"TAPS {taps}: NMSE before {result['nmse_before_db']:.1f} dB, after {result['nmse_after_db']:.1f} dB, "
              f"fit residual {result['fit_residual_db']:.1f} dB, condition {result['condition']:.3g}, "
              f"offset {result['offset']}")
        for e, a in enumerate(result["coefficients"]):
            print(f"  a[{e:2d}] = {a.real:+.5f} {a.imag:+.5f}j")
