import argparse
import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import ddc_model

# A plain import writes the 9x9 cases. ddc_model.for_kernel_size(7, make_case)
# gives a copy of this module that writes the 7x7 derivative's cases with its
# own model.
KERNEL_SIZE = globals().get("KERNEL_SIZE", 9)
m = ddc_model.for_kernel_size(KERNEL_SIZE)

GENERATOR = "model/make_case.py"
COMMAND = f"python3 {GENERATOR}" + ("" if KERNEL_SIZE == 9 else f" --kernel-size {KERNEL_SIZE}")
CASE_FOLDER = "cases" if KERNEL_SIZE == 9 else f"cases_{KERNEL_SIZE}x{KERNEL_SIZE}"
DEFAULT_OUT = Path(__file__).resolve().parent.parent / "tests" / CASE_FOLDER


@dataclass
class Case:
    config: m.Config
    kernel_tables: tuple  # 64 rows of each kernel table
    cycles: list


# Gaussian kernels by group, sigma 0.9, 1.1, 1.3 and 2.0 at unit gain and 1.6
# at 0.8 over 9x9. A 7x7 kernel takes the first ten groups.
GAUSSIAN_SHARP = [404, 217, 117, 34, 18, 3, 2, 1, 0, 0, 0, 0, 0, 0, 0][:m.GROUPS]
GAUSSIAN_NARROW = [276, 178, 118, 52, 34, 10, 7, 4, 1, 0, 0, 0, 0, 0, 0][:m.GROUPS]
GAUSSIAN_MEDIUM = [192, 144, 107, 59, 44, 18, 13, 10, 4, 1, 2, 1, 1, 0, 0][:m.GROUPS]
GAUSSIAN_WIDE = [103, 85, 70, 47, 39, 22, 18, 15, 8, 3, 5, 4, 2, 1, 0][:m.GROUPS]
GAUSSIAN_BROAD = [84, 75, 66, 52, 46, 31, 28, 24, 17, 9, 12, 10, 7, 4, 2][:m.GROUPS]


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
    """Captured images that follow the rendered reference, with noise and a few defects.

    The coverage apron is too narrow to render the captured apron, so row -1
    and column -1 repeat their neighbours in the tap.
    """
    rows = len(coverage) - 2 * m.APRON
    blank = [[0] * m.CAPTURED_LINE_PIXELS for _ in range(rows + 1)]
    fields = [m.unpack_result(w) for w in m.run_frame(config, coverage, blank, blank).words]
    images = []
    for key in ("ref_t", "ref_r"):
        lines = [[f[key] for f in fields[r * m.LINE_PIXELS:(r + 1) * m.LINE_PIXELS]] for r in range(rows)]
        lines = [[line[0]] + line for line in lines[:1] + lines]
        flat = [m.clip(value + rng.randint(-noise, noise), 0, 1023) for line in lines for value in line]
        for _ in range(defects):
            spot = rng.randrange(len(flat))
            flat[spot] = m.clip(flat[spot] + rng.choice((-1, 1)) * rng.randrange(150, 500), 0, 1023)
        width = m.CAPTURED_LINE_PIXELS
        images.append([flat[n * width:(n + 1) * width] for n in range(rows + 1)])
    return images[0], images[1]


def kernel_config(k_t, k_r, **settings):
    return m.Config(kernel_row_t=m.pack_kernel_row(k_t), kernel_row_r=m.pack_kernel_row(k_r), **settings)


def random_tables(rng, config):
    """Every kernel table, random but for row FOCUS."""
    rows = m.kernel_table_rows(config.kernel_row_t, config.kernel_row_r)
    tables = []
    for table in m.KERNEL_TABLES:
        bank = [rng.getrandbits(256) for _ in range(m.TABLE_ROWS)]
        bank[config.focus] = rows[table]
        tables.append(bank)
    return tuple(tables)


def spread_thresholds(rng, values):
    values = list(values)
    rng.shuffle(values)
    return tuple(values)


