"""Bit-exact reference model of the Diaspore-NLC arithmetic and framing."""

BINS = 1024
TEMPLATE_WORDS = 512
GAIN_ENTRIES = 32

ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
HALF_TURN = 0x8000
QUARTER_TURN = 0x4000
TURN = 0x10000
CORDIC_WIDTH = 19


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def _fit(value, bits):
    # The specification states that x and y never leave 19 bits. We raise
    # rather than wrap, so a case that breaks that claim cannot pass quietly.
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise OverflowError("CORDIC value %d exceeds %d bits" % (value, bits))
    return value


def _check_sample(value, name):
    if not -32768 <= value <= 32767:
        raise ValueError("%s %d is not a signed 16-bit value" % (name, value))


# Link words

def pack(i, q):
    _check_sample(i, "I")
    _check_sample(q, "Q")
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack(word):
    return signed(word >> 16, 16), signed(word, 16)


# Detector

def magnitude(i, q):
    return i * i + q * q


def candidates(bins, threshold):
    if len(bins) != BINS:
        raise ValueError("a profile has %d bins, not %d" % (BINS, len(bins)))
    if not 0 <= threshold < 1 << 32:
        raise ValueError("threshold %d is not an unsigned 32-bit value" % threshold)
    mags = [magnitude(i, q) for i, q in bins]
    found = []
    for k in range(BINS):
        here = mags[k]
        if here > threshold and here > mags[k - 1] and here >= mags[(k + 1) % BINS]:
            found.append(k)
    return found


def target_list(bins, threshold, lanes):
    entries = []
    for k in candidates(bins, threshold):
        i, q = bins[k]
        entries.append((k, i, q, magnitude(i, q)))

    # key {mag, 1023 - k}, largest first
    entries.sort(key=lambda entry: (-entry[3], entry[0]))
    return entries[:lanes]


# CORDIC

def vectoring(i, q):
    _check_sample(i, "I")
    _check_sample(q, "Q")
    if i < 0:
        x, y, z = -i, -q, HALF_TURN
    else:
        x, y, z = i, q, 0

    for step, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        x = _fit(x, CORDIC_WIDTH)
        y = _fit(y, CORDIC_WIDTH)
        z %= TURN
    return x, z


def gain_index(m):
    if m < 2:
        return 0
    octave = m.bit_length() - 1
    half = (m >> (octave - 1)) & 1
    return min(GAIN_ENTRIES - 1, 2 * octave + half - 2)


def rotation(g, theta):
    _check_sample(g, "gain")
    theta %= TURN
    if QUARTER_TURN <= theta <= 0xBFFF:
        x, z = -g, signed(theta - HALF_TURN, 16)
    else:
        x, z = g, signed(theta, 16)
    y = 0

    for step, angle in enumerate(ANGLES):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        x = _fit(x, CORDIC_WIDTH)
        y = _fit(y, CORDIC_WIDTH)
        z = signed(z, 16)
    return sat16(x), sat16(y)


def gain_value(entry):
    # Accept a table entry either signed or as the 16-bit register content.
    if not -32768 <= entry <= 0xFFFF:
        raise ValueError("gain %d does not fit 16 bits" % entry)
    return signed(entry, 16)


def coefficient(i, q, gains):
    if len(gains) != GAIN_ENTRIES:
        raise ValueError("the gain table has %d entries" % GAIN_ENTRIES)
    m, phi = vectoring(i, q)
    theta = (3 * phi) % TURN
    return rotation(gain_value(gains[gain_index(m)]), theta)


# Template

def template_value(template_words, offset):
    offset %= BINS
    word = template_words[offset >> 1]
    if offset & 1:
        word >>= 16
    return signed(word >> 8, 8), signed(word, 8)


def pack_template(values):
    if len(values) != BINS:
        raise ValueError("a template has %d offsets" % BINS)
    words = []
    for w in range(TEMPLATE_WORDS):
        half_words = []
        for t_i, t_q in values[2 * w:2 * w + 2]:
            if not (-128 <= t_i <= 127 and -128 <= t_q <= 127):
                raise ValueError("template value (%d, %d) is not signed 8-bit" % (t_i, t_q))
            half_words.append(((t_i & 0xFF) << 8) | (t_q & 0xFF))
        words.append((half_words[1] << 16) | half_words[0])
    return words


# Product-sum and output

def round_shift(acc):
    return sat16((acc + 64) >> 7)


def compensate(bins, threshold, enable, gains, template_words, lanes):
    if len(template_words) != TEMPLATE_WORDS:
        raise ValueError("a template has %d words" % TEMPLATE_WORDS)
    for i, q in bins:
        _check_sample(i, "I")
        _check_sample(q, "Q")

    active = []
    if enable:
        for position, i, q, _ in target_list(bins, threshold, lanes):
            active.append((position, coefficient(i, q, gains)))

    result = []
    for k, (i, q) in enumerate(bins):
        sum_i = 0
        sum_q = 0
        for position, (c_r, c_i) in active:
            t_i, t_q = template_value(template_words, k - position)
            sum_i += c_r * t_i - c_i * t_q
            sum_q += c_r * t_q + c_i * t_i
        result.append((round_shift(i * 128 - sum_i), round_shift(q * 128 - sum_q)))
    return result


# Framing

def frame(beats):
    """Split (word, last) beats, in the order they leave the skid buffer, into profiles.

    Returns the complete profiles as (index of bin 0 in beats, 1,024 words),
    and whether EARLY_LAST and MISSING_LAST were set.
    """
    profiles = []
    early = False
    missing = False
    discarding = False
    start = 0
    words = []
    for index, (word, last) in enumerate(beats):
        if discarding:
            discarding = not last
            continue
        if not words:
            start = index
        words.append(word)
        if len(words) == BINS:
            profiles.append((start, words))
            words = []
            if not last:
                missing = True
                discarding = True
        elif last:
            early = True
            words = []
    return profiles, early, missing
