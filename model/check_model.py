#!/usr/bin/env python3
"""Self-check of the reference model, run as python3 model/check_model.py."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nlc_model as model

CORDIC_GAIN = 1.64676
ANGLE_TO_RADIANS = 2 * math.pi / 65536

# The CORDIC keeps no bits below the sample LSB, so the floor error of every
# iteration stays in the result. Over 16 iterations we see up to about 12 LSB,
# hence these limits rather than a few LSB. The phase limit widens for small
# bins, where a sample LSB subtends more than one binary-angle unit.
MAGNITUDE_TOLERANCE = 16
PHASE_TOLERANCE = 6
LATERAL_TOLERANCE = 6
ROTATION_TOLERANCE = 16

failures = []


def check(name, condition, detail=""):
    if condition:
        print("PASS %s" % name)
    else:
        print("FAIL %s %s" % (name, detail))
        failures.append(name)


def angle_error(a, b):
    difference = (a - b) % 65536
    return difference - 65536 if difference >= 32768 else difference


def flat_profile(value=(0, 0)):
    return [value] * model.BINS


def place(bins, first, values):
    bins = list(bins)
    for n, value in enumerate(values):
        bins[(first + n) % model.BINS] = value
    return bins


# Planted faults

def plant(fault):
    if fault == "rounding":
        model.round_shift = lambda acc: model.sat16(acc >> 7)
    elif fault == "angles":
        model.ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 82) + model.ANGLES[8:]


# Checks

def check_angle_table():
    expected = tuple(round(math.atan(2.0 ** -i) / (2 * math.pi) * 65536) for i in range(16))
    check("angle table", model.ANGLES == expected, "%s against %s" % (model.ANGLES, expected))


def check_vectoring(rng):
    worst_magnitude = 0.0
    worst_excess = -PHASE_TOLERANCE
    for _ in range(1500):
        scale = rng.choice((64, 1024, 16384, 32768))
        i = rng.randint(-scale, scale - 1)
        q = rng.randint(-scale, scale - 1)
        radius = math.hypot(i, q)
        if radius < 16:
            continue
        m, phi = model.vectoring(i, q)
        phase_error = abs(angle_error(phi, math.atan2(q, i) / ANGLE_TO_RADIANS))
        allowed = PHASE_TOLERANCE + LATERAL_TOLERANCE / (radius * ANGLE_TO_RADIANS)
        worst_magnitude = max(worst_magnitude, abs(m - CORDIC_GAIN * radius))
        worst_excess = max(worst_excess, phase_error - allowed)
    check("vectoring magnitude", worst_magnitude <= MAGNITUDE_TOLERANCE,
          "worst error %.2f LSB" % worst_magnitude)
    check("vectoring phase", worst_excess <= 0, "error exceeds its limit by %.2f units" % worst_excess)


def check_rotation(rng):
    worst = 0.0
    not_clipped = 0
    for _ in range(1500):
        i = rng.randint(-32768, 32767)
        q = rng.randint(-32768, 32767)
        g = rng.randint(-32768, 32767)
        if math.hypot(i, q) < 1024:
            continue
        m, phi = model.vectoring(i, q)
        gains = [0] * model.GAIN_ENTRIES
        gains[model.gain_index(m)] = g
        c_r, c_i = model.coefficient(i, q, gains)

        # exact rotation by three times the measured phase
        theta = 3 * phi * ANGLE_TO_RADIANS
        for value, ideal in ((c_r, g * CORDIC_GAIN * math.cos(theta)),
                             (c_i, g * CORDIC_GAIN * math.sin(theta))):
            worst = max(worst, abs(value - max(-32768.0, min(32767.0, ideal))))
            if abs(ideal) > 32768 + ROTATION_TOLERANCE and value not in (-32768, 32767):
                not_clipped += 1
    check("rotation", worst <= ROTATION_TOLERANCE, "worst error %.2f LSB" % worst)
    check("rotation saturation", not_clipped == 0, "%d components not clipped" % not_clipped)


def check_cordic_range():
    corners = [(i, q) for i in (-32768, 32767, 0) for q in (-32768, 32767, 0)]
    largest = max(model.vectoring(i, q)[0] for i, q in corners)
    check("vectoring range", largest <= 76317, "m reaches %d" % largest)
    for g in (-32768, 32767):
        for theta in range(0, 65536, 97):
            model.rotation(g, theta)
    check("rotation range", True)


def check_gain_index():
    cases = {0: 0, 1: 0, 2: 0, 3: 1, 4: 2, 5: 2, 6: 3, 7: 3, 8: 4, 12: 5,
             49151: 28, 49152: 29, 65535: 29, 65536: 30, 76317: 30, 1 << 17: 31}
    wrong = {m: model.gain_index(m) for m, index in cases.items() if model.gain_index(m) != index}
    check("gain index", not wrong, "wrong at %s" % wrong)


def check_peaks():
    width_two = place(flat_profile(), 10, [(100, 0), (5000, 0), (5000, 0), (100, 0)])
    check("flat top of width 2", model.candidates(width_two, 0) == [11])

    width_three = place(flat_profile(), 10, [(100, 0), (0, -5000), (5000, 0), (-5000, 0), (100, 0)])
    check("flat top of width 3", model.candidates(width_three, 0) == [11])

    check("constant profile", model.candidates(flat_profile((300, -400)), 0) == [])

    wrapped = place(flat_profile(), 1022, [(100, 0), (5000, 0), (5000, 0), (100, 0)])
    check("peak over bins 1023 and 0", [entry[0] for entry in model.target_list(wrapped, 0, 8)] == [1023])

    middle = place(flat_profile(), 510, [(100, 0), (5000, 0), (5000, 0), (100, 0)])
    check("peak over bins 511 and 512", [entry[0] for entry in model.target_list(middle, 0, 8)] == [511])

    at_threshold = place(flat_profile(), 40, [(300, 400)])
    check("threshold is exclusive",
          model.candidates(at_threshold, 250000) == [] and model.candidates(at_threshold, 249999) == [40])

    ties = flat_profile()
    for position, value in ((700, (0, 3000)), (50, (3000, 0)), (300, (-3000, 0)), (900, (0, 4000))):
        ties[position] = value
    order = [entry[0] for entry in model.target_list(ties, 0, 8)]
    check("ties ordered by position", order == [900, 50, 300, 700], "order %s" % order)

    many = flat_profile()
    for n in range(10):
        many[100 * n + 5] = (1000 + 10 * n, 0)
    order = [entry[0] for entry in model.target_list(many, 0, 8)]
    check("list keeps the strongest", order == [905, 805, 705, 605, 505, 405, 305, 205], "order %s" % order)


def random_profile(rng):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.BINS)]


def check_pass_through(rng):
    bins = random_profile(rng)
    gains = [rng.randint(-32768, 32767) for _ in range(model.GAIN_ENTRIES)]
    template = [rng.getrandbits(32) for _ in range(model.TEMPLATE_WORDS)]
    check("disabled profile unchanged", model.compensate(bins, 0, 0, gains, template, 8) == bins)
    check("profile without candidate unchanged",
          model.compensate(bins, 0xFFFFFFFF, 1, gains, template, 8) == bins)
    check("zero gains unchanged",
          model.compensate(bins, 0, 1, [0] * model.GAIN_ENTRIES, template, 8) == bins)


def check_single_target():
    # Target at bin 1023 with phase near 15 degrees and m = 51,146, so GAIN29
    # is used and the tripled phase near 45 degrees clips both components.
    bins = place(flat_profile(), 1023, [(30000, 8038), (0, 0), (100, -200), (0, 0)])
    gains = [0] * model.GAIN_ENTRIES
    gains[29] = 32767
    template = [0] * model.TEMPLATE_WORDS
    template[1] = 0x7F8040E0

    check("template layout",
          model.template_value(template, 2) == (64, -32) and model.template_value(template, 3) == (127, -128))
    check("single target coefficient", model.coefficient(30000, 8038, gains) == (32767, 32767))

    expected = list(bins)
    expected[1] = (-24475, -8392)
    expected[2] = (-32768, 256)
    result = model.compensate(bins, 1000000, 1, gains, template, 8)
    differing = [(k, result[k], expected[k]) for k in range(model.BINS) if result[k] != expected[k]]
    check("single target output", not differing, "bins %s" % differing[:4])


def check_words():
    check("pack", model.pack(-1, 2) == 0xFFFF0002 and model.pack(-32768, 32767) == 0x80007FFF)
    check("unpack", model.unpack(0x80007FFF) == (-32768, 32767) and model.unpack(0xFFFF0002) == (-1, 2))
    values = [((n % 256) - 128, (127 - n) % 256 - 128) for n in range(model.BINS)]
    words = model.pack_template(values)
    check("template packing", [model.template_value(words, n) for n in range(model.BINS)] == values)


def check_framing():
    def beats(count, last_at=None):
        return [(n, n == last_at) for n in range(count)]

    profiles, early, missing = model.frame(beats(1024, 1023) + beats(1024, 1023))
    check("framing normal", [start for start, _ in profiles] == [0, 1024] and not early and not missing)

    profiles, early, missing = model.frame(beats(300, 299) + beats(1024, 1023))
    check("framing early last", [start for start, _ in profiles] == [300] and early and not missing)

    profiles, early, missing = model.frame(beats(1024) + beats(5) + beats(10, 9) + beats(1024, 1023))
    check("framing missing last", [start for start, _ in profiles] == [0, 1039] and missing and not early)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=("rounding", "angles"),
                        help="plant a fault in the model to show that the check fails")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.fault:
        plant(arguments.fault)
    rng = random.Random(arguments.seed)

    steps = (("angle table", check_angle_table),
             ("vectoring", lambda: check_vectoring(rng)),
             ("rotation", lambda: check_rotation(rng)),
             ("CORDIC range", check_cordic_range),
             ("gain index", check_gain_index),
             ("peaks", check_peaks),
             ("pass-through", lambda: check_pass_through(rng)),
             ("single target", check_single_target),
             ("link words", check_words),
             ("framing", check_framing))
    for name, step in steps:
        try:
            step()
        except Exception as error:
            check(name, False, "raised %r" % error)

    if failures:
        print("CHECK FAIL %d" % len(failures))
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
