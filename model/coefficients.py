import math

PHASES = 32


def catmull_rom(phase):
    f = phase / PHASES
    return [
        (-f ** 3 + 2 * f ** 2 - f) / 2,
        (3 * f ** 3 - 5 * f ** 2 + 2) / 2,
        (-3 * f ** 3 + 4 * f ** 2 + f) / 2,
        (f ** 3 - f ** 2) / 2,
    ]


def windowed_sinc(phase, taps, cutoff=1.0):
    """Lanczos-windowed sinc for taps at n + first to n + first + taps - 1."""
    first = -((taps - 1) >> 1)
    half_width = taps / 2
    f = phase / PHASES
    weights = []
    for t in range(taps):
        distance = (first + t) - f
        if abs(distance) >= half_width:
            weights.append(0.0)
            continue
        arg = distance * cutoff
        sinc = 1.0 if arg == 0 else math.sin(math.pi * arg) / (math.pi * arg)
        window_arg = distance / half_width
        window = 1.0 if window_arg == 0 else math.sin(math.pi * window_arg) / (math.pi * window_arg)
        weights.append(sinc * window)
    total = sum(weights)
    return [w / total for w in weights]


def quantize(weights):
    """Round every tap but the last to 1/64; the last takes up unity gain."""
    stored = [int(math.floor(w * 64 + 0.5)) for w in weights[:-1]]
    for value in stored:
        if not -128 <= value <= 127:
            raise ValueError("tap %d does not fit a signed byte" % value)
    implied = 64 - sum(stored)
    if not -128 <= implied <= 127:
        raise ValueError("implied tap %d does not fit a signed byte" % implied)
    return stored


def phase_word(stored):
    word = 0
    for t, value in enumerate(stored):
        word |= (value & 0xFF) << (8 * t)
    return word


def coefficient_bank(taps, kind="auto", cutoff=1.0):
    """Return the 32 phase words of one bank for TAPS 3 to 5."""
    if not 3 <= taps <= 5:
        raise ValueError("TAPS must be 3 to 5")
    if kind == "auto":
        kind = "catmull_rom" if taps == 4 and cutoff == 1.0 else "sinc"
    words = []
    for phase in range(PHASES):
        if kind == "catmull_rom":
            weights = catmull_rom(phase)
        else:
            weights = windowed_sinc(phase, taps, cutoff)
        words.append(phase_word(quantize(weights)))
    return words
