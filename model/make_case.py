import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import ddc_model as m

GENERATOR = "model/make_case.py"
DEFAULT_OUT = Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclass
class Case:
    config: m.Config
    kernel_bank: list
    cycles: list


# Gaussian kernels by group, sigma 0.9, 1.1 and 1.3 at unit gain and 1.6 at 0.8
GAUSSIAN_SHARP = [402, 217, 117, 34, 18, 3, 2, 1, 0, 0]
GAUSSIAN_NARROW = [270, 179, 118, 52, 34, 10, 7, 4, 1, 0]
GAUSSIAN_MEDIUM = [195, 145, 108, 60, 44, 18, 14, 10, 4, 1]
GAUSSIAN_WIDE = [107, 88, 73, 49, 40, 23, 19, 15, 8, 3]


# IMAGES

def mask_coverage(rng, rows, rectangles, grey=0):
    """Area coverage of random rectangles with edges on a 1/8 pixel grid."""
    width = m.COVERAGE_LINE_PIXELS
    shapes = []
    for _ in range(rectangles):
        x0 = rng.randrange(-16, width * 8)
        y0 = rng.randrange(-16, rows * 8)
        shapes.append((x0, x0 + rng.randrange(4, 400), y0, y0 + rng.randrange(4, 60)))
    image = []
    for y in range(rows):
        line = []
        for x in range(width):
            area = 0
            for x0, x1, y0, y1 in shapes:
                overlap_x = max(0, min(x1, 8 * x + 8) - max(x0, 8 * x))
                overlap_y = max(0, min(y1, 8 * y + 8) - max(y0, 8 * y))
                area = max(area, overlap_x * overlap_y)
            value = (1023 * area + 32) // 64
            if grey and value == 0:
                value = rng.randrange(grey)
            line.append(value)
        image.append(line)
    return image


def captured_from_reference(rng, config, coverage, noise, defects):
    """Captured images that follow the rendered reference, with noise and a few defects."""
    rows = len(coverage) - 2 * m.APRON
    blank = [[0] * m.LINE_PIXELS for _ in range(rows)]
    fields = [m.unpack_result(w) for w in m.run_frame(config, coverage, blank, blank).words]
    images = []
    for key in ("ref_t", "ref_r"):
        flat = [m.clip(f[key] + rng.randint(-noise, noise), 0, 1023) for f in fields]
        for _ in range(defects):
            spot = rng.randrange(len(flat))
            flat[spot] = m.clip(flat[spot] + rng.choice((-1, 1)) * rng.randrange(150, 500), 0, 1023)
        images.append([flat[r * m.LINE_PIXELS:(r + 1) * m.LINE_PIXELS] for r in range(rows)])
    return images[0], images[1]


def random_bank(rng, focus, row):
    bank = [rng.getrandbits(256) for _ in range(m.TABLE_ROWS)]
    bank[focus] = row
    return bank


def spread_thresholds(rng, values):
    values = list(values)
    rng.shuffle(values)
    return tuple(values)


# CASES

def basic():
    rng = random.Random(20240101)
    k_t = GAUSSIAN_NARROW
    k_r = [-w for w in GAUSSIAN_WIDE]
    boundary = []
    for _ in range(m.TABLE_ROWS):
        planes = [(0, 0, 0)] * m.HALF_PLANES
        for h in rng.sample(range(m.HALF_PLANES), rng.randrange(4)):
            planes[h] = (rng.randint(-16, 16), rng.randint(-16, 16), rng.randint(-200, 4000))
        boundary.append(m.pack_boundary_row(planes))
    config = m.Config(gain_t=1100, gain_r=990, offset_t=-20, offset_r=900,
                      fraction_init=(6, 11, 3, 20), track_step=1, track_threshold=(1 << 31) - 1,
                      mag_thresholds=spread_thresholds(rng, (60, 250, 600, 1100, 1800, 2800, 4200)),
                      kernel_row=m.pack_kernel_row(k_t, k_r), boundary_rows=boundary, focus=37)

    frames = []
    for rows in (3, 2):
        coverage = mask_coverage(rng, rows + 6, 14, grey=40)
        frames.append((coverage, *captured_from_reference(rng, config, coverage, noise=12, defects=6)))

    # Pick the threshold from the first line so that some fractions move and some do not.
    sums = m.run_frame(config, *frames[0]).sums[0]
    config.track_threshold = sorted(abs(s) for s in sums)[1]
    return Case(config, random_bank(rng, config.focus, config.kernel_row), m.frame_cycles(frames, lead=6))