# SCENES
# A scene renders coverage and both captured channels from one mask. Coverage
# pixel (r, c) covers the unit square centred at (r - 1/2, c - 1/2), and
# captured pixel (r, c) the unit square centred at (r + dy, c + dx) for a
# displacement (dx, dy) in 1/32 pixel. A mask is a function that returns the
# area of the chrome inside an axis-aligned box.

REFLECTED_LEVEL = 0.75  # of full scale, matched by GAIN_R = 1536 below
UNIT_KERNEL_T = [-1024] + [0] * (m.GROUPS - 1)
UNIT_KERNEL_R = [1024] + [0] * (m.GROUPS - 1)


def clip_polygon(points, a, b, limit):
    """Part of a convex polygon where a*x + b*y <= limit."""
    kept = []
    for n, (x0, y0) in enumerate(points):
        x1, y1 = points[(n + 1) % len(points)]
        side0, side1 = a * x0 + b * y0 - limit, a * x1 + b * y1 - limit
        if side0 <= 0:
            kept.append((x0, y0))
        if (side0 < 0 < side1) or (side1 < 0 < side0):
            t = side0 / (side0 - side1)
            kept.append((x0 + t * (x1 - x0), y0 + t * (y1 - y0)))
    return kept


def polygon_area(points):
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2


def box(x0, y0, x1, y1):
    return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]


def half_plane(a, b, limit):
    """Chrome where a*x + b*y <= limit."""
    def area(x0, y0, x1, y1):
        return polygon_area(clip_polygon(box(x0, y0, x1, y1), a, b, limit))
    return area


def checkerboard(period, direction=(4, 3), origin=(0.3125, 0.1875)):
    """Chrome on every other square of a checkerboard turned to direction.

    direction (p, q) is an integer vector of length 5, so the square sides
    lie along lines of constant p*x + q*y and p*y - q*x. The rotation then
    needs no sine or cosine, and the images are the same on every machine.
    """
    p, q = direction
    if p * p + q * q != 25:
        raise ValueError("the direction must have length 5")
    side = 5 * period / 2  # square side in units of p*x + q*y

    def area(x0, y0, x1, y1):
        x0, x1, y0, y1 = x0 - origin[0], x1 - origin[0], y0 - origin[1], y1 - origin[1]
        corners = box(x0, y0, x1, y1)
        us = [p * x + q * y for x, y in corners]
        vs = [p * y - q * x for x, y in corners]
        total = 0.0
        for a in range(math.floor(min(us) / side), math.floor(max(us) / side) + 1):
            for b in range(math.floor(min(vs) / side), math.floor(max(vs) / side) + 1):
                if (a + b) % 2:
                    continue
                cell = corners
                for coefficients, limit in (((p, q), (a + 1) * side), ((-p, -q), -a * side),
                                            ((-q, p), (b + 1) * side), ((q, -p), -b * side)):
                    cell = clip_polygon(cell, *coefficients, limit)
                    if not cell:
                        break
                else:
                    total += polygon_area(cell)
        return total
    return area


def grey_level(area, full=1023):
    return math.floor(full * min(max(area, 0.0), 1.0) + 0.5)


def render_scene(mask, rows, displacement=(0, 0)):
    """Coverage and captured images of a frame of R rows, in the layout of run_frame."""
    dx, dy = displacement[0] / 32, displacement[1] / 32
    coverage = [[grey_level(mask(c - 1, r - 1, c, r)) for c in range(-m.APRON, m.LINE_PIXELS + m.APRON)]
                for r in range(-m.APRON, rows + m.APRON)]
    transmitted, reflected = [], []
    for r in range(-1, rows):
        y0, y1 = r - 0.5 + dy, r + 0.5 + dy
        areas = [mask(c - 0.5 + dx, y0, c + 0.5 + dx, y1) for c in range(-1, m.LINE_PIXELS)]
        transmitted.append([1023 - grey_level(a) for a in areas])
        reflected.append([grey_level(a, 1023 * REFLECTED_LEVEL) for a in areas])
    return coverage, transmitted, reflected


