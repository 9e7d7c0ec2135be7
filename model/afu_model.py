PULSES = 32
GATE_BINS = 128
LAGS = range(-8, 9)
PASSES = 4

# lag order for ties: 0, -1, +1, -2, +2, ..., -8, +8
LAG_RANK = [0] + [sign * lag for lag in range(1, 9) for sign in (-1, 1)]

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
CORDIC_START = 19898  # 32768 / CORDIC gain, rounded

TWIDDLES = [
    (32767, 0), (32138, -6393), (30274, -12540), (27246, -18205),
    (23170, -23170), (18205, -27246), (12540, -30274), (6393, -32138),
    (0, -32768), (-6393, -32138), (-12540, -30274), (-18205, -27246),
    (-23170, -23170), (-27246, -18205), (-30274, -12540), (-32138, -6393),
]


# NUMBER FORMATS

def fits(value, bits, what):
    # Raise rather than wrap, so that a register too narrow for its value shows up.
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError("%s = %d does not fit %d bits" % (what, value, bits))
    return value


def sat16(x):
    return max(-32768, min(32767, x))


def rnd15(x):
    return (x + 16384) >> 15


def signed16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def bitrev5(k):
    return int("{:05b}".format(k)[::-1], 2)


def magnitude(i, q):
    a = abs(i)
    b = abs(q)
    hi = max(a, b)
    lo = min(a, b)
    return hi + ((3 * lo) >> 3)


def envelope(i, q):
    return magnitude(i, q) >> 1


def cmul(u, v):
    ui, uq = u
    vi, vq = v
    return (sat16(rnd15(ui * vi - uq * vq)), sat16(rnd15(ui * vq + uq * vi)))


def cmul_conj(u, v):
    ui, uq = u
    vi, vq = v
    return (sat16(rnd15(ui * vi + uq * vq)), sat16(rnd15(uq * vi - ui * vq)))


# CORDIC

def cordic_vector(x, y):
    fits(x, 24, "vector x")
    fits(y, 24, "vector y")
    if x == 0 and y == 0:
        return 0
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        fits(x, 26, "vectoring x")
        fits(y, 26, "vectoring y")
    return z % 65536


def cordic_rotate(z):
    if not 0 <= z < 65536:
        raise ValueError("binary angle %d out of range" % z)
    x = CORDIC_START
    if (z >> 15) & 1 != (z >> 14) & 1:
        x = -CORDIC_START
        z -= 32768
    z = signed16(z)
    y = 0
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        fits(x, 18, "rotation x")
        fits(y, 18, "rotation y")
        fits(z, 18, "rotation z")
    return (sat16(x), sat16(y))


# HISTORY BANKS

def bank_of(p):
    return ((p & 3) + ((p >> 2) & 3) + ((p >> 4) & 1)) % 4


def word_address(p, k):
    return ((p >> 2) & 7) << 6 | k


def pack_word(even, odd):
    """64-bit history word of two bins, each {I[15:0], Q[15:0]}, the even bin in bits [31:0]."""
    def field(sample):
        return (sample[0] & 0xFFFF) << 16 | (sample[1] & 0xFFFF)
    return field(odd) << 32 | field(even)


# ALIGNMENT

def correlate(reference, pulse_envelope):
    values = []
    for lag in LAGS:
        total = 0
        for n in range(GATE_BINS):
            m = n + lag
            if 0 <= m < GATE_BINS:
                total += reference[n] * pulse_envelope[m]
        values.append(fits(total, 38, "C(%d)" % lag))
    return values


def pick_shift(values):
    best = max(values)
    for lag in LAG_RANK:
        if values[lag + 8] == best:
            return lag


def shifted(row, shift, count, zero):
    return [row[n + shift] if 0 <= n + shift < count else zero for n in range(GATE_BINS)]


# PROCESSING

def bin_mask(energy, fraction):
    peak = max(energy)
    return [256 * value >= fraction * peak for value in energy]


def autofocus_pass(history, mask):
    angles = []
    for p in range(PULSES - 1):
        sum_i = 0
        sum_q = 0
        for n in range(GATE_BINS):
            if mask[n]:
                product = cmul_conj(history[p + 1][n], history[p][n])
                sum_i += product[0]
                sum_q += product[1]
        angles.append(cordic_vector(fits(sum_i, 24, "S.I"), fits(sum_q, 24, "S.Q")))

    theta = [0]
    for angle in angles:
        theta.append((theta[-1] + angle) % 65536)
    phasors = [cordic_rotate((-value) % 65536) for value in theta]

    for p in range(PULSES):
        history[p] = [cmul(sample, phasors[p]) for sample in history[p]]
    return angles, phasors


