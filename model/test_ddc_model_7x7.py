import random
import unittest

import ddc_model
import make_case

m = ddc_model.for_kernel_size(7)
cases = ddc_model.for_kernel_size(7, make_case)

OFFSETS = range(-3, 4)

# (max, min) of the taps of each group, in coefficient order
GROUP_SHAPES = [(0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2), (3, 0), (3, 1), (3, 2), (3, 3)]


def flat_window(value):
    return [[value] * 7 for _ in range(7)]


def random_window(rng):
    return [[rng.randrange(1024) for _ in OFFSETS] for _ in OFFSETS]


def direct_sum(window, coefficient, g):
    taps = [window[i + 3][j + 3] for i in OFFSETS for j in OFFSETS
            if (max(abs(i), abs(j)), min(abs(i), abs(j))) == GROUP_SHAPES[g]]
    return coefficient * sum(taps)


def random_frame(rng, rows):
    coverage = [[rng.randrange(1024) for _ in range(518)] for _ in range(rows + 6)]
    transmitted = [[rng.randrange(1024) for _ in range(513)] for _ in range(rows + 1)]
    reflected = [[rng.randrange(1024) for _ in range(513)] for _ in range(rows + 1)]
    return coverage, transmitted, reflected


def random_config(rng, **settings):
    k_t = [rng.randrange(-300, 300) for _ in range(10)]
    k_r = [rng.randrange(-300, 300) for _ in range(10)]
    return cases.kernel_config(k_t, k_r, gain_t=rng.randrange(800, 1300), gain_r=rng.randrange(800, 1300),
                               offset_t=rng.randrange(-50, 50), offset_r=rng.randrange(-50, 50),
                               fraction_init=tuple(rng.randrange(32) for _ in range(4)),
                               track_step_t=1, track_step_r=-1, track_threshold=2_000_000,
                               mag_thresholds=(3000, 100, 6000, 800, 1500, 4500, 0),
                               boundary_rows=cases.random_boundary(rng), **settings)


def valid_words(trace):
    return [word for valid, word in zip(trace.res_valid, trace.res_word) if valid]


def cycles_of(cycles, **match):
    return [n for n, cycle in enumerate(cycles) if all(cycle[key] == value for key, value in match.items())]


def errors(flags):
    return [n for n, flag in enumerate(flags) if flag]


# SIZES

class SizeTest(unittest.TestCase):
    def test_geometry(self):
        self.assertEqual((m.KERNEL_SIZE, m.APRON, m.WINDOW, m.GROUPS), (7, 3, 7, 10))
        self.assertEqual((m.COVERAGE_LINE_PIXELS, m.CAPTURED_LINE_PIXELS, m.LINE_PERIOD), (518, 513, 528))
        self.assertEqual((m.FIRST_PAIRED, m.PAUSE_LINES), (5, 5))
        self.assertEqual((m.L_COV, m.L_CAP, m.SKEW), (11, 7, 4))
        self.assertEqual((m.SUM_BITS, m.KERNEL_BITS, m.SPARE_BITS), (28, 120, 16))

    def test_nine_stays_beside_seven(self):
        self.assertEqual((ddc_model.KERNEL_SIZE, ddc_model.APRON, ddc_model.GROUPS), (9, 4, 15))
        self.assertIs(ddc_model.for_kernel_size(9), ddc_model)
        self.assertIs(ddc_model.for_kernel_size(7), m)
        self.assertIs(m.for_kernel_size(9), ddc_model)
        self.assertIs(cases.m, m)
        self.assertIs(make_case.m, ddc_model)

    def test_only_kernel_size_seven(self):
        m.check_kernel_size(7)
        for size in (5, 9, 11):
            with self.assertRaises(ValueError):
                m.check_kernel_size(size)
        with self.assertRaises(ValueError):
            m.Config(kernel_size=9).validate()
        with self.assertRaises(ValueError):
            ddc_model.for_kernel_size(5)
        with self.assertRaises(ValueError):
            m.convolve([0] * 15, [0] * 15)


# RENDERER