# The transmitted channel falls as coverage rises, so its step is negative.
# The threshold holds the fractions within one step of the displacement.
SCENE_PERIOD = 24
SCENE_STEPS = (-1, 1)
SCENE_THRESHOLD = 2_500_000
SCENE_DISPLACEMENT = (5, -6)
SCENE_ROWS = 16


def scene_config(step_t, step_r, threshold, **settings):
    """Unit kernels, so that REF_T = 1023 - coverage and REF_R = 3/4 coverage."""
    return kernel_config(UNIT_KERNEL_T, UNIT_KERNEL_R, gain_t=2048, gain_r=1536, offset_t=1023, offset_r=0,
                         track_step_t=step_t, track_step_r=step_r, track_threshold=threshold, **settings)


# CASES

def random_boundary(rng, planes=4):
    boundary = []
    for _ in range(m.TABLE_ROWS):
        row = [(0, 0, 0)] * m.HALF_PLANES
        for h in rng.sample(range(m.HALF_PLANES), rng.randrange(planes)):
            row[h] = (rng.randint(-16, 16), rng.randint(-16, 16), rng.randint(-200, 4000))
        boundary.append(m.pack_boundary_row(row))
    return boundary


def one_plane_boundary(rng):
    return [m.pack_boundary_row([(rng.randint(-8, 8), rng.randint(-8, 8), rng.randint(-300, 1500))]
                                + [(0, 0, 0)] * 7) for _ in range(m.TABLE_ROWS)]


def mask_frames(rng, config, rows_each, rectangles=12, grey=30, noise=8, defects=3):
    frames = []
    for rows in rows_each:
        coverage = mask_coverage(rng, rows + 2 * m.APRON, rectangles, grey=grey)
        frames.append((coverage, *captured_from_reference(rng, config, coverage, noise=noise, defects=defects)))
    return frames


def basic():
    rng = random.Random(20240101)
    boundary = random_boundary(rng)
    config = kernel_config(GAUSSIAN_NARROW, [-w for w in GAUSSIAN_WIDE],
                           gain_t=1100, gain_r=990, offset_t=-20, offset_r=900,
                           fraction_init=(6, 11, 3, 20), track_step_t=1, track_step_r=-1,
                           track_threshold=(1 << 31) - 1,
                           mag_thresholds=spread_thresholds(rng, (60, 250, 600, 1100, 1800, 2800, 4200)),
                           boundary_rows=boundary, focus=37)
    frames = mask_frames(rng, config, (3, 2), rectangles=14, grey=40, noise=12, defects=6)

    # Pick the threshold from row 0 so that some fractions move and some do not.
    sums = m.run_frame(config, *frames[0]).sums[1]
    config.track_threshold = sorted(abs(s) for s in sums)[1]
    return Case(config, random_tables(rng, config), m.frame_cycles(frames, lead=6))


def edge_coverage(rng, rows):
    coverage = mask_coverage(rng, rows, 10)
    band = 2 * m.APRON
    edge_columns = list(range(0, band)) + list(range(m.COVERAGE_LINE_PIXELS - band, m.COVERAGE_LINE_PIXELS))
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
    """Captured lines of rows -1 to R-1, with alternating columns -1 to 2 and 509 to 511."""
    image = []
    for r in range(-1, rows):
        line = [rng.choice((0, 1023, rng.randrange(1024))) for _ in range(m.CAPTURED_LINE_PIXELS)]
        for c in list(range(-1, 3)) + list(range(m.LINE_PIXELS - 3, m.LINE_PIXELS)):
            line[c + 1] = 1023 * ((r + c) % 2) if r % 2 else 1023 * (r == 0)
        image.append(line)
    return image


