// Unit bench for the reference renderer, checked against the kernel, gain and clip formulas.
module ddc_reference_renderer_tb #(
  parameter int KERNEL_SIZE = 9
);

  localparam int LATENCY = 6;  // window valid at edge 2, REF registered at edge 8
  localparam int RADIUS = KERNEL_SIZE / 2;
  localparam int TAPS = KERNEL_SIZE * KERNEL_SIZE;
  localparam int GROUPS = 15;

  // group of each tap by (max, min) of its distances from the centre
  localparam int GROUP_OF [5][5] = '{
    '{0,  -1, -1, -1, -1},
    '{1,   2, -1, -1, -1},
    '{3,   4,  5, -1, -1},
    '{6,   7,  8,  9, -1},
    '{10, 11, 12, 13, 14}
  };

  // DUT

  logic         clk;
  logic         reset_n;
  logic         scan_en;
  logic         window_valid;
  logic [809:0] window;
  logic [359:0] coefficients;
  logic [11:0]  gain_t;
  logic [11:0]  gain_r;
  logic [10:0]  offset_t;
  logic [10:0]  offset_r;
  logic         reference_valid;
  logic [9:0]   reference_t;
  logic [9:0]   reference_r;

  ddc_reference_renderer #(
    .KERNEL_SIZE (KERNEL_SIZE)
  ) dut (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .window_valid    (window_valid),
    .window          (window),
    .coefficients    (coefficients),
    .gain_t          (gain_t),
    .gain_r          (gain_r),
    .offset_t        (offset_t),
    .offset_r        (offset_r),
    .reference_valid (reference_valid),
    .reference_t     (reference_t),
    .reference_r     (reference_r)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // REFERENCE FORMULAS

  function automatic int tap_group(input int i, input int j);
    int row_distance;
    int column_distance;
    row_distance = (i < 0) ? -i : i;
    column_distance = (j < 0) ? -j : j;
    if (row_distance >= column_distance) begin
      return GROUP_OF[row_distance][column_distance];
    end
    return GROUP_OF[column_distance][row_distance];
  endfunction

  function automatic logic [9:0] expected_reference(
    input logic [809:0] pixels,
    input logic [179:0] kernel,
    input logic [11:0]  gain,
    input logic [10:0]  offset
  );
    longint group_sum [GROUPS];
    longint kernel_sum;
    longint scaled;
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = 0;
    end
    for (int i = -RADIUS; i <= RADIUS; i++) begin
      for (int j = -RADIUS; j <= RADIUS; j++) begin
        int g;
        g = tap_group(i, j);
        group_sum[g] += longint'(pixels[((i + RADIUS) * KERNEL_SIZE + j + RADIUS) * 10 +: 10]);
      end
    end
    kernel_sum = 0;
    for (int g = 0; g < GROUPS; g++) begin
      kernel_sum += longint'($signed(kernel[12 * g +: 12])) * group_sum[g];
    end
    scaled = (kernel_sum * longint'(gain) + longint'($signed(offset)) * (64'sd1 <<< 21) + (64'sd1 <<< 20)) >>> 21;
    if (scaled < 0) begin
      return 10'd0;
    end
    if (scaled > 1023) begin
      return 10'd1023;
    end
    return 10'(scaled);
  endfunction

  // SCOREBOARD

  typedef struct packed {
    logic       valid;
    logic [9:0] reference_t;
    logic [9:0] reference_r;
  } expectation_t;

  expectation_t history [$];
  int checked;
  int mismatches;
  int clipped;

  // Outputs seen at a falling edge belong to the pixel driven LATENCY falling edges before.
  task automatic check_outputs();
    expectation_t expected;
    if (history.size() == LATENCY) begin
      expected = history.pop_front();
      if (reference_valid !== expected.valid) begin
        mismatches++;
        $error("reference_valid %b, expected %b", reference_valid, expected.valid);
      end else if (expected.valid) begin
        checked++;
        if (expected.reference_t inside {10'd0, 10'd1023}) begin
          clipped++;
        end
        if (reference_t !== expected.reference_t || reference_r !== expected.reference_r) begin
          mismatches++;
          $error("reference %0d %0d, expected %0d %0d", reference_t, reference_r,
                 expected.reference_t, expected.reference_r);
        end
      end
    end
  endtask

  // STIMULUS

  typedef enum int {
    PIXELS_RANDOM,
    PIXELS_ZERO,
    PIXELS_FULL,
    PIXELS_EXTREME,
    PIXELS_SINGLE
  } pixel_style_t;

  function automatic logic [809:0] make_window(input pixel_style_t style);
    logic [809:0] pixels;
    int hot;
    hot = $urandom_range(TAPS - 1);
    for (int tap = 0; tap < TAPS; tap++) begin
      case (style)
        PIXELS_RANDOM:  pixels[tap * 10 +: 10] = 10'($urandom_range(1023));
        PIXELS_ZERO:    pixels[tap * 10 +: 10] = 10'd0;
        PIXELS_FULL:    pixels[tap * 10 +: 10] = 10'd1023;
        PIXELS_EXTREME: pixels[tap * 10 +: 10] = $urandom_range(1) == 1 ? 10'd1023 : 10'd0;
        default:        pixels[tap * 10 +: 10] = (tap == hot) ? 10'd1023 : 10'd0;
      endcase
    end
    return pixels;
  endfunction

  task automatic step(input logic valid, input logic [809:0] pixels);
    expectation_t expected;
    @(negedge clk);
    check_outputs();
    window_valid = valid;
    window = valid ? pixels : 'x;
    expected.valid = valid;
    expected.reference_t = expected_reference(pixels, coefficients[179:0], gain_t, offset_t);
    expected.reference_r = expected_reference(pixels, coefficients[359:180], gain_r, offset_r);
    history.push_back(expected);
  endtask

  // Configuration only changes while the pipeline is empty.
  task automatic drain();
    repeat (LATENCY + 2) begin
      step(1'b0, '0);
    end
  endtask

  task automatic run(input int pixels, input pixel_style_t style);
    for (int n = 0; n < pixels; n++) begin
      step(1'b1, make_window(style));
      if ($urandom_range(9) == 0) begin
        step(1'b0, '0);
      end
    end
    drain();
  endtask

  typedef enum int {
    KERNEL_UNIT,
    KERNEL_RANDOM,
    KERNEL_SMALL_POSITIVE,
    KERNEL_SMALL_NEGATIVE,
    KERNEL_MINIMUM,
    KERNEL_MAXIMUM,
    KERNEL_EXTREME,
    KERNEL_ONE_GROUP
  } kernel_style_t;

  typedef struct {
    kernel_style_t kernel;
    int            gain_low;
    int            gain_high;
    int            offset_low;
    int            offset_high;
    bit            extremes;  // gains and offsets take one of their two end values
    pixel_style_t  pixels;
    int            count;
    int            repeats;
  } phase_t;

  function automatic logic [11:0] pick_coefficient(input kernel_style_t kernel);
    case (kernel)
      KERNEL_MINIMUM:        return 12'h800;
      KERNEL_MAXIMUM:        return 12'h7ff;
      KERNEL_SMALL_POSITIVE: return 12'($urandom_range(600));
      KERNEL_SMALL_NEGATIVE: return 12'(-$urandom_range(40));
      KERNEL_EXTREME:        return ($urandom_range(1) == 1) ? 12'h7ff : 12'h800;
      default:               return 12'($urandom);
    endcase
  endfunction

  localparam int GROUP_TAPS [GROUPS] = '{1, 4, 4, 4, 8, 4, 4, 8, 8, 4, 4, 8, 8, 8, 4};

  // Small outer taps and a centre that brings the kernel to unit gain.
  task automatic set_unit_kernel();
    for (int channel = 0; channel < 2; channel++) begin
      int outer_weight;
      outer_weight = 0;
      for (int g = 1; g < GROUPS; g++) begin
        int value;
        value = $urandom_range(40) - 10;
        coefficients[180 * channel + 12 * g +: 12] = 12'(value);
        outer_weight += GROUP_TAPS[g] * value;
      end
      coefficients[180 * channel +: 12] = 12'(2048 - outer_weight);
    end
  endtask

  // One group alone in each channel, a different one in each, with a
  // coefficient as large as the group's taps allow without clipping at unit
  // gain, and the offset that keeps its sign in range. The groups step
  // through all fifteen over successive calls.
  int next_group = 0;

  task automatic set_one_group_kernel();
    coefficients = '0;
    for (int channel = 0; channel < 2; channel++) begin
      int g;
      int largest;
      g = (next_group + 7 * channel) % GROUPS;
      largest = 2047 / GROUP_TAPS[g];
      coefficients[180 * channel + 12 * g +: 12] = 12'(next_group % 2 == channel ? largest : -largest);
    end
    gain_t = 12'd1024;
    gain_r = 12'd1024;
    offset_t = (next_group % 2 == 0) ? 11'd0 : 11'd1023;
    offset_r = (next_group % 2 == 1) ? 11'd0 : 11'd1023;
    next_group = (next_group + 1) % GROUPS;
  endtask

  function automatic int pick(input int low, input int high, input bit extremes);
    if (extremes) begin
      return ($urandom_range(1) == 1) ? high : low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  task automatic configure(input phase_t phase);
    if (phase.kernel == KERNEL_UNIT) begin
      set_unit_kernel();
    end else if (phase.kernel == KERNEL_ONE_GROUP) begin
      set_one_group_kernel();
      return;
    end else begin
      for (int g = 0; g < 2 * GROUPS; g++) begin
        coefficients[12 * g +: 12] = pick_coefficient(phase.kernel);
      end
    end
    gain_t = 12'(pick(phase.gain_low, phase.gain_high, phase.extremes));
    gain_r = 12'(pick(phase.gain_low, phase.gain_high, phase.extremes));
    offset_t = 11'(pick(phase.offset_low, phase.offset_high, phase.extremes));
    offset_r = 11'(pick(phase.offset_low, phase.offset_high, phase.extremes));
  endtask

  phase_t phases [$];

  initial begin
    // unit-gain kernels, mostly unclipped
    phases.push_back('{KERNEL_UNIT, 1024, 1024, 0, 0, 1'b0, PIXELS_RANDOM, 300, 1});
    phases.push_back('{KERNEL_UNIT, 0, 2047, -64, 64, 1'b0, PIXELS_RANDOM, 100, 6});
    // full-range coefficients under small gains
    phases.push_back('{KERNEL_RANDOM, 1, 16, 400, 600, 1'b0, PIXELS_RANDOM, 100, 6});
    // one tap at a time
    phases.push_back('{KERNEL_SMALL_POSITIVE, 4095, 4095, 64, 64, 1'b0, PIXELS_SINGLE, 200, 1});
    phases.push_back('{KERNEL_SMALL_NEGATIVE, 4095, 4095, 960, 960, 1'b0, PIXELS_SINGLE, 200, 1});
    // each group alone, both signs, offsets of 0 and 1023 keep most references unclipped
    phases.push_back('{KERNEL_ONE_GROUP, 1024, 1024, 0, 0, 1'b0, PIXELS_RANDOM, 40, 60});
    // the largest kernel sums, +169,620,561 and -169,703,424, at a gain of 12
    phases.push_back('{KERNEL_MAXIMUM, 12, 12, 0, 0, 1'b0, PIXELS_FULL, 10, 1});
    phases.push_back('{KERNEL_MINIMUM, 12, 12, 1023, 1023, 1'b0, PIXELS_FULL, 10, 1});
    // coefficients at -2048 and 2047, gains at 0 and 4095, offsets at -1024 and 1023
    phases.push_back('{KERNEL_MINIMUM, 4095, 4095, -1024, -1024, 1'b0, PIXELS_FULL, 20, 1});
    phases.push_back('{KERNEL_MINIMUM, 4095, 4095, -1024, -1024, 1'b0, PIXELS_ZERO, 20, 1});
    phases.push_back('{KERNEL_MINIMUM, 4095, 4095, 1023, 1023, 1'b0, PIXELS_ZERO, 20, 1});
    phases.push_back('{KERNEL_MINIMUM, 4095, 4095, 1023, 1023, 1'b0, PIXELS_EXTREME, 40, 1});
    phases.push_back('{KERNEL_MAXIMUM, 4095, 4095, 1023, 1023, 1'b0, PIXELS_FULL, 20, 1});
    phases.push_back('{KERNEL_MAXIMUM, 4095, 4095, -1024, -1024, 1'b0, PIXELS_ZERO, 20, 1});
    phases.push_back('{KERNEL_MAXIMUM, 4095, 4095, -1024, -1024, 1'b0, PIXELS_EXTREME, 40, 1});
    phases.push_back('{KERNEL_MAXIMUM, 0, 0, -1024, -1024, 1'b0, PIXELS_FULL, 20, 1});
    phases.push_back('{KERNEL_MAXIMUM, 0, 0, 700, 700, 1'b0, PIXELS_FULL, 20, 1});
    phases.push_back('{KERNEL_EXTREME, 0, 4095, -1024, 1023, 1'b1, PIXELS_EXTREME, 40, 8});
    phases.push_back('{KERNEL_EXTREME, 0, 4095, -1024, 1023, 1'b1, PIXELS_FULL, 10, 8});
    // everything random
    phases.push_back('{KERNEL_RANDOM, 0, 4095, -1024, 1023, 1'b0, PIXELS_RANDOM, 60, 5});

    reset_n = 1'b0;
    scan_en = 1'b0;
    window_valid = 1'b0;
    window = '0;
    set_unit_kernel();
    gain_t = 12'd1024;
    gain_r = 12'd1024;
    offset_t = 11'd0;
    offset_r = 11'd0;
    checked = 0;
    mismatches = 0;
    clipped = 0;

    drain();
    reset_n = 1'b1;

    foreach (phases[n]) begin
      for (int r = 0; r < phases[n].repeats; r++) begin
        configure(phases[n]);
        run(phases[n].count, phases[n].pixels);
      end
    end

    if (checked < 2000 || clipped == checked) begin
      mismatches++;
      $error("too few pixels checked: %0d, %0d clipped", checked, clipped);
    end
    $display("checked %0d pixels (%0d clipped), %0d mismatches", checked, clipped, mismatches);
    if (mismatches != 0) begin
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
