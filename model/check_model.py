#!/usr/bin/env python3
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import afu_model as model

UNITS_PER_RADIAN = 65536 / (2 * math.pi)

checks = 0
failures = []


def expect(condition, message):
    global checks
    checks += 1
    if not condition:
        failures.append(message)


def angle_error(angle, reference):
    return abs((angle - reference + 32768) % 65536 - 32768)


def polar_sample(rng, largest):
    value = cmath.rect(rng.uniform(0, largest), rng.uniform(0, 2 * math.pi))
    return (round(value.real), round(value.imag))


# NARROWING AND PRODUCTS

def check_products(rng):
    expect(model.rnd15(16384) == 1, "rnd15 rounds +0.5 up")
    expect(model.rnd15(-16384) == 0, "rnd15 rounds -0.5 up")
    expect(model.rnd15(-16385) == -1, "rnd15 rounds below -0.5 down")
    expect(model.magnitude(-32768, -32768) == 45056, "largest magnitude")
    expect(model.envelope(-32768, -32768) == 22528, "largest envelope")

    # 30000 + j30000 turned by 45 degrees must clamp, not wrap
    expect(model.cmul((30000, 30000), (23170, 23170)) == (0, 32767), "product saturation")

    for trial in range(5000):
        u = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        v = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        for function, exact in ((model.cmul, complex(*u) * complex(*v)),
                                (model.cmul_conj, complex(*u) * complex(*v).conjugate())):
            exact /= 32768
            result = function(u, v)
            for got, value in zip(result, (exact.real, exact.imag)):
                expect(abs(got - max(-32768, min(32767, value))) <= 0.5,
                       "%s%s off by more than half a unit" % (function.__name__, (u, v)))

        true_size = abs(complex(*u))
        if true_size >= 256:
            ratio = model.magnitude(*u) / true_size
            expect(0.97 <= ratio <= 1.07, "magnitude of %s is %.3f of the true one" % (u, ratio))


# CORDIC

def check_cordic(rng):
    expect(model.cordic_vector(0, 0) == 0, "angle of the zero vector")
    for x, y, angle in ((1 << 20, 0, 0), (0, 1 << 20, 16384), (-1 << 20, 0, 32768), (0, -1 << 20, 49152)):
        expect(angle_error(model.cordic_vector(x, y), angle) <= 5, "axis angle of %s" % ((x, y),))

    # every corner of the 24-bit input range must stay inside the internal widths
    for x in (-(1 << 23), (1 << 23) - 1):
        for y in (-(1 << 23), (1 << 23) - 1):
            reference = math.atan2(y, x) * UNITS_PER_RADIAN
            expect(angle_error(model.cordic_vector(x, y), reference) <= 5, "corner %s" % ((x, y),))

    # Small sums lose angle to the truncating shifts, about 2^15 / |S| units, so the bound is graded.
    for trial in range(20000):
        size = 2 ** rng.uniform(10, 22.9)
        vector = cmath.rect(size, rng.uniform(0, 2 * math.pi))
        x, y = round(vector.real), round(vector.imag)
        error = angle_error(model.cordic_vector(x, y), math.atan2(y, x) * UNITS_PER_RADIAN)
        expect(error <= (5 if size >= 2 ** 14 else 48), "vector angle of %s off by %.1f" % ((x, y), error))

    # rotation within 12 units of full scale per component, round trip within 6
    for z in range(65536):
        c, s = model.cordic_rotate(z)
        expected = cmath.rect(32768, z / UNITS_PER_RADIAN)
        expect(abs(c - min(32767, expected.real)) <= 12 and abs(s - min(32767, expected.imag)) <= 12,
               "phasor of %d is %s" % (z, (c, s)))
        expect(angle_error(model.cordic_vector(c, s), z) <= 6, "round trip of %d" % z)


# FFT

def check_fft(rng):
    for t, twiddle in enumerate(model.TWIDDLES):
        exact = cmath.exp(-2j * math.pi * t / 32) * 32768
        expected = (model.sat16(round(exact.real)), model.sat16(round(exact.imag)))
        expect(twiddle == expected, "twiddle %d" % t)

    for k in range(32):
        tone = [cmath.rect(20000, 2 * math.pi * k * p / 32) for p in range(32)]
        spectrum = model.fft([(round(x.real), round(x.imag)) for x in tone])
        sizes = [abs(complex(*spectrum[model.bitrev5(index)])) for index in range(32)]
        expect(abs(sizes[k] - 20000) <= 3, "tone %d gives %.1f in its bin" % (k, sizes[k]))
        expect(max(sizes[:k] + sizes[k + 1:]) <= 3, "tone %d leaks into other bins" % k)

    # 1/32 of 1 + j1 survives in every bin only if each stage rounds half up
    impulse = [(1, 1)] + [(0, 0)] * 31
    expect(model.fft(impulse) == [(1, 1)] * 32, "impulse rounding")

    # below 32000 in magnitude nothing saturates, so only rounding remains
    for trial in range(300):
        column = [polar_sample(rng, 32000) for p in range(32)]
        spectrum = model.fft(column)
        for k in range(32):
            exact = sum(complex(*column[p]) * cmath.exp(-2j * math.pi * k * p / 32) for p in range(32)) / 32
            error = abs(complex(*spectrum[model.bitrev5(k)]) - exact)
            expect(error <= 3, "FFT bin %d off by %.2f" % (k, error))


