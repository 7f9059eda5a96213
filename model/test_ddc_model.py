import random
import unittest

import ddc_model as m
import make_case


def flat_window(value):
    return [[value] * m.WINDOW for _ in range(m.WINDOW)]


def edge_window(low, high, vertical):
    """Columns (or rows) at offset 1 to 3 hold high, the rest low."""
    return [[high if (j if vertical else i) >= 1 else low for j in range(-3, 4)] for i in range(-3, 4)]


def prepared(config):
    return m._Prepared(config)


def captured_image(rows, value):
    return [[value] * m.CAPTURED_LINE_PIXELS for _ in range(rows + 1)]


def random_frame(rng, rows):
    coverage = [[rng.randrange(1024) for _ in range(m.COVERAGE_LINE_PIXELS)] for _ in range(rows + 6)]
    transmitted = [[rng.randrange(1024) for _ in range(m.CAPTURED_LINE_PIXELS)] for _ in range(rows + 1)]
    reflected = [[rng.randrange(1024) for _ in range(m.CAPTURED_LINE_PIXELS)] for _ in range(rows + 1)]
    return coverage, transmitted, reflected


def random_config(rng):
    k_t = [rng.randrange(-400, 400) for _ in range(m.GROUPS)]
    k_r = [rng.randrange(-400, 400) for _ in range(m.GROUPS)]
    boundary = []
    for _ in range(m.TABLE_ROWS):
        planes = [(0, 0, 0)] * m.HALF_PLANES
        planes[rng.randrange(8)] = (rng.randrange(-8, 8), rng.randrange(-8, 8), rng.randrange(-2000, 8000))
        boundary.append(m.pack_boundary_row(planes))
    return m.Config(gain_t=rng.randrange(800, 1300), gain_r=rng.randrange(800, 1300),
                    offset_t=rng.randrange(-50, 50), offset_r=rng.randrange(-50, 50),
                    fraction_init=tuple(rng.randrange(32) for _ in range(4)),
                    track_step_t=1, track_step_r=-1, track_threshold=2_000_000,
                    mag_thresholds=(3000, 100, 6000, 800, 1500, 4500, 0),
                    kernel_row=m.pack_kernel_row(k_t, k_r), boundary_rows=boundary)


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
        self.assertEqual(sizes, [1, 4, 4, 4, 8, 4, 4, 8, 8, 4])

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

    def test_flat_window_through_unit_kernels(self):
        ring = [0, 512] + [0] * 8
        spread = [128] + [40] * 9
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
        self.assertEqual(m.group_sums(flat_window(1023))[4], 8184)

    def test_rounding_half_up(self):
        self.assertEqual(m.reference(1024, 1024, 0), 1)  # 0.5
        self.assertEqual(m.reference(1023, 1024, 0), 0)
        self.assertEqual(m.reference(3072, 1024, 0), 2)  # 1.5
        self.assertEqual(m.reference(-1024, 1024, 0), 0)  # -0.5
        self.assertEqual(m.reference(-1024, 1024, 1), 1)  # 0.5 after the offset
        self.assertEqual(m.reference(-3072, 1024, 2), 1)
        self.assertEqual(m.reference(2048 * 300 + 1024, 1024, 0), 301)

    def test_clip_at_both_ends(self):
        top = 49 * 1023 * 2047
        self.assertEqual(m.reference(top, 4095, 1023), 1023)
        self.assertEqual(m.reference(-49 * 1023 * 2048, 4095, -1024), 0)
        self.assertEqual(m.reference(0, 0, -1024), 0)
        self.assertEqual(m.reference(0, 0, 1023), 1023)
        self.assertEqual(m.reference(2048 * 1024, 1024, 0), 1023)
        self.assertEqual(m.reference(-2048, 1024, 0), 0)

    def test_gain_and_offset(self):
        self.assertEqual(m.reference(2048 * 400, 2048, 0), 800)
        self.assertEqual(m.reference(2048 * 400, 1024, -100), 300)
        self.assertEqual(m.reference(2048 * 400, 512, 7), 207)

    def test_kernel_size_five_drops_outer_groups(self):
        window = [[1023 if max(abs(i), abs(j)) == 3 else 0 for j in range(-3, 4)] for i in range(-3, 4)]
        coefficients = [100] * 6 + [2047] * 4
        sums = m.group_sums(window)
        self.assertEqual(m.convolve(sums, coefficients, 5), 0)
        self.assertEqual(m.convolve(sums, coefficients, 7), 2047 * 24 * 1023)
        with self.assertRaises(ValueError):
            m.convolve(sums, coefficients, 9)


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
        for i in range(-3, 4):
            for j in range(-3, 4):
                if max(abs(i), abs(j)) > 1:
                    window[i + 3][j + 3] = 1023
        self.assertEqual(m.sobel(window), (0, 0))

    def test_octant_on_diagonal(self):
        self.assertEqual(m.octant(-5, -5), 0b110)
        self.assertEqual(m.octant(5, -6), 0b011)
        self.assertEqual(m.octant(-6, 5), 0b100)
        self.assertEqual(m.octant(0, 0), 0b000)

    def test_largest_magnitude(self):
        window = flat_window(0)
        for i, j in ((1, 1), (0, 1), (1, 0), (-1, 1), (1, -1)):
            window[i + 3][j + 3] = 1023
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
        k_t = [-1, -2048] + [0] * 8
        k_r = [0] * 9 + [5]
        row = m.pack_kernel_row(k_t, k_r)
        self.assertEqual(row, 0xFFF | 0x800 << 12 | 5 << 228)
        self.assertEqual(m.unpack_kernel_row(row), (k_t, k_r))
        self.assertEqual(m.unpack_kernel_row(row | 0xFFFF << 240), (k_t, k_r))
        with self.assertRaises(ValueError):
            m.pack_kernel_row([2048] + [0] * 9, [0] * 10)

    def test_staging_words_and_table_command(self):
        row = 0x89ABCDEF << 224 | 0x01234567
        words = m.staging_words(row)
        self.assertEqual(words[0], 0x01234567)
        self.assertEqual(words[7], 0x89ABCDEF)
        self.assertEqual(m.table_command(63, m.TABLE_BOUNDARY, True), 0x33F)
        self.assertEqual(m.table_command(5, m.TABLE_KERNEL, False), 0x005)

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
        """The old model had ID 0x0DDC0001 and fractions that reset to 0."""
        self.assertEqual(m.ID_VALUE, 0x0DDC0002)
        self.assertEqual(m.Config().fraction_word(), 0x10101010)
        self.assertEqual(m.Config().fraction_word(m.FRACTION_RESET), 0x10101010)
        self.assertEqual((m.STATUS_PAIR_ERROR, m.STATUS_TABLE_REFUSED, m.STATUS_LINE_ERROR,
                          m.STATUS_FRAME_OPEN, m.STATUS_BLOCKED), (1, 2, 4, 0x100, 0x200))
        trace = m.run_stream(m.Config(fraction_init=(1, 2, 3, 4)), [dict.fromkeys(m.PORTS, 0)] * 20)
        self.assertEqual(trace.fractions, m.FRACTION_RESET)
        self.assertEqual(trace.status(), 0)

    def test_configuration_ranges(self):
        for change in ({"gain_t": 4096}, {"offset_r": 1024}, {"fraction_init": (0, 0, 0, 32)},
                       {"track_step_t": 8}, {"track_step_r": -9}, {"mag_thresholds": (8192,) * 7},
                       {"kernel_size": 9}):
            with self.assertRaises(ValueError):
                m.Config(**change).validate()
        m.Config(track_step_t=-8, track_step_r=7).validate()