def edges():
    rng = random.Random(20240202)
    k_t = [2047, -2048] + [0] * (m.GROUPS - 4) + [2047, -2048]
    k_r = ([-2048, 2047] * 7 + [-2048])[:m.GROUPS]
    templates = [
        [(0, 0, 0)] * 8,
        [(0, 0, 0)] * 7 + [(0, 0, -1)],
        [(127, -128, 32767), (-128, 127, 32767)] + [(0, 0, 0)] * 6,
        [(1, 0, 0), (0, -1, 0)] + [(0, 0, 0)] * 6,
        [(-128, -128, -32768)] + [(0, 0, 0)] * 7,
        [(127, 127, 32767)] * 8,
    ]
    boundary = [m.pack_boundary_row(rng.choice(templates)) for _ in range(m.TABLE_ROWS)]
    config = kernel_config(k_t, k_r, gain_t=4095, gain_r=0, offset_t=-1024, offset_r=1023,
                           fraction_init=(31, 0, 0, 31), track_step_t=7, track_step_r=-8, track_threshold=0,
                           mag_thresholds=(8191, 0, 4092, 4093, 6138, 1023, 2046),
                           boundary_rows=boundary, focus=63)
    rows = 4
    frame = (edge_coverage(rng, rows + 2 * m.APRON), edge_captured(rng, rows), edge_captured(rng, rows))
    lead = 5
    cycles = m.frame_cycles([frame], lead=lead)

    # Valid coverage pixels before and after the frame lie outside it and are
    # ignored, whatever markers other than cov_sof they carry.
    eof = next(n for n, c in enumerate(cycles) if c["cov_eof"])
    for n in list(range(lead)) + list(range(eof + 1, eof + 7)):
        cycles[n].update(cov_valid=1, cov_sol=rng.randrange(2), cov_eof=rng.randrange(2),
                         cov_pixel=rng.randrange(1024))

    # Markers and pixels without valid are noise, which the slice must ignore.
    for cycle in cycles:
        for side, pixels in (("cov", ("cov_pixel",)), ("cap", ("cap_transmitted", "cap_reflected"))):
            if not cycle[side + "_valid"]:
                for marker in ("_sof", "_sol", "_eof"):
                    cycle[side + marker] = rng.randrange(2)
                for name in pixels:
                    cycle[name] = rng.randrange(1024)
    return Case(config, random_tables(rng, config), cycles)


def shift_captured(cycles, first, last):
    """Delay the captured pins of cycles first to last by one cycle, leaving first idle."""
    for n in range(last, first - 1, -1):
        for name in m.PORTS:
            if name.startswith("cap"):
                cycles[n + 1][name] = cycles[n][name]
    cycles[first].update(cap_valid=0, cap_sof=0, cap_sol=0, cap_eof=0)


def pairing():
    rng = random.Random(20240303)
    boundary = one_plane_boundary(rng)
    config = kernel_config(GAUSSIAN_MEDIUM, GAUSSIAN_SHARP,
                           fraction_init=(9, 4, 17, 2), track_step_t=2, track_step_r=2, track_threshold=400000,
                           mag_thresholds=spread_thresholds(rng, (100, 400, 900, 1600, 2500, 3600, 5000)),
                           boundary_rows=boundary, focus=2)
    frames = mask_frames(rng, config, (1, 2))
    cycles = m.frame_cycles(frames, lead=8)
    row_starts = [n for n, c in enumerate(cycles) if c["cap_sol"]]

    # Captured pixel (0, 200) of the first frame carries a stray cap_sol.
    cycles[row_starts[1] + 201]["cap_sol"] = 1

    # Captured row 1 of the second frame misses column 300 and runs one cycle long.
    row_start = row_starts[4]
    shift_captured(cycles, row_start + 301, row_start + m.LINE_PIXELS)

    # A captured frame start with no coverage frame behind it.
    cycles[2].update(cap_valid=1, cap_sof=1, cap_sol=1, cap_transmitted=512, cap_reflected=256)
    return Case(config, random_tables(rng, config), cycles)


