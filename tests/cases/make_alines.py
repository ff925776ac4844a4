#!/usr/bin/env python3
"""Write the OCT-like A-line vectors that the top-level testbench reads."""

import cmath
import math
import random
from pathlib import Path

PIXELS = 1024
SEED = 1040
PSF_SIGMA = 1.1
NOISE_SIGMA = 40.0
PEAK_AMPLITUDE = 9000.0
OUT = Path(__file__).resolve().parent

# Pairs of current and reference A-lines. The reference is the same tissue moved
# by `shift` pixels towards higher indices, with fresh noise and a new bulk phase.
# Inside the flow ranges (tissue depth) the scatterers of the reference are redrawn.
PAIRS = [
    {"shift": 0.0, "flow": [(400, 440)]},
    {"shift": 0.5, "flow": [(300, 330)]},
    {"shift": 1.25, "flow": [(500, 560)]},
    {"shift": 2.0, "flow": []},
    {"shift": 3.4375, "flow": [(250, 270), (650, 700)]},
    {"shift": -1.0, "flow": [(420, 450)]},
    {"shift": -2.625, "flow": [(350, 390)]},
    {"shift": -4.0, "flow": []},
    {"shift": 251.5, "flow": [(200, 240)]},
    {"shift": -250.25, "flow": [(600, 640)]},
    {"shift": 0.0, "flow": [], "identical": True},
    {"shift": 5.75, "flow": [(300, 600)]},
]


# B-scans of back-to-back A-lines. Every A-line is fresh tissue, and its reference
# is the same window moved by `shift` pixels towards higher indices.
SCAN_SEED = 2080
SCAN_ALINES = 14
SCAN_LAYERS = 5
SCAN_KERNEL = (0.2, 0.6, 1.0, 0.6, 0.2)
SCANS = [30.3, -120.6, 60.4]

# B-scans of fading tissue, which fills the A-line from pixel 0 and is brightest near the
# top. Every A-line is fresh white speckle, and its reference is the same A-line moved by
# `shift` pixels with cubic interpolation and zero outside it, plus noise.
TISSUE_SEED = 3127
TISSUE_NOISE = 30.0
TISSUE_SCANS = [(-1.5, 16), (0.75, 12), (3.3, 12), (-6.2, 12), (45.6, 12), (-150.3, 12)]

# B-scans of fading tissue right after two dark A-lines, current and reference alike: blank
# (all zero) or noise alone of deviation DARK_NOISE on I and Q. Each B-scan starts at
# CENTRE_INIT = round(s) + 3 or round(s) - 3 (halves away from zero), so that the centre
# meets the tissue from either side.
DARK_SEED = 4160
DARK_NOISE = 3.0
DARK_ALINES = 2
DARK_TISSUE_ALINES = 8
DARK_SHIFTS = [-6.5, 3.4, -44.7]
DARK_KINDS = [0.0, DARK_NOISE]
DARK_SIDES = [3, -3]

# Fraction sweep: one fading-tissue A-line per centre, with grains about 2.5 pixels long
# so that the correlation peak spans its neighbours, against references moved by
# centre + k/16 pixels, k = -16..16.
SWEEP_CENTRES = [0, 17, -90]
SWEEP_STEPS = range(-16, 17)


def reflectivity(rng, first, last):
    """Depth profile: surface, attenuation and a few brighter layers."""
    surface = rng.randint(60, 150)
    layers = [(rng.uniform(surface, 900), rng.uniform(8, 40), rng.uniform(1.5, 4.0)) for _ in range(4)]
    profile = {}
    for n in range(first, last):
        if n < surface:
            profile[n] = 0.0
            continue
        value = math.exp(-(n - surface) / 320.0)
        for centre, width, gain in layers:
            value *= 1.0 + (gain - 1.0) * math.exp(-((n - centre) / width) ** 2)
        profile[n] = value
    return profile


def scatterers(rng, profile):
    return {n: complex(rng.gauss(0, 1), rng.gauss(0, 1)) * math.sqrt(p) for n, p in profile.items()}


def field(weights, position):
    """Band-limited complex field at a fractional depth."""
    total = 0j
    base = math.floor(position)
    for n in range(base - 6, base + 8):
        w = weights.get(n)
        if w:
            total += w * math.exp(-((position - n) ** 2) / (2 * PSF_SIGMA ** 2))
    return total


def quantize(value):
    return max(-32768, min(32767, int(round(value))))


def word(value):
    i = quantize(value.real) & 0xFFFF
    q = quantize(value.imag) & 0xFFFF
    return (i << 16) | q