def fft(column):
    """32-point FFT of one range bin across pulses, results in bit-reversed pulse order."""
    h = list(column)
    for stage in range(5):
        m = 16 >> stage
        for p in range(PULSES):
            if p & m:
                continue
            q = p | m
            t = (p & (m - 1)) << stage
            ui, uq = h[p]
            vi, vq = h[q]
            h[p] = ((ui + vi + 1) >> 1, (uq + vq + 1) >> 1)
            difference = (sat16((ui - vi + 1) >> 1), sat16((uq - vq + 1) >> 1))
            h[q] = cmul(difference, TWIDDLES[t])
    return h


# DWELL

def process_dwell(profiles, gate, fraction, eod=True, absent=()):
    """Process one dwell as the block does.

    profiles: every profile of the dwell in arrival order, each the list of
    (i, q) samples from the one with wi_sop to its last. With eod the last
    sample of the last profile carries wi_eod, and without it the list must
    reach past pulse 31. absent: pulses that overran.

    Lists of counts, shifts and correlations have an entry for each of the
    32 pulses. Absent pulses appear as zeros in both histories, which is what
    the first autofocus pass reads. The image is in read-out order, 32
    Doppler bins for each range bin in turn.
    """
    if not 0 <= gate < 4096:
        raise ValueError("gate %d is not a 12-bit value" % gate)
    if not 0 <= fraction < 256:
        raise ValueError("fraction %d is not an 8-bit value" % fraction)
    if not profiles or not all(profiles):
        raise ValueError("every profile has at least the sample with wi_sop")
    if not eod and len(profiles) < PULSES:
        raise ValueError("a dwell without wi_eod ends only at pulse 31")
    for profile in profiles:
        for i, q in profile:
            fits(i, 16, "sample I")
            fits(q, 16, "sample Q")

    pulses = min(len(profiles), PULSES)
    absent = set(absent)
    if any(not 0 < p < pulses for p in absent):
        raise ValueError("only pulses 1 to %d can overrun" % (pulses - 1))
    present = [p < pulses and p not in absent for p in range(PULSES)]

    # CAPTURE
    zero = (0, 0)
    counts = [0] * PULSES
    raw = [[zero] * GATE_BINS for p in range(PULSES)]
    envelopes = [[0] * GATE_BINS for p in range(PULSES)]
    for p in range(PULSES):
        if present[p]:
            delivered = profiles[p][gate:gate + GATE_BINS]
            counts[p] = len(delivered)
            raw[p][:counts[p]] = delivered
            envelopes[p][:counts[p]] = [envelope(i, q) for i, q in delivered]

    # ALIGNMENT
    reference = envelopes[0]
    shifts = [0] * PULSES
    correlations = [None] * PULSES
    energy = [0] * GATE_BINS
    history = [[zero] * GATE_BINS for p in range(PULSES)]
    for p in range(PULSES):
        if not present[p]:
            continue
        if p > 0:
            correlations[p] = correlate(reference, envelopes[p])
            shifts[p] = pick_shift(correlations[p])
        aligned = shifted(envelopes[p], shifts[p], counts[p], 0)
        energy = [total + value for total, value in zip(energy, aligned)]
        history[p] = shifted(raw[p], shifts[p], counts[p], zero)
    if max(energy) >= 1 << 20:
        raise OverflowError("dwell energy does not fit 20 bits")
    history_after_fixup = [list(row) for row in history]

    # AUTOFOCUS
    mask = bin_mask(energy, fraction)
    angles = []
    phasors = []
    for focus_pass in range(PASSES):
        pass_angles, pass_phasors = autofocus_pass(history, mask)
        angles.append(pass_angles)
        phasors.append(pass_phasors)
    history_after_passes = [list(row) for row in history]

    # FFT AND READ-OUT
    columns = [fft([history[p][n] for p in range(PULSES)]) for n in range(GATE_BINS)]
    image = [magnitude(*columns[n][bitrev5(k)]) for n in range(GATE_BINS) for k in range(PULSES)]

    return {
        "pulses": pulses,
        "extra": min(255, max(0, len(profiles) - PULSES)),
        "short": any(present[p] and counts[p] < GATE_BINS for p in range(PULSES)),
        "overrun": bool(absent),
        "present": sum(1 << p for p in range(PULSES) if present[p]),
        "counts": counts,
        "shifts": shifts,
        "correlations": correlations,
        "energy": energy,
        "mask": mask,
        "angles": angles,
        "phasors": phasors,
        "history_after_fixup": history_after_fixup,
        "history_after_passes": history_after_passes,
        "image": image,
    }