def line_errors():
    rng = random.Random(20240404)
    boundary = one_plane_boundary(rng)
    config = kernel_config(GAUSSIAN_NARROW, GAUSSIAN_MEDIUM, gain_t=1000, gain_r=1050, offset_t=10, offset_r=-10,
                           fraction_init=(12, 20, 16, 16), track_step_t=3, track_step_r=-2, track_threshold=300000,
                           mag_thresholds=spread_thresholds(rng, (80, 300, 700, 1300, 2100, 3100, 4500)),
                           boundary_rows=boundary, focus=11)
    frames = mask_frames(rng, config, (2, 1, 1, 1))

    # The last frame pauses both streams for one cycle in coverage line 8, so
    # the pairing holds and only the line check sees it.
    cycles = m.frame_cycles(frames, lead=7, coverage_pauses={(3, 2 * m.APRON): [260]})
    sof = [n for n, c in enumerate(cycles) if c["cov_sof"]]

    # Coverage line 2 of the first frame loses pixel 300, so it has 519 pixels.
    cycles[sof[0] + 2 * m.LINE_PERIOD + 300].update(cov_valid=0)

    # A coverage pixel with cov_sol between the first and second frame lies outside both.
    cycles[sof[1] - 4].update(cov_valid=1, cov_sol=1, cov_pixel=700)

    # Coverage line 4 of the third frame has 521 pixels.
    cycles[sof[2] + 4 * m.LINE_PERIOD + m.COVERAGE_LINE_PIXELS].update(cov_valid=1, cov_pixel=333)
    return Case(config, random_tables(rng, config), cycles)


def scene():
    """The checkerboard scene displaced by (5/32, -6/32) pixel, tracked from the nominal fractions."""
    rng = random.Random(20240505)
    # Residuals of the interpolation blur alone stay below these limits.
    planes = [(1, 0, 250), (-1, 0, 250), (0, 1, 190), (0, -1, 190)] + [(0, 0, 0)] * 4
    config = scene_config(SCENE_STEPS[0], SCENE_STEPS[1], SCENE_THRESHOLD,
                          fraction_init=m.FRACTION_RESET,
                          mag_thresholds=spread_thresholds(rng, (40, 300, 900, 1600, 2400, 3200, 4000)),
                          boundary_rows=[m.pack_boundary_row(planes)] * m.TABLE_ROWS, focus=5)
    frame = render_scene(checkerboard(SCENE_PERIOD), SCENE_ROWS, SCENE_DISPLACEMENT)
    return Case(config, random_tables(rng, config), m.frame_cycles([frame], lead=9))


# Distinct coefficients of both signs, at least 40 apart, so that every group
# gives its own reference level.
GROUP_COEFFICIENTS_T = [905, -760, 610, -455, 330, -210, 95, -40, 170, -300, 420, -540, 680, -820, 990][:m.GROUPS]
GROUP_COEFFICIENTS_R = [-990, 835, -690, 545, -380, 255, -130, 55, -125, 260, -375, 500, -625, 760,
                        -905][:m.GROUPS]