def make_pair(rng, pair):
    shift = pair["shift"]
    first = int(min(0, -shift)) - 16
    last = int(max(PIXELS, PIXELS - shift)) + 16
    profile = reflectivity(rng, first, last)
    weights = scatterers(rng, profile)
    moved = dict(weights)
    for top, bottom in pair["flow"]:
        fresh = scatterers(rng, {n: profile[n] for n in range(top, bottom)})
        moved.update(fresh)

    raw = [field(weights, x) for x in range(PIXELS)]
    scale = PEAK_AMPLITUDE / max(abs(v) for v in raw)
    noise = lambda: complex(rng.gauss(0, NOISE_SIGMA), rng.gauss(0, NOISE_SIGMA))
    current = [v * scale + noise() for v in raw]
    if pair.get("identical"):
        return [word(v) for v in current], [word(v) for v in current]

    phase = cmath.exp(1j * rng.uniform(0, 2 * math.pi))
    reference = [field(moved, x - shift) * scale * phase + noise() for x in range(PIXELS)]
    return [word(v) for v in current], [word(v) for v in reference]


def catmull_rom(p0, p1, p2, p3, t):
    return 0.5 * (2 * p1 + (p2 - p0) * t + (2 * p0 - 5 * p1 + 4 * p2 - p3) * t * t
                  + (3 * p1 - p0 - 3 * p2 + p3) * t * t * t)


def make_scan_aline(rng, shift):
    """Layered complex speckle, grains about 2.5 pixels long, no added noise."""
    first = math.floor(min(0.0, -shift)) - 8
    last = math.ceil(max(PIXELS, PIXELS - shift)) + 8
    amplitude = rng.uniform(1000.0, 6000.0)
    layers = [rng.uniform(first, last) for _ in range(SCAN_LAYERS)]
    half = len(SCAN_KERNEL) // 2
    grains = []
    for n in range(first - half, last + half):
        sigma = amplitude * (0.15 + sum(math.exp(-((n - l) / 40.0) ** 2) for l in layers))
        grains.append(complex(rng.gauss(0, sigma), rng.gauss(0, sigma)))
    tissue = {n: sum(w * grains[j + k] for k, w in enumerate(SCAN_KERNEL)) for j, n in enumerate(range(first, last))}

    def moved(x):
        position = x - shift
        base = math.floor(position)
        return catmull_rom(*(tissue[base + j] for j in (-1, 0, 1, 2)), position - base)

    current = [tissue[x] for x in range(PIXELS)]
    reference = [moved(x) for x in range(PIXELS)]
    return [word(v) for v in current], [word(v) for v in reference]


def make_tissue(rng, kernel=(1.0,)):
    """Fresh speckle whose deviation falls with depth, with 2 to 5 bright layers, filtered by `kernel`."""
    amplitude = rng.uniform(1000.0, 7000.0)
    layers = [rng.uniform(0, PIXELS - 1) for _ in range(rng.randint(2, 5))]
    half = len(kernel) // 2
    grains = []
    for n in range(-half, PIXELS + half):
        bright = sum(math.exp(-((n - l) / 40.0) ** 2) for l in layers) * math.exp(-n / 900.0)
        sigma = amplitude * (0.05 + 0.4 * math.exp(-n / 300.0) + bright)
        grains.append(complex(rng.gauss(0, sigma), rng.gauss(0, sigma)))
    return [sum(w * grains[x + k] for k, w in enumerate(kernel)) for x in range(PIXELS)]


def move(rng, tissue, shift):
    """The A-line moved by `shift` pixels towards higher indices, with noise."""
    def sample(n):
        return tissue[n] if 0 <= n < PIXELS else 0j

    moved = []
    for x in range(PIXELS):
        position = x - shift
        base = math.floor(position)
        value = catmull_rom(*(sample(base + j) for j in (-1, 0, 1, 2)), position - base)
        moved.append(value + complex(rng.gauss(0, TISSUE_NOISE), rng.gauss(0, TISSUE_NOISE)))
    return moved


def rounded(value):
    """Nearest whole pixel, halves away from zero."""
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def dark(rng, deviation):
    if deviation == 0.0:
        return [0j] * PIXELS
    return [complex(rng.gauss(0, deviation), rng.gauss(0, deviation)) for _ in range(PIXELS)]


def write_hex(path, header, words):
    with open(path, "w") as out:
        for line in header:
            out.write(f"// {line}\n")
        for w in words:
            out.write(f"{w:08x}\n")