# FRAME LEVEL

class FrameTest(unittest.TestCase):
    def setUp(self):
        self.coverage = [[0] * m.COVERAGE_LINE_PIXELS for _ in range(8)]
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
        spread = [128] + [40] * 9
        config = m.Config(kernel_row=m.pack_kernel_row(spread, [0, 512] + [0] * 8))
        words = m.run_frame(config, coverage, transmitted, reflected).words
        self.assertEqual(len(words), 2 * 512)
        self.assertEqual([(f["sof"], f["sol"], f["eof"]) for f in map(m.unpack_result, words[:2])],
                         [(1, 1, 0), (0, 0, 0)])
        self.assertEqual([m.unpack_result(w)["sol"] for w in words].count(1), 2)
        self.assertEqual(m.unpack_result(words[-1])["eof"], 1)
        window = [line[511:518] for line in coverage[1:8]]
        expected = m.reference(m.convolve(m.group_sums(window), spread), 1024, 0)
        self.assertEqual(m.unpack_result(words[-1])["ref_t"], expected)

    def test_rejects_wrong_sizes(self):
        with self.assertRaises(ValueError):
            m.run_frame(m.Config(), self.coverage[:7], captured_image(2, 0), captured_image(2, 0))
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
        self.assertEqual(cap_first, cov_first + 5 * m.LINE_PERIOD + 5 + 3)
        window_done = cov_first + 6 * m.LINE_PERIOD + 6
        first_result = cap_first + m.LINE_PERIOD + 1  # captured pixel (0, 0)
        self.assertEqual(first_result, window_done + 3)
        self.assertEqual(self.trace.res_valid.index(1), window_done + 10)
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
        """The old stream builder left six idle line periods."""
        lines = cycles_of(self.cycles, cap_sol=1)
        sof = cycles_of(self.cycles, cap_sof=1)
        last_line = lines[lines.index(sof[1]) - 1]
        self.assertEqual(sof[1] - last_line, 6 * m.LINE_PERIOD)

    def test_frame_open(self):
        # The first frame closes in the cycle that carries the second cov_sof.
        sof = cycles_of(self.cycles, cov_sof=1)
        eof = cycles_of(self.cycles, cov_eof=1)
        self.assertEqual(eof[0] + 11, sof[1])
        opened = self.trace.frame_open
        changes = [n for n in range(1, len(opened)) if opened[n] != opened[n - 1]]
        self.assertEqual(changes, [sof[0] + 1, eof[0] + 11, sof[1] + 1, eof[1] + 11])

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
        cycles = m.frame_cycles(self.frames, coverage_pauses={(0, 0): [0, 1, 517], (0, 3): [250] * 10})
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(sum(trace.pair_error), 0)
        self.assertIsNone(first_difference(valid_words(trace), self.results[1].words))
        self.assertEqual(trace.status(), m.STATUS_LINE_ERROR)

        # A pause of both streams in row 0 keeps the pairing, and the block starts D cycles after it.
        cycles = m.frame_cycles(self.frames, coverage_pauses={(0, 6): [200]})
        pause = cycle_of(cycles, cov_sof=1) + 6 * m.LINE_PERIOD + 200
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(errors(trace.line_error), [pause])
        self.assertEqual(sum(trace.pair_error), 0)
        self.assertEqual((trace.blocked[pause + 2], trace.blocked[pause + 3]), (0, 1))
        self.assertEqual((trace.res_valid[pause + 2 + 7], trace.res_valid[pause + 4 + 7]), (1, 0))
        words = valid_words(trace)
        self.assertIsNone(first_difference(words[:194], self.results[0].words[:194]))
        self.assertIsNone(first_difference(words[194:], self.results[1].words))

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
        paused = m.frame_cycles(self.frames, coverage_pauses={(0, 6): [200]})
        cycles = merge(paused, self.clean)
        gap = cycle_of(self.clean, cov_sof=1) + 6 * m.LINE_PERIOD + 200
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(errors(trace.pair_error), [gap + 3, gap + 321])
        self.assertEqual(errors(trace.line_error), [gap])
        words = valid_words(trace)
        self.assertEqual(len(words), 194 + 512)
        self.assertIsNone(first_difference(words[:194], self.first[:194]))
        self.assertIsNone(first_difference(words[194:], self.second))
        self.assertEqual(trace.res_valid[gap + 3 + 7], 0)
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
        first = self.clean[:cycle_of(self.clean, cov_sof=1) + 8 * m.LINE_PERIOD]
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
        coverage = [[1023 if x >= 103 else 0 for x in range(m.COVERAGE_LINE_PIXELS)] for _ in range(8)]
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
        for k in range(6):
            with self.subTest(line=k):
                cycles = self.copy()
                lost = self.sof[0] + k * m.LINE_PERIOD + 300
                cycles[lost]["cov_valid"] = 0
                trace = m.run_stream(self.config, cycles)
                self.assertEqual(errors(trace.line_error)[0], lost)
                self.assert_second_frame_only(trace)
                # In line 5 the captured apron row is paired, so the gap also breaks the pairing.
                self.assertEqual(errors(trace.pair_error), [lost + 3] if k == 5 else [])

    def test_long_line(self):
        """The old model set no status bit and gave valid but undefined words (None)."""
        cycles = self.copy()
        extra = self.sof[0] + 3 * m.LINE_PERIOD + 518
        cycles[extra].update(cov_valid=1, cov_pixel=77)
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(errors(trace.line_error), [extra])
        self.assertEqual(sum(trace.pair_error), 0)
        self.assert_second_frame_only(trace)
        self.assertEqual(trace.status(), m.STATUS_LINE_ERROR)

        # In row 0 the 519th pixel also expects a captured pixel, and row 1 is blocked.
        cycles = self.copy()
        extra = self.sof[0] + 6 * m.LINE_PERIOD + 518
        cycles[extra].update(cov_valid=1, cov_pixel=77)
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(errors(trace.line_error), [extra])
        self.assertEqual(errors(trace.pair_error), [extra + 3])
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
        self.assertEqual(trace.frame_open[early + 10], 1)
        self.assertEqual(trace.frame_open[early + 11], 0)

        # On pixel 516 of the last line only the last two results are lost.
        cycles = self.copy()
        late = self.sof[1] - m.LINE_PERIOD + 516
        cycles[late]["cov_eof"] = 1
        cycles[late + 1]["cov_eof"] = 0
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(errors(trace.line_error), [late])
        self.assertEqual(errors(trace.pair_error), [late + 3, late + 4])
        self.assertEqual((trace.res_valid[late + 2 + 7], trace.res_valid[late + 3 + 7]), (1, 0))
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
        for pause, lifted in ((4, False), (6, True)):
            with self.subTest(pause=pause):
                frames = [spoiled] + self.frames
                cycles = m.frame_cycles(frames, coverage_pauses={(0, 1): [9], (1, 5): [pause]})
                sof = cycles_of(cycles, cap_sof=1)
                trace = m.run_stream(self.config, cycles)
                self.assertEqual(sum(trace.pair_error), 0)
                self.assertEqual(trace.blocked[sof[1] - 1], 1)
                self.assertEqual(trace.blocked[sof[1]], int(not lifted))
                line_error = errors(trace.line_error)[1]
                self.assertEqual(trace.blocked[line_error + 3], 1)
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
        self.assertEqual(coverage[0][:6], [1023, 1023, 1023, 1023, 256, 0])  # columns -3 to 2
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