def edge_coverage(rng, rows):
    coverage = mask_coverage(rng, rows, 10)
    edge_columns = list(range(0, 6)) + list(range(m.COVERAGE_LINE_PIXELS - 6, m.COVERAGE_LINE_PIXELS))
    for k, line in enumerate(coverage):
        pattern = k % 4
        for x in edge_columns:
            if pattern == 0:
                line[x] = 1023 * ((x + k) % 2)
            elif pattern == 1:
                line[x] = 1023 * (x % 2)
            elif pattern == 2:
                line[x] = 1023 * (k % 8 < 4)
            else:
                line[x] = rng.choice((0, 1023))
    return coverage


def edge_captured(rng, rows):
    image = []
    for r in range(rows):
        line = [rng.choice((0, 1023, rng.randrange(1024))) for _ in range(m.LINE_PIXELS)]
        for c in list(range(3)) + list(range(m.LINE_PIXELS - 3, m.LINE_PIXELS)):
            line[c] = 1023 * ((r + c) % 2) if r % 2 else 1023 * (r == 0)
        image.append(line)
    return image


def edges():
    rng = random.Random(20240202)
    k_t = [2047, -2048, 0, 0, 0, 0, 0, 0, 2047, -2048]
    k_r = [-2048, 2047] * 5
    templates = [
        [(0, 0, 0)] * 8,
        [(0, 0, 0)] * 7 + [(0, 0, -1)],
        [(127, -128, 32767), (-128, 127, 32767)] + [(0, 0, 0)] * 6,
        [(1, 0, 0), (0, -1, 0)] + [(0, 0, 0)] * 6,
        [(-128, -128, -32768)] + [(0, 0, 0)] * 7,
        [(127, 127, 32767)] * 8,
    ]
    boundary = [m.pack_boundary_row(rng.choice(templates)) for _ in range(m.TABLE_ROWS)]
    config = m.Config(gain_t=4095, gain_r=0, offset_t=-1024, offset_r=1023,
                      fraction_init=(31, 0, 0, 31), track_step=7, track_threshold=0,
                      mag_thresholds=(8191, 0, 4092, 4093, 6138, 1023, 2046),
                      kernel_row=m.pack_kernel_row(k_t, k_r), boundary_rows=boundary, focus=63)
    rows = 4
    frame = (edge_coverage(rng, rows + 6), edge_captured(rng, rows), edge_captured(rng, rows))
    pauses = {(0, 0): [0], (0, 2): [517] * 10, (0, 4): [3, 200, 201, 511], (0, 5): [1, 2, 3, 4, 5, 6]}
    cycles = m.frame_cycles([frame], lead=5, coverage_pauses=pauses)

    # Markers and pixels without valid are noise, which the slice must ignore.
    for cycle in cycles:
        for side, pixels in (("cov", ("cov_pixel",)), ("cap", ("cap_transmitted", "cap_reflected"))):
            if not cycle[side + "_valid"]:
                for marker in ("_sof", "_sol", "_eof"):
                    cycle[side + marker] = rng.randrange(2)
                for name in pixels:
                    cycle[name] = rng.randrange(1024)
    return Case(config, random_bank(rng, config.focus, config.kernel_row), cycles)