class RendererTest(unittest.TestCase):
    def test_group_sizes(self):
        sizes = [sum(row.count(g) for row in m.TAP_GROUPS) for g in range(m.GROUPS)]
        self.assertEqual(sizes, [1, 4, 4, 4, 8, 4, 4, 8, 8, 4])
        self.assertEqual(len(m.TAP_GROUPS), 7)
        self.assertEqual(m.TAP_GROUPS[0], [9, 8, 7, 6, 7, 8, 9])
        self.assertEqual(m.TAP_GROUPS[3], [6, 3, 1, 0, 1, 3, 6])

    def test_each_group_alone_in_each_channel(self):
        rng = random.Random(71)
        windows = [random_window(rng) for _ in range(3)] + [flat_window(1023)]
        for g in range(m.GROUPS):
            for channel in ("T", "R"):
                with self.subTest(group=g, channel=channel):
                    coefficient = (2047, -2048, rng.randrange(-2048, 2048))[(g + (channel == "R")) % 3]
                    kernel = [0] * m.GROUPS
                    kernel[g] = coefficient
                    rows = (kernel, [0] * m.GROUPS) if channel == "T" else ([0] * m.GROUPS, kernel)
                    state = m._Prepared(cases.kernel_config(*rows, gain_t=64, gain_r=64, offset_t=512,
                                                            offset_r=512))
                    used, idle = (state.k_t, state.k_r) if channel == "T" else (state.k_r, state.k_t)
                    for window in windows:
                        s = direct_sum(window, coefficient, g)
                        self.assertEqual(m.convolve(m.group_sums(window), used), s)
                        self.assertEqual(m.convolve(m.group_sums(window), idle), 0)
                        terms = m.coverage_terms(window, state)
                        refs = (terms.ref_t, terms.ref_r) if channel == "T" else (terms.ref_r, terms.ref_t)
                        self.assertEqual(refs, (m.reference(s, 64, 512), 512))

    def test_largest_sums_in_both_signs(self):
        sums = m.group_sums(flat_window(1023))
        self.assertEqual(max(sums), 8184)
        top = m.convolve(sums, [2047] * 10)
        bottom = m.convolve(sums, [-2048] * 10)
        self.assertEqual((top, bottom), (102_609_969, -102_660_096))
        for s in (top, bottom):
            self.assertTrue(-(1 << 27) <= s < 1 << 27, s)  # fits 28 bits
            self.assertGreater(abs(s), 1 << 26)  # and needs them
        # A sum wrapped to 27 bits would clip to 0 and 1023 here.
        self.assertEqual(m.reference(top, 20, 0), 979)
        self.assertEqual(m.reference(bottom, 20, 1023), 44)
        self.assertEqual(m.reference(top, 12, 0), 587)
        self.assertEqual(m.reference(bottom, 12, 1023), 436)
        with self.assertRaises(ValueError):
            m.convolve(sums, [-4096] * 10)

    def test_flat_window_through_unit_kernels(self):
        ring = [0, 512] + [0] * 8
        spread = [128] + [40] * 9
        for coefficients in (ring, spread):
            for value in (0, 1, 517, 1023):
                s = m.convolve(m.group_sums(flat_window(value)), coefficients)
                self.assertEqual(s, 2048 * value)
                self.assertEqual(m.reference(s, 1024, 0), value)

    def test_sobel_at_the_window_centre(self):
        window = [[1023 if j >= 4 else 0 for j in range(7)] for _ in range(7)]
        self.assertEqual(m.sobel(window), (4092, 0))
        window = [[1023 if j == 0 or j == 6 or i == 0 else 0 for j in range(7)] for i in range(7)]
        self.assertEqual(m.sobel(window), (0, 0))


# REGISTERS AND TABLES

