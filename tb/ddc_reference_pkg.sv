`ifndef DDC_KERNEL_SIZE
`define DDC_KERNEL_SIZE 9
`endif

package ddc_reference_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // KERNEL SIZE
  // 9 for ddc_slice and 7 for ddc_slice_7x7, set by a define in the level's
  // design file, since the bench overrides no parameter
  localparam int KERNEL_SIZE = `DDC_KERNEL_SIZE;

  // LATENCY
  // Fixed at the first placed timing. Every other count of cycles in the
  // bench is derived from these two.
  localparam int LATENCY_COVERAGE = 11;  // L_cov
  localparam int LATENCY_CAPTURED = 7;   // L_cap
  localparam int SKEW             = LATENCY_COVERAGE - LATENCY_CAPTURED;  // D

  // STREAM GEOMETRY
  localparam int APRON          = KERNEL_SIZE / 2;             // coverage apron, pixels each side
  localparam int WINDOW         = 2 * APRON + 1;
  localparam int CAPTURED_WIDTH = 512;                         // result columns 0 to 511
  localparam int CAPTURED_LINE  = CAPTURED_WIDTH + 1;          // captured columns -1 to 511
  localparam int COVERAGE_WIDTH = CAPTURED_WIDTH + 2 * APRON;  // coverage columns -APRON to 511 + APRON
  localparam int LINE_PERIOD    = 528;
  localparam int APRON_LINES    = 2 * APRON;   // coverage lines and pixels ahead of captured row and column 0
  localparam int PAIRED_FROM    = APRON_LINES - 1;  // first paired coverage line and pixel
  localparam int PAUSE_LINES    = PAIRED_FROM;      // shortest captured pause between frames, in line periods
  localparam int GROUPS         = APRON * (APRON + 1) / 2 + APRON + 1;
  localparam int KERNEL_BITS    = 12 * GROUPS;

  // One kernel table a channel at 9x9, one table with both channels in a row
  // at 7x7 (transmitted in bits 119:0, reflected above).
  localparam int KERNEL_TABLES  = (KERNEL_SIZE == 9) ? 2 : 1;
  localparam int SPARE_BITS     = 256 - KERNEL_BITS * ((KERNEL_TABLES == 2) ? 1 : 2);

  typedef int window_t[WINDOW][WINDOW];  // C(r+i, c+j) at [i+APRON][j+APRON]

  // BENCH ERRORS
  int unsigned error_count = 0;

  function automatic void report_error(string text);
    error_count++;
    $display("MISMATCH %s", text);
    $error("%s", text);
  endfunction

  // RENDERER
  function automatic int group_index(int i, int j);
    int major, minor;
    major = (i < 0) ? -i : i;
    minor = (j < 0) ? -j : j;
    if (minor > major) begin
      int swap = major;
      major = minor;
      minor = swap;
    end
    return major * (major + 1) / 2 + minor;
  endfunction

  function automatic int group_taps(int group);
    int count;
    count = 0;
    for (int i = -APRON; i <= APRON; i++)
      for (int j = -APRON; j <= APRON; j++)
        if (group_index(i, j) == group) count++;
    return count;
  endfunction

  // one kernel row of either channel's table
  function automatic int kernel_coefficient(logic [255:0] kernel, int group);
    logic [11:0] field;
    field = kernel[12 * group +: 12];
    return int'($signed(field));
  endfunction

  function automatic logic [255:0] kernel_word(int coefficient[GROUPS], logic [255 - KERNEL_BITS:0] spare = '0);
    logic [255:0] word;
    word = '0;
    for (int g = 0; g < GROUPS; g++) word[12 * g +: 12] = 12'(coefficient[g]);
    word[255:KERNEL_BITS] = spare;
    return word;
  endfunction

  // Row of kernel table table_index from each channel's word. At 7x7 the
  // spare bits of the row come from the reflected word.
  function automatic logic [255:0] kernel_table_row(logic [255:0] kernel_t, logic [255:0] kernel_r,
                                                    int table_index);
    if (KERNEL_TABLES == 2) return (table_index == 0) ? kernel_t : kernel_r;
    return {kernel_r[KERNEL_BITS +: SPARE_BITS], kernel_r[KERNEL_BITS - 1:0], kernel_t[KERNEL_BITS - 1:0]};
  endfunction

  // channel 0 is transmitted, 1 is reflected
  function automatic logic [255:0] channel_kernel(logic [255:0] row, int channel);
    if (KERNEL_TABLES == 2) return row;
    return row >> (KERNEL_BITS * channel);
  endfunction

  function automatic longint kernel_sum(window_t window, logic [255:0] kernel);
    longint group_sum[GROUPS];
    longint total;
    foreach (group_sum[g]) group_sum[g] = 0;
    for (int i = -APRON; i <= APRON; i++)
      for (int j = -APRON; j <= APRON; j++) begin
        int group = group_index(i, j);
        group_sum[group] += window[i + APRON][j + APRON];
      end
    total = 0;
    for (int g = 0; g < GROUPS; g++) total += longint'(kernel_coefficient(kernel, g)) * group_sum[g];
    return total;
  endfunction

  function automatic int scale_and_clip(longint sum, int gain, int offset);
    longint scaled;
    scaled = sum * gain + (longint'(offset) <<< 21) + (longint'(1) <<< 20);
    scaled = scaled >>> 21;
    if (scaled < 0) return 0;
    if (scaled > 1023) return 1023;
    return int'(scaled);
  endfunction

  // ALIGNER
  function automatic int aligned_pixel(int here, int left, int above, int above_left,
                                       int fraction_x, int fraction_y);
    int row_step, above_step;
    row_step   = (32 - fraction_x) * here + fraction_x * left;
    above_step = (32 - fraction_x) * above + fraction_x * above_left;
    return ((32 - fraction_y) * row_step + fraction_y * above_step + 512) >>> 10;
  endfunction

  // CLASSIFIER
  function automatic void sobel(window_t window, output int gradient_x, output int gradient_y);
    localparam int C = APRON;
    gradient_x = (window[C - 1][C + 1] + 2 * window[C][C + 1] + window[C + 1][C + 1])
               - (window[C - 1][C - 1] + 2 * window[C][C - 1] + window[C + 1][C - 1]);
    gradient_y = (window[C + 1][C - 1] + 2 * window[C + 1][C] + window[C + 1][C + 1])
               - (window[C - 1][C - 1] + 2 * window[C - 1][C] + window[C - 1][C + 1]);
  endfunction

  function automatic int magnitude_level(int gradient_x, int gradient_y, int threshold[7]);
    int magnitude, level;
    magnitude = (gradient_x < 0 ? -gradient_x : gradient_x)
              + (gradient_y < 0 ? -gradient_y : gradient_y);
    level = 0;
    foreach (threshold[t])
      if (magnitude >= threshold[t]) level++;
    return level;
  endfunction

  function automatic int context_index(int gradient_x, int gradient_y, int threshold[7]);
    int octant, absolute_x, absolute_y;
    absolute_x = gradient_x < 0 ? -gradient_x : gradient_x;
    absolute_y = gradient_y < 0 ? -gradient_y : gradient_y;
    octant = (gradient_x < 0 ? 4 : 0) + (gradient_y < 0 ? 2 : 0) + (absolute_y > absolute_x ? 1 : 0);
    return magnitude_level(gradient_x, gradient_y, threshold) * 8 + octant;
  endfunction

  function automatic logic [31:0] half_plane(int a, int b, int c);
    return {16'(c), 8'(b), 8'(a)};
  endfunction

  function automatic bit is_defect(logic [255:0] row, int residual_t, int residual_r);
    int a, b, c;
    for (int h = 0; h < 8; h++) begin
      a = int'($signed(row[32 * h +: 8]));
      b = int'($signed(row[32 * h + 8 +: 8]));
      c = int'($signed(row[32 * h + 16 +: 16]));
      if (a * residual_t + b * residual_r + c < 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // TRACKER
  function automatic int clip_fraction(int value);
    return value < 0 ? 0 : (value > 31 ? 31 : value);
  endfunction

  // step is signed, -8 to 7
  function automatic int tracked_fraction(int fraction, longint sum, int step, longint threshold);
    if (sum > threshold) return clip_fraction(fraction + step);
    if (sum < -threshold) return clip_fraction(fraction - step);
    return fraction;
  endfunction

  // RESULT WORD
  function automatic logic [71:0] result_word(bit sof, bit sol, bit eof, bit defect, int context_value,
                                              int residual_t, int residual_r, int reference_t,
                                              int reference_r, int aligned_t, int aligned_r);
    return {sof, sol, eof, defect, 6'(context_value), 11'(residual_t), 11'(residual_r),
            10'(reference_t), 10'(reference_r), 10'(aligned_t), 10'(aligned_r)};
  endfunction

  function automatic string differing_fields(logic [71:0] got, logic [71:0] expected);
    string names[11] = '{"sof", "sol", "eof", "defect", "context", "D_T", "D_R", "REF_T", "REF_R", "A_T", "A_R"};
    int    low[11]   = '{71, 70, 69, 68, 62, 51, 40, 30, 20, 10, 0};
    int    width[11] = '{1, 1, 1, 1, 6, 11, 11, 10, 10, 10, 10};
    string text;
    text = "";
    for (int f = 0; f < 11; f++)
      if ((got >> low[f]) % (72'd1 << width[f]) !== (expected >> low[f]) % (72'd1 << width[f]))
        text = {text, " ", names[f]};
    return text;
  endfunction

  function automatic string describe_word(logic [71:0] word);
    string markers;
    markers = $sformatf("sof=%0b sol=%0b eof=%0b defect=%0b context=%0d", word[71], word[70], word[69],
                        word[68], word[67:62]);
    return $sformatf("%s D_T=%0d D_R=%0d REF_T=%0d REF_R=%0d A_T=%0d A_R=%0d", markers,
                     $signed(word[61:51]), $signed(word[50:40]), word[39:30], word[29:20], word[19:10],
                     word[9:0]);
  endfunction

endpackage