# GENERATED CASES

class CaseFilesTest(unittest.TestCase):
    widths = {"config.hex": 12, "kernel.hex": 64, "boundary.hex": 64, "stimulus.hex": 10,
              "expected.hex": 19, "final.hex": 12}

    def read(self, name, file):
        return (make_case.DEFAULT_OUT / name / file).read_text().splitlines()

    def test_cases_match_model(self):
        self.assertEqual(make_case.main(["--check"]), 0)

    def test_file_layout(self):
        self.assertEqual(set(make_case.CASES), {"basic", "edges", "pairing", "lines", "scene"})
        for name in make_case.CASES:
            lengths = {}
            for file, width in self.widths.items():
                lines = self.read(name, file)
                self.assertEqual(lines[0], f"// generated by {make_case.GENERATOR}: "
                                           f"python3 {make_case.GENERATOR} {name}")
                self.assertEqual({len(line) for line in lines[1:]}, {width})
                lengths[file] = len(lines) - 1
                int("".join(lines[1:]), 16)
            self.assertEqual(lengths["stimulus.hex"], lengths["expected.hex"])
            self.assertLessEqual(lengths["stimulus.hex"], 12500)
            tables = (lengths["kernel.hex"], lengths["boundary.hex"], lengths["final.hex"])
            self.assertEqual(tables, (64, 64, 2))

    def test_final_status(self):
        """Keeps each case at its purpose. Only the pairing case ended blocked before."""
        expected = {"basic": 0, "edges": 0, "scene": 0,
                    "pairing": m.STATUS_PAIR_ERROR | m.STATUS_BLOCKED,
                    "lines": m.STATUS_LINE_ERROR | m.STATUS_BLOCKED}
        for name, status in expected.items():
            self.assertEqual(self.read(name, "final.hex")[1], f"{m.REG_STATUS:04x}{status:08x}", name)

    def test_scene_converges(self):
        """New with the scene case."""
        fraction = int(self.read("scene", "final.hex")[2][4:], 16)
        found = [fraction >> shift & 0x1F for shift in (0, 8, 16, 24)]
        dx, dy = make_case.SCENE_DISPLACEMENT
        for f, t in zip(found, (16 + dx, 16 + dy, 16 + dx, 16 + dy)):
            self.assertLessEqual(abs(f - t), 1, found)


if __name__ == "__main__":
    unittest.main()