class RegisterTest(unittest.TestCase):
    def test_id_and_table_codes(self):
        self.assertEqual(m.ID_VALUE, 0x0DDC0102)
        self.assertEqual((m.ID_VALUE & 0xFF, m.ID_VALUE >> 8 & 0xFF), (2, 1))  # stream format, revision
        self.assertEqual((m.TABLE_KERNEL, m.TABLE_BOUNDARY, m.TABLE_NONE), (0, 2, 3))
        self.assertEqual(m.KERNEL_TABLES, (0,))
        self.assertFalse(hasattr(m, "TABLE_REFLECTED"))
        self.assertEqual(m.table_command(5, m.TABLE_KERNEL, True), 0x405)
        self.assertEqual(m.decode_table_command(0x13F), (63, 1, False))

    def test_kernel_row_with_both_channels(self):
        k_t = [1, -1, 2047, -2048, 0x123, 5, 6, 7, 8, -9]
        k_r = [-2048, 2047, -1, 1, -0x123, 50, 60, 70, 80, 90]
        row = m.kernel_table_rows(m.pack_kernel_row(k_t), m.pack_kernel_row(k_r, 0xBEEF))[m.TABLE_KERNEL]
        for g in range(10):
            self.assertEqual(row >> (12 * g) & 0xFFF, k_t[g] & 0xFFF, g)
            self.assertEqual(row >> (120 + 12 * g) & 0xFFF, k_r[g] & 0xFFF, g)
        self.assertEqual(row >> 240, 0xBEEF)
        words = m.staging_words(row)
        self.assertEqual(words[0], 0xFFFFF001)  # K_T,0, K_T,1 and the low byte of K_T,2
        self.assertEqual(words[3], 0x00FF7008)  # K_T,8, K_T,9 and the low byte of K_R,0
        self.assertEqual(words[7], 0xBEEF05A0)  # K_R,9 and the spare bits
        self.assertEqual(m.channel_rows({m.TABLE_KERNEL: row}),
                         (m.pack_kernel_row(k_t), m.pack_kernel_row(k_r, 0xBEEF)))
        self.assertEqual(m.channel_rows({}), (None, None))

    def test_kernel_row_limits(self):
        with self.assertRaises(ValueError):
            m.pack_kernel_row([0] * 10, 1 << 16)
        with self.assertRaises(ValueError):
            m.pack_kernel_row([0] * 15)
        with self.assertRaises(ValueError):
            m.Config(kernel_row_t=1 << 120).validate()
        with self.assertRaises(ValueError):
            m.Config(kernel_row_r=1 << 136).validate()
        m.Config(kernel_row_t=(1 << 120) - 1, kernel_row_r=(1 << 136) - 1).validate()


# FRAMES AND STREAMS

class StreamTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(77)
        cls.config = random_config(rng, focus=13)
        cls.frames = [random_frame(rng, 2), random_frame(rng, 1)]
        cls.results = [m.run_frame(cls.config, *frame) for frame in cls.frames]
        cls.cycles = m.frame_cycles(cls.frames)
        cls.trace = m.run_stream(cls.config, cls.cycles)

    def test_frame_sizes(self):
        coverage, transmitted, reflected = self.frames[0]
        with self.assertRaises(ValueError):
            m.run_frame(self.config, coverage[:-1], transmitted, reflected)
        with self.assertRaises(ValueError):
            m.run_frame(self.config, [line + [0, 0] for line in coverage], transmitted, reflected)
        with self.assertRaises(ValueError):
            m.run_frame(self.config, coverage + [[0] * 518] * 2, transmitted, reflected)

    def test_stream_agrees_with_frames(self):
        self.assertEqual(valid_words(self.trace), self.results[0].words + self.results[1].words)
        self.assertEqual(self.trace.status(), 0)
        self.assertEqual([f for _, f in self.trace.fraction_updates],
                         self.results[0].fractions + self.results[1].fractions)

    def test_window_of_the_last_column(self):
        """Result (r, 511) takes coverage pixels 511 to 517 of lines r to r+6."""
        coverage, transmitted, reflected = self.frames[1]
        words = m.run_frame(self.config, coverage, transmitted, reflected).words
        window = [line[511:518] for line in coverage[0:7]]
        terms = m.coverage_terms(window, m._Prepared(self.config))
        self.assertEqual((m.unpack_result(words[511])["ref_t"], m.unpack_result(words[511])["ref_r"]),
                         (terms.ref_t, terms.ref_r))

    def test_pairing_offsets(self):
        cov_sof = cycles_of(self.cycles, cov_sof=1)
        cap_sof = cycles_of(self.cycles, cap_sof=1)
        line_5 = cov_sof[0] + 5 * m.LINE_PERIOD
        self.assertEqual(cap_sof[0], line_5 + 4 + 5)  # D + 5 after the cov_sol of line 5
        window_done = cov_sof[0] + 6 * m.LINE_PERIOD + 6  # pixel 6 of line 6 completes (0, 0)
        self.assertEqual(self.trace.res_valid.index(1), window_done + 11)
        self.assertEqual(self.trace.res_valid.index(1), cap_sof[0] + m.LINE_PERIOD + 1 + 7)
        cov_eof = cycles_of(self.cycles, cov_eof=1)
        self.assertEqual(cycles_of(self.cycles, cap_eof=1), [n + 4 for n in cov_eof])

    def test_frames_back_to_back(self):
        """The next cov_sof is sampled 11 edges after cov_eof, and the busy
        intervals join."""
        cov_sof = cycles_of(self.cycles, cov_sof=1)
        cov_eof = cycles_of(self.cycles, cov_eof=1)
        self.assertEqual(cov_sof[1] - cov_eof[0], 11)
        self.assertTrue(all(self.trace.tables_busy[cov_sof[0]:cov_eof[1] + 12]))
        self.assertEqual(self.trace.tables_busy[cov_sof[0] - 1], 0)
        self.assertEqual(self.trace.tables_busy[cov_eof[1] + 12], 0)

    def test_captured_pause_of_five_lines(self):
        lines = cycles_of(self.cycles, cap_sol=1)
        cap_sof = cycles_of(self.cycles, cap_sof=1)
        last_line = lines[lines.index(cap_sof[1]) - 1]
        self.assertEqual(cap_sof[1] - last_line, 6 * m.LINE_PERIOD)  # five idle line periods

    def test_pause_of_four_lines_breaks_the_pairing(self):
        cycles = m.frame_cycles(self.frames, captured_shifts={1: -m.LINE_PERIOD})
        trace = m.run_stream(self.config, cycles)
        cap_sof = cycles_of(cycles, cap_sof=1)
        self.assertEqual(errors(trace.pair_error)[0], cap_sof[1])
        self.assertEqual(len(valid_words(trace)), 2 * 512)
        self.assertEqual(trace.status(), m.STATUS_PAIR_ERROR | m.STATUS_BLOCKED)

    def test_lines_of_517_518_and_519_pixels(self):
        """Each idle cycle of a short line and the next cov_sol are errors."""
        frames = self.frames[1:]
        for pixels in (517, 518, 519):
            with self.subTest(pixels=pixels):
                cycles = m.frame_cycles(frames)
                line = cycles_of(cycles, cov_sof=1)[0] + 2 * m.LINE_PERIOD
                if pixels == 517:
                    cycles[line + 517].update(cov_valid=0)
                if pixels == 519:
                    cycles[line + 518].update(cov_valid=1, cov_pixel=5)
                expected = {517: list(range(line + 517, line + m.LINE_PERIOD + 1)), 518: [],
                            519: [line + 518]}[pixels]
                trace = m.run_stream(self.config, cycles)
                self.assertEqual(errors(trace.line_error), expected)
                self.assertEqual(len(valid_words(trace)), 0 if expected else 512)

    def test_line_error_around_the_first_window(self):
        """A line error before pixel 6 of coverage line 6 leaves no valid
        result, one at pixel 7 leaves result (0, 0) alone."""
        for pixel, valid in ((5, 0), (6, 0), (7, 1)):
            with self.subTest(pixel=pixel):
                cycles = m.frame_cycles(self.frames[1:], coverage_pauses={(0, 6): [pixel]})
                trace = m.run_stream(self.config, cycles)
                self.assertEqual(len(valid_words(trace)), valid)
                self.assertEqual(trace.status() & m.STATUS_LINE_ERROR, m.STATUS_LINE_ERROR)

    def test_cov_eof_only_on_pixel_517(self):
        cycles = m.frame_cycles(self.frames[1:])
        eof = cycles_of(cycles, cov_eof=1)[0]
        cycles[eof].update(cov_eof=0)
        cycles[eof - 1].update(cov_eof=1)
        trace = m.run_stream(self.config, cycles)
        self.assertIn(eof - 1, errors(trace.line_error))

    def test_early_line_start(self):
        cycles = m.frame_cycles(self.frames[1:], line_shifts={(0, 3): -1})
        trace = m.run_stream(self.config, cycles)
        self.assertEqual(len(errors(trace.line_error)), 1)
        self.assertEqual(len(valid_words(trace)), 0)


class TableAccessTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(78)
        cls.config = random_config(rng, focus=9)
        cls.frame = random_frame(rng, 1)
        cls.cycles = m.frame_cycles([cls.frame], lead=600)
        cls.sof = cycles_of(cls.cycles, cov_sof=1)[0]
        cls.eof = cycles_of(cls.cycles, cov_eof=1)[0]
        cls.new_row = m.kernel_table_rows(m.pack_kernel_row([300] + [-20] * 9),
                                          m.pack_kernel_row([-300] + [20] * 9, 0x1234))[m.TABLE_KERNEL]

    def test_busy_interval(self):
        trace = m.run_stream(self.config, self.cycles)
        self.assertEqual(errors(trace.tables_busy), list(range(self.sof, self.eof + 12)))

    def test_kernel_row_write_sets_both_channels(self):
        write = m.TableAccess(10, m.table_command(self.config.focus, m.TABLE_KERNEL, True), self.new_row)
        trace = m.run_stream(self.config, self.cycles, [write])
        self.assertEqual(trace.kernel_loads, [(self.sof, *m.channel_rows({m.TABLE_KERNEL: self.new_row}))])
        config = cases.kernel_config([300] + [-20] * 9, [-300] + [20] * 9, **{
            name: getattr(self.config, name) for name in ("gain_t", "gain_r", "offset_t", "offset_r",
                                                          "fraction_init", "track_step_t", "track_step_r",
                                                          "track_threshold", "mag_thresholds",
                                                          "boundary_rows", "focus")})
        self.assertEqual(valid_words(trace), m.run_frame(config, *self.frame).words)

    def test_read_back_of_a_kernel_row(self):
        accesses = [m.TableAccess(10, m.table_command(20, m.TABLE_KERNEL, True), self.new_row),
                    m.TableAccess(12, m.table_command(20, m.TABLE_KERNEL, False), 0),
                    m.TableAccess(14, m.table_command(20, 1, False), 7)]
        trace = m.run_stream(self.config, self.cycles[:100], accesses)
        self.assertEqual(trace.staging, 7)  # table 1 leaves the staging words alone
        trace = m.run_stream(self.config, self.cycles[:100], accesses[:2])
        self.assertEqual(trace.staging, self.new_row)
        self.assertEqual(trace.status(), 0)

    def test_tables_one_and_three_are_no_table(self):
        for table in (1, m.TABLE_NONE):
            with self.subTest(table=table):
                write = m.TableAccess(10, m.table_command(self.config.focus, table, True), self.new_row)
                trace = m.run_stream(self.config, self.cycles, [write])
                self.assertEqual(trace.kernel_loads[0][1:], (self.config.kernel_row_t, self.config.kernel_row_r))
                self.assertEqual(trace.status(), 0)

    def test_refused_during_a_frame(self):
        for edge in (self.sof, self.sof + 3 * m.LINE_PERIOD, self.eof + 11):
            for table in range(4):
                with self.subTest(edge=edge, table=table):
                    write = m.TableAccess(edge, m.table_command(self.config.focus, table, True), self.new_row)
                    trace = m.run_stream(self.config, self.cycles, [write])
                    self.assertEqual(errors(trace.table_refused), [edge])
                    self.assertEqual(trace.status(), m.STATUS_TABLE_REFUSED)
        write = m.TableAccess(self.eof + 12, m.table_command(0, m.TABLE_KERNEL, True), self.new_row)
        self.assertEqual(m.run_stream(self.config, self.cycles, [write]).status(), 0)


# GENERATED CASES

def read_case(name, file):
    return (cases.DEFAULT_OUT / name / file).read_text().splitlines()


def case_results(name):
    return [(int(line, 16) >> 72, int(line, 16) & ((1 << 72) - 1)) for line in read_case(name, "expected.hex")[1:]]


def case_coverage(name):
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
    starts, in_frame = [], False
    for n, line in enumerate(read_case(name, "stimulus.hex")[1:]):
        word = int(line, 16)
        if not word >> 37 & 1:
            continue
        sof, sol, eof = word >> 36 & 1, word >> 35 & 1, word >> 34 & 1
        if sof or (sol and in_frame):
            starts.append(n)
        in_frame = (in_frame or bool(sof)) and not eof
    return [b - a for a, b in zip(starts, starts[1:])]