# BIN MASK

def check_mask():
    expect(model.bin_mask([512, 256, 255, 0], 128) == [True, True, False, False], "mask at the threshold")
    expect(model.bin_mask([512, 256, 255, 0], 0) == [True] * 4, "fraction 0 selects every bin")
    expect(model.bin_mask([0, 0], 255) == [True, True], "an empty dwell selects every bin")
    expect(model.bin_mask([7, 1000, 997, 996], 255) == [False, True, True, False], "fraction 255")


# BANKS

def check_banks():
    table = [0, 1, 2, 3, 1, 2, 3, 0, 2, 3, 0, 1, 3, 0, 1, 2,
             1, 2, 3, 0, 2, 3, 0, 1, 3, 0, 1, 2, 0, 1, 2, 3]
    expect([model.bank_of(p) for p in range(32)] == table, "bank table")
    for p in range(31):
        expect(model.bank_of(p) != model.bank_of(p + 1), "pulses %d and %d share a bank" % (p, p + 1))
    for stride in (16, 8, 4, 2, 1):
        for p in range(32):
            if not p & stride:
                expect(model.bank_of(p) != model.bank_of(p | stride), "butterfly %d, %d" % (p, p | stride))
    places = {(model.bank_of(p), model.word_address(p, k)) for p in range(32) for k in range(64)}
    expect(len(places) == 32 * 64 and max(address for bank, address in places) == 511, "word addresses")


# ALIGNMENT

def scene(rng, bins, length, gate):
    profile = [(0, 0)] * length
    for n in range(8, 120):
        profile[gate + n] = polar_sample(rng, 300)
    for n in bins:
        profile[gate + n] = polar_sample(rng, 20000)
    return profile


def displaced(profile, distance):
    return [profile[j - distance] if 0 <= j - distance < len(profile) else (0, 0) for j in range(len(profile))]


def check_shifts(rng):
    gate = 16
    base = scene(rng, rng.sample(range(20, 108), 6), 160, gate)
    distances = list(range(-8, 9))
    profiles = [base] + [displaced(base, d) for d in distances]
    result = model.process_dwell(profiles, gate, 0)
    for p, distance in enumerate(distances, start=1):
        expect(result["shifts"][p] == distance, "displacement %d gives shift %d" % (distance, result["shifts"][p]))
        expect(result["history_after_fixup"][p] == result["history_after_fixup"][0],
               "fix-up of the copy displaced by %d" % distance)
    expect(result["pulses"] == 18 and result["present"] == (1 << 18) - 1, "pulse count of a short dwell")
    expect(all(row == [(0, 0)] * 128 for row in result["history_after_fixup"][18:]), "missing pulses are zero")
    expect(result["correlations"][0] is None and result["correlations"][18] is None, "uncorrelated pulses")

    # ties: the lag nearest zero, then the negative one
    def spikes(*pairs):
        profile = [(0, 0)] * 128
        for n, level in pairs:
            profile[n] = (level, 0)
        return profile

    cases = [
        (spikes((63, 1000), (65, 1000)), -1),
        (spikes((64, 1000), (65, 1000)), 0),
        (spikes((56, 1000), (72, 1000)), -8),
        (spikes((61, 1000), (69, 1000)), -3),
        (spikes((62, 1000), (66, 2000)), 2),
        (spikes(), 0),
    ]
    reference = spikes((64, 1000))
    result = model.process_dwell([reference] + [profile for profile, shift in cases], 0, 0)
    for p, (profile, shift) in enumerate(cases, start=1):
        expect(result["shifts"][p] == shift, "tie case %d gives %d" % (p, result["shifts"][p]))


# AUTOFOCUS