def impulse_coverage(rng, rows):
    """One impulse in every window: impulse columns every WINDOW pixels, and in
    the band of impulse column x the impulse rows are every WINDOW lines from
    x / WINDOW mod WINDOW, so the impulse lands on every tap of the window
    along a line."""
    coverage = []
    for k in range(rows + 2 * m.APRON):
        line = [0] * m.COVERAGE_LINE_PIXELS
        for x in range(0, m.COVERAGE_LINE_PIXELS, m.WINDOW):
            if (k - x // m.WINDOW) % m.WINDOW == 0:
                line[x] = rng.randrange(600, 1024)
        coverage.append(line)
    return coverage


def groups():
    rng = random.Random(20240606)
    config = kernel_config(GROUP_COEFFICIENTS_T, GROUP_COEFFICIENTS_R, gain_t=1024, gain_r=1024,
                           offset_t=512, offset_r=512, fraction_init=(20, 12, 8, 24),
                           mag_thresholds=spread_thresholds(rng, (30, 200, 500, 900, 1400, 2000, 2900)),
                           boundary_rows=random_boundary(rng), focus=21)
    frames = []
    for rows in (1, 2):
        coverage = impulse_coverage(rng, rows)
        frames.append((coverage, *captured_from_reference(rng, config, coverage, noise=6, defects=4)))
    return Case(config, random_tables(rng, config), m.frame_cycles(frames, lead=5))


def sums():
    """Every coefficient at 2047 (T) and -2048 (R): the largest kernel sums of both signs."""
    rng = random.Random(20240707)
    config = kernel_config([2047] * m.GROUPS, [-2048] * m.GROUPS, gain_t=12, gain_r=12, offset_t=0,
                           offset_r=1023, fraction_init=(16, 16, 16, 16),
                           mag_thresholds=spread_thresholds(rng, (10, 100, 400, 900, 1600, 2500, 3600)),
                           boundary_rows=random_boundary(rng), focus=48)
    rows = 2
    coverage = []
    for k in range(rows + 2 * m.APRON):
        line = [1023] * 260 + [rng.choice((0, 1023, rng.randrange(1024))) for _ in range(60)]
        line += [1023 * ((x // m.WINDOW + k) % 2) for x in range(m.COVERAGE_LINE_PIXELS - len(line))]
        coverage.append(line)
    frame = (coverage, *captured_from_reference(rng, config, coverage, noise=4, defects=2))
    return Case(config, random_tables(rng, config), m.frame_cycles([frame], lead=4))


APRON_PERIOD = 8


def apron():
    """A fine checkerboard across both seams and the first and last rows, rendered
    with a kernel whose outer ring is not zero."""
    rng = random.Random(20240808)
    config = kernel_config([-w for w in GAUSSIAN_BROAD], GAUSSIAN_BROAD, gain_t=1024, gain_r=1536,
                           offset_t=1023, offset_r=0,
                           mag_thresholds=spread_thresholds(rng, (50, 400, 1000, 1700, 2500, 3300, 4100)),
                           boundary_rows=random_boundary(rng), focus=0)
    frame = render_scene(checkerboard(APRON_PERIOD, (3, 4), (0.4375, 0.8125)), 4, (3, -2))
    return Case(config, random_tables(rng, config), m.frame_cycles([frame], lead=3))


def context_boundary():
    """Each context has its own residual limit, so that a context taken from a
    neighbouring pixel changes the defect flag."""
    rows = []
    for ctx in range(m.TABLE_ROWS):
        limit = 8 + ctx * 37 % 320
        rows.append(m.pack_boundary_row([(1, 0, limit), (-1, 0, limit), (0, 1, limit), (0, -1, limit)]
                                        + [(0, 0, 0)] * 4))
    return rows


def contexts():
    """Edges at atan(3/4) and closely spaced thresholds, so that neighbouring
    pixels along an edge fall in different contexts."""
    config = scene_config(-1, 1, 200_000, fraction_init=(12, 20, 20, 12),
                          mag_thresholds=(400, 900, 1500, 2100, 2700, 3300, 3900),
                          boundary_rows=context_boundary(), focus=33)
    frame = render_scene(checkerboard(18, (4, 3), (0.125, 0.625)), 3, (-7, 4))
    return Case(config, random_tables(random.Random(20240909), config), m.frame_cycles([frame], lead=6))


def gaps():
    """Two frames at the minimum pause of PAUSE_LINES line periods, then a third
    whose captured frame comes one line early, one line period short."""
    rng = random.Random(20241010)
    config = kernel_config(GAUSSIAN_MEDIUM, [-w for w in GAUSSIAN_NARROW], gain_r=1100, offset_r=1000,
                           fraction_init=(14, 18, 19, 13), track_step_t=-1, track_step_r=1,
                           track_threshold=500_000,
                           mag_thresholds=spread_thresholds(rng, (70, 300, 800, 1400, 2200, 3000, 4000)),
                           boundary_rows=one_plane_boundary(rng), focus=40)
    frames = mask_frames(rng, config, (1, 1, 1))
    cycles = m.frame_cycles(frames, lead=4, captured_shifts={2: -m.LINE_PERIOD})
    return Case(config, random_tables(rng, config), cycles)


def spoiled_end():
    """Errors in the last line of a frame, each followed by a correct frame at the minimum pause."""
    rng = random.Random(20241111)
    config = kernel_config(GAUSSIAN_WIDE, GAUSSIAN_SHARP, gain_t=1300, offset_t=-40,
                           fraction_init=(10, 10, 22, 22), track_step_t=1, track_step_r=1,
                           track_threshold=300_000,
                           mag_thresholds=spread_thresholds(rng, (90, 350, 750, 1250, 2000, 2900, 3900)),
                           boundary_rows=one_plane_boundary(rng), focus=17)
    frames = mask_frames(rng, config, (1, 1, 1, 1))

    # The third frame pauses both streams before pixel 5 of its last coverage
    # line, a line error before the window of result (0, 0) is complete.
    last_line = 2 * m.APRON
    cycles = m.frame_cycles(frames, lead=5, coverage_pauses={(2, last_line): [5]})

    # The last captured line of the first frame misses column 0 and runs one cycle long.
    row_starts = [n for n, c in enumerate(cycles) if c["cap_sol"]]
    shift_captured(cycles, row_starts[1] + 1, row_starts[1] + m.LINE_PIXELS)
    return Case(config, random_tables(rng, config), cycles)


def early_lines():
    """Coverage lines that start early, inside a frame and at a frame start."""
    rng = random.Random(20241212)
    config = kernel_config(GAUSSIAN_MEDIUM, [-w for w in GAUSSIAN_MEDIUM], gain_t=1050, gain_r=980,
                           offset_t=-15, offset_r=1000, fraction_init=(18, 13, 15, 19), track_step_t=2,
                           track_step_r=-1, track_threshold=400_000,
                           mag_thresholds=spread_thresholds(rng, (60, 280, 650, 1200, 1900, 2800, 3800)),
                           boundary_rows=one_plane_boundary(rng), focus=29)
    frames = mask_frames(rng, config, (1, 3, 1))

    # Upper apron line 3 of the first frame starts one cycle early, and row 1
    # of the second six cycles early. The third frame starts in the cycle
    # after the cov_eof before it, and its line 1 follows 527 cycles after
    # that early start. The line start before the early cov_sof is on time,
    # so that the third frame is only spoiled if the early cov_sof counts as
    # the last line start.
    blanking = m.LINE_PERIOD - m.COVERAGE_LINE_PIXELS
    shifts = {(0, 3): -1, (1, 2 * m.APRON + 1): -6, (2, 0): -blanking, (2, 1): -1}
    cycles = m.frame_cycles(frames, lead=6, line_shifts=shifts)
    return Case(config, random_tables(rng, config), cycles)


def early_sof():
    """A frame start one cycle early, between two frames that start on time."""
    rng = random.Random(20250101)
    config = kernel_config(GAUSSIAN_SHARP, GAUSSIAN_NARROW, gain_t=980, gain_r=1070, offset_t=25, offset_r=-30,
                           fraction_init=(16, 9, 21, 16), track_step_t=-2, track_step_r=3,
                           track_threshold=250_000,
                           mag_thresholds=spread_thresholds(rng, (70, 320, 720, 1250, 2000, 2900, 4000)),
                           boundary_rows=one_plane_boundary(rng), focus=52)
    frames = mask_frames(rng, config, (1, 1, 1))
    cycles = m.frame_cycles(frames, lead=4, line_shifts={(1, 0): -1})
    return Case(config, random_tables(rng, config), cycles)


def stray_sol():
    """Coverage pixels with cov_sol outside any frame, which start no line."""
    rng = random.Random(20250202)
    config = kernel_config(GAUSSIAN_WIDE, [-w for w in GAUSSIAN_SHARP], gain_t=1150, gain_r=1024,
                           offset_t=-60, offset_r=1023, fraction_init=(14, 14, 18, 18), track_step_t=1,
                           track_step_r=1, track_threshold=350_000,
                           mag_thresholds=spread_thresholds(rng, (50, 260, 640, 1150, 1850, 2700, 3700)),
                           boundary_rows=one_plane_boundary(rng), focus=8)
    frames = mask_frames(rng, config, (1, 1))
    cycles = m.frame_cycles(frames, lead=12)

    # If any of these started a line, the pixel itself or the next cov_sof
    # would start less than 528 cycles after the line start before it.
    sof = [n for n, c in enumerate(cycles) if c["cov_sof"]]
    eof = [n for n, c in enumerate(cycles) if c["cov_eof"]]
    for n in (sof[0] - 3, eof[0] + 1, sof[1] - 2):
        cycles[n].update(cov_valid=1, cov_sol=1, cov_pixel=rng.randrange(1024))
    return Case(config, random_tables(rng, config), cycles)


CASES = {"basic": basic, "edges": edges, "pairing": pairing, "lines": line_errors, "scene": scene,
         "groups": groups, "sums": sums, "apron": apron, "contexts": contexts, "gaps": gaps,
         "spoiled_end": spoiled_end, "early_lines": early_lines, "early_sof": early_sof,
         "stray_sol": stray_sol}


# FILES

def render(name, case):
    trace = m.run_stream(case.config, case.cycles)
    header = f"// generated by {GENERATOR}: {COMMAND} {name}"
    fraction = case.config.fraction_word(trace.fractions)
    pins = list(zip(trace.res_valid, trace.res_word))
    results = [m.unpack_result(word) for valid, word in pins if valid]
    files = {
        "config.hex": [f"{address:04x}{value:08x}" for address, value in case.config.registers()],
        "kernel.hex": [f"{row:064x}" for table in case.kernel_tables for row in table],
        "boundary.hex": [f"{row:064x}" for row in case.config.boundary_rows],
        "stimulus.hex": [f"{m.stimulus_word(cycle):010x}" for cycle in case.cycles],
        "expected.hex": [f"{valid << 72 | word:019x}" for valid, word in pins],
        "final.hex": [f"{m.REG_STATUS:04x}{trace.status():08x}", f"{m.REG_FRACTION:04x}{fraction:08x}"],
    }
    defects = sum(r["defect"] for r in results)
    contexts = len({r["context"] for r in results})
    summary = (f"{name}: {len(case.cycles)} cycles, {len(results)} results, {defects} defects, "
               f"{contexts} contexts, {sum(trace.pair_error)} pairing errors, "
               f"{sum(trace.line_error)} line errors, status {trace.status():#x}, "
               f"fractions {[f for _, f in trace.fraction_updates]}")
    return {file: "\n".join([header] + lines) + "\n" for file, lines in files.items()}, summary


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the ddc_slice test cases.")
    parser.add_argument("names", nargs="*",
                        help=f"cases to write, from {', '.join(sorted(CASES))} (default all)")
    parser.add_argument("--kernel-size", type=int, choices=m.KERNEL_SIZES, default=KERNEL_SIZE,
                        help="9 for the slice, 7 for the derivative (default %(default)s)")
    parser.add_argument("--out", type=Path, help="case directory (default tests/cases, or tests/cases_7x7)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing")
    args = parser.parse_args(argv)
    unknown = set(args.names) - set(CASES)
    if unknown:
        parser.error(f"unknown cases {', '.join(sorted(unknown))}")
    if args.kernel_size != KERNEL_SIZE:
        sized = ddc_model.for_kernel_size(args.kernel_size, sys.modules[__name__])
        return sized.write_cases(args.names, args.out or sized.DEFAULT_OUT, args.check)
    return write_cases(args.names, args.out or DEFAULT_OUT, args.check)


def write_cases(names, out, check):
    stale = []
    for name in names or sorted(CASES):
        files, summary = render(name, CASES[name]())
        directory = out / name
        if check:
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
