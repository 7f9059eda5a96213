import random
import unittest

import ddc_model as m
import make_case

OFFSETS = range(-m.APRON, m.APRON + 1)

# (max, min) of the taps of each group, in coefficient order
GROUP_SHAPES = [(0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2), (3, 0), (3, 1), (3, 2), (3, 3),
                (4, 0), (4, 1), (4, 2), (4, 3), (4, 4)]


def flat_window(value):
    return [[value] * m.WINDOW for _ in range(m.WINDOW)]


def edge_window(low, high, vertical):
    """Columns (or rows) at offset 1 to 4 hold high, the rest low."""
    return [[high if (j if vertical else i) >= 1 else low for j in OFFSETS] for i in OFFSETS]


def random_window(rng):
    return [[rng.randrange(1024) for _ in OFFSETS] for _ in OFFSETS]


def direct_sum(window, coefficient, g):
    """Kernel sum of a kernel whose only coefficient is that of group g, tap by tap."""
    taps = [window[i + m.APRON][j + m.APRON] for i in OFFSETS for j in OFFSETS
            if (max(abs(i), abs(j)), min(abs(i), abs(j))) == GROUP_SHAPES[g]]
    return coefficient * sum(taps)


def direct_context(coverage, r, c, thresholds):
    """Context of result (r, c) straight from the coverage image of its frame."""
    def at(i, j):
        return coverage[r + i + m.APRON][c + j + m.APRON]
    gx = at(-1, 1) + 2 * at(0, 1) + at(1, 1) - at(-1, -1) - 2 * at(0, -1) - at(1, -1)
    gy = at(1, -1) + 2 * at(1, 0) + at(1, 1) - at(-1, -1) - 2 * at(-1, 0) - at(-1, 1)
    level = sum(1 for t in thresholds if abs(gx) + abs(gy) >= t)
    return level * 8 + 4 * (gx < 0) + 2 * (gy < 0) + (abs(gy) > abs(gx)), gx, gy


def prepared(config):
    return m._Prepared(config)


kernel_config = make_case.kernel_config


def captured_image(rows, value):
    return [[value] * m.CAPTURED_LINE_PIXELS for _ in range(rows + 1)]


def random_frame(rng, rows):
    coverage = [[rng.randrange(1024) for _ in range(m.COVERAGE_LINE_PIXELS)] for _ in range(rows + 2 * m.APRON)]
    transmitted = [[rng.randrange(1024) for _ in range(m.CAPTURED_LINE_PIXELS)] for _ in range(rows + 1)]
    reflected = [[rng.randrange(1024) for _ in range(m.CAPTURED_LINE_PIXELS)] for _ in range(rows + 1)]
    return coverage, transmitted, reflected


def random_config(rng):
    k_t = [rng.randrange(-250, 250) for _ in range(m.GROUPS)]
    k_r = [rng.randrange(-250, 250) for _ in range(m.GROUPS)]
    boundary = []
    for _ in range(m.TABLE_ROWS):
        planes = [(0, 0, 0)] * m.HALF_PLANES
        planes[rng.randrange(8)] = (rng.randrange(-8, 8), rng.randrange(-8, 8), rng.randrange(-2000, 8000))
        boundary.append(m.pack_boundary_row(planes))
    return kernel_config(k_t, k_r, gain_t=rng.randrange(800, 1300), gain_r=rng.randrange(800, 1300),
                         offset_t=rng.randrange(-50, 50), offset_r=rng.randrange(-50, 50),
                         fraction_init=tuple(rng.randrange(32) for _ in range(4)),
                         track_step_t=1, track_step_r=-1, track_threshold=2_000_000,
                         mag_thresholds=(3000, 100, 6000, 800, 1500, 4500, 0), boundary_rows=boundary)


def valid_words(trace):
    return [word for valid, word in zip(trace.res_valid, trace.res_word) if valid]


def merge(coverage_from, captured_from):
    """Coverage fields of one cycle list with captured fields of another."""
    length = max(len(coverage_from), len(captured_from))
    idle = dict.fromkeys(m.PORTS, 0)
    cycles = []
    for n in range(length):
        cov = coverage_from[n] if n < len(coverage_from) else idle
        cap = captured_from[n] if n < len(captured_from) else idle
        cycles.append({name: (cov if name.startswith("cov") else cap)[name] for name in m.PORTS})
    return cycles


def first_difference(got, wanted):
    """Index of the first differing item, so that long lists give a short failure."""
    for n, (a, b) in enumerate(zip(got, wanted)):
        if a != b:
            return n
    return None if len(got) == len(wanted) else min(len(got), len(wanted))


def cycle_of(cycles, **match):
    return next(n for n, cycle in enumerate(cycles)
                if all(cycle[key] == value for key, value in match.items()))


def cycles_of(cycles, **match):
    return [n for n, cycle in enumerate(cycles) if all(cycle[key] == value for key, value in match.items())]


def errors(flags):
    return [n for n, flag in enumerate(flags) if flag]


def without_markers(word):
    fields = m.unpack_result(word)
    for marker in ("sof", "sol", "eof"):
        del fields[marker]
    return fields


# RENDERER