def check_autofocus(rng):
    gate = 0
    base = [(0, 0)] * 128
    for n in (10, 40, 70, 100):
        target = cmath.rect(20000, rng.uniform(0, 2 * math.pi))
        base[n] = (round(target.real), round(target.imag))
    errors = [0.0] + [rng.uniform(0, 2 * math.pi) for p in range(31)]
    profiles = []
    for error in errors:
        turn = cmath.exp(1j * error)
        profiles.append([(round((complex(*x) * turn).real), round((complex(*x) * turn).imag)) for x in base])
    result = model.process_dwell(profiles, gate, 128)

    expect(sum(result["mask"]) == 4, "fraction 128 keeps the four targets")
    for p in range(31):
        exact = sum(complex(*profiles[p + 1][n]) * complex(*profiles[p][n]).conjugate() for n in range(128))
        error = angle_error(result["angles"][0][p], cmath.phase(exact) * UNITS_PER_RADIAN)
        expect(error <= 4, "first-pass angle %d off by %.1f" % (p, error))
    residual = max(angle_error(angle, 0) for angle in result["angles"][3])
    expect(residual <= 8, "fourth pass still sees %d units" % residual)

    for n in (10, 40, 70, 100):
        row = result["image"][32 * n:32 * n + 32]
        expect(row[0] >= 19000 and max(row[1:]) <= 500, "target in bin %d is not focused: %s" % (n, row[:4]))

    # a weak moving target left out by the mask keeps its Doppler bin
    doppler = 5
    profiles = []
    for p in range(32):
        moving = cmath.rect(6000, 2 * math.pi * doppler * p / 32)
        profile = [(0, 0)] * 128
        profile[30] = (20000, 0)
        profile[90] = (round(moving.real), round(moving.imag))
        profiles.append(profile)
    result = model.process_dwell(profiles, 0, 128)
    for n, k in ((30, 0), (90, doppler)):
        row = result["image"][32 * n:32 * n + 32]
        expect(max(range(32), key=row.__getitem__) == k, "range bin %d peaks in Doppler bin %d" % (n, k))


# DWELL EDGES

def check_edges(rng):
    profile = [polar_sample(rng, 30000) for j in range(150)]

    result = model.process_dwell([profile] * 3, 200, 0)
    expect(result["counts"][:3] == [0, 0, 0] and result["short"], "gate beyond the profile")
    expect(result["image"] == [0] * 4096, "empty dwell gives an empty image")

    result = model.process_dwell([profile] * 3, 100, 0)
    expect(result["counts"][:4] == [50, 50, 50, 0] and result["short"], "short profiles")
    expect(result["history_after_fixup"][1][50:] == [(0, 0)] * 78, "bins past the count are zero")

    result = model.process_dwell([profile] * 3, 22, 0)
    expect(result["counts"][:3] == [128] * 3 and not result["short"], "a profile that ends at the last bin")
    result = model.process_dwell([profile] * 3, 23, 0)
    expect(result["counts"][:3] == [127] * 3 and result["short"], "a profile one bin short")

    result = model.process_dwell([profile] * 40, 0, 0)
    expect(result["pulses"] == 32 and result["extra"] == 8, "extra profiles")
    result = model.process_dwell([profile] * 300, 0, 0)
    expect(result["extra"] == 255, "extra saturates")
    result = model.process_dwell([profile] * 33, 0, 0, eod=False)
    expect(result["pulses"] == 32 and result["extra"] == 1, "dwell without wi_eod")

    result = model.process_dwell([profile] * 32, 0, 0, absent={5, 9})
    expect(result["present"] == 0xFFFFFFFF & ~(1 << 5 | 1 << 9) and result["overrun"], "overrun mask")
    expect(result["shifts"][5] == 0 and result["correlations"][9] is None, "overrun pulse fields")
    expect(result["history_after_passes"][5] == [(0, 0)] * 128, "overrun pulse stays zero")

    full_scale = [(-32768, -32768)] * 128
    result = model.process_dwell([full_scale] * 32, 0, 0)
    expect(max(result["energy"]) == 32 * 22528, "full-scale energy")

    for arguments in (([profile] * 10, 0, 0, False, ()), ([profile] * 10, 0, 0, True, {0}),
                      ([profile] * 10, 4096, 0, True, ()), ([[(32768, 0)]], 0, 0, True, ())):
        try:
            model.process_dwell(*arguments)
            refused = False
        except (ValueError, OverflowError):
            refused = True
        expect(refused, "process_dwell accepted %s" % (arguments[2:],))


rng = random.Random(1)
check_products(rng)
check_cordic(rng)
check_fft(rng)
check_mask()
check_banks()
check_shifts(rng)
check_autofocus(rng)
check_edges(rng)

for message in failures[:50]:
    print("FAIL", message)
print("model check: %d comparisons, %d failed" % (checks, len(failures)))
sys.exit(1 if failures or checks == 0 else 0)
