# ----------------------------------------------------------------------
# correlator.py  :  bit-exact model of the delay estimate
# ----------------------------------------------------------------------
"""Histories are given in logical order: index 0 is the oldest sample,
1023 the newest. Every result field matches the correlator bit for bit."""

from dataclasses import dataclass

LANES = 2
HISTORY_SAMPLES = 1024
WINDOW = 512
WINDOW_START = 256
LAG_MIN = -256
LAG_MAX = 255
VALID_LAG_MIN = -254
VALID_LAG_MAX = 253

# one MPX sample is 117.6e6 / 228e3 = 515.79 core cycles; 256 / 515.79 in Q0.16
STAMP_SCALE = 32527
STAMP_LIMIT = 4096
DELAY_LIMIT = 1016 * 256
SUM_BITS = 40


@dataclass
class Estimate:
    """Result fields of one estimate, as the correlator presents them."""

    lag: int
    fraction: int
    correction: int
    delay: int
    ratio: int
    peak: int
    root_a: int
    root_b: int
    valid: bool
    lag_fault: bool
    level_fault: bool
    stamp_fault: bool
    delay_fault: bool


def wrap(value, bits):
    """Two's complement wrap of an integer to the given width."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def integer_root(value):
    """Floor of the square root, two bits a step as the root unit does."""
    remainder = 0
    root = 0
    for step in range(19, -1, -1):
        remainder = (remainder << 2) | ((value >> (2 * step)) & 3)
        trial = (root << 2) | 1
        if remainder >= trial:
            remainder -= trial
            root = (root << 1) | 1
        else:
            root <<= 1
    return root


def correlation(a, b):
    """R(L) for every lag, each wrapped to the 40-bit accumulator."""
    window = a[WINDOW_START:WINDOW_START + WINDOW]
    sums = {}
    for lag in range(LAG_MIN, LAG_MAX + 1):
        start = WINDOW_START + lag
        total = sum(x * y for x, y in zip(window, b[start:start + WINDOW]))
        sums[lag] = wrap(total, SUM_BITS)
    return sums


def search_peak(sums):
    """First maximum over ascending lags, with its two neighbours."""
    peak = None
    lag = None
    left = 0
    right = None
    previous = 0
    right_wanted = False
    for candidate in range(LAG_MIN, LAG_MAX + 1):
        value = sums[candidate]
        if peak is None or value > peak:
            peak = value
            lag = candidate
            left = previous
            right_wanted = True
        elif right_wanted:
            right = value
            right_wanted = False
        previous = value
    neighbours = lag != LAG_MIN and not right_wanted
    return peak, lag, left, right, neighbours


def stamp_correction(a_stamp, b_stamp):
    """Stamp difference B - A in 1/256 MPX samples, and its range fault."""
    difference = wrap(b_stamp - a_stamp, 32)
    fault = not (-STAMP_LIMIT <= difference < STAMP_LIMIT)
    low = difference & 0x1FFF
    negative = difference < 0
    magnitude = ((-low) & 0x1FFF) if negative else low
    rounded = ((magnitude * STAMP_SCALE + 32768) >> 16) & 0x7FF
    return (-rounded if negative else rounded), fault


def level_ratio(root_fore, root_back):
    """Foreground over background RMS level, Q4.12, saturated."""
    if (root_fore >> 4) >= root_back:
        return 0xFFFF
    return (root_fore << 12) // root_back


def parabola_fraction(peak, left, right, neighbours):
    """Vertex offset of the parabola in 1/1024 audio samples."""
    if not neighbours:
        return 0
    slope = right - left
    curve = 2 * peak - left - right
    quotient = (abs(slope) * 512) // curve
    return -quotient if slope < 0 else quotient


def estimate(a, b, a_stamp, b_stamp, threshold, fg_sel):
    """One estimate on logical histories a (path A) and b (path B)."""
    assert len(a) == HISTORY_SAMPLES and len(b) == HISTORY_SAMPLES
    sums = correlation(a, b)
    peak, lag, left, right, neighbours = search_peak(sums)

    window_a = a[WINDOW_START:WINDOW_START + WINDOW]
    window_b = b[WINDOW_START:WINDOW_START + WINDOW]
    root_a = integer_root(sum(x * x for x in window_a))
    root_b = integer_root(sum(y * y for y in window_b))
    bound = threshold * root_a * root_b

    if fg_sel:
        ratio = level_ratio(root_b, root_a)
    else:
        ratio = level_ratio(root_a, root_b)

    correction, stamp_fault = stamp_correction(a_stamp, b_stamp)
    fraction = parabola_fraction(peak, left, right, neighbours)
    delay_b_to_a = 1024 * lag + fraction + correction
    delay = -delay_b_to_a if fg_sel else delay_b_to_a

    lag_fault = not (VALID_LAG_MIN <= lag <= VALID_LAG_MAX)
    level_fault = not (peak > 0 and (peak << 16) >= bound)
    delay_fault = abs(delay_b_to_a) > DELAY_LIMIT
    valid = not (lag_fault or level_fault or stamp_fault or delay_fault)

    return Estimate(lag, fraction, correction, delay, ratio, peak, root_a,
                    root_b, valid, lag_fault, level_fault, stamp_fault,
                    delay_fault)


def logical_order(words, oldest):
    """Samples of a history memory (512 words) from the oldest index on."""
    samples = []
    for word in words:
        samples.append(wrap(word & 0xFFFF, 16))
        samples.append(wrap(word >> 16, 16))
    return [samples[(oldest + index) % HISTORY_SAMPLES]
            for index in range(HISTORY_SAMPLES)]


def estimate_cycles(lanes=LANES):
    """Clock edges from the one that takes start to the one that sets done.

    Start and fetch lead take 5, the y-register fill one per lane, every
    lag group 512, the lane pipeline 3, the last group's peak search one
    per lane, and the fraction and delay 16.
    """
    groups = -(-WINDOW // lanes)
    return 5 + lanes + WINDOW * groups + 3 + lanes + 16
