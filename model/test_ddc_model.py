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


def random_frame(rng, rows):
    coverage = [[rng.randrange(1024) for _ in range(m.COVERAGE_LINE_PIXELS)] for _ in range(rows + 6)]
    transmitted = [[rng.randrange(1024) for _ in range(m.LINE_PIXELS)] for _ in range(rows)]
    reflected = [[rng.randrange(1024) for _ in range(m.LINE_PIXELS)] for _ in range(rows)]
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
                    track_step=1, track_threshold=2_000_000,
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
    image = [[10, 20, 30], [40, 50, 60]]

    def test_row_zero_and_column_zero(self):
        self.assertEqual(m.neighbours(self.image, 0, 0), (10, 10, 10, 10))
        self.assertEqual(m.neighbours(self.image, 0, 2), (30, 20, 30, 20))
        self.assertEqual(m.neighbours(self.image, 1, 0), (40, 40, 10, 10))
        self.assertEqual(m.neighbours(self.image, 1, 2), (60, 50, 30, 20))

    def test_corner_pixel_survives_any_fraction(self):
        for fx, fy in ((0, 0), (31, 31), (7, 19)):
            self.assertEqual(m.align(*m.neighbours(self.image, 0, 0), fx, fy), 10)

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
    def test_clamps(self):
        self.assertEqual(m.track_fraction(30, 11, 7, 10), 31)
        self.assertEqual(m.track_fraction(2, -11, 7, 10), 0)
        self.assertEqual(m.track_fraction(31, 1, 1, 0), 31)
        self.assertEqual(m.track_fraction(0, -1, 1, 0), 0)

    def test_threshold_is_exclusive(self):
        self.assertEqual(m.track_fraction(5, 10, 7, 10), 5)
        self.assertEqual(m.track_fraction(5, -10, 7, 10), 5)
        self.assertEqual(m.track_fraction(5, 0, 3, 0), 5)
        self.assertEqual(m.track_fraction(5, 1, 3, 0), 8)

    def test_step_zero_is_off(self):
        self.assertEqual(m.track_fraction(5, 1 << 31, 0, 0), 5)

    def test_sums_and_update(self):
        tracker = m.Tracker((3, 4, 5, 6))
        tracker.accumulate(10, -2, 4092, -7)
        tracker.accumulate(-1023, 1023, 1, 4092)
        self.assertEqual(tracker.sums, [40920 - 1023, -70 - 1023 * 4092, -8184 + 1023, 14 + 1023 * 4092])
        self.assertEqual(tracker.end_of_line(2, 40000), (3, 2, 5, 8))
        self.assertEqual(tracker.sums, [0, 0, 0, 0])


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
                          track_step=7, track_threshold=(1 << 31) - 1,
                          mag_thresholds=(1, 2, 3, 4, 5, 6, 8191), focus=9)
        self.assertEqual(dict(config.registers()), {
            0x0001: 9, 0x0002: 0x00000FFF, 0x0003: 0x040007FF, 0x0004: 0x1F030201,
            0x0006: 7, 0x0007: 0x7FFFFFFF, 0x0008: 0x00020001, 0x0009: 0x00040003,
            0x000A: 0x00060005, 0x000B: 0x1FFF})

    def test_configuration_ranges(self):
        for change in ({"gain_t": 4096}, {"offset_r": 1024}, {"fraction_init": (0, 0, 0, 32)},
                       {"track_step": 8}, {"mag_thresholds": (8192,) * 7}, {"kernel_size": 9}):
            with self.assertRaises(ValueError):
                m.Config(**change).validate()


# FRAME LEVEL