class RendererTest(unittest.TestCase):
    def test_group_sizes(self):
        sizes = [sum(row.count(g) for row in m.TAP_GROUPS) for g in range(m.GROUPS)]
        self.assertEqual(sizes, [1, 4, 4, 4, 8, 4, 4, 8, 8, 4, 4, 8, 8, 8, 4])
        self.assertEqual(sum(sizes), 81)

    def test_group_of_each_tap(self):
        self.assertEqual(m.group_index(0, 0), 0)
        self.assertEqual(m.group_index(0, -1), 1)
        self.assertEqual(m.group_index(-1, 1), 2)
        self.assertEqual(m.group_index(2, 0), 3)
        self.assertEqual(m.group_index(-1, 2), 4)
        self.assertEqual(m.group_index(2, -2), 5)
        self.assertEqual(m.group_index(0, 3), 6)
        self.assertEqual(m.group_index(-3, 1), 7)
        self.assertEqual(m.group_index(2, 3), 8)
        self.assertEqual(m.group_index(-3, -3), 9)
        self.assertEqual(m.group_index(4, 0), 10)
        self.assertEqual(m.group_index(-1, -4), 11)
        self.assertEqual(m.group_index(4, -2), 12)
        self.assertEqual(m.group_index(-3, 4), 13)
        self.assertEqual(m.group_index(-4, 4), 14)

    def test_each_group_alone_in_each_channel(self):
        """Each kernel has one nonzero coefficient, in one channel's table row."""
        rng = random.Random(21)
        windows = [random_window(rng) for _ in range(3)] + [flat_window(1023)]
        for g in range(m.GROUPS):
            for channel in ("T", "R"):
                with self.subTest(group=g, channel=channel):
                    coefficient = (2047, -2048, rng.randrange(-2048, 2048))[(g + (channel == "R")) % 3]
                    kernel = [0] * m.GROUPS
                    kernel[g] = coefficient
                    rows = (kernel, [0] * m.GROUPS) if channel == "T" else ([0] * m.GROUPS, kernel)
                    config = kernel_config(*rows, gain_t=64, gain_r=64, offset_t=512, offset_r=512)
                    state = prepared(config)
                    used, idle = (state.k_t, state.k_r) if channel == "T" else (state.k_r, state.k_t)
                    for window in windows:
                        s = direct_sum(window, coefficient, g)
                        sums = m.group_sums(window)
                        self.assertEqual(m.convolve(sums, used), s)
                        self.assertEqual(m.convolve(sums, idle), 0)
                        terms = m.coverage_terms(window, state)
                        refs = (terms.ref_t, terms.ref_r) if channel == "T" else (terms.ref_r, terms.ref_t)
                        self.assertEqual(refs, (m.reference(s, 64, 512), 512))

    def test_largest_sums_in_both_signs(self):
        sums = m.group_sums(flat_window(1023))
        top = m.convolve(sums, [2047] * m.GROUPS)
        bottom = m.convolve(sums, [-2048] * m.GROUPS)
        self.assertEqual((top, bottom), (81 * 1023 * 2047, -81 * 1023 * 2048))
        for s in (top, bottom):
            self.assertTrue(-(1 << 28) <= s < 1 << 28, s)  # fits 29 bits
            self.assertGreater(abs(s), 1 << 27)  # and needs them
        # A sum wrapped to 28 bits would read 0 and 1023 here.
        self.assertEqual(m.reference(top, 12, 0), 971)
        self.assertEqual(m.reference(bottom, 12, 1023), 52)
        with self.assertRaises(ValueError):
            m.convolve(sums, [-4096] * m.GROUPS)

    def test_flat_window_through_unit_kernels(self):
        ring = [0, 512] + [0] * 13
        spread = [48] + [25] * 14
        for coefficients in (ring, spread):
            for value in (0, 1, 517, 1023):
                s = m.convolve(m.group_sums(flat_window(value)), coefficients)
                self.assertEqual(s, 2048 * value)
                self.assertEqual(m.reference(s, 1024, 0), value)

    def test_unit_centre_tap_references(self):
        """The scene references rest on this, which the old model met as well."""
        for value in (0, 1, 511, 512, 1023):
            s_t = m.convolve(m.group_sums(flat_window(value)), make_case.UNIT_KERNEL_T)
            s_r = m.convolve(m.group_sums(flat_window(value)), make_case.UNIT_KERNEL_R)
            self.assertEqual(m.reference(s_t, 2048, 1023), 1023 - value)
            self.assertEqual(m.reference(s_r, 2048, 0), value)
            self.assertEqual(m.reference(s_r, 1536, 0), (3 * value + 2) // 4)

    def test_largest_group_sum(self):
        sums = m.group_sums(flat_window(1023))
        self.assertEqual([sums[g] for g in (4, 7, 8, 11, 12, 13)], [8184] * 6)
        self.assertEqual(max(sums), 8184)

    def test_rounding_half_up(self):
        self.assertEqual(m.reference(1024, 1024, 0), 1)  # 0.5
        self.assertEqual(m.reference(1023, 1024, 0), 0)
        self.assertEqual(m.reference(3072, 1024, 0), 2)  # 1.5
        self.assertEqual(m.reference(-1024, 1024, 0), 0)  # -0.5
        self.assertEqual(m.reference(-1024, 1024, 1), 1)  # 0.5 after the offset
        self.assertEqual(m.reference(-3072, 1024, 2), 1)
        self.assertEqual(m.reference(2048 * 300 + 1024, 1024, 0), 301)

    def test_clip_at_both_ends(self):
        top = 81 * 1023 * 2047
        self.assertEqual(m.reference(top, 4095, 1023), 1023)
        self.assertEqual(m.reference(-81 * 1023 * 2048, 4095, -1024), 0)
        self.assertEqual(m.reference(0, 0, -1024), 0)
        self.assertEqual(m.reference(0, 0, 1023), 1023)
        self.assertEqual(m.reference(2048 * 1024, 1024, 0), 1023)
        self.assertEqual(m.reference(-2048, 1024, 0), 0)

    def test_gain_and_offset(self):
        self.assertEqual(m.reference(2048 * 400, 2048, 0), 800)
        self.assertEqual(m.reference(2048 * 400, 1024, -100), 300)
        self.assertEqual(m.reference(2048 * 400, 512, 7), 207)

    def test_only_kernel_size_nine(self):
        """The old model took 5 and 7 and refused 9."""
        m.check_kernel_size(9)
        for size in (5, 7, 11):
            with self.assertRaises(ValueError):
                m.check_kernel_size(size)
        with self.assertRaises(ValueError):
            m.convolve([0] * 10, [0] * 10)


# ALIGNER

class AlignerTest(unittest.TestCase):
    # row -1 and column -1 are the apron
    image = [[1, 2, 3, 4],
             [5, 10, 20, 30],
             [6, 40, 50, 60]]

    def test_apron_feeds_row_zero_and_column_zero(self):
        """The old model repeated row 0 and column 0 here instead of reading the apron."""
        self.assertEqual(m.neighbours(self.image, 0, 0), (10, 5, 2, 1))
        self.assertEqual(m.neighbours(self.image, 0, 2), (30, 20, 4, 3))
        self.assertEqual(m.neighbours(self.image, 1, 0), (40, 6, 10, 5))
        self.assertEqual(m.neighbours(self.image, 1, 2), (60, 50, 30, 20))

    def test_corner_pixel_moves_with_the_fractions(self):
        """The old model gave P(0, 0) at pixel (0, 0) for every fraction."""
        pixels = m.neighbours(self.image, 0, 0)
        self.assertEqual(m.align(*pixels, 0, 0), 10)
        self.assertEqual(m.align(*pixels, 16, 16), 5)  # mean 4.5, rounded up
        self.assertEqual(m.align(*pixels, 31, 31), 1)

    def test_interpolation(self):
        self.assertEqual(m.align(40, 30, 20, 10, 0, 0), 40)
        self.assertEqual(m.align(40, 30, 20, 10, 16, 16), 25)
        self.assertEqual(m.align(40, 30, 20, 10, 16, 0), 35)
        self.assertEqual(m.align(40, 30, 20, 10, 0, 16), 30)
        self.assertEqual(m.align(1023, 1023, 1023, 1023, 31, 31), 1023)
        self.assertEqual(m.align(0, 1023, 1023, 1023, 31, 31), 1022)

    def test_rounding_half_up(self):
        self.assertEqual(m.align(1, 0, 0, 0, 16, 0), 1)  # 0.5
        self.assertEqual(m.align(1, 0, 0, 0, 17, 0), 0)  # 15/32
        self.assertEqual(m.align(3, 0, 0, 0, 0, 16), 2)  # 1.5


# CLASSIFIER

class ClassifierTest(unittest.TestCase):
    def test_vertical_edge(self):
        gx, gy = m.sobel(edge_window(0, 1023, vertical=True))
        self.assertEqual((gx, gy), (4092, 0))
        self.assertEqual(m.octant(gx, gy), 0b000)
        gx, gy = m.sobel(edge_window(1023, 0, vertical=True))
        self.assertEqual((gx, gy), (-4092, 0))
        self.assertEqual(m.octant(gx, gy), 0b100)

    def test_horizontal_edge(self):
        gx, gy = m.sobel(edge_window(0, 1023, vertical=False))
        self.assertEqual((gx, gy), (0, 4092))
        self.assertEqual(m.octant(gx, gy), 0b001)
        gx, gy = m.sobel(edge_window(1023, 0, vertical=False))
        self.assertEqual((gx, gy), (0, -4092))
        self.assertEqual(m.octant(gx, gy), 0b011)

    def test_sobel_ignores_outer_taps(self):
        window = flat_window(0)
        for i in OFFSETS:
            for j in OFFSETS:
                if max(abs(i), abs(j)) > 1:
                    window[i + m.APRON][j + m.APRON] = 1023
        self.assertEqual(m.sobel(window), (0, 0))

    def test_octant_on_diagonal(self):
        self.assertEqual(m.octant(-5, -5), 0b110)
        self.assertEqual(m.octant(5, -6), 0b011)
        self.assertEqual(m.octant(-6, 5), 0b100)
        self.assertEqual(m.octant(0, 0), 0b000)

    def test_largest_magnitude(self):
        window = flat_window(0)
        for i, j in ((1, 1), (0, 1), (1, 0), (-1, 1), (1, -1)):
            window[i + m.APRON][j + m.APRON] = 1023
        gx, gy = m.sobel(window)
        self.assertEqual(m.magnitude(gx, gy), 6138)

    def test_level_counts_thresholds_in_any_order(self):
        thresholds = (4092, 0, 8191, 4093, 100, 5000, 1)
        self.assertEqual(m.level(4092, thresholds), 4)
        self.assertEqual(m.level(0, thresholds), 1)
        self.assertEqual(m.level(8191, thresholds), 7)
        self.assertEqual(m.level(4093, thresholds), 5)
        self.assertEqual(m.context(4, 0b100), 36)
        self.assertEqual(m.context(7, 0b111), 63)

    def test_zero_half_plane_passes(self):
        for d_t, d_r in ((0, 0), (-1023, 1023), (1023, -1023)):
            self.assertTrue(m.half_plane_passes(0, 0, 0, d_t, d_r))
            self.assertFalse(m.is_defect([(0, 0, 0)] * 8, d_t, d_r))

    def test_negative_constant_fails(self):
        self.assertFalse(m.half_plane_passes(0, 0, -1, 0, 0))
        planes = [(0, 0, 0)] * 7 + [(0, 0, -1)]
        self.assertTrue(m.is_defect(planes, 0, 0))

    def test_half_plane_boundary(self):
        self.assertTrue(m.half_plane_passes(1, 1, 0, 5, -5))
        self.assertFalse(m.half_plane_passes(1, 1, 0, 5, -6))
        self.assertTrue(m.half_plane_passes(-128, 127, 32767, 1023, 1023))
        self.assertFalse(m.half_plane_passes(-128, -128, 32767, 1023, 1023))

    def test_boundary_row_layout(self):
        planes = [(0, 0, 0)] * 8
        planes[2] = (-1, 2, -3)
        planes[7] = (127, -128, 32767)
        row = m.pack_boundary_row(planes)
        self.assertEqual(row, 0xFFFD02FF << 64 | 0x7FFF807F << 224)
        self.assertEqual(m.unpack_boundary_row(row), planes)
        with self.assertRaises(ValueError):
            m.pack_boundary_row([(128, 0, 0)] + [(0, 0, 0)] * 7)


# TRACKER

class TrackerTest(unittest.TestCase):
    def test_clips_positive_steps(self):
        self.assertEqual(m.track_fraction(30, 11, 7, 10), 31)
        self.assertEqual(m.track_fraction(2, -11, 7, 10), 0)
        self.assertEqual(m.track_fraction(31, 1, 1, 0), 31)
        self.assertEqual(m.track_fraction(0, -1, 1, 0), 0)

    def test_clips_negative_steps(self):
        """The old tracker took only steps of 0 to 7."""
        self.assertEqual(m.track_fraction(2, 11, -7, 10), 0)
        self.assertEqual(m.track_fraction(30, -11, -7, 10), 31)
        self.assertEqual(m.track_fraction(5, 1, -8, 0), 0)
        self.assertEqual(m.track_fraction(26, -1, -8, 0), 31)
        self.assertEqual(m.track_fraction(16, 1, -1, 0), 15)
        self.assertEqual(m.track_fraction(16, -1, -1, 0), 17)

    def test_threshold_is_exclusive(self):
        self.assertEqual(m.track_fraction(5, 10, 7, 10), 5)
        self.assertEqual(m.track_fraction(5, -10, 7, 10), 5)
        self.assertEqual(m.track_fraction(5, 0, 3, 0), 5)
        self.assertEqual(m.track_fraction(5, 1, 3, 0), 8)
        self.assertEqual(m.track_fraction(5, -10, -7, 10), 5)

    def test_step_zero_is_off(self):
        self.assertEqual(m.track_fraction(5, 1 << 31, 0, 0), 5)

    def test_sums_and_update(self):
        tracker = m.Tracker((3, 4, 5, 6))
        tracker.accumulate(10, -2, 4092, -7)
        tracker.accumulate(-1023, 1023, 1, 4092)
        self.assertEqual(tracker.sums, [40920 - 1023, -70 - 1023 * 4092, -8184 + 1023, 14 + 1023 * 4092])
        self.assertEqual(tracker.end_of_line(2, -3, 40000), (3, 2, 5, 3))
        self.assertEqual(tracker.sums, [0, 0, 0, 0])

    def test_each_channel_has_its_own_step(self):
        """The old tracker applied one step to all four fractions."""
        tracker = m.Tracker((16, 16, 16, 16))
        tracker.sums = [5, -5, 5, -5]
        self.assertEqual(tracker.end_of_line(2, -3, 0), (18, 14, 13, 19))
        tracker.sums = [5, 5, 5, 5]
        self.assertEqual(tracker.end_of_line(0, 1, 0), (18, 14, 14, 20))


# RESULT WORD AND TABLE ROWS

class PackingTest(unittest.TestCase):
    def test_residual_extremes(self):
        terms = m.CoverageTerms(ref_t=0, ref_r=1023, gx=0, gy=0, context=0)
        word, d_t, d_r = m.pixel_result(terms, 1023, 0, (0, 0, 0), prepared(m.Config()))
        self.assertEqual((d_t, d_r), (1023, -1023))
        self.assertEqual(word, 0x3FF << 51 | 0x401 << 40 | 1023 << 20 | 1023 << 10)
        fields = m.unpack_result(word)
        self.assertEqual((fields["d_t"], fields["d_r"]), (1023, -1023))

    def test_field_positions(self):
        word = m.pack_result(1, 0, 1, 1, 0b101010, -1, 1, 3, 5, 7, 9)
        self.assertEqual(word, 1 << 71 | 1 << 69 | 1 << 68 | 0b101010 << 62 | 0x7FF << 51
                         | 1 << 40 | 3 << 30 | 5 << 20 | 7 << 10 | 9)
        self.assertEqual(m.unpack_result(word), {"sof": 1, "sol": 0, "eof": 1, "defect": 1, "context": 42,
                                                 "d_t": -1, "d_r": 1, "ref_t": 3, "ref_r": 5,
                                                 "a_t": 7, "a_r": 9})

    def test_kernel_row_layout(self):
        """The old row held both channels, ten coefficients each."""
        kernel = [-1, -2048] + [0] * 12 + [5]
        row = m.pack_kernel_row(kernel)
        self.assertEqual(row, 0xFFF | 0x800 << 12 | 5 << 168)
        self.assertEqual(m.unpack_kernel_row(row), kernel)
        spare = (1 << 76) - 1
        self.assertEqual(m.pack_kernel_row(kernel, spare), row | spare << 180)
        self.assertEqual(m.unpack_kernel_row(row | spare << 180), kernel)
        with self.assertRaises(ValueError):
            m.pack_kernel_row([2048] + [0] * 14)
        with self.assertRaises(ValueError):
            m.pack_kernel_row([0] * 10)
        with self.assertRaises(ValueError):
            m.pack_kernel_row(kernel, 1 << 76)

    def test_staging_words_and_table_command(self):
        row = 0x89ABCDEF << 224 | 0x01234567
        words = m.staging_words(row)
        self.assertEqual(words[0], 0x01234567)
        self.assertEqual(words[7], 0x89ABCDEF)
        self.assertEqual(m.table_command(63, m.TABLE_BOUNDARY, True), 0x63F)
        self.assertEqual(m.table_command(5, m.TABLE_TRANSMITTED, False), 0x005)
        self.assertEqual(m.table_command(9, m.TABLE_REFLECTED, True), 0x509)
        self.assertEqual(m.table_command(0, m.TABLE_NONE, False), 0x300)
        self.assertEqual(m.decode_table_command(0x509), (9, m.TABLE_REFLECTED, True))

    def test_register_layout(self):
        config = m.Config(gain_t=4095, gain_r=0, offset_t=-1, offset_r=-1024, fraction_init=(1, 2, 3, 31),
                          track_step_t=-8, track_step_r=7, track_threshold=(1 << 31) - 1,
                          mag_thresholds=(1, 2, 3, 4, 5, 6, 8191), focus=9)
        self.assertEqual(dict(config.registers()), {
            0x0001: 9, 0x0002: 0x00000FFF, 0x0003: 0x040007FF, 0x0004: 0x1F030201,
            0x0006: 0x0708, 0x0007: 0x7FFFFFFF, 0x0008: 0x00020001, 0x0009: 0x00040003,
            0x000A: 0x00060005, 0x000B: 0x1FFF})
        config = m.Config(track_step_t=7, track_step_r=-1)
        self.assertEqual(dict(config.registers())[m.REG_TRACK_STEP], 0x0F07)

    def test_reset_values(self):
        """ID was 0x0DDC0003 before the line start check, and 0x0DDC0002 with
        FRAME_OPEN in bit 8 before that."""
        self.assertEqual(m.ID_VALUE, 0x0DDC0103)
        self.assertEqual((m.ID_VALUE & 0xFF, m.ID_VALUE >> 8 & 0xFF), (3, 1))  # stream format, revision
        self.assertEqual(m.Config().fraction_word(), 0x10101010)
        self.assertEqual(m.Config().fraction_word(m.FRACTION_RESET), 0x10101010)
        self.assertEqual((m.STATUS_PAIR_ERROR, m.STATUS_TABLE_REFUSED, m.STATUS_LINE_ERROR,
                          m.STATUS_TABLES_BUSY, m.STATUS_BLOCKED), (1, 2, 4, 0x100, 0x200))
        trace = m.run_stream(m.Config(fraction_init=(1, 2, 3, 4)), [dict.fromkeys(m.PORTS, 0)] * 20)
        self.assertEqual(trace.fractions, m.FRACTION_RESET)
        self.assertEqual(trace.status(), 0)

    def test_configuration_ranges(self):
        for change in ({"gain_t": 4096}, {"offset_r": 1024}, {"fraction_init": (0, 0, 0, 32)},
                       {"track_step_t": 8}, {"track_step_r": -9}, {"mag_thresholds": (8192,) * 7},
                       {"kernel_size": 7}, {"kernel_row_r": 1 << 256}):
            with self.assertRaises(ValueError):
                m.Config(**change).validate()
        m.Config(track_step_t=-8, track_step_r=7).validate()


# FRAME LEVEL

class FrameTest(unittest.TestCase):
    def setUp(self):
        self.coverage = [[0] * m.COVERAGE_LINE_PIXELS for _ in range(2 + 2 * m.APRON)]
        for line in self.coverage:
            for x in range(100 + m.APRON, m.COVERAGE_LINE_PIXELS):
                line[x] = 1023

    def test_tracker_moves_after_each_line(self):
        # D_T is 10 everywhere and GX is 4092 at columns 99 and 100, so SX_T = 81840.
        transmitted, reflected = captured_image(2, 10), captured_image(2, 0)
        config = m.Config(fraction_init=(5, 5, 5, 5), track_step_t=3, track_threshold=81839)
        result = m.run_frame(config, self.coverage, transmitted, reflected)
        self.assertEqual(result.sums, [(0, 0, 0, 0)] + [(81840, 0, 0, 0)] * 2)
        self.assertEqual(result.fractions, [(5, 5, 5, 5), (8, 5, 5, 5), (11, 5, 5, 5)])
        config.track_step_t = -3
        result = m.run_frame(config, self.coverage, transmitted, reflected)
        self.assertEqual(result.fractions, [(5, 5, 5, 5), (2, 5, 5, 5), (0, 5, 5, 5)])
        config.track_threshold = 81840
        result = m.run_frame(config, self.coverage, transmitted, reflected)
        self.assertEqual(result.fractions, [(5, 5, 5, 5)] * 3)

    def test_tracker_clips_at_both_ends(self):
        transmitted = captured_image(2, 0)
        config = m.Config(offset_t=10, fraction_init=(1, 5, 5, 5), track_step_t=7, track_threshold=0)
        result = m.run_frame(config, self.coverage, transmitted, transmitted)
        self.assertEqual(result.sums[1], (-81840, 0, 0, 0))
        self.assertEqual(result.fractions, [(1, 5, 5, 5)] + [(0, 5, 5, 5)] * 2)
        config = m.Config(offset_t=10, fraction_init=(30, 5, 5, 5), track_step_t=-7, track_threshold=0)
        result = m.run_frame(config, self.coverage, transmitted, transmitted)
        self.assertEqual(result.fractions, [(30, 5, 5, 5)] + [(31, 5, 5, 5)] * 2)

    def test_new_fractions_apply_from_next_line(self):
        transmitted = captured_image(1, 10) + [[(c % 2) * 1000 for c in range(-1, 512)]]
        reflected = captured_image(2, 0)
        config = m.Config(fraction_init=(0, 0, 0, 0), track_step_t=7, track_threshold=0)
        words = m.run_frame(config, self.coverage, transmitted, reflected).words
        self.assertEqual(m.unpack_result(words[512 + 1])["a_t"], m.align(1000, 0, 10, 10, 7, 0))
        self.assertEqual(m.unpack_result(words[512 + 1])["a_t"], 781)

    def test_apron_in_a_frame(self):
        """The old model replaced row -1 and column -1 by row 0 and column 0."""
        rng = random.Random(5)
        coverage, transmitted, reflected = random_frame(rng, 2)
        config = m.Config(fraction_init=(31, 31, 16, 16))
        words = m.run_frame(config, coverage, transmitted, reflected).words
        t, r = transmitted, reflected  # index 0 is the apron
        corner = m.align(t[1][1], t[1][0], t[0][1], t[0][0], 31, 31)
        self.assertEqual(m.unpack_result(words[0])["a_t"], corner)
        first_row = m.align(t[1][8], t[1][7], t[0][8], t[0][7], 31, 31)
        self.assertEqual(m.unpack_result(words[7])["a_t"], first_row)
        first_column = m.align(r[2][1], r[2][0], r[1][1], r[1][0], 16, 16)
        self.assertEqual(m.unpack_result(words[512])["a_r"], first_column)

    def test_markers_and_references(self):
        rng = random.Random(6)
        coverage, transmitted, reflected = random_frame(rng, 2)
        spread = [48] + [25] * 14
        config = kernel_config(spread, [0, 512] + [0] * 13)
        words = m.run_frame(config, coverage, transmitted, reflected).words
        self.assertEqual(len(words), 2 * 512)
        self.assertEqual([(f["sof"], f["sol"], f["eof"]) for f in map(m.unpack_result, words[:2])],
                         [(1, 1, 0), (0, 0, 0)])
        self.assertEqual([m.unpack_result(w)["sol"] for w in words].count(1), 2)
        self.assertEqual(m.unpack_result(words[-1])["eof"], 1)
        window = [line[511:520] for line in coverage[1:10]]
        expected = m.reference(m.convolve(m.group_sums(window), spread), 1024, 0)
        self.assertEqual(m.unpack_result(words[-1])["ref_t"], expected)

    def test_rejects_wrong_sizes(self):
        with self.assertRaises(ValueError):
            m.run_frame(m.Config(), self.coverage[:-1], captured_image(2, 0), captured_image(2, 0))
        with self.assertRaises(ValueError):
            m.run_frame(m.Config(), self.coverage, [[0] * 512] * 3, [[0] * 512] * 3)
        with self.assertRaises(ValueError):
            m.run_frame(m.Config(), self.coverage, captured_image(1, 0), captured_image(1, 0))


# CYCLE LEVEL

class StreamTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(11)
        cls.config = random_config(rng)
        cls.frames = [random_frame(rng, 2), random_frame(rng, 1)]
        cls.results = [m.run_frame(cls.config, *frame) for frame in cls.frames]
        cls.cycles = m.frame_cycles(cls.frames)
        cls.trace = m.run_stream(cls.config, cls.cycles)

    def test_stream_agrees_with_frames(self):
        words = self.results[0].words + self.results[1].words
        self.assertIsNone(first_difference(valid_words(self.trace), words))
        self.assertEqual(sum(self.trace.res_valid), 3 * 512)
        self.assertEqual([f for _, f in self.trace.fraction_updates],
                         self.results[0].fractions + self.results[1].fractions)
        self.assertEqual(sum(self.trace.pair_error), 0)
        self.assertEqual(sum(self.trace.line_error), 0)
        self.assertEqual(self.trace.status(), 0)

    def test_tracker_moves_and_reloads(self):
        self.assertNotEqual(self.results[0].fractions[1], self.config.fraction_init)
        self.assertEqual(self.trace.fraction_updates[3][1], self.config.fraction_init)
        self.assertEqual(self.trace.fraction_updates[4][1],
                         m.run_frame(self.config, *self.frames[1]).fractions[1])

    def test_latencies(self):
        cov_first = cycle_of(self.cycles, cov_sof=1)
        cap_first = cycle_of(self.cycles, cap_sof=1)
        self.assertEqual(cap_first, cov_first + 7 * m.LINE_PERIOD + 7 + 4)
        window_done = cov_first + 8 * m.LINE_PERIOD + 8
        first_result = cap_first + m.LINE_PERIOD + 1  # captured pixel (0, 0)
        self.assertEqual(first_result, window_done + 4)
        self.assertEqual(self.trace.res_valid.index(1), window_done + 11)
        self.assertEqual(self.trace.res_valid.index(1), first_result + 7)
        self.assertEqual(self.trace.res_word[first_result + 7], self.results[0].words[0])

    def test_apron_gives_no_result(self):
        """The old stream had no apron, and cap_sof and cap_sol gave results."""
        for n in cycles_of(self.cycles, cap_valid=1, cap_sof=0, cap_sol=1):
            self.assertEqual(self.trace.res_valid[n + 7], 0)
            self.assertEqual(self.trace.res_valid[n + 8], 1)
        first_row = cycle_of(self.cycles, cap_sof=1)
        self.assertEqual(sum(self.trace.res_valid[first_row:first_row + m.LINE_PERIOD]), 0)

    def test_result_markers(self):
        """The old model copied the captured markers, which now belong to the apron."""
        fields = [m.unpack_result(word) for word in valid_words(self.trace)]
        starts = [n for n, f in enumerate(fields) if f["sof"]]
        self.assertEqual(starts, [0, 2 * 512])
        self.assertEqual([n for n, f in enumerate(fields) if f["sol"]], [0, 512, 1024])
        self.assertEqual([n for n, f in enumerate(fields) if f["eof"]], [1023, 1535])
        eof = cycles_of(self.cycles, cap_eof=1)
        self.assertEqual([self.trace.res_valid[n + 7] for n in eof], [1, 1])

    def test_captured_pause_between_frames(self):
        """The old stream builder left five idle line periods."""
        lines = cycles_of(self.cycles, cap_sol=1)
        sof = cycles_of(self.cycles, cap_sof=1)
        last_line = lines[lines.index(sof[1]) - 1]
        self.assertEqual(sof[1] - last_line, 8 * m.LINE_PERIOD)

    def test_tables_busy(self):
        """The old FRAME_OPEN ran from the cycle after cov_sof to L_cov cycles
        after cov_eof. Back to back, the two busy intervals join."""
        sof = cycles_of(self.cycles, cov_sof=1)
        eof = cycles_of(self.cycles, cov_eof=1)
        self.assertEqual(eof[0] + 9, sof[1])
        self.assertEqual(errors(self.trace.tables_busy), list(range(sof[0], eof[1] + m.L_COV + 1)))

        gap = [dict.fromkeys(m.PORTS, 0)] * 50
        cycles = m.frame_cycles(self.frames[:1]) + gap + m.frame_cycles(self.frames[1:], lead=0)
        sof = cycles_of(cycles, cov_sof=1)
        eof = cycles_of(cycles, cov_eof=1)
        busy = errors(m.run_stream(self.config, cycles).tables_busy)
        self.assertEqual(busy, list(range(sof[0], eof[0] + 12)) + list(range(sof[1], eof[1] + 12)))

    def test_word_zero_when_not_valid(self):
        self.assertTrue(all(word == 0 for valid, word in zip(self.trace.res_valid, self.trace.res_word)
                            if not valid))

    def test_markers_ignored_without_valid(self):
        rng = random.Random(3)
        noisy = []
        for cycle in self.cycles:
            cycle = dict(cycle)
            for side, pixels in (("cov", ("cov_pixel",)), ("cap", ("cap_transmitted", "cap_reflected"))):
                if not cycle[side + "_valid"]:
                    for marker in ("_sof", "_sol", "_eof"):
                        cycle[side + marker] = rng.randrange(2)
                    for name in pixels:
                        cycle[name] = rng.randrange(1024)
            noisy.append(cycle)
        trace = m.run_stream(self.config, noisy)
        self.assertIsNone(first_difference(trace.res_word, self.trace.res_word))
        self.assertEqual(sum(trace.pair_error), 0)
        self.assertEqual(sum(trace.line_error), 0)

    def test_pauses_are_line_errors(self):
        """The old model let the coverage stream pause anywhere without effect."""
        cycles = m.frame_cycles(self.frames, coverage_pauses={(0, 0): [0, 1, 519], (0, 3): [250] * 8})
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(sum(trace.pair_error), 0)
        self.assertIsNone(first_difference(valid_words(trace), self.results[1].words))
        self.assertEqual(trace.status(), m.STATUS_LINE_ERROR)

        # A pause of both streams in row 0 keeps the pairing, and the block starts D cycles after it.
        cycles = m.frame_cycles(self.frames, coverage_pauses={(0, 8): [200]})
        pause = cycle_of(cycles, cov_sof=1) + 8 * m.LINE_PERIOD + 200
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(errors(trace.line_error), [pause])
        self.assertEqual(sum(trace.pair_error), 0)
        self.assertEqual((trace.blocked[pause + 3], trace.blocked[pause + 4]), (0, 1))
        self.assertEqual((trace.res_valid[pause + 3 + 7], trace.res_valid[pause + 5 + 7]), (1, 0))
        words = valid_words(trace)
        self.assertIsNone(first_difference(words[:192], self.results[0].words[:192]))
        self.assertIsNone(first_difference(words[192:], self.results[1].words))

    def test_tuple_cycles(self):
        cycles = [tuple(c[name] for name in m.PORTS) for c in self.cycles[:4000]]
        self.assertIsNone(first_difference(m.run_stream(self.config, cycles).res_word,
                                           m.run_stream(self.config, self.cycles[:4000]).res_word))


class PairingTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(12)
        cls.config = random_config(rng)
        cls.frames = [random_frame(rng, 2), random_frame(rng, 1)]
        cls.clean = m.frame_cycles(cls.frames)
        cls.first = m.run_frame(cls.config, *cls.frames[0]).words
        cls.second = m.run_frame(cls.config, *cls.frames[1]).words

    def test_coverage_gap(self):
        paused = m.frame_cycles(self.frames, coverage_pauses={(0, 8): [200]})
        cycles = merge(paused, self.clean)
        gap = cycle_of(self.clean, cov_sof=1) + 8 * m.LINE_PERIOD + 200
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(errors(trace.pair_error), [gap + 4, gap + 324])
        self.assertEqual(errors(trace.line_error), [gap])
        words = valid_words(trace)
        self.assertEqual(len(words), 192 + 512)
        self.assertIsNone(first_difference(words[:192], self.first[:192]))
        self.assertIsNone(first_difference(words[192:], self.second))
        self.assertEqual(trace.res_valid[gap + 4 + 7], 0)
        self.assertEqual(trace.status(), m.STATUS_PAIR_ERROR | m.STATUS_LINE_ERROR)

    def test_captured_gap(self):
        cycles = [dict(c) for c in self.clean]
        start = cycles_of(self.clean, cap_sol=1)[1]  # row 0, column -1
        make_case.shift_captured(cycles, start + 301, start + 512)
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(errors(trace.pair_error), [start + 301, start + 513])
        self.assertEqual(len(valid_words(trace)), 300 + 512)
        self.assertEqual(trace.blocked[start + 300], 0)
        self.assertEqual(trace.blocked[start + 301], 1)

    def test_captured_frame_one_line_late(self):
        first = self.clean[:cycle_of(self.clean, cov_sof=1) + 10 * m.LINE_PERIOD]
        late = [dict.fromkeys(m.PORTS, 0)] * m.LINE_PERIOD + first
        cycles = merge(first + [dict.fromkeys(m.PORTS, 0)] * m.LINE_PERIOD, late)
        trace = m.run_stream(self.config, cycles)
        sof = cycle_of(self.clean, cap_sof=1)
        self.assertEqual(errors(trace.pair_error)[0], sof)
        self.assertIn(sof + m.LINE_PERIOD, errors(trace.pair_error))
        self.assertEqual(sum(trace.res_valid), 0)
        self.assertEqual(trace.status(), m.STATUS_PAIR_ERROR | m.STATUS_BLOCKED)

    def test_captured_sof_without_coverage_frame(self):
        stray = dict.fromkeys(m.PORTS, 0)
        stray.update(cap_valid=1, cap_sof=1, cap_sol=1, cap_transmitted=5)
        cycles = [dict.fromkeys(m.PORTS, 0), stray] + m.frame_cycles(self.frames[1:])
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(errors(trace.pair_error), [1])
        self.assertEqual(trace.blocked[1], 1)
        unblock = cycles_of(cycles, cap_sof=1)[1]
        self.assertEqual(trace.blocked[unblock - 1], 1)
        self.assertEqual(trace.blocked[unblock], 0)
        self.assertIsNone(first_difference(valid_words(trace), self.second))
        self.assertEqual(trace.status(), m.STATUS_PAIR_ERROR)

    def test_marker_mismatch(self):
        cycles = [dict(c) for c in self.clean]
        eol = cycles_of(self.clean, cap_sol=1)[1] + 512  # row 0, column 511
        cycles[eol]["cap_eof"] = 1
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(errors(trace.pair_error), [eol])
        self.assertEqual(len(valid_words(trace)), 511 + 512)

    def test_line_without_column_511_leaves_no_sums(self):
        coverage = [[1023 if x >= 100 + m.APRON else 0 for x in range(m.COVERAGE_LINE_PIXELS)] for _ in range(10)]
        config = m.Config(fraction_init=(5, 5, 5, 5), track_step_t=3, track_threshold=0)
        cycles = m.frame_cycles([(coverage, captured_image(2, 10), captured_image(2, 0))])
        apron_end, end_of_row = [n + 512 for n in cycles_of(cycles, cap_sol=1)[:2]]
        cycles[end_of_row] = dict(cycles[end_of_row], cap_valid=0)
        trace = m.run_stream(config, cycles)
        self.assertEqual(errors(trace.pair_error), [end_of_row])
        self.assertEqual(trace.fraction_updates, [(apron_end, (5, 5, 5, 5)),
                                                  (end_of_row + m.LINE_PERIOD, (5, 5, 5, 5))])

    def test_block_holds_across_idle_until_sof(self):
        cycles = [dict(c) for c in self.clean]
        first = cycle_of(self.clean, cap_sof=1)
        cycles[first].update(cap_valid=0, cap_sof=0, cap_sol=0)
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(errors(trace.pair_error), [first])
        self.assertIsNone(first_difference(valid_words(trace), self.second))
        second_sof = cycle_of(cycles, cap_sof=1)
        self.assertEqual(trace.blocked[second_sof - 1], 1)
        self.assertEqual(trace.blocked[second_sof], 0)
        self.assertEqual(trace.status(), m.STATUS_PAIR_ERROR)


class LineCheckTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(13)
        cls.config = random_config(rng)
        cls.frames = [random_frame(rng, 2), random_frame(rng, 1)]
        cls.clean = m.frame_cycles(cls.frames)
        cls.sof = cycles_of(cls.clean, cov_sof=1)
        cls.first = m.run_frame(cls.config, *cls.frames[0]).words
        cls.second = m.run_frame(cls.config, *cls.frames[1]).words

    def copy(self):
        return [dict(c) for c in self.clean]

    def assert_second_frame_only(self, trace):
        self.assertIsNone(first_difference(valid_words(trace), self.second))
        self.assertEqual(trace.blocked[-1], 0)

    def test_lost_pixel_in_each_upper_line(self):
        """The old model set no status bit and gave valid but undefined words (None)."""
        for k in range(8):
            with self.subTest(line=k):
                cycles = self.copy()
                lost = self.sof[0] + k * m.LINE_PERIOD + 300
                cycles[lost]["cov_valid"] = 0
                trace = m.run_stream(self.config, cycles)
                self.assertEqual(errors(trace.line_error)[0], lost)
                self.assert_second_frame_only(trace)
                # In line 7 the captured apron row is paired, so the gap also breaks the pairing.
                self.assertEqual(errors(trace.pair_error), [lost + 4] if k == 7 else [])

    def test_long_line(self):
        """The old model set no status bit and gave valid but undefined words (None)."""
        cycles = self.copy()
        extra = self.sof[0] + 3 * m.LINE_PERIOD + 520
        cycles[extra].update(cov_valid=1, cov_pixel=77)
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(errors(trace.line_error), [extra])
        self.assertEqual(sum(trace.pair_error), 0)
        self.assert_second_frame_only(trace)
        self.assertEqual(trace.status(), m.STATUS_LINE_ERROR)

        # In row 0 the 521st pixel also expects a captured pixel, and row 1 is blocked.
        cycles = self.copy()
        extra = self.sof[0] + 8 * m.LINE_PERIOD + 520
        cycles[extra].update(cov_valid=1, cov_pixel=77)
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(errors(trace.line_error), [extra])
        self.assertEqual(errors(trace.pair_error), [extra + 4])
        self.assertIsNone(first_difference(valid_words(trace), self.first[:512] + self.second))

    def test_end_of_frame_on_wrong_pixel(self):
        """The old model closed the frame early without a status bit."""
        # In line 2 the frame closes early, so its captured frame has no coverage frame.
        cycles = self.copy()
        early = self.sof[0] + 2 * m.LINE_PERIOD + 300
        cycles[early]["cov_eof"] = 1
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(errors(trace.line_error), [early])
        self.assertEqual(errors(trace.pair_error)[0], cycle_of(cycles, cap_sof=1))
        self.assert_second_frame_only(trace)
        self.assertEqual(trace.tables_busy[early + 11], 1)
        self.assertEqual(trace.tables_busy[early + 12], 0)

        # On pixel 518 of the last line only the last two results are lost.
        cycles = self.copy()
        late = self.sof[1] - m.LINE_PERIOD + 518
        cycles[late]["cov_eof"] = 1
        cycles[late + 1]["cov_eof"] = 0
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(errors(trace.line_error), [late])
        self.assertEqual(errors(trace.pair_error), [late + 4, late + 5])
        self.assertEqual((trace.res_valid[late + 3 + 7], trace.res_valid[late + 4 + 7]), (1, 0))
        self.assertIsNone(first_difference(valid_words(trace), self.first[:-2] + self.second))

    def test_pixels_outside_a_frame_are_ignored(self):
        """The old model ignored them as well. The line check must not see them."""
        cycles = self.copy()
        outside = [self.sof[0] - 2, self.sof[1] - 5, self.sof[1] - 3, len(cycles) - 3]
        for n, markers in zip(outside, ({}, {"cov_sol": 1}, {"cov_eof": 1}, {"cov_sol": 1, "cov_eof": 1})):
            self.assertEqual(cycles[n]["cov_valid"], 0)
            cycles[n].update(cov_valid=1, cov_pixel=901, **markers)
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(sum(trace.line_error) + sum(trace.pair_error), 0)
        self.assertIsNone(first_difference(valid_words(trace), self.first + self.second))
        self.assertEqual(trace.status(), 0)

    def test_frame_start_inside_an_open_frame(self):
        """The line error spoils the abandoned frame and not the new one. The old
        model restarted without a status bit."""
        restart = self.sof[0] + 3 * m.LINE_PERIOD + 200
        cycles = self.clean[:restart] + m.frame_cycles(self.frames[1:], lead=0)
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(errors(trace.line_error), [restart])
        self.assertEqual(sum(trace.pair_error), 0)
        self.assert_second_frame_only(trace)

    def test_lift_needs_a_clean_frame_up_to_the_paired_pixel(self):
        """The old block was lifted by every correctly paired cap_sof."""
        spoiled = random_frame(random.Random(14), 1)
        for pause, lifted in ((6, False), (8, True)):
            with self.subTest(pause=pause):
                frames = [spoiled] + self.frames
                cycles = m.frame_cycles(frames, coverage_pauses={(0, 1): [9], (1, 7): [pause]})
                sof = cycles_of(cycles, cap_sof=1)
                trace = m.run_stream(self.config, cycles)
                self.assertEqual(sum(trace.pair_error), 0)
                self.assertEqual(trace.blocked[sof[1] - 1], 1)
                self.assertEqual(trace.blocked[sof[1]], int(not lifted))
                line_error = errors(trace.line_error)[1]
                self.assertEqual(trace.blocked[line_error + 4], 1)
                self.assertEqual(trace.blocked[sof[2]], 0)
                self.assert_second_frame_only(trace)


# SCENES

class SceneTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.mask = make_case.checkerboard(make_case.SCENE_PERIOD)
        cls.rows = 24
        cls.scenes = {d: make_case.render_scene(cls.mask, cls.rows, d) for d in ((5, -6), (-6, 5))}

    def track(self, displacement, step_t, step_r):
        config = make_case.scene_config(step_t, step_r, make_case.SCENE_THRESHOLD)
        return m.run_frame(config, *self.scenes[displacement]).fractions

    def test_opposite_contrast_tracking(self):
        """The old tracker had one step of 0 to 7 for both channels, so one of
        these two channels always ran away, and its fractions reset to 0."""
        for (dx, dy) in self.scenes:
            with self.subTest(displacement=(dx, dy)):
                target = (16 + dx, 16 + dy, 16 + dx, 16 + dy)
                fractions = self.track((dx, dy), *make_case.SCENE_STEPS)
                self.assertEqual(fractions[0], m.FRACTION_RESET)
                for line, found in enumerate(fractions[10:], 9):
                    self.assertTrue(all(abs(f - t) <= 1 for f, t in zip(found, target)),
                                    f"fractions {found} after row {line}, target {target}")

    def test_same_sign_steps_drive_transmitted_to_a_limit(self):
        """Shows that the tracking test can fail. The old tracker clipped the same way."""
        fractions = self.track((5, -6), 1, 1)[-1]
        self.assertEqual(fractions[:2], (0, 31))
        self.assertTrue(all(abs(f - t) <= 1 for f, t in zip(fractions[2:], (21, 10))))
        fractions = self.track((5, -6), -1, -1)[-1]
        self.assertEqual(fractions[2:], (0, 31))

    def test_render_conventions(self):
        """Checks the scene generator, not the model."""
        # A vertical edge at x = 0.25, chrome to its left
        coverage, transmitted, reflected = make_case.render_scene(make_case.half_plane(1, 0, 0.25), 1)
        self.assertEqual(coverage[0][:7], [1023, 1023, 1023, 1023, 1023, 256, 0])  # columns -4 to 2
        self.assertEqual(transmitted[0][:4], [0, 256, 1023, 1023])  # columns -1 to 2
        self.assertEqual(reflected[0][:4], [767, 575, 0, 0])
        coverage, transmitted, reflected = make_case.render_scene(make_case.half_plane(1, 0, 0.25), 1, (8, 0))
        self.assertEqual(transmitted[0][:4], [0, 511, 1023, 1023])

    def test_seam_matches_mid_tap(self):
        """The old aligner repeated column 0 and row 0 for their missing neighbours,
        so an edge across the seam gave another aligned value there."""
        cases = (
            ("column", make_case.half_plane(1, 0, -0.375), make_case.half_plane(1, 0, 255.625),
             (0, 256), [(r, c) for r in range(3) for c in (0, 1)]),
            ("row", make_case.half_plane(0, 1, -0.375), make_case.half_plane(0, 1, 2.625),
             (3, 0), [(r, c) for r in (0, 1) for c in (0, 100, 511)]),
            ("corner", make_case.half_plane(1, 1, -0.25), make_case.half_plane(1, 1, 258.75),
             (3, 256), [(0, 0), (0, 1), (1, 0), (1, 1)]),
        )
        config = make_case.scene_config(0, 0, 0)
        for name, seam, middle, (dy, dx), pixels in cases:
            with self.subTest(seam=name):
                at_seam = m.run_frame(config, *make_case.render_scene(seam, 5)).words
                in_middle = m.run_frame(config, *make_case.render_scene(middle, 5)).words
                for r, c in pixels:
                    got = without_markers(at_seam[r * 512 + c])
                    self.assertEqual(got, without_markers(in_middle[(r + dy) * 512 + c + dx]), (r, c))
                    self.assertLess(abs(got["d_t"]) + abs(got["d_r"]), 2 * 256)

        # Column 0 is half covered, column -1 fully: the old model gave 895 here.
        fields = m.unpack_result(m.run_frame(config, *make_case.render_scene(cases[0][1], 5)).words[0])
        self.assertEqual((fields["a_t"], fields["ref_t"], fields["d_t"]), (448, 384, 64))


# LINE LENGTHS, GAPS AND SPOILED FRAME ENDS

class LineLengthTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(31)
        cls.config = random_config(rng)
        cls.frames = [random_frame(rng, 1), random_frame(rng, 1)]
        cls.clean = m.frame_cycles(cls.frames)
        cls.first, cls.second = (m.run_frame(cls.config, *frame).words for frame in cls.frames)
        cls.line = cycle_of(cls.clean, cov_sof=1) + 3 * m.LINE_PERIOD  # an apron line, not paired

    def run_line(self, pixels):
        cycles = [dict(c) for c in self.clean]
        for j in range(pixels, m.COVERAGE_LINE_PIXELS):
            cycles[self.line + j]["cov_valid"] = 0
        for j in range(m.COVERAGE_LINE_PIXELS, pixels):
            cycles[self.line + j].update(cov_valid=1, cov_pixel=404)
        return m.run_stream(self.config, cycles)

    def test_lines_of_519_520_and_521_pixels(self):
        trace = self.run_line(520)
        self.assertEqual(sum(trace.line_error) + sum(trace.pair_error), 0)
        self.assertIsNone(first_difference(valid_words(trace), self.first + self.second))

        # Each idle cycle of the short line and the next cov_sol are errors.
        trace = self.run_line(519)
        self.assertEqual(errors(trace.line_error), list(range(self.line + 519, self.line + m.LINE_PERIOD + 1)))
        self.assertEqual(sum(trace.pair_error), 0)
        self.assertIsNone(first_difference(valid_words(trace), self.second))
        self.assertEqual(trace.status(), m.STATUS_LINE_ERROR)

        trace = self.run_line(521)
        self.assertEqual(errors(trace.line_error), [self.line + 520])
        self.assertEqual(sum(trace.pair_error), 0)
        self.assertIsNone(first_difference(valid_words(trace), self.second))


class GapTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(32)
        cls.config = random_config(rng)
        cls.frames = [random_frame(rng, 1), random_frame(rng, 2)]
        cls.first, cls.second = (m.run_frame(cls.config, *frame).words for frame in cls.frames)

    def pause(self, cycles):
        """Idle line periods between the captured line with cap_eof and the next cap_sof."""
        eof_line = max(n for n in cycles_of(cycles, cap_sol=1) if n < cycle_of(cycles, cap_eof=1))
        idle = cycles_of(cycles, cap_sof=1)[1] - eof_line - m.LINE_PERIOD
        self.assertEqual(idle % m.LINE_PERIOD, 0)
        return idle // m.LINE_PERIOD

    def test_seven_line_periods_pass(self):
        cycles = m.frame_cycles(self.frames)
        self.assertEqual(self.pause(cycles), 7)
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(sum(trace.pair_error) + sum(trace.line_error), 0)
        self.assertIsNone(first_difference(valid_words(trace), self.first + self.second))
        self.assertEqual(trace.status(), 0)

    def test_six_line_periods_break_the_pairing(self):
        """The old minimum pause was five line periods."""
        cycles = m.frame_cycles(self.frames, captured_shifts={1: -m.LINE_PERIOD})
        self.assertEqual(self.pause(cycles), 6)
        trace = m.run_stream(self.config, cycles)
        early_sof = cycles_of(cycles, cap_sof=1)[1]
        self.assertEqual(errors(trace.pair_error)[0], early_sof)
        self.assertIsNone(first_difference(valid_words(trace), self.first))
        self.assertEqual(trace.status(), m.STATUS_PAIR_ERROR | m.STATUS_BLOCKED)


class SpoiledEndTest(unittest.TestCase):
    """Errors in the last line of a frame. That frame's last results leave
    after the next frame's cov_sof, and none of its blocked words may leave
    valid. The next frame follows at the minimum pause and every one of its
    words must."""

    @classmethod
    def setUpClass(cls):
        rng = random.Random(33)
        cls.config = random_config(rng)
        cls.frames = [random_frame(rng, 1), random_frame(rng, 1)]
        cls.first, cls.second = (m.run_frame(cls.config, *frame).words for frame in cls.frames)
        cls.clean = m.frame_cycles(cls.frames)
        cls.last_line = cycles_of(cls.clean, cap_sol=1)[1]  # column -1 of row 0, the last row
        cls.next_sof = cycles_of(cls.clean, cov_sof=1)[1]

    def check(self, trace, kept):
        # The word of the last pixel would leave after the next cov_sof.
        last_word = self.last_line + m.LINE_PIXELS + m.L_CAP
        self.assertGreater(last_word, self.next_sof)
        self.assertEqual(trace.res_valid[last_word], int(kept == m.LINE_PIXELS))
        self.assertIsNone(first_difference(valid_words(trace), self.first[:kept] + self.second))
        next_first = cycles_of(self.clean, cap_sof=1)[1] + m.LINE_PERIOD + 1 + m.L_CAP
        self.assertEqual(sum(trace.res_valid[:next_first]), kept)
        self.assertEqual(trace.blocked[-1], 0)

    def test_pairing_error_in_the_last_line(self):
        for column, kept in ((0, 0), (500, 500)):
            with self.subTest(column=column):
                cycles = [dict(c) for c in self.clean]
                make_case.shift_captured(cycles, self.last_line + 1 + column, self.last_line + m.LINE_PIXELS)
                trace = m.run_stream(self.config, cycles)
                self.assertEqual(errors(trace.pair_error)[0], self.last_line + 1 + column)
                self.assertTrue(all(n < self.next_sof for n in errors(trace.pair_error)))
                self.check(trace, kept)
                self.assertEqual(trace.status(), m.STATUS_PAIR_ERROR)

    def test_line_error_in_the_last_line(self):
        last = 2 * m.APRON  # coverage line of row 0
        for pixel, kept in ((5, 0), (515, 507)):
            with self.subTest(pixel=pixel):
                cycles = m.frame_cycles(self.frames, coverage_pauses={(0, last): [pixel]})
                trace = m.run_stream(self.config, cycles)
                self.assertEqual(errors(trace.line_error), [self.next_sof - m.LINE_PERIOD + pixel])
                self.assertEqual(sum(trace.pair_error), 0)
                self.check(trace, kept)
                self.assertEqual(trace.status(), m.STATUS_LINE_ERROR)


# LINE STARTS

class LineStartTest(unittest.TestCase):
    """Line starts less than 528 cycles apart. The old model had no such
    check, and passed every early start here without a line error."""

    @classmethod
    def setUpClass(cls):
        rng = random.Random(36)
        cls.config = random_config(rng)
        cls.frames = [random_frame(rng, 2), random_frame(rng, 1)]
        cls.first, cls.second = (m.run_frame(cls.config, *frame).words for frame in cls.frames)
        cls.sof = cycles_of(m.frame_cycles(cls.frames), cov_sof=1)

    def shifted(self, line_shifts, frames=None, **options):
        cycles = m.frame_cycles(frames or self.frames, line_shifts=line_shifts, **options)
        return cycles, m.run_stream(self.config, cycles)

    def test_line_one_cycle_early(self):
        early = self.sof[0] + 3 * m.LINE_PERIOD - 1
        cycles, trace = self.shifted({(0, 3): -1})
        self.assertEqual((cycles[early]["cov_valid"], cycles[early]["cov_sol"]), (1, 1))
        self.assertEqual(errors(trace.line_error), [early])
        self.assertEqual(sum(trace.pair_error), 0)
        self.assertIsNone(first_difference(valid_words(trace), self.second))
        self.assertEqual(trace.status(), m.STATUS_LINE_ERROR)

    def test_line_several_cycles_early(self):
        """Row 1 starts early, so row 0 keeps its results and row 1 has none."""
        for shift in (2, 5, 8):
            with self.subTest(shift=shift):
                early = self.sof[0] + 9 * m.LINE_PERIOD - shift
                cycles, trace = self.shifted({(0, 9): -shift})
                self.assertEqual(cycles[early]["cov_sol"], 1)
                self.assertEqual(errors(trace.line_error), [early])
                self.assertEqual(sum(trace.pair_error), 0)
                self.assertEqual((trace.blocked[early + 3], trace.blocked[early + 4]), (0, 1))
                self.assertIsNone(first_difference(valid_words(trace), self.first[:512] + self.second))
                self.assertEqual(trace.status(), m.STATUS_LINE_ERROR)

        # Eight cycles early, line 9 follows pixel 519 of line 8 directly.
        self.assertEqual(cycles[early - 1]["cov_valid"], 1)

    def test_frame_start_early_after_cov_eof(self):
        """The error belongs to the frame before, whose words were all paired
        before the block, and the next cap_sof lifts the block."""
        for shift in (1, 8):
            with self.subTest(shift=shift):
                early = self.sof[1] - shift
                cycles, trace = self.shifted({(1, 0): -shift})
                self.assertEqual(cycles[early]["cov_sof"], 1)
                self.assertEqual(errors(trace.line_error), [early])
                self.assertEqual(sum(trace.pair_error), 0)
                last_word = cycle_of(cycles, cap_eof=1) + m.L_CAP
                self.assertGreater(last_word, early)
                self.assertEqual(trace.res_valid[last_word], 1)
                self.assertEqual(trace.blocked[early + 4], 1)
                self.assertEqual(trace.blocked[cycles_of(cycles, cap_sof=1)[1]], 0)
                self.assertIsNone(first_difference(valid_words(trace), self.first + self.second))
                self.assertEqual(trace.status(), m.STATUS_LINE_ERROR)
        self.assertEqual(cycles[early - 1]["cov_eof"], 1)

    def test_start_after_an_early_start(self):
        """An early start is the last start for the next one, which comes 527
        cycles after it here, though 1047 after the start before."""
        inside = self.sof[0] + 2 * m.LINE_PERIOD - 8
        frame = self.sof[1] - 8
        for shifts, early, words in (({(0, 2): -8, (0, 3): -1}, [inside, inside + 527], self.second),
                                     ({(1, 0): -8, (1, 1): -1}, [frame, frame + 527], self.first)):
            with self.subTest(shifts=shifts):
                cycles, trace = self.shifted(shifts)
                self.assertEqual(errors(trace.line_error), early)
                self.assertEqual(sum(trace.pair_error), 0)
                self.assertIsNone(first_difference(valid_words(trace), words))

    def test_exactly_528_cycles_is_legal(self):
        """Line 3 and the second cov_sof follow the line start before by 528 +
        shift cycles. Every other start follows by 528."""
        for shift in (0, 1, -1):
            with self.subTest(shift=shift):
                cycles, trace = self.shifted({(0, 3): shift, (1, 0): shift})
                starts = cycles_of(cycles, cov_sol=1)
                gaps = {b - a for a, b in zip(starts, starts[1:])}
                self.assertEqual(gaps, {m.LINE_PERIOD, m.LINE_PERIOD + shift})
                early = [] if shift >= 0 else [self.sof[0] + 3 * m.LINE_PERIOD - 1, self.sof[1] - 2]
                self.assertEqual(errors(trace.line_error), early)
                self.assertEqual(len(valid_words(trace)), 512 if early else 3 * 512)

    def test_first_line_start_after_reset(self):
        """The first cov_sof has no line start before it, whatever its cycle."""
        for lead in (0, 1, 527):
            with self.subTest(lead=lead):
                cycles, trace = self.shifted({(0, 1): -1}, frames=self.frames[1:], lead=lead)
                self.assertEqual(cycle_of(cycles, cov_sof=1), lead)
                self.assertEqual(errors(trace.line_error), [lead + 527])

    def test_sol_outside_a_frame_starts_no_line(self):
        """Each of these pixels would be an early start, or make the next
        cov_sof one, if it started a line. Only the second cov_sof, 527 cycles
        after the last line of the first frame, is early."""
        cycles, _ = self.shifted({(1, 0): -1}, lead=600)
        sof = cycles_of(cycles, cov_sof=1)
        eof = cycles_of(cycles, cov_eof=1)
        outside = [100, sof[0] - 2, eof[0] + 1, sof[1] - 3, eof[1] + 2]
        for n in outside:
            self.assertEqual(cycles[n]["cov_valid"], 0)
            cycles[n].update(cov_valid=1, cov_sol=1, cov_pixel=612)
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(errors(trace.line_error), [sof[1]])
        self.assertEqual(sum(trace.pair_error), 0)
        self.assertIsNone(first_difference(valid_words(trace), self.first + self.second))

    def test_start_before_the_520th_pixel_is_one_error(self):
        """The early start cuts the line ahead of it short, which is the same
        line error. Results paired before the block keep their valid."""
        apron = self.sof[0] + 3 * m.LINE_PERIOD - 130
        row_0 = self.sof[0] + 9 * m.LINE_PERIOD - 100
        for shifts, cut, pixels, words in (({(0, 3): -130, (0, 4): -1}, apron, 398, self.second),
                                           ({(0, 9): -100, (1, 0): -1}, row_0, 428,
                                            self.first[:420] + self.second)):
            with self.subTest(shifts=shifts):
                cycles, trace = self.shifted(shifts)
                self.assertEqual(sum(c["cov_valid"] for c in cycles[cut - pixels:cut]), pixels)
                self.assertEqual(cycles[cut - pixels - 1]["cov_valid"], 0)
                self.assertEqual(errors(trace.line_error), [cut, cut + 527])
                self.assertEqual(sum(trace.pair_error), 0)
                self.assertIsNone(first_difference(valid_words(trace), words))


# TABLE ACCESSES

class TableAccessTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(34)
        cls.config = random_config(rng)
        cls.config.focus = 6
        cls.frame = random_frame(rng, 1)
        cls.cycles = m.frame_cycles([cls.frame], lead=40)
        cls.sof = cycle_of(cls.cycles, cov_sof=1)
        cls.eof = cycle_of(cls.cycles, cov_eof=1)
        cls.cap_eof = cycle_of(cls.cycles, cap_eof=1)
        cls.new_t = m.pack_kernel_row([rng.randrange(-300, 300) for _ in range(m.GROUPS)], 0x5A5)
        cls.new_r = m.pack_kernel_row([rng.randrange(-300, 300) for _ in range(m.GROUPS)])
        cls.old_words = m.run_frame(cls.config, *cls.frame).words

    def words_with(self, row_t=None, row_r=None):
        config = make_case.kernel_config([0] * m.GROUPS, [0] * m.GROUPS)
        config.__dict__.update({key: value for key, value in vars(self.config).items()
                                if not key.startswith("kernel_row")})
        config.kernel_row_t = self.config.kernel_row_t if row_t is None else row_t
        config.kernel_row_r = self.config.kernel_row_r if row_r is None else row_r
        return m.run_frame(config, *self.frame).words

    def write(self, edge, table, row, value):
        return m.TableAccess(edge, m.table_command(row, table, True), value)

    def read(self, edge, table, row):
        return m.TableAccess(edge, m.table_command(row, table, False))

    def test_busy_interval(self):
        trace = m.run_stream(self.config, self.cycles)
        self.assertEqual(errors(trace.tables_busy), list(range(self.sof, self.eof + m.L_COV + 1)))
        self.assertEqual(self.eof + m.L_COV, self.cap_eof + m.L_CAP)  # the edge that launches the last result

    def test_writes_before_the_frame_are_used(self):
        for table, rows in ((m.TABLE_TRANSMITTED, (self.new_t, None)), (m.TABLE_REFLECTED, (None, self.new_r))):
            with self.subTest(table=table):
                value = rows[0] if rows[1] is None else rows[1]
                accesses = [self.write(self.sof - 1, table, self.config.focus, value),
                            self.read(self.sof - 1 - 30, table, self.config.focus)]
                trace = m.run_stream(self.config, self.cycles, sorted(accesses, key=lambda a: a.edge))
                self.assertEqual(sum(trace.table_refused), 0)
                self.assertEqual(trace.staging, value)
                self.assertIsNone(first_difference(valid_words(trace), self.words_with(*rows)))
                self.assertNotEqual(self.words_with(*rows), self.old_words)
                self.assertEqual(trace.status(), 0)

    def test_read_back_of_both_kernel_tables(self):
        for table, value in ((m.TABLE_TRANSMITTED, self.new_t), (m.TABLE_REFLECTED, self.new_r)):
            with self.subTest(table=table):
                accesses = [self.write(3, table, 40, value), self.read(5, table, 40)]
                trace = m.run_stream(self.config, self.cycles, accesses)
                self.assertEqual(trace.staging, value)
                self.assertIsNone(first_difference(valid_words(trace), self.old_words))

    def test_refused_accesses(self):
        """Refused at the kernel load, in the upper apron, in the cycle after
        cap_eof and at the last edge of the interval, whatever the table."""
        edges = {"cov_sof": self.sof, "upper apron": self.sof + 3 * m.LINE_PERIOD + 100,
                 "after cap_eof": self.cap_eof + 1, "last busy edge": self.eof + m.L_COV}
        for name, edge in edges.items():
            for table in (m.TABLE_TRANSMITTED, m.TABLE_REFLECTED, m.TABLE_BOUNDARY, m.TABLE_NONE):
                with self.subTest(edge=name, table=table):
                    value = self.new_t if table != m.TABLE_BOUNDARY else m.pack_boundary_row([(0, 0, -1)] * 8)
                    access = self.write(edge, table, self.config.focus, value)
                    trace = m.run_stream(self.config, self.cycles, [access])
                    self.assertEqual(errors(trace.table_refused), [edge])
                    self.assertEqual(trace.kernel_loads, [(self.sof, self.config.kernel_row_t,
                                                           self.config.kernel_row_r)])
                    self.assertIsNone(first_difference(valid_words(trace), self.old_words))
                    self.assertEqual(trace.status(), m.STATUS_TABLE_REFUSED)

                    # A refused read leaves the staging words as they were.
                    trace = m.run_stream(self.config, self.cycles, [self.read(edge, table, self.config.focus)])
                    self.assertEqual(trace.staging, 0)

    def test_access_after_the_interval(self):
        edge = self.eof + m.L_COV + 1
        trace = m.run_stream(self.config, self.cycles, [self.write(edge, m.TABLE_TRANSMITTED, 1, 77),
                                                        self.read(edge + 1, m.TABLE_TRANSMITTED, 1)])
        self.assertEqual(sum(trace.table_refused), 0)
        self.assertEqual(trace.staging, 77)

    def test_table_none_outside_the_interval_changes_nothing(self):
        accesses = [self.write(10, m.TABLE_NONE, self.config.focus, self.new_t),
                    self.read(12, m.TABLE_NONE, self.config.focus)]
        trace = m.run_stream(self.config, self.cycles, accesses)
        self.assertEqual(sum(trace.table_refused), 0)
        self.assertEqual(trace.staging, self.new_t)  # from the STAGE writes alone
        self.assertIsNone(first_difference(valid_words(trace), self.old_words))

    def test_each_frame_uses_the_kernel_it_loaded(self):
        gap = [dict.fromkeys(m.PORTS, 0)] * 60
        cycles = self.cycles + gap + m.frame_cycles([self.frame], lead=0)
        second_sof = cycles_of(cycles, cov_sof=1)[1]
        write = self.write(second_sof - 20, m.TABLE_REFLECTED, self.config.focus, self.new_r)
        trace = m.run_stream(self.config, cycles, [write])
        self.assertEqual(sum(trace.table_refused), 0)
        self.assertEqual([load[2] for load in trace.kernel_loads], [self.config.kernel_row_r, self.new_r])
        self.assertIsNone(first_difference(valid_words(trace), self.old_words + self.words_with(None, self.new_r)))


# APRON AND CONTEXTS

class ApronTest(unittest.TestCase):
    def test_seam_and_mid_tap_results_are_equal(self):
        """Frame X has its first and last rows and columns 0 to 3 and 508 to 511
        next to the apron. Frame Y holds X moved down by four rows and by four
        columns to either side, so the same windows lie inside Y's tap."""
        rng = random.Random(41)
        rows = 2
        config = kernel_config([-w for w in make_case.GAUSSIAN_BROAD], make_case.GAUSSIAN_BROAD,
                               gain_r=1536, offset_t=1023, fraction_init=(21, 9, 5, 27),
                               mag_thresholds=(50, 400, 1000, 1700, 2500, 3300, 4100),
                               boundary_rows=make_case.random_boundary(rng))
        x = random_frame(rng, rows)
        x_words = m.run_frame(config, *x).words
        for shift in (m.APRON, -m.APRON):
            with self.subTest(shift=shift):
                y = random_frame(rng, rows + 2 * m.APRON)
                coverage, transmitted, reflected = y
                for k, line in enumerate(x[0]):
                    for j, pixel in enumerate(line):
                        if 0 <= j + shift < m.COVERAGE_LINE_PIXELS:
                            coverage[k + m.APRON][j + shift] = pixel
                for source, target in zip(x[1:], (transmitted, reflected)):
                    for r, line in enumerate(source):
                        for i, pixel in enumerate(line):
                            if 0 <= i + shift < m.CAPTURED_LINE_PIXELS:
                                target[r + m.APRON][i + shift] = pixel
                y_words = m.run_frame(config, *y).words
                columns = range(0, m.LINE_PIXELS - m.APRON) if shift > 0 else range(m.APRON, m.LINE_PIXELS)
                for r in range(rows):
                    for c in columns:
                        got = without_markers(x_words[r * m.LINE_PIXELS + c])
                        wanted = without_markers(y_words[(r + m.APRON) * m.LINE_PIXELS + c + shift])
                        self.assertEqual(got, wanted, (r, c))


class ContextTest(unittest.TestCase):
    def test_neighbouring_contexts_along_an_edge(self):
        """Each result uses its own pixel's context for the defect flag and its
        own gradient for the tracker sums."""
        config = make_case.scene_config(-1, 1, 200_000, fraction_init=(12, 20, 20, 12),
                                        mag_thresholds=(400, 900, 1500, 2100, 2700, 3300, 3900),
                                        boundary_rows=make_case.context_boundary())
        mask = make_case.checkerboard(18, (4, 3), (0.125, 0.625))
        coverage, transmitted, reflected = make_case.render_scene(mask, 2, (-7, 4))
        result = m.run_frame(config, coverage, transmitted, reflected)
        trace = m.run_stream(config, m.frame_cycles([(coverage, transmitted, reflected)]))
        self.assertIsNone(first_difference(valid_words(trace), result.words))

        planes = [m.unpack_boundary_row(row) for row in config.boundary_rows]
        changes = flips = 0
        for r in range(2):
            sums = [0, 0, 0, 0]
            for c in range(m.LINE_PIXELS):
                fields = m.unpack_result(result.words[r * m.LINE_PIXELS + c])
                ctx, gx, gy = direct_context(coverage, r, c, config.mag_thresholds)
                self.assertEqual(fields["context"], ctx, (r, c))
                self.assertEqual(fields["defect"], m.is_defect(planes[ctx], fields["d_t"], fields["d_r"]), (r, c))
                for n, (d, g) in enumerate(((fields["d_t"], gx), (fields["d_t"], gy),
                                            (fields["d_r"], gx), (fields["d_r"], gy))):
                    sums[n] += d * g
                if c:
                    left = m.unpack_result(result.words[r * m.LINE_PIXELS + c - 1])["context"]
                    changes += left != ctx
                    flips += m.is_defect(planes[left], fields["d_t"], fields["d_r"]) != fields["defect"]
            self.assertEqual(list(result.sums[r + 1]), sums, r)
        # The test sees a context taken from the neighbouring pixel.
        self.assertGreater(changes, 300)
        self.assertGreater(flips, 50)


# GENERATED CASES

def read_case(name, file):
    return (make_case.DEFAULT_OUT / name / file).read_text().splitlines()


def case_results(name):
    return [(int(line, 16) >> 72, int(line, 16) & ((1 << 72) - 1)) for line in read_case(name, "expected.hex")[1:]]


def case_frames(name):
    """Coverage lines of each frame, rebuilt from the case's stimulus."""
    frames = []
    for line in read_case(name, "stimulus.hex")[1:]:
        word = int(line, 16)
        if not word >> 37 & 1:
            continue
        if word >> 36 & 1:
            frames.append([])
        if word >> 35 & 1 or word >> 36 & 1:
            frames[-1].append([])
        frames[-1][-1].append(word >> 24 & 0x3FF)
    return frames


def case_line_starts(name):
    """Gaps between the line starts of a case's stimulus, and the cycles of the
    pixels with cov_sol outside a frame, which start no line."""
    starts, outside, in_frame = [], [], False
    for n, line in enumerate(read_case(name, "stimulus.hex")[1:]):
        word = int(line, 16)
        if not word >> 37 & 1:
            continue
        sof, sol, eof = word >> 36 & 1, word >> 35 & 1, word >> 34 & 1
        if sof or (sol and in_frame):
            starts.append(n)
        elif sol:
            outside.append(n)
        in_frame = (in_frame or bool(sof)) and not eof
    return [b - a for a, b in zip(starts, starts[1:])], outside


class CaseFilesTest(unittest.TestCase):
    widths = {"config.hex": 12, "kernel.hex": 64, "boundary.hex": 64, "stimulus.hex": 10,
              "expected.hex": 19, "final.hex": 12}

    def test_cases_match_model(self):
        self.assertEqual(make_case.main(["--check"]), 0)

    def test_file_layout(self):
        self.assertEqual(set(make_case.CASES), {"basic", "edges", "pairing", "lines", "scene", "groups", "sums",
                                                "apron", "contexts", "gaps", "spoiled_end", "early_lines",
                                                "early_sof", "stray_sol"})
        for name in make_case.CASES:
            lengths = {}
            for file, width in self.widths.items():
                lines = read_case(name, file)
                self.assertEqual(lines[0], f"// generated by {make_case.GENERATOR}: "
                                           f"python3 {make_case.GENERATOR} {name}")
                self.assertEqual({len(line) for line in lines[1:]}, {width})
                lengths[file] = len(lines) - 1
                int("".join(lines[1:]), 16)
            self.assertEqual(lengths["stimulus.hex"], lengths["expected.hex"])
            self.assertLessEqual(lengths["stimulus.hex"], 20000)
            tables = (lengths["kernel.hex"], lengths["boundary.hex"], lengths["final.hex"])
            self.assertEqual(tables, (2 * m.TABLE_ROWS, m.TABLE_ROWS, 2))

    def test_kernel_file_holds_transmitted_then_reflected_table(self):
        for name, k_t, k_r in (("groups", make_case.GROUP_COEFFICIENTS_T, make_case.GROUP_COEFFICIENTS_R),
                               ("sums", [2047] * m.GROUPS, [-2048] * m.GROUPS)):
            config = dict((int(line[:4], 16), int(line[4:], 16)) for line in read_case(name, "config.hex")[1:])
            kernel = [int(line, 16) for line in read_case(name, "kernel.hex")[1:]]
            focus = config[m.REG_FOCUS]
            self.assertEqual([m.unpack_kernel_row(kernel[focus]), m.unpack_kernel_row(kernel[m.TABLE_ROWS + focus])],
                             [k_t, k_r], name)

    def test_final_status(self):
        """Keeps each case at its purpose."""
        expected = {"basic": 0, "edges": 0, "scene": 0, "groups": 0, "sums": 0, "apron": 0, "contexts": 0,
                    "pairing": m.STATUS_PAIR_ERROR | m.STATUS_BLOCKED,
                    "lines": m.STATUS_LINE_ERROR | m.STATUS_BLOCKED,
                    "gaps": m.STATUS_PAIR_ERROR | m.STATUS_BLOCKED,
                    "spoiled_end": m.STATUS_PAIR_ERROR | m.STATUS_LINE_ERROR,
                    "early_lines": m.STATUS_LINE_ERROR | m.STATUS_BLOCKED,
                    "early_sof": m.STATUS_LINE_ERROR, "stray_sol": 0}
        for name, status in expected.items():
            self.assertEqual(read_case(name, "final.hex")[1], f"{m.REG_STATUS:04x}{status:08x}", name)

    def test_scene_converges(self):
        """New with the scene case."""
        fraction = int(read_case("scene", "final.hex")[2][4:], 16)
        found = [fraction >> shift & 0x1F for shift in (0, 8, 16, 24)]
        dx, dy = make_case.SCENE_DISPLACEMENT
        for f, t in zip(found, (16 + dx, 16 + dy, 16 + dx, 16 + dy)):
            self.assertLessEqual(abs(f - t), 1, found)

    def test_groups_case_shows_every_group_alone(self):
        """Every window of the case holds one impulse, so each result is one
        coefficient times one coverage pixel, in each channel."""
        words = [m.unpack_result(word) for valid, word in case_results("groups") if valid]
        seen = set()
        n = 0
        for coverage in case_frames("groups"):
            for r in range(len(coverage) - 2 * m.APRON):
                for c in range(m.LINE_PIXELS):
                    window = [line[c:c + m.WINDOW] for line in coverage[r:r + m.WINDOW]]
                    taps = [(i, j) for i in OFFSETS for j in OFFSETS if window[i + m.APRON][j + m.APRON]]
                    self.assertEqual(len(taps), 1, (r, c))
                    g = m.group_index(*taps[0])
                    s_t = direct_sum(window, make_case.GROUP_COEFFICIENTS_T[g], g)
                    s_r = direct_sum(window, make_case.GROUP_COEFFICIENTS_R[g], g)
                    self.assertEqual((words[n]["ref_t"], words[n]["ref_r"]),
                                     (m.reference(s_t, 1024, 512), m.reference(s_r, 1024, 512)), (r, c))
                    seen.add(taps[0])
                    n += 1
        self.assertEqual(n, len(words))
        self.assertEqual(len(seen), 81)

    def test_sums_case_reaches_both_largest_sums(self):
        words = [m.unpack_result(word) for valid, word in case_results("sums") if valid]
        flat = [w for w in words if (w["ref_t"], w["ref_r"]) == (971, 52)]
        self.assertEqual(len(flat), 2 * 252)  # columns 0 to 251 of both rows

    def test_apron_case_has_every_seam_result(self):
        words = [word for valid, word in case_results("apron") if valid]
        self.assertEqual(len(words), 4 * m.LINE_PIXELS)

    def test_contexts_case_changes_context_between_neighbours(self):
        words = [m.unpack_result(word) for valid, word in case_results("contexts") if valid]
        changes = sum(1 for a, b in zip(words, words[1:]) if not b["sol"] and a["context"] != b["context"])
        self.assertGreater(changes, 500)
        self.assertGreater(sum(w["defect"] for w in words), 100)

    def test_gaps_and_spoiled_end_cases(self):
        for name, frames in (("gaps", 2), ("spoiled_end", 2)):
            words = [m.unpack_result(word) for valid, word in case_results(name) if valid]
            self.assertEqual(len(words), frames * m.LINE_PIXELS, name)
            self.assertEqual(sum(w["sof"] for w in words), frames, name)

    def test_line_start_cases(self):
        """The early starts of each case. Every other line start follows the
        one before by exactly 528 cycles."""
        for name, early, outside, frames in (("early_lines", [527, 522, 520, 527], 0, 1),
                                             ("early_sof", [527], 0, 3),
                                             ("stray_sol", [], 3, 2)):
            with self.subTest(case=name):
                gaps, strays = case_line_starts(name)
                self.assertEqual([gap for gap in gaps if gap != m.LINE_PERIOD], early)
                self.assertEqual(len(strays), outside)
                words = [m.unpack_result(word) for valid, word in case_results(name) if valid]
                self.assertEqual(len(words), frames * m.LINE_PIXELS)
                self.assertEqual(sum(w["sof"] for w in words), frames)


if __name__ == "__main__":
    unittest.main()