class CaseFilesTest(unittest.TestCase):
    def test_cases_match_model(self):
        self.assertEqual(cases.DEFAULT_OUT.name, "cases_7x7")
        self.assertEqual(make_case.main(["--kernel-size", "7", "--check"]), 0)

    def test_file_layout(self):
        for name in cases.CASES:
            for file in ("config.hex", "kernel.hex", "boundary.hex", "stimulus.hex", "expected.hex", "final.hex"):
                lines = read_case(name, file)
                self.assertEqual(lines[0], f"// generated by model/make_case.py: "
                                           f"python3 model/make_case.py --kernel-size 7 {name}")
            self.assertEqual(len(read_case(name, "kernel.hex")) - 1, 64)
            self.assertLessEqual(len(read_case(name, "stimulus.hex")) - 1, 20000)

    def test_kernel_file_holds_both_channels_in_one_row(self):
        for name, k_t, k_r in (("groups", cases.GROUP_COEFFICIENTS_T, cases.GROUP_COEFFICIENTS_R),
                               ("sums", [2047] * 10, [-2048] * 10)):
            config = dict((int(line[:4], 16), int(line[4:], 16)) for line in read_case(name, "config.hex")[1:])
            row = int(read_case(name, "kernel.hex")[1 + config[m.REG_FOCUS]], 16)
            self.assertEqual([m.unpack_kernel_row(row), m.unpack_kernel_row(row >> 120)], [k_t, k_r], name)

    def test_final_status(self):
        expected = {"basic": 0, "edges": 0, "scene": 0, "groups": 0, "sums": 0, "apron": 0, "contexts": 0,
                    "pairing": m.STATUS_PAIR_ERROR | m.STATUS_BLOCKED,
                    "lines": m.STATUS_LINE_ERROR | m.STATUS_BLOCKED,
                    "gaps": m.STATUS_PAIR_ERROR | m.STATUS_BLOCKED,
                    "spoiled_end": m.STATUS_PAIR_ERROR | m.STATUS_LINE_ERROR,
                    "early_lines": m.STATUS_LINE_ERROR | m.STATUS_BLOCKED,
                    "early_sof": m.STATUS_LINE_ERROR, "stray_sol": 0}
        self.assertEqual(set(expected), set(cases.CASES))
        for name, status in expected.items():
            self.assertEqual(read_case(name, "final.hex")[1], f"{m.REG_STATUS:04x}{status:08x}", name)

    def test_groups_case_shows_every_group_alone(self):
        words = [m.unpack_result(word) for valid, word in case_results("groups") if valid]
        seen = set()
        n = 0
        for coverage in case_coverage("groups"):
            for r in range(len(coverage) - 6):
                for c in range(512):
                    window = [line[c:c + 7] for line in coverage[r:r + 7]]
                    taps = [(i, j) for i in OFFSETS for j in OFFSETS if window[i + 3][j + 3]]
                    self.assertEqual(len(taps), 1, (r, c))
                    g = m.group_index(*taps[0])
                    s_t = direct_sum(window, cases.GROUP_COEFFICIENTS_T[g], g)
                    s_r = direct_sum(window, cases.GROUP_COEFFICIENTS_R[g], g)
                    self.assertEqual((words[n]["ref_t"], words[n]["ref_r"]),
                                     (m.reference(s_t, 1024, 512), m.reference(s_r, 1024, 512)), (r, c))
                    seen.add(taps[0])
                    n += 1
        self.assertEqual(n, len(words))
        self.assertEqual(len(seen), 49)

    def test_sums_case_reaches_both_largest_sums(self):
        words = [m.unpack_result(word) for valid, word in case_results("sums") if valid]
        flat = [w for w in words if (w["ref_t"], w["ref_r"]) == (587, 436)]
        self.assertEqual(len(flat), 2 * 254)  # columns 0 to 253 of both rows

    def test_result_counts(self):
        counts = {"apron": 4, "gaps": 2, "spoiled_end": 2, "early_lines": 1, "early_sof": 3, "stray_sol": 2,
                  "sums": 2, "groups": 3}
        for name, rows in counts.items():
            words = [word for valid, word in case_results(name) if valid]
            self.assertEqual(len(words), rows * 512, name)

    def test_line_start_cases(self):
        self.assertEqual([gap for gap in case_line_starts("early_lines") if gap != 528], [527, 522, 518, 527])
        self.assertEqual([gap for gap in case_line_starts("early_sof") if gap != 528], [527])


if __name__ == "__main__":
    unittest.main()
