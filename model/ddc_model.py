import importlib.util
import sys
from dataclasses import dataclass, field
from pathlib import Path


# KERNEL SIZE
# A plain import is the 9x9 slice. for_kernel_size(7) loads a copy of this
# file with KERNEL_SIZE set before its body runs, so the 7x7 derivative's
# constants and functions stand beside the 9x9 ones in one process.
KERNEL_SIZES = (7, 9)
KERNEL_SIZE = globals().get("KERNEL_SIZE", 9)
if KERNEL_SIZE not in KERNEL_SIZES:
    raise ValueError(f"KERNEL_SIZE {KERNEL_SIZE} is not one of {KERNEL_SIZES}")


def for_kernel_size(kernel_size, module=None):
    """This model, or a module built on it, with the constants of kernel_size."""
    module = module or sys.modules[__name__]
    if kernel_size == module.KERNEL_SIZE:
        return module
    if kernel_size not in KERNEL_SIZES:
        raise ValueError(f"KERNEL_SIZE {kernel_size} is not one of {KERNEL_SIZES}")
    stem = Path(module.__file__).stem
    name = stem if kernel_size == 9 else f"{stem}_{kernel_size}x{kernel_size}"
    if name not in sys.modules:
        spec = importlib.util.spec_from_file_location(name, module.__file__)
        copy = importlib.util.module_from_spec(spec)
        copy.KERNEL_SIZE = kernel_size
        sys.modules[name] = copy
        spec.loader.exec_module(copy)
    return sys.modules[name]


# SIZES AND LATENCIES

LINE_PIXELS = 512
APRON = KERNEL_SIZE // 2
COVERAGE_LINE_PIXELS = LINE_PIXELS + 2 * APRON
CAPTURED_LINE_PIXELS = LINE_PIXELS + 1
LINE_PERIOD = 528
WINDOW = 2 * APRON + 1
FIRST_PAIRED = 2 * APRON - 1  # coverage line and pixel that pair with cap_sof
PAUSE_LINES = FIRST_PAIRED  # shortest captured pause between frames, in line periods
GROUPS = (APRON + 1) * (APRON + 2) // 2
SUM_BITS = (WINDOW * WINDOW * 1023 * 2048).bit_length() + 1
TABLE_ROWS = 64
HALF_PLANES = 8

L_COV = 11
L_CAP = 7
SKEW = L_COV - L_CAP

PORTS = ("cov_valid", "cov_sof", "cov_sol", "cov_eof", "cov_pixel",
         "cap_valid", "cap_sof", "cap_sol", "cap_eof",
         "cap_transmitted", "cap_reflected")


# REGISTER MAP

REG_ID = 0x0000
REG_FOCUS = 0x0001
REG_GAIN = 0x0002
REG_OFFSET = 0x0003
REG_FRACTION_INIT = 0x0004
REG_FRACTION = 0x0005
REG_TRACK_STEP = 0x0006
REG_TRACK_THRESHOLD = 0x0007
REG_MAG_THRESHOLD_01 = 0x0008
REG_MAG_THRESHOLD_23 = 0x0009
REG_MAG_THRESHOLD_45 = 0x000A
REG_MAG_THRESHOLD_6 = 0x000B
REG_STATUS = 0x000C
REG_STAGE_0 = 0x0010
REG_TABLE = 0x0018

# stream format 3 for the 9x9 slice and 2 for the 7x7, revision 1
ID_VALUE = {9: 0x0DDC0103, 7: 0x0DDC0102}[KERNEL_SIZE]
FRACTION_RESET = (16, 16, 16, 16)
STATUS_PAIR_ERROR = 1 << 0
STATUS_TABLE_REFUSED = 1 << 1
STATUS_LINE_ERROR = 1 << 2
STATUS_TABLES_BUSY = 1 << 8
STATUS_BLOCKED = 1 << 9

# The 7x7 kernel bank holds both channels in one row, and table 1 is then
# no table, as table 3 is.
if KERNEL_SIZE == 9:
    TABLE_TRANSMITTED = 0
    TABLE_REFLECTED = 1
    KERNEL_TABLES = (TABLE_TRANSMITTED, TABLE_REFLECTED)
else:
    TABLE_KERNEL = 0
    KERNEL_TABLES = (TABLE_KERNEL,)