def main():
    rng = random.Random(SEED)
    currents, references, info = [], [], []
    for pair in PAIRS:
        current, reference = make_pair(rng, pair)
        currents += current
        references += reference
        shift16 = int(round(pair["shift"] * 16)) & 0xFFFF
        info.append((int(bool(pair.get("identical"))) << 16) | shift16)

    header = [
        f"Generated by make_alines.py (seed {SEED}), do not edit.",
        f"{len(PAIRS)} A-lines of {PIXELS} pixels, I in [31:16], Q in [15:0].",
    ]
    write_hex(OUT / "alines_cur.hex", header + ["Current A-lines."], currents)
    write_hex(OUT / "alines_ref.hex", header + ["Reference A-lines, the current ones moved by the pair's shift."], references)
    write_hex(OUT / "alines_pairs.hex", header + ["One word per pair: [15:0] shift in 1/16 pixel, [16] identical copy."], info)

    # back-to-back B-scans
    rng = random.Random(SCAN_SEED)
    currents, references, info = [], [], []
    for shift in SCANS:
        for _ in range(SCAN_ALINES):
            current, reference = make_scan_aline(rng, shift)
            currents += current
            references += reference
        info.append(int(round(shift * 1000)) & 0xFFFFFFFF)

    header = [
        f"Generated by make_alines.py (seed {SCAN_SEED}), do not edit.",
        f"{len(SCANS)} B-scans of {SCAN_ALINES} A-lines of {PIXELS} pixels, I in [31:16], Q in [15:0].",
    ]
    write_hex(OUT / "scans_cur.hex", header + ["Current A-lines."], currents)
    write_hex(OUT / "scans_ref.hex", header + ["Reference A-lines, the current ones moved by the B-scan's shift."], references)
    write_hex(OUT / "scans.hex", header + ["One word per B-scan: shift in 1/1000 pixel, two's complement."], info)

    # fading-tissue B-scans
    rng = random.Random(TISSUE_SEED)
    currents, references, info = [], [], []
    for shift, count in TISSUE_SCANS:
        for _ in range(count):
            tissue = make_tissue(rng)
            currents += [word(v) for v in tissue]
            references += [word(v) for v in move(rng, tissue, shift)]
        info += [int(round(shift * 1000)) & 0xFFFFFFFF, count]

    header = [
        f"Generated by make_alines.py (seed {TISSUE_SEED}), do not edit.",
        f"{len(TISSUE_SCANS)} B-scans of fading tissue, {len(currents) // PIXELS} A-lines of {PIXELS} pixels, "
        "I in [31:16], Q in [15:0].",
    ]
    write_hex(OUT / "tissue_cur.hex", header + ["Current A-lines."], currents)
    write_hex(OUT / "tissue_ref.hex", header + ["Reference A-lines, the current ones moved by the B-scan's shift."],
              references)
    write_hex(OUT / "tissue.hex", header + ["Two words per B-scan: shift in 1/1000 pixel (two's complement), A-lines."],
              info)

    # fraction sweep, on the same seed after the B-scans
    currents, references = [], []
    for centre in SWEEP_CENTRES:
        tissue = make_tissue(rng, SCAN_KERNEL)
        currents += [word(v) for v in tissue]
        for k in SWEEP_STEPS:
            references += [word(v) for v in move(rng, tissue, centre + k / 16.0)]

    header = [
        f"Generated by make_alines.py (seed {TISSUE_SEED}, after the fading-tissue B-scans), do not edit.",
        f"Fraction sweep around centres {', '.join(str(c) for c in SWEEP_CENTRES)}, shifts centre + k/16 for "
        f"k = {SWEEP_STEPS[0]}..{SWEEP_STEPS[-1]}, I in [31:16], Q in [15:0].",
    ]
    write_hex(OUT / "sweep_cur.hex", header + ["One fading-tissue A-line with grains per centre."], currents)
    write_hex(OUT / "sweep_ref.hex", header + ["References, centre by centre, k from low to high."], references)
    write_hex(OUT / "sweep.hex", header + ["One word per centre: centre in pixels, two's complement."],
              [centre & 0xFFFFFFFF for centre in SWEEP_CENTRES])

    # fading tissue after dark A-lines
    rng = random.Random(DARK_SEED)
    currents, references, info = [], [], []
    for shift in DARK_SHIFTS:
        for deviation in DARK_KINDS:
            for side in DARK_SIDES:
                for _ in range(DARK_ALINES):
                    currents += [word(v) for v in dark(rng, deviation)]
                    references += [word(v) for v in dark(rng, deviation)]
                for _ in range(DARK_TISSUE_ALINES):
                    tissue = make_tissue(rng)
                    currents += [word(v) for v in tissue]
                    references += [word(v) for v in move(rng, tissue, shift)]
                info += [int(round(shift * 1000)) & 0xFFFFFFFF, (rounded(shift) + side) & 0xFFFFFFFF,
                         int(round(deviation * 1000))]

    scans = len(info) // 3
    header = [
        f"Generated by make_alines.py (seed {DARK_SEED}), do not edit.",
        f"{scans} B-scans of {DARK_ALINES} dark and {DARK_TISSUE_ALINES} fading-tissue A-lines of {PIXELS} pixels, "
        "I in [31:16], Q in [15:0].",
    ]
    write_hex(OUT / "dark_cur.hex", header + ["Current A-lines."], currents)
    write_hex(OUT / "dark_ref.hex", header + ["Reference A-lines, the tissue moved by the B-scan's shift."], references)
    write_hex(OUT / "dark.hex", header + ["Three words per B-scan: shift in 1/1000 pixel and CENTRE_INIT (two's "
                                          "complement), deviation of the dark A-lines' noise in 1/1000."], info)


if __name__ == "__main__":
    main()