class FrameTest(unittest.TestCase):
    def setUp(self):
        self.coverage = [[0] * m.COVERAGE_LINE_PIXELS for _ in range(8)]
        for line in self.coverage:
            for x in range(100 + m.APRON, m.COVERAGE_LINE_PIXELS):
                line[x] = 1023

    def test_tracker_moves_after_each_line(self):
        # D_T is 10 everywhere and GX is 4092 at columns 99 and 100, so SX_T = 81840.
        transmitted = [[10] * 512, [10] * 512]
        reflected = [[0] * 512, [0] * 512]
        config = m.Config(fraction_init=(5, 5, 5, 5), track_step=3, track_threshold=81839)
        result = m.run_frame(config, self.coverage, transmitted, reflected)
        self.assertEqual(result.sums, [(81840, 0, 0, 0)] * 2)
        self.assertEqual(result.fractions, [(8, 5, 5, 5), (11, 5, 5, 5)])
        config.track_threshold = 81840
        result = m.run_frame(config, self.coverage, transmitted, reflected)
        self.assertEqual(result.fractions, [(5, 5, 5, 5)] * 2)

    def test_tracker_clamps_at_zero(self):
        transmitted = [[0] * 512, [0] * 512]
        config = m.Config(offset_t=10, fraction_init=(1, 5, 5, 5), track_step=7, track_threshold=0)
        result = m.run_frame(config, self.coverage, transmitted, transmitted)
        self.assertEqual(result.sums[0], (-81840, 0, 0, 0))
        self.assertEqual(result.fractions, [(0, 5, 5, 5)] * 2)

    def test_new_fractions_apply_from_next_line(self):
        transmitted = [[10] * 512, [(c % 2) * 1000 for c in range(512)]]
        reflected = [[0] * 512, [0] * 512]
        config = m.Config(fraction_init=(0, 0, 0, 0), track_step=7, track_threshold=0)
        words = m.run_frame(config, self.coverage, transmitted, reflected).words
        self.assertEqual(m.unpack_result(words[512 + 1])["a_t"], m.align(1000, 0, 10, 10, 7, 0))
        self.assertEqual(m.unpack_result(words[512 + 1])["a_t"], 781)

    def test_row_zero_and_column_zero_in_a_frame(self):
        rng = random.Random(5)
        coverage, transmitted, reflected = random_frame(rng, 2)
        config = m.Config(fraction_init=(31, 31, 16, 16))
        words = m.run_frame(config, coverage, transmitted, reflected).words
        self.assertEqual(m.unpack_result(words[0])["a_t"], transmitted[0][0])
        self.assertEqual(m.unpack_result(words[0])["a_r"], reflected[0][0])
        here, left = transmitted[0][7], transmitted[0][6]
        first_row = m.align(here, left, here, left, 31, 31)
        self.assertEqual(m.unpack_result(words[7])["a_t"], first_row)
        first_column = m.align(reflected[1][0], reflected[1][0], reflected[0][0], reflected[0][0], 16, 16)
        self.assertEqual(m.unpack_result(words[512])["a_r"], first_column)

    def test_markers_and_references(self):
        rng = random.Random(6)
        coverage, transmitted, reflected = random_frame(rng, 2)
        spread = [128] + [40] * 9
        config = m.Config(kernel_row=m.pack_kernel_row(spread, [0, 512] + [0] * 8))
        words = m.run_frame(config, coverage, transmitted, reflected).words
        self.assertEqual([(f["sof"], f["sol"], f["eof"]) for f in map(m.unpack_result, words[:2])],
                         [(1, 1, 0), (0, 0, 0)])
        self.assertEqual([m.unpack_result(w)["sol"] for w in words].count(1), 2)
        self.assertEqual(m.unpack_result(words[-1])["eof"], 1)
        window = [line[511:518] for line in coverage[1:8]]
        expected = m.reference(m.convolve(m.group_sums(window), spread), 1024, 0)
        self.assertEqual(m.unpack_result(words[-1])["ref_t"], expected)

    def test_rejects_wrong_sizes(self):
        with self.assertRaises(ValueError):
            m.run_frame(m.Config(), self.coverage[:7], [[0] * 512] * 2, [[0] * 512] * 2)
        with self.assertRaises(ValueError):
            m.run_frame(m.Config(), self.coverage, [[0] * 511] * 2, [[0] * 512] * 2)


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
        self.assertEqual(self.trace.status(), 0)

    def test_tracker_moves_and_reloads(self):
        self.assertNotEqual(self.results[0].fractions[0], self.config.fraction_init)
        self.assertEqual(self.trace.fraction_updates[2][1],
                         m.run_frame(self.config, *self.frames[1]).fractions[0])

    def test_latencies(self):
        cov_first = cycle_of(self.cycles, cov_sof=1)
        window_done = cov_first + 6 * m.LINE_PERIOD + 6
        cap_first = cycle_of(self.cycles, cap_sof=1)
        self.assertEqual(cap_first, window_done + 3)
        self.assertEqual(self.trace.res_valid.index(1), window_done + 10)
        self.assertEqual(self.trace.res_valid.index(1), cap_first + 7)
        self.assertEqual(self.trace.res_word[cap_first + 7], self.results[0].words[0])

    def test_frame_open(self):
        # The first frame closes in the cycle that carries the second cov_sof.
        sof = [n for n, c in enumerate(self.cycles) if c["cov_sof"]]
        eof = [n for n, c in enumerate(self.cycles) if c["cov_eof"]]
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

    def test_apron_pauses_change_nothing(self):
        pauses = {(0, 0): [0, 1, 517], (0, 3): [250] * 10, (0, 5): [5, 300, 301]}
        cycles = m.frame_cycles(self.frames[:1], coverage_pauses=pauses)
        trace = m.run_stream(self.config, cycles)
        self.assertIsNone(first_difference(valid_words(trace), self.results[0].words))
        self.assertEqual(sum(trace.pair_error), 0)

    def test_short_apron_line_leaves_words_open(self):
        cycles = [dict(c) for c in self.cycles]
        dropped = cycle_of(self.cycles, cov_sof=1) + 2 * m.LINE_PERIOD + 300
        cycles[dropped]["cov_valid"] = 0
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(sum(trace.pair_error), 0)
        self.assertEqual(sum(trace.res_valid), 3 * 512)
        self.assertEqual(sum(word is None for word in trace.res_word), 2 * 512)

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
        cls.second = m.run_frame(cls.config, *cls.frames[1]).words

    def errors(self, trace):
        return [n for n, e in enumerate(trace.pair_error) if e]

    def test_coverage_gap(self):
        paused = m.frame_cycles(self.frames, coverage_pauses={(0, 6): [200]})
        cycles = merge(paused, self.clean)
        gap = cycle_of(self.clean, cov_sof=1) + 6 * m.LINE_PERIOD + 200
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(self.errors(trace), [gap + 3, gap + 321])
        words = valid_words(trace)
        self.assertEqual(len(words), 194 + 512)
        first = m.run_frame(self.config, *self.frames[0]).words
        self.assertIsNone(first_difference(words[:194], first[:194]))
        self.assertIsNone(first_difference(words[194:], self.second))
        self.assertEqual(trace.res_valid[gap + 3 + 7], 0)
        self.assertEqual(trace.status(), m.STATUS_PAIR_ERROR)

    def test_captured_gap(self):
        cycles = [dict(c) for c in self.clean]
        start = cycle_of(self.clean, cap_sof=1)
        for n in range(start + 511, start + 300 - 1, -1):
            for name in m.PORTS:
                if name.startswith("cap"):
                    cycles[n + 1][name] = cycles[n][name]
        cycles[start + 300].update(cap_valid=0, cap_sof=0, cap_sol=0, cap_eof=0)
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(self.errors(trace), [start + 300, start + 512])
        self.assertEqual(len(valid_words(trace)), 300 + 512)
        self.assertEqual(trace.blocked[start + 299], 0)
        self.assertEqual(trace.blocked[start + 300], 1)

    def test_captured_frame_one_line_late(self):
        first = [c for c in self.clean[:cycle_of(self.clean, cov_sof=1) + 8 * m.LINE_PERIOD]]
        late = [dict.fromkeys(m.PORTS, 0)] * m.LINE_PERIOD + first
        cycles = merge(first + [dict.fromkeys(m.PORTS, 0)] * m.LINE_PERIOD, late)
        trace = m.run_stream(self.config, cycles)
        sof = cycle_of(self.clean, cap_sof=1)
        self.assertEqual(self.errors(trace)[0], sof)
        self.assertIn(sof + m.LINE_PERIOD, self.errors(trace))
        self.assertEqual(sum(trace.res_valid), 0)
        self.assertEqual(trace.status(), m.STATUS_PAIR_ERROR | m.STATUS_BLOCKED)

    def test_captured_sof_without_coverage_frame(self):
        stray = dict.fromkeys(m.PORTS, 0)
        stray.update(cap_valid=1, cap_sof=1, cap_sol=1, cap_transmitted=5)
        cycles = [dict.fromkeys(m.PORTS, 0), stray] + m.frame_cycles(self.frames[1:])
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(self.errors(trace), [1])
        self.assertEqual(trace.blocked[1], 1)
        unblock = [n for n, c in enumerate(cycles) if c["cap_sof"]][1]
        self.assertEqual(trace.blocked[unblock - 1], 1)
        self.assertEqual(trace.blocked[unblock], 0)
        self.assertIsNone(first_difference(valid_words(trace), self.second))
        self.assertEqual(trace.status(), m.STATUS_PAIR_ERROR)

    def test_marker_mismatch(self):
        cycles = [dict(c) for c in self.clean]
        eol = cycle_of(self.clean, cap_sof=1) + 511
        cycles[eol]["cap_eof"] = 1
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(self.errors(trace), [eol])
        self.assertEqual(len(valid_words(trace)), 511 + 512)

    def test_line_without_column_511_leaves_no_sums(self):
        coverage = [[1023 if x >= 103 else 0 for x in range(m.COVERAGE_LINE_PIXELS)] for _ in range(8)]
        transmitted = [[10] * 512, [10] * 512]
        config = m.Config(fraction_init=(5, 5, 5, 5), track_step=3, track_threshold=0)
        cycles = m.frame_cycles([(coverage, transmitted, [[0] * 512] * 2)])
        end_of_row = cycle_of(cycles, cap_sof=1) + 511
        cycles[end_of_row] = dict(cycles[end_of_row], cap_valid=0)
        trace = m.run_stream(config, cycles)
        self.assertEqual(self.errors(trace), [end_of_row])
        self.assertEqual(trace.fraction_updates, [(end_of_row + m.LINE_PERIOD, (5, 5, 5, 5))])

    def test_block_holds_across_idle_until_sof(self):
        cycles = [dict(c) for c in self.clean]
        first = cycle_of(self.clean, cap_sof=1)
        cycles[first].update(cap_valid=0, cap_sof=0, cap_sol=0)
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(self.errors(trace), [first])
        self.assertIsNone(first_difference(valid_words(trace), self.second))
        second_sof = [n for n, c in enumerate(cycles) if c["cap_sof"]][0]
        self.assertEqual(trace.blocked[second_sof - 1], 1)
        self.assertEqual(trace.blocked[second_sof], 0)
        self.assertEqual(trace.status(), m.STATUS_PAIR_ERROR)


# GENERATED CASES

class CaseFilesTest(unittest.TestCase):
    widths = {"config.hex": 12, "kernel.hex": 64, "boundary.hex": 64, "stimulus.hex": 10,
              "expected.hex": 19, "final.hex": 12}

    def test_cases_match_model(self):
        self.assertEqual(make_case.main(["--check"]), 0)

    def test_file_layout(self):
        for name in make_case.CASES:
            lengths = {}
            for file, width in self.widths.items():
                lines = (make_case.DEFAULT_OUT / name / file).read_text().splitlines()
                self.assertEqual(lines[0], f"// generated by {make_case.GENERATOR}: "
                                           f"python3 {make_case.GENERATOR} {name}")
                self.assertEqual({len(line) for line in lines[1:]}, {width})
                lengths[file] = len(lines) - 1
                int("".join(lines[1:]), 16)
            self.assertEqual(lengths["stimulus.hex"], lengths["expected.hex"])
            self.assertLessEqual(lengths["stimulus.hex"], 12000)
            tables = (lengths["kernel.hex"], lengths["boundary.hex"], lengths["final.hex"])
            self.assertEqual(tables, (64, 64, 2))


if __name__ == "__main__":
    unittest.main()