TABLE_BOUNDARY = 2
TABLE_NONE = 3


# INTEGER HELPERS

def clip(x, lo, hi):
    return lo if x < lo else hi if x > hi else x


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_field(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit {bits}-bit two's complement")
    return value & ((1 << bits) - 1)


def _check_range(name, value, lo, hi):
    if not lo <= value <= hi:
        raise ValueError(f"{name} = {value} is outside {lo} to {hi}")


# REFERENCE RENDERER

def group_index(i, j):
    big, small = max(abs(i), abs(j)), min(abs(i), abs(j))
    return big * (big + 1) // 2 + small


TAP_GROUPS = [[group_index(i, j) for j in range(-APRON, APRON + 1)]
              for i in range(-APRON, APRON + 1)]


def group_sums(window):
    sums = [0] * GROUPS
    for row, groups in zip(window, TAP_GROUPS):
        for pixel, g in zip(row, groups):
            sums[g] += pixel
    return sums


def check_kernel_size(kernel_size):
    if kernel_size != KERNEL_SIZE:
        raise ValueError(f"KERNEL_SIZE {kernel_size} is not supported, only {KERNEL_SIZE}")


def convolve(sums, coefficients):
    if len(coefficients) != GROUPS:
        raise ValueError(f"a kernel has {GROUPS} coefficients")
    s = sum(k * g for k, g in zip(coefficients, sums))
    if not -(1 << (SUM_BITS - 1)) <= s < 1 << (SUM_BITS - 1):
        raise ValueError(f"kernel sum {s} does not fit {SUM_BITS} bits")
    return s


def reference(s, gain, offset):
    return clip((s * gain + offset * (1 << 21) + (1 << 20)) >> 21, 0, 1023)


# ALIGNER

def neighbours(image, r, c):
    """Return P(r, c), P(r, c-1), P(r-1, c) and P(r-1, c-1).

    image holds the captured apron, so image[0] is row -1 and the first pixel
    of every line is column -1.
    """
    here, above = image[r + 1], image[r]
    return here[c + 1], here[c], above[c + 1], above[c]


def interpolate(pixel, left, fraction):
    return (32 - fraction) * pixel + fraction * left


def align(pixel, left, up, up_left, fx, fy):
    here = interpolate(pixel, left, fx)
    above = interpolate(up, up_left, fx)
    return ((32 - fy) * here + fy * above + 512) >> 10


# CLASSIFIER

def sobel(window):
    def at(i, j):
        return window[APRON + i][APRON + j]
    gx = (at(-1, 1) + 2 * at(0, 1) + at(1, 1)) - (at(-1, -1) + 2 * at(0, -1) + at(1, -1))
    gy = (at(1, -1) + 2 * at(1, 0) + at(1, 1)) - (at(-1, -1) + 2 * at(-1, 0) + at(-1, 1))
    return gx, gy


def magnitude(gx, gy):
    return abs(gx) + abs(gy)


def level(mag, thresholds):
    return sum(1 for threshold in thresholds if mag >= threshold)


def octant(gx, gy):
    return (gx < 0) << 2 | (gy < 0) << 1 | (abs(gy) > abs(gx))


def context(lvl, octant_bits):
    return lvl * 8 + octant_bits


def half_plane_passes(a, b, c, d_t, d_r):
    return a * d_t + b * d_r + c >= 0


def is_defect(planes, d_t, d_r):
    return not all(half_plane_passes(a, b, c, d_t, d_r) for a, b, c in planes)


# TABLE ROWS

KERNEL_BITS = 12 * GROUPS
SPARE_BITS = 256 - KERNEL_BITS * 2 // len(KERNEL_TABLES)


def pack_kernel_row(coefficients, spare=0):
    """One channel's part of a kernel row, with the row's spare bits above it.

    At 9x9 that part is the whole row of the channel's table. At 7x7 the
    transmitted part takes bits 119:0 of the row and the reflected part the
    bits above, so only the reflected part may carry spare bits.
    """
    if len(coefficients) != GROUPS:
        raise ValueError(f"a kernel row holds {GROUPS} coefficients")
    row = 0
    for g, k in enumerate(coefficients):
        row |= to_field(k, 12) << (12 * g)
    _check_range("spare", spare, 0, (1 << SPARE_BITS) - 1)
    return row | spare << KERNEL_BITS


def unpack_kernel_row(row):
    return [to_signed(row >> (12 * g), 12) for g in range(GROUPS)]


def kernel_table_rows(row_t, row_r):
    """Content of each kernel table at one focus setting, by table."""
    if len(KERNEL_TABLES) == 2:
        return {TABLE_TRANSMITTED: row_t, TABLE_REFLECTED: row_r}
    return {TABLE_KERNEL: row_t | row_r << KERNEL_BITS}


def channel_rows(rows):
    """The transmitted and reflected parts of the kernel rows given by table,
    None where a row is missing."""
    if len(KERNEL_TABLES) == 2:
        return rows.get(TABLE_TRANSMITTED), rows.get(TABLE_REFLECTED)
    row = rows.get(TABLE_KERNEL)
    if row is None:
        return None, None
    return row & ((1 << KERNEL_BITS) - 1), row >> KERNEL_BITS


def pack_boundary_row(planes):
    if len(planes) != HALF_PLANES:
        raise ValueError("a boundary row holds eight half-planes")
    row = 0
    for h, (a, b, c) in enumerate(planes):
        word = to_field(a, 8) | to_field(b, 8) << 8 | to_field(c, 16) << 16
        row |= word << (32 * h)
    return row


def unpack_boundary_row(row):
    planes = []
    for h in range(HALF_PLANES):
        word = row >> (32 * h)
        planes.append((to_signed(word, 8), to_signed(word >> 8, 8), to_signed(word >> 16, 16)))
    return planes


def staging_words(row):
    return [(row >> (32 * n)) & 0xFFFFFFFF for n in range(8)]


def table_command(row, table, write):
    return row | table << 8 | int(write) << 10


def decode_table_command(command):
    return command & 0x3F, command >> 8 & 3, bool(command >> 10 & 1)


# RESULT WORD

def pack_result(sof, sol, eof, defect, ctx, d_t, d_r, ref_t, ref_r, a_t, a_r):
    return (int(sof) << 71 | int(sol) << 70 | int(eof) << 69 | int(defect) << 68
            | ctx << 62 | to_field(d_t, 11) << 51 | to_field(d_r, 11) << 40
            | ref_t << 30 | ref_r << 20 | a_t << 10 | a_r)


def unpack_result(word):
    return {
        "sof": word >> 71 & 1, "sol": word >> 70 & 1, "eof": word >> 69 & 1,
        "defect": word >> 68 & 1, "context": word >> 62 & 0x3F,
        "d_t": to_signed(word >> 51, 11), "d_r": to_signed(word >> 40, 11),
        "ref_t": word >> 30 & 0x3FF, "ref_r": word >> 20 & 0x3FF,
        "a_t": word >> 10 & 0x3FF, "a_r": word & 0x3FF,
    }


# CONFIGURATION

@dataclass
class Config:
    gain_t: int = 1024
    gain_r: int = 1024
    offset_t: int = 0
    offset_r: int = 0
    fraction_init: tuple = FRACTION_RESET  # FX_T, FY_T, FX_R, FY_R
    track_step_t: int = 0
    track_step_r: int = 0
    track_threshold: int = 0
    mag_thresholds: tuple = (0,) * 7
    kernel_row_t: int = 0  # transmitted part of kernel row FOCUS
    kernel_row_r: int = 0  # reflected part of kernel row FOCUS
    boundary_rows: list = field(default_factory=lambda: [0] * TABLE_ROWS)
    focus: int = 0
    kernel_size: int = KERNEL_SIZE

    def validate(self):
        for name in ("gain_t", "gain_r"):
            _check_range(name, getattr(self, name), 0, 4095)
        for name in ("offset_t", "offset_r"):
            _check_range(name, getattr(self, name), -1024, 1023)
        if len(self.fraction_init) != 4:
            raise ValueError("fraction_init holds FX_T, FY_T, FX_R and FY_R")
        for value in self.fraction_init:
            _check_range("fraction", value, 0, 31)
        _check_range("track_step_t", self.track_step_t, -8, 7)
        _check_range("track_step_r", self.track_step_r, -8, 7)
        _check_range("track_threshold", self.track_threshold, 0, (1 << 31) - 1)
        if len(self.mag_thresholds) != 7:
            raise ValueError("there are seven magnitude thresholds")
        for value in self.mag_thresholds:
            _check_range("magnitude threshold", value, 0, 8191)
        width_t, width_r = (256, 256) if len(KERNEL_TABLES) == 2 else (KERNEL_BITS, 256 - KERNEL_BITS)
        _check_range("kernel_row_t", self.kernel_row_t, 0, (1 << width_t) - 1)
        _check_range("kernel_row_r", self.kernel_row_r, 0, (1 << width_r) - 1)
        if len(self.boundary_rows) != TABLE_ROWS:
            raise ValueError("the boundary table has 64 rows")
        for row in self.boundary_rows:
            _check_range("boundary row", row, 0, (1 << 256) - 1)
        _check_range("focus", self.focus, 0, TABLE_ROWS - 1)
        check_kernel_size(self.kernel_size)

    def fraction_word(self, fractions=None):
        fx_t, fy_t, fx_r, fy_r = self.fraction_init if fractions is None else fractions
        return fx_t | fy_t << 8 | fx_r << 16 | fy_r << 24

    def registers(self):
        """Scalar register writes, in address order."""
        low = [self.mag_thresholds[n] for n in (0, 2, 4, 6)]
        high = [self.mag_thresholds[n] for n in (1, 3, 5)] + [0]
        return [
            (REG_FOCUS, self.focus),
            (REG_GAIN, self.gain_t | self.gain_r << 16),
            (REG_OFFSET, to_field(self.offset_t, 11) | to_field(self.offset_r, 11) << 16),
            (REG_FRACTION_INIT, self.fraction_word()),
            (REG_TRACK_STEP, to_field(self.track_step_t, 4) | to_field(self.track_step_r, 4) << 8),
            (REG_TRACK_THRESHOLD, self.track_threshold),
            (REG_MAG_THRESHOLD_01, low[0] | high[0] << 16),
            (REG_MAG_THRESHOLD_23, low[1] | high[1] << 16),
            (REG_MAG_THRESHOLD_45, low[2] | high[2] << 16),
            (REG_MAG_THRESHOLD_6, low[3]),
        ]


class _Prepared:
    def __init__(self, config):
        config.validate()
        self.config = config
        self.k_t = unpack_kernel_row(config.kernel_row_t)
        self.k_r = unpack_kernel_row(config.kernel_row_r)
        self.planes = [unpack_boundary_row(row) for row in config.boundary_rows]


# PIXEL PIPELINE

@dataclass
class CoverageTerms:
    ref_t: int
    ref_r: int
    gx: int
    gy: int
    context: int


def coverage_terms(window, prepared):
    config = prepared.config
    sums = group_sums(window)
    ref_t = reference(convolve(sums, prepared.k_t), config.gain_t, config.offset_t)
    ref_r = reference(convolve(sums, prepared.k_r), config.gain_r, config.offset_r)
    gx, gy = sobel(window)
    lvl = level(magnitude(gx, gy), config.mag_thresholds)
    return CoverageTerms(ref_t, ref_r, gx, gy, context(lvl, octant(gx, gy)))


def pixel_result(terms, a_t, a_r, markers, prepared):
    """Return the result word and the two residuals of one pixel."""
    d_t = a_t - terms.ref_t
    d_r = a_r - terms.ref_r
    defect = is_defect(prepared.planes[terms.context], d_t, d_r)
    word = pack_result(*markers, defect, terms.context, d_t, d_r,
                       terms.ref_t, terms.ref_r, a_t, a_r)
    return word, d_t, d_r


# ALIGNMENT TRACKER

def track_fraction(fraction, total, step, threshold):
    if total > threshold:
        return clip(fraction + step, 0, 31)
    if total < -threshold:
        return clip(fraction - step, 0, 31)
    return fraction


class Tracker:
    def __init__(self, fractions):
        self.fractions = tuple(fractions)
        self.sums = [0, 0, 0, 0]  # SX_T, SY_T, SX_R, SY_R

    def load(self, fractions):
        self.fractions = tuple(fractions)

    def clear(self):
        self.sums = [0, 0, 0, 0]

    def accumulate(self, d_t, d_r, gx, gy):
        self.sums[0] += d_t * gx
        self.sums[1] += d_t * gy
        self.sums[2] += d_r * gx
        self.sums[3] += d_r * gy

    def end_of_line(self, step_t, step_r, threshold):
        steps = (step_t, step_t, step_r, step_r)
        self.fractions = tuple(track_fraction(f, s, step, threshold)
                               for f, s, step in zip(self.fractions, self.sums, steps))
        self.clear()
        return self.fractions


# FRAME LEVEL

@dataclass
class FrameResult:
    words: list  # R x 512 result words, row by row
    fractions: list  # fractions after the update at the end of each captured line, row -1 first
    sums: list  # SX_T, SY_T, SX_R, SY_R of each captured line, row -1 first


def run_frame(config, coverage, transmitted, reflected):
    """Results of one well-formed frame.

    coverage holds R+2*APRON lines of COVERAGE_LINE_PIXELS pixels, and each
    captured channel R+1 lines of 513 pixels, apron row and column first.
    """
    prepared = _Prepared(config)
    rows = len(transmitted) - 1
    if rows < 1 or len(reflected) != rows + 1 or len(coverage) != rows + 2 * APRON:
        raise ValueError(f"a frame has R+{2 * APRON} coverage lines and R+1 captured lines, with R >= 1")
    if any(len(line) != COVERAGE_LINE_PIXELS for line in coverage):
        raise ValueError(f"a coverage line has {COVERAGE_LINE_PIXELS} pixels")
    if any(len(line) != CAPTURED_LINE_PIXELS for line in transmitted + reflected):
        raise ValueError(f"a captured line has {CAPTURED_LINE_PIXELS} pixels")

    tracker = Tracker(config.fraction_init)
    result = FrameResult([], [], [])
    for r in range(-1, rows):
        fx_t, fy_t, fx_r, fy_r = tracker.fractions
        for c in range(LINE_PIXELS if r >= 0 else 0):
            window = [line[c:c + WINDOW] for line in coverage[r:r + WINDOW]]
            terms = coverage_terms(window, prepared)
            a_t = align(*neighbours(transmitted, r, c), fx_t, fy_t)
            a_r = align(*neighbours(reflected, r, c), fx_r, fy_r)
            markers = (r == 0 and c == 0, c == 0, r == rows - 1 and c == LINE_PIXELS - 1)
            word, d_t, d_r = pixel_result(terms, a_t, a_r, markers, prepared)
            tracker.accumulate(d_t, d_r, terms.gx, terms.gy)
            result.words.append(word)
        result.sums.append(tuple(tracker.sums))
        result.fractions.append(tracker.end_of_line(config.track_step_t, config.track_step_r,
                                                    config.track_threshold))
    return result


# CYCLE LEVEL

@dataclass
class _Expectation:
    sof: bool
    sol: bool
    eof: bool
    row: int
    column: int
    clean: bool  # no line error in the coverage frame up to this pixel
    terms: CoverageTerms  # None for the apron and after a line error


@dataclass
class TableAccess:
    """A TABLE write, placed at the clk edge that would perform its SRAM access.

    Edges are numbered by the cycle that they end. staging, when given, is
    written to STAGE_0 to STAGE_7 just before the access, as one row.
    """
    edge: int
    command: int
    staging: int = None


@dataclass
class StreamTrace:
    res_valid: list
    res_word: list
    pair_error: list  # 1 in the cycle of a captured input that breaks the pairing rule
    line_error: list  # 1 in the cycle of a coverage line error
    blocked: list  # BLOCKED after the checks of that cycle's captured input
    tables_busy: list  # 1 when the edge that ends the cycle lies in the busy interval
    table_refused: list  # 1 at the edge of a refused table access
    fraction_updates: list  # (cycle of the column-511 pixel, new fractions)
    fractions: tuple  # fractions in use after the last cycle
    staging: int = 0  # staging words after the last access, as one row
    kernel_loads: list = field(default_factory=list)  # (cov_sof cycle, row T, row R)

    def status(self):
        """STATUS once the stream has ended."""
        value = STATUS_PAIR_ERROR if any(self.pair_error) else 0
        if any(self.table_refused):
            value |= STATUS_TABLE_REFUSED
        if any(self.line_error):
            value |= STATUS_LINE_ERROR
        if self.blocked and self.blocked[-1]:
            value |= STATUS_BLOCKED
        if self.tables_busy and self.tables_busy[-1]:
            value |= STATUS_TABLES_BUSY
        return value


class Tables:
    """The three table macros as the register port sees them.

    Rows never written read as None, except row FOCUS of each kernel table
    and the boundary table, which the configuration gives.
    """

    def __init__(self, config):
        self.rows = {table: {config.focus: row}
                     for table, row in kernel_table_rows(config.kernel_row_t, config.kernel_row_r).items()}
        self.rows[TABLE_BOUNDARY] = dict(enumerate(config.boundary_rows))
        self.staging = 0

    def access(self, command):
        row, table, write = decode_table_command(command)
        if table not in self.rows:
            return
        if write:
            self.rows[table][row] = self.staging
        else:
            self.staging = self.rows[table].get(row)


PORT_LIMITS = (1, 1, 1, 1, 1023, 1, 1, 1, 1, 1023, 1023)


def cycle_fields(cycle):
    if isinstance(cycle, dict):
        unknown = set(cycle) - set(PORTS)
        if unknown:
            raise ValueError(f"unknown ports {sorted(unknown)}")
        values = tuple(int(cycle.get(name, 0)) for name in PORTS)
    elif len(cycle) == len(PORTS):
        values = tuple(int(value) for value in cycle)
    else:
        raise ValueError(f"a cycle tuple holds {len(PORTS)} fields")
    for name, value, limit in zip(PORTS, values, PORT_LIMITS):
        _check_range(name, value, 0, limit)
    return values


def run_stream(config, cycles, accesses=()):
    """Expected pins and status for the given input cycles and table accesses.

    Index n of every list in the trace is cycle n, so the result of a captured
    pixel driven in cycle t is found at t + L_CAP.
    """
    prepared = _Prepared(config)
    count = len(cycles)
    trace = StreamTrace(*([0] * count for _ in range(7)), [], ())
    expected = {}
    line_blocks = set()
    tables = Tables(config)
    pending = {}
    for access in accesses:
        pending.setdefault(access.edge, []).append(access)

    # coverage side
    in_frame = False
    k = j = 0
    lines = []
    spoiled = False
    busy_until = -1
    last_start = None  # cycle of the last line start, none after reset

    # captured side
    current, previous = [], None
    captured_column = LINE_PIXELS  # no captured line before the first cap_sof
    tracker = Tracker(FRACTION_RESET)

    # After reset BLOCKED is clear, but results still wait for a paired cap_sof.
    synced = False
    blocked = False

    for n, cycle in enumerate(cycles):
        (cov_valid, cov_sof, cov_sol, cov_eof, cov_pixel,
         cap_valid, cap_sof, cap_sol, cap_eof, cap_t, cap_r) = cycle_fields(cycle)

        # TABLE ACCESSES
        # The busy interval starts with the edge that samples cov_sof, so the
        # kernel load wins against an access at the same edge.
        busy = in_frame or bool(cov_valid and cov_sof) or n <= busy_until
        trace.tables_busy[n] = int(busy)
        for access in pending.pop(n, ()):
            if access.staging is not None:
                tables.staging = access.staging
            if busy:
                trace.table_refused[n] = 1
            else:
                tables.access(access.command)
                if decode_table_command(access.command)[1] == TABLE_BOUNDARY:
                    prepared.planes = [unpack_boundary_row(tables.rows[TABLE_BOUNDARY][row])
                                       for row in range(TABLE_ROWS)]

        # LINE START SPACING
        # A cov_sol starts a line only inside a frame. An early start counts
        # as the last start too.
        error = False
        if cov_valid and (cov_sof or (cov_sol and in_frame)):
            error = last_start is not None and n - last_start < LINE_PERIOD
            last_start = n

        # COVERAGE LINE CHECK
        # Every idle cycle of a short line is an error of its own. An error in
        # the cycle of a cov_sof belongs to the frame that it ends.
        starts_line = cov_valid and (cov_sof or cov_sol)
        if in_frame:
            if j + 1 < COVERAGE_LINE_PIXELS:
                error |= not cov_valid or starts_line
            else:
                error |= cov_valid and not starts_line
            spoiled |= error

        # COVERAGE STREAM CONTROL
        if cov_valid and cov_sof:
            in_frame, k, j, lines, spoiled = True, 0, 0, [[cov_pixel]], False
            row_t, row_r = channel_rows({table: tables.rows[table].get(config.focus)
                                         for table in KERNEL_TABLES})
            if row_t is None or row_r is None:
                raise RuntimeError(f"cycle {n}: kernel row {config.focus} was never written")
            prepared.k_t, prepared.k_r = unpack_kernel_row(row_t), unpack_kernel_row(row_r)
            trace.kernel_loads.append((n, row_t, row_r))
        elif in_frame and cov_valid and cov_sol:
            k, j = k + 1, 0
            lines.append([cov_pixel])
        elif in_frame and cov_valid:
            j += 1
            lines[-1].append(cov_pixel)

        if in_frame and cov_valid:
            if cov_eof and j != COVERAGE_LINE_PIXELS - 1:
                error = spoiled = True
            if k >= FIRST_PAIRED and j >= FIRST_PAIRED:
                row, column = k - 2 * APRON, j - 2 * APRON
                terms = None
                if not spoiled and row >= 0 and column >= 0:
                    window = [line[column:j + 1] for line in lines[row:]]
                    terms = coverage_terms(window, prepared)
                expected[n + SKEW] = _Expectation(k == FIRST_PAIRED and j == FIRST_PAIRED, j == FIRST_PAIRED,
                                                  bool(cov_eof), row, column, not spoiled, terms)
            if cov_eof:
                in_frame = False
                busy_until = n + L_COV

        if error:
            trace.line_error[n] = 1
            line_blocks.add(n + SKEW)

        # CAPTURED STREAM CONTROL
        if cap_valid:
            if cap_sof:
                captured_column = -1
                current, previous = [(cap_t, cap_r)], None
                tracker.load(config.fraction_init)
                tracker.clear()
            elif cap_sol:
                # Each line sums only its own pixels, also after a line that never reached column 511.
                captured_column = -1
                current, previous = [(cap_t, cap_r)], current
                tracker.clear()
            else:
                captured_column += 1
                current.append((cap_t, cap_r))

        # PAIRING CHECK AND BLOCK
        # Both are keyed to the captured pixel that carries the window centre,
        # never to cov_sof, because a frame's last results leave after the
        # next frame's cov_sof.
        if n in line_blocks:
            synced, blocked = False, True
        wanted = expected.pop(n, None)
        broken = (wanted is not None) != bool(cap_valid)
        if cap_valid and not broken:
            broken = (bool(cap_sof), bool(cap_sol), bool(cap_eof)) != (wanted.sof, wanted.sol, wanted.eof)
        if broken:
            trace.pair_error[n] = 1
            synced, blocked = False, True
        elif cap_valid and cap_sof and wanted.clean:
            synced, blocked = True, False
        trace.blocked[n] = int(blocked)

        # RESULT AND TRACKER SUMS
        if cap_valid and synced and not broken and wanted.row >= 0 and wanted.column >= 0:
            if wanted.terms is None:
                raise RuntimeError(f"cycle {n}: a valid result from a spoiled coverage frame")
            c = wanted.column
            fx_t, fy_t, fx_r, fy_r = tracker.fractions
            pixels = current[c + 1], current[c], previous[c + 1], previous[c]
            a_t = align(*(p[0] for p in pixels), fx_t, fy_t)
            a_r = align(*(p[1] for p in pixels), fx_r, fy_r)
            markers = (wanted.row == 0 and c == 0, c == 0, wanted.eof)
            word, d_t, d_r = pixel_result(wanted.terms, a_t, a_r, markers, prepared)
            tracker.accumulate(d_t, d_r, wanted.terms.gx, wanted.terms.gy)
            if n + L_CAP < count:
                trace.res_valid[n + L_CAP] = 1
                trace.res_word[n + L_CAP] = word

        if cap_valid and captured_column == LINE_PIXELS - 1:
            fractions = tracker.end_of_line(config.track_step_t, config.track_step_r, config.track_threshold)
            trace.fraction_updates.append((n, fractions))

    if pending:
        raise ValueError(f"table accesses after the last cycle: {sorted(pending)}")
    trace.fractions = tracker.fractions
    trace.staging = tables.staging
    return trace


# STREAM BUILDER

def frame_cycles(frames, lead=4, tail=L_COV + 6, coverage_pauses=None, captured_shifts=None,
                 line_shifts=None):
    """Input cycles for a sequence of frames.

    frames holds (coverage, transmitted, reflected) per frame, in the layout of
    run_frame. Coverage line k of frame f starts LINE_PERIOD cycles after the
    previous line, and the next frame follows the last line directly, so the
    captured stream pauses for PAUSE_LINES line periods between frames. Every
    captured pixel follows its window's last coverage pixel by SKEW cycles.
    coverage_pauses[(f, k)] lists the pixels j that are preceded by one idle
    cycle in both streams, each a line error. captured_shifts[f] moves every
    captured pixel of frame f by that many cycles.

    line_shifts[(f, k)] moves coverage line k of frame f, and everything after
    it in both streams, by that many cycles, so a negative shift makes an
    early line start. A line that then starts before the one ahead of it has
    ended cuts that line short, and the captured pixels paired with the lost
    coverage pixels are left out too.
    """
    coverage_pauses = coverage_pauses or {}
    captured_shifts = captured_shifts or {}
    line_shifts = line_shifts or {}

    # line starts
    starts = {}
    start = lead
    moved = 0
    for f, (coverage, _, _) in enumerate(frames):
        for k in range(len(coverage)):
            moved += line_shifts.get((f, k), 0)
            starts[f, k] = start + moved + k * LINE_PERIOD
        start += len(coverage) * LINE_PERIOD
    cuts = dict(zip(starts, list(starts.values())[1:]))

    schedule = []
    for f, (coverage, transmitted, reflected) in enumerate(frames):
        rows = len(transmitted) - 1
        if len(coverage) != rows + 2 * APRON or len(reflected) != rows + 1:
            raise ValueError(f"a frame has R+{2 * APRON} coverage lines and R+1 captured lines")
        shift = captured_shifts.get(f, 0)
        for k, line in enumerate(coverage):
            pauses = sorted(coverage_pauses.get((f, k), ()))
            if len(pauses) > LINE_PERIOD - COVERAGE_LINE_PIXELS:
                raise ValueError("pauses push a coverage line into the next line period")
            slot = starts[f, k]
            for j, pixel in enumerate(line):
                slot += sum(1 for p in pauses if p == j)
                if slot >= cuts.get((f, k), slot + 1):
                    break
                last = k == len(coverage) - 1 and j == len(line) - 1
                schedule.append((slot, "cov", (k == 0 and j == 0, j == 0, last, pixel)))
                if k >= FIRST_PAIRED and j >= FIRST_PAIRED:
                    m, i = k - FIRST_PAIRED, j - FIRST_PAIRED
                    schedule.append((slot + SKEW + shift, "cap", (m == 0 and i == 0, i == 0, last,
                                                                  transmitted[m][i], reflected[m][i])))
                slot += 1

    if min(slot for slot, _, _ in schedule) < 0:
        raise ValueError("a captured shift moves pixels before the first cycle")
    end = max(slot for slot, _, _ in schedule) + 1 + tail
    cycles = [dict.fromkeys(PORTS, 0) for _ in range(end)]
    for slot, side, values in schedule:
        cycle = cycles[slot]
        if cycle[side + "_valid"]:
            raise ValueError(f"two {side} pixels in cycle {slot}")
        if side == "cov":
            cycle.update(cov_valid=1, cov_sof=int(values[0]), cov_sol=int(values[1]),
                         cov_eof=int(values[2]), cov_pixel=values[3])
        else:
            cycle.update(cap_valid=1, cap_sof=int(values[0]), cap_sol=int(values[1]),
                         cap_eof=int(values[2]), cap_transmitted=values[3], cap_reflected=values[4])
    return cycles


def stimulus_word(cycle):
    (cov_valid, cov_sof, cov_sol, cov_eof, cov_pixel,
     cap_valid, cap_sof, cap_sol, cap_eof, cap_t, cap_r) = cycle_fields(cycle)
    return (cov_valid << 37 | cov_sof << 36 | cov_sol << 35 | cov_eof << 34 | cov_pixel << 24
            | cap_valid << 23 | cap_sof << 22 | cap_sol << 21 | cap_eof << 20 | cap_t << 10 | cap_r)