def pairing():
    rng = random.Random(20240303)
    k_t = GAUSSIAN_MEDIUM
    k_r = GAUSSIAN_SHARP
    boundary = [m.pack_boundary_row([(rng.randint(-8, 8), rng.randint(-8, 8), rng.randint(-300, 1500))]
                                    + [(0, 0, 0)] * 7) for _ in range(m.TABLE_ROWS)]
    config = m.Config(fraction_init=(9, 4, 17, 2), track_step=2, track_threshold=400000,
                      mag_thresholds=spread_thresholds(rng, (100, 400, 900, 1600, 2500, 3600, 5000)),
                      kernel_row=m.pack_kernel_row(k_t, k_r), boundary_rows=boundary, focus=2)
    frames = []
    for rows in (1, 2):
        coverage = mask_coverage(rng, rows + 6, 12, grey=30)
        frames.append((coverage, *captured_from_reference(rng, config, coverage, noise=8, defects=3)))

    clean = m.frame_cycles(frames, lead=8)
    paused = m.frame_cycles(frames, lead=8, coverage_pauses={(0, 6): [200]})
    cycles = [dict(cycle) for cycle in clean]

    # Coverage pauses for one cycle inside the paired area of the first frame.
    first_frame_end = 8 + 7 * m.LINE_PERIOD
    for n in range(first_frame_end):
        for name in m.PORTS:
            if name.startswith("cov"):
                cycles[n][name] = paused[n][name]

    # Captured row 1 of the second frame misses column 300 and runs one cycle long.
    row_start = next(n for n, c in enumerate(clean)
                     if n > first_frame_end and c["cap_sol"] and not c["cap_sof"])
    for n in range(row_start + m.LINE_PIXELS - 1, row_start + 299, -1):
        for name in m.PORTS:
            if name.startswith("cap"):
                cycles[n + 1][name] = cycles[n][name]
    cycles[row_start + 300].update(cap_valid=0, cap_sof=0, cap_sol=0, cap_eof=0)

    # A captured frame start with no coverage frame behind it.
    cycles[2].update(cap_valid=1, cap_sof=1, cap_sol=1, cap_transmitted=512, cap_reflected=256)
    return Case(config, random_bank(rng, config.focus, config.kernel_row), cycles)


CASES = {"basic": basic, "edges": edges, "pairing": pairing}


# FILES

def render(name, case):
    trace = m.run_stream(case.config, case.cycles)
    if any(word is None for word in trace.res_word) or trace.fractions is None:
        raise RuntimeError(f"case {name} leaves results open")
    header = f"// generated by {GENERATOR}: python3 {GENERATOR} {name}"
    fraction = case.config.fraction_word(trace.fractions)
    pins = list(zip(trace.res_valid, trace.res_word))
    results = [m.unpack_result(word) for valid, word in pins if valid]
    files = {
        "config.hex": [f"{address:04x}{value:08x}" for address, value in case.config.registers()],
        "kernel.hex": [f"{row:064x}" for row in case.kernel_bank],
        "boundary.hex": [f"{row:064x}" for row in case.config.boundary_rows],
        "stimulus.hex": [f"{m.stimulus_word(cycle):010x}" for cycle in case.cycles],
        "expected.hex": [f"{valid << 72 | word:019x}" for valid, word in pins],
        "final.hex": [f"{m.REG_STATUS:04x}{trace.status():08x}", f"{m.REG_FRACTION:04x}{fraction:08x}"],
    }
    defects = sum(r["defect"] for r in results)
    contexts = len({r["context"] for r in results})
    summary = (f"{name}: {len(case.cycles)} cycles, {len(results)} results, {defects} defects, "
               f"{contexts} contexts, {sum(trace.pair_error)} pairing errors, "
               f"fractions {[f for _, f in trace.fraction_updates]}")
    return {file: "\n".join([header] + lines) + "\n" for file, lines in files.items()}, summary


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the ddc_slice test cases.")
    parser.add_argument("names", nargs="*",
                        help=f"cases to write, from {', '.join(sorted(CASES))} (default all)")
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT, help="case directory")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing")
    args = parser.parse_args(argv)
    unknown = set(args.names) - set(CASES)
    if unknown:
        parser.error(f"unknown cases {', '.join(sorted(unknown))}")

    stale = []
    for name in args.names or sorted(CASES):
        files, summary = render(name, CASES[name]())
        directory = args.out / name
        if args.check:
            stale += [str(directory / file) for file, text in files.items()
                      if not (directory / file).is_file() or (directory / file).read_text() != text]
            continue
        directory.mkdir(parents=True, exist_ok=True)
        for file, text in files.items():
            (directory / file).write_text(text)
        print(summary)
    if stale:
        print("stale or missing:\n  " + "\n  ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
