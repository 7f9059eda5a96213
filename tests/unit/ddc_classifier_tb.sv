// Unit bench for the classifier, checked against the Sobel, context and half-plane formulas.
module ddc_classifier_tb;

  localparam int LATE = 6;      // edge 8 inputs follow the window by six edges
  localparam int RADIUS = 4;    // window taps from -4 to 4
  localparam int SIZE = 2 * RADIUS + 1;
  localparam logic [1:0] SELECT_BOUNDARY = 2'd2;

  // DUT

  logic               clk;
  logic               reset_n;
  logic               scan_en;
  logic               window_valid;
  logic [809:0]       window;
  logic [90:0]        magnitude_thresholds;
  logic               result_valid_s8;
  logic [9:0]         reference_t;
  logic [9:0]         reference_r;
  logic [9:0]         aligned_t;
  logic [9:0]         aligned_r;
  logic               table_request;
  logic [1:0]         table_select;
  logic               table_write;
  logic [5:0]         table_row;
  logic [255:0]       table_write_data;
  logic [255:0]       boundary_read_data;
  logic [5:0]         context_s10;
  logic               defect_s10;
  logic signed [10:0] residual_t_s10;
  logic signed [10:0] residual_r_s10;
  logic signed [10:0] residual_t_s9;
  logic signed [10:0] residual_r_s9;
  logic signed [12:0] gradient_x_s9;
  logic signed [12:0] gradient_y_s9;

  ddc_classifier dut (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .window_valid         (window_valid),
    .window               (window),
    .magnitude_thresholds (magnitude_thresholds),
    .result_valid_s8      (result_valid_s8),
    .reference_t          (reference_t),
    .reference_r          (reference_r),
    .aligned_t            (aligned_t),
    .aligned_r            (aligned_r),
    .table_request        (table_request),
    .table_select         (table_select),
    .table_write          (table_write),
    .table_row            (table_row),
    .table_write_data     (table_write_data),
    .boundary_read_data   (boundary_read_data),
    .context_s10          (context_s10),
    .defect_s10           (defect_s10),
    .residual_t_s10       (residual_t_s10),
    .residual_r_s10       (residual_r_s10),
    .residual_t_s9        (residual_t_s9),
    .residual_r_s9        (residual_r_s9),
    .gradient_x_s9        (gradient_x_s9),
    .gradient_y_s9        (gradient_y_s9)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // REFERENCE FORMULAS

  logic [255:0] boundary_table [64];

  typedef struct packed {
    logic              valid;
    logic signed [12:0] gradient_x;
    logic signed [12:0] gradient_y;
    logic [5:0]         context_value;
    logic               defect;
    logic signed [10:0] residual_t;
    logic signed [10:0] residual_r;
  } expectation_t;

  typedef struct packed {
    logic       valid;
    logic [9:0] aligned_t;
    logic [9:0] aligned_r;
    logic [9:0] reference_t;
    logic [9:0] reference_r;
  } late_input_t;

  function automatic int tap(input logic [809:0] pixels, input int i, input int j);
    return int'(pixels[((i + RADIUS) * SIZE + j + RADIUS) * 10 +: 10]);
  endfunction

  function automatic expectation_t expected_result(
    input logic [809:0] pixels,
    input logic [90:0]  thresholds,
    input late_input_t  late
  );
    expectation_t result;
    int gx;
    int gy;
    int magnitude;
    int level;
    int octant;
    int d_t;
    int d_r;
    logic [255:0] row;
    gx = (tap(pixels, -1, 1) + 2 * tap(pixels, 0, 1) + tap(pixels, 1, 1))
       - (tap(pixels, -1, -1) + 2 * tap(pixels, 0, -1) + tap(pixels, 1, -1));
    gy = (tap(pixels, 1, -1) + 2 * tap(pixels, 1, 0) + tap(pixels, 1, 1))
       - (tap(pixels, -1, -1) + 2 * tap(pixels, -1, 0) + tap(pixels, -1, 1));
    magnitude = ((gx < 0) ? -gx : gx) + ((gy < 0) ? -gy : gy);
    level = 0;
    for (int n = 0; n < 7; n++) begin
      if (magnitude >= int'(thresholds[13 * n +: 13])) begin
        level++;
      end
    end
    octant = ((gx < 0) ? 4 : 0) + ((gy < 0) ? 2 : 0) + ((((gy < 0) ? -gy : gy) > ((gx < 0) ? -gx : gx)) ? 1 : 0);
    d_t = int'(late.aligned_t) - int'(late.reference_t);
    d_r = int'(late.aligned_r) - int'(late.reference_r);
    result.valid = 1'b1;
    result.gradient_x = 13'(gx);
    result.gradient_y = 13'(gy);
    result.context_value = 6'(level * 8 + octant);
    result.residual_t = 11'(d_t);
    result.residual_r = 11'(d_r);
    result.defect = 1'b0;
    row = boundary_table[level * 8 + octant];
    for (int h = 0; h < 8; h++) begin
      int a;
      int b;
      int c;
      a = int'($signed(row[32 * h +: 8]));
      b = int'($signed(row[32 * h + 8 +: 8]));
      c = int'($signed(row[32 * h + 16 +: 16]));
      if (a * d_t + b * d_r + c < 0) begin
        result.defect = 1'b1;
      end
    end
    return result;
  endfunction

  // SCOREBOARD

  expectation_t history [$];
  late_input_t  late_line [$];
  int checked;
  int defects;
  int mismatches;
  logic [63:0] contexts_seen;

  // Edge 9 outputs belong to the window driven seven falling edges before, and
  // edge 10 outputs to the one driven eight before.
  task automatic check_outputs();
    expectation_t edge9;
    expectation_t edge10;
    if (history.size() == LATE + 2) begin
      edge9 = history[1];
      edge10 = history.pop_front();
      if (edge9.valid) begin
        if (gradient_x_s9 !== edge9.gradient_x || gradient_y_s9 !== edge9.gradient_y
            || residual_t_s9 !== edge9.residual_t || residual_r_s9 !== edge9.residual_r) begin
          mismatches++;
          $error("edge 9: gradient %0d %0d residual %0d %0d, expected %0d %0d and %0d %0d",
                 gradient_x_s9, gradient_y_s9, residual_t_s9, residual_r_s9,
                 edge9.gradient_x, edge9.gradient_y, edge9.residual_t, edge9.residual_r);
        end
      end
      if (edge10.valid) begin
        checked++;
        if (edge10.defect) begin
          defects++;
        end
        contexts_seen[edge10.context_value] = 1'b1;
        if (context_s10 !== edge10.context_value || defect_s10 !== edge10.defect
            || residual_t_s10 !== edge10.residual_t || residual_r_s10 !== edge10.residual_r) begin
          mismatches++;
          $error("edge 10: context %0d defect %b residual %0d %0d, expected %0d %b and %0d %0d",
                 context_s10, defect_s10, residual_t_s10, residual_r_s10,
                 edge10.context_value, edge10.defect, edge10.residual_t, edge10.residual_r);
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
    PIXELS_NEIGHBOUR,
    PIXELS_EDGE
  } pixel_style_t;

  typedef enum int {
    RESIDUALS_RANDOM,
    RESIDUALS_EXTREME,
    RESIDUALS_SMALL
  } residual_style_t;

  function automatic logic [809:0] make_window(input pixel_style_t style);
    logic [809:0] pixels;
    int           neighbour;
    int           second_neighbour;
    int           value;
    int           direction;
    neighbour = $urandom_range(7);
    second_neighbour = $urandom_range(7);
    value = 98 + 2 * $urandom_range(3) + 100 * $urandom_range(5);
    direction = $urandom_range(3);
    for (int i = -RADIUS; i <= RADIUS; i++) begin
      for (int j = -RADIUS; j <= RADIUS; j++) begin
        logic [9:0] pixel;
        case (style)
          PIXELS_RANDOM:  pixel = 10'($urandom_range(1023));
          PIXELS_ZERO:    pixel = 10'd0;
          PIXELS_FULL:    pixel = 10'd1023;
          PIXELS_EXTREME: pixel = ($urandom_range(1) == 1) ? 10'd1023 : 10'd0;
          PIXELS_NEIGHBOUR: begin
            // one or two of the eight neighbours of the centre, others dark
            int k;
            k = (i + 1) * 3 + (j + 1);
            k = (k > 4) ? k - 1 : k;
            pixel = (i >= -1 && i <= 1 && j >= -1 && j <= 1 && !(i == 0 && j == 0)
                     && (k == neighbour || k == second_neighbour)) ? 10'(value) : 10'd0;
          end
          default: begin
            // a step edge in one of four directions
            case (direction)
              0:       pixel = (j > 0) ? 10'd1023 : 10'd0;
              1:       pixel = (j < 0) ? 10'd1023 : 10'd0;
              2:       pixel = (i > 0) ? 10'(value) : 10'd0;
              default: pixel = (i + j > 0) ? 10'(value) : 10'd0;
            endcase
          end
        endcase
        pixels[((i + RADIUS) * SIZE + j + RADIUS) * 10 +: 10] = pixel;
      end
    end
    return pixels;
  endfunction

  function automatic late_input_t make_late(input residual_style_t style);
    late_input_t late;
    late.valid = 1'b1;
    case (style)
      RESIDUALS_EXTREME: begin
        late.aligned_t = ($urandom_range(1) == 1) ? 10'd1023 : 10'd0;
        late.aligned_r = ($urandom_range(1) == 1) ? 10'd1023 : 10'd0;
        late.reference_t = ($urandom_range(1) == 1) ? 10'd1023 : 10'd0;
        late.reference_r = ($urandom_range(1) == 1) ? 10'd1023 : 10'd0;
      end
      RESIDUALS_SMALL: begin
        late.reference_t = 10'($urandom_range(1013, 10));
        late.reference_r = 10'($urandom_range(1013, 10));
        late.aligned_t = 10'(int'(late.reference_t) + $urandom_range(6) - 3);
        late.aligned_r = 10'(int'(late.reference_r) + $urandom_range(6) - 3);
      end
      default: begin
        late.aligned_t = 10'($urandom_range(1023));
        late.aligned_r = 10'($urandom_range(1023));
        late.reference_t = 10'($urandom_range(1023));
        late.reference_r = 10'($urandom_range(1023));
      end
    endcase
    return late;
  endfunction

  // One falling edge: check, then drive the window and the edge 8 inputs that
  // belong to the window driven LATE edges before.
  task automatic step(input logic valid, input pixel_style_t pixel_style, input residual_style_t residual_style);
    logic [809:0] pixels;
    late_input_t  late;
    late_input_t  now_late;
    expectation_t expected;
    @(negedge clk);
    check_outputs();

    pixels = make_window(pixel_style);
    late = make_late(residual_style);
    late.valid = valid;
    window_valid = valid;
    window = valid ? pixels : 'x;
    late_line.push_back(late);
    expected = valid ? expected_result(pixels, magnitude_thresholds, late) : '0;
    history.push_back(expected);

    now_late = '0;
    if (late_line.size() > LATE) begin
      now_late = late_line.pop_front();
    end
    result_valid_s8 = now_late.valid;
    aligned_t = now_late.valid ? now_late.aligned_t : 'x;
    aligned_r = now_late.valid ? now_late.aligned_r : 'x;
    reference_t = now_late.valid ? now_late.reference_t : 'x;
    reference_r = now_late.valid ? now_late.reference_r : 'x;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step(1'b0, PIXELS_ZERO, RESIDUALS_RANDOM);
    end
  endtask

  // TABLE BUS

  // A request is driven for one cycle; read data follows the edge that samples it.
  task automatic table_access(input logic [1:0] select, input logic write, input int row, input logic [255:0] data);
    logic boundary;
    boundary = select == SELECT_BOUNDARY;
    step(1'b0, PIXELS_ZERO, RESIDUALS_RANDOM);
    table_request = 1'b1;
    table_select = select;
    table_write = write;
    table_row = 6'(row);
    table_write_data = data;
    step(1'b0, PIXELS_ZERO, RESIDUALS_RANDOM);
    table_request = 1'b0;
    table_select = 2'bx;
    table_write = 1'bx;
    table_row = 'x;
    table_write_data = 'x;
    if (boundary && !write && boundary_read_data !== boundary_table[row]) begin
      mismatches++;
      $error("table read of row %0d returned %h", row, boundary_read_data);
    end
  endtask

  function automatic logic [31:0] make_half_plane(input int style);
    logic [7:0]  a;
    logic [7:0]  b;
    logic [15:0] c;
    case (style)
      0: begin
        a = 8'd0;
        b = 8'd0;
        c = 16'd0;
      end
      1: begin
        a = 8'($urandom_range(8) - 4);
        b = 8'($urandom_range(8) - 4);
        c = 16'($urandom_range(32767, 8200));
      end
      2: begin
        a = 8'($urandom);
        b = 8'($urandom);
        c = 16'($urandom);
      end
      3: begin
        a = ($urandom_range(1) == 1) ? 8'h7f : 8'h80;
        b = ($urandom_range(1) == 1) ? 8'h7f : 8'h80;
        c = ($urandom_range(1) == 1) ? 16'h7fff : 16'h8000;
      end
      default: begin
        // sign boundaries: D_T >= 0, -D_R >= 0 or D_T + D_R + 1 >= 0
        case ($urandom_range(2))
          0:       {c, b, a} = {16'd0, 8'd0, 8'd1};
          1:       {c, b, a} = {16'd0, 8'hff, 8'd0};
          default: {c, b, a} = {16'd1, 8'd1, 8'd1};
        endcase
      end
    endcase
    return {c, b, a};
  endfunction

  // Rows of style 0 hold zero and loose half-planes, so many pixels pass.
  task automatic fill_table();
    for (int row = 0; row < 64; row++) begin
      logic [255:0] data;
      for (int h = 0; h < 8; h++) begin
        case (row % 5)
          0:       data[32 * h +: 32] = make_half_plane($urandom_range(1));
          1:       data[32 * h +: 32] = make_half_plane((h == 0) ? 2 : 1);
          2:       data[32 * h +: 32] = make_half_plane(2);
          3:       data[32 * h +: 32] = make_half_plane(3);
          default: data[32 * h +: 32] = make_half_plane((h < 2) ? 4 : 0);
        endcase
      end
      boundary_table[row] = data;
      table_access(SELECT_BOUNDARY, 1'b1, row, data);
    end
  endtask

  task automatic set_thresholds(input int style);
    for (int n = 0; n < 7; n++) begin
      case (style)
        0:       magnitude_thresholds[13 * n +: 13] = 13'($urandom_range(8191));
        1:       magnitude_thresholds[13 * n +: 13] = 13'(200 * (n + 1));
        2:       magnitude_thresholds[13 * n +: 13] = 13'(1200 * n);
        default: magnitude_thresholds[13 * n +: 13] = ($urandom_range(1) == 1) ? 13'd8191 : 13'd0;
      endcase
    end
  endtask

  typedef struct {
    int              thresholds;
    pixel_style_t    pixels;
    residual_style_t residuals;
    int              count;
  } phase_t;

  phase_t phases [$];

  initial begin
    phases.push_back('{2, PIXELS_RANDOM, RESIDUALS_RANDOM, 400});
    phases.push_back('{2, PIXELS_EDGE, RESIDUALS_RANDOM, 200});
    phases.push_back('{1, PIXELS_NEIGHBOUR, RESIDUALS_SMALL, 400});
    phases.push_back('{1, PIXELS_EDGE, RESIDUALS_SMALL, 200});
    phases.push_back('{0, PIXELS_RANDOM, RESIDUALS_SMALL, 300});
    phases.push_back('{0, PIXELS_EXTREME, RESIDUALS_EXTREME, 300});
    phases.push_back('{3, PIXELS_ZERO, RESIDUALS_EXTREME, 40});
    phases.push_back('{3, PIXELS_FULL, RESIDUALS_RANDOM, 40});
    phases.push_back('{3, PIXELS_NEIGHBOUR, RESIDUALS_EXTREME, 200});
    phases.push_back('{2, PIXELS_EXTREME, RESIDUALS_SMALL, 300});
    phases.push_back('{0, PIXELS_NEIGHBOUR, RESIDUALS_RANDOM, 300});

    reset_n = 1'b0;
    scan_en = 1'b0;
    window_valid = 1'b0;
    window = '0;
    result_valid_s8 = 1'b0;
    table_request = 1'b0;
    table_select = 1'b0;
    table_write = 1'b0;
    table_row = '0;
    table_write_data = '0;
    set_thresholds(2);
    checked = 0;
    defects = 0;
    mismatches = 0;
    contexts_seen = '0;

    idle(3);
    reset_n = 1'b1;

    // load the table, read rows back, and check that requests for the two
    // kernel tables and for no table pass it by
    fill_table();
    for (int row = 0; row < 64; row += 9) begin
      table_access(SELECT_BOUNDARY, 1'b0, row, 'x);
      table_access(2'(row % 3 == 2 ? 3 : row % 3), 1'b1, row, ~boundary_table[row]);
      table_access(SELECT_BOUNDARY, 1'b0, row, 'x);
    end

    foreach (phases[n]) begin
      set_thresholds(phases[n].thresholds);
      for (int k = 0; k < phases[n].count; k++) begin
        step(1'b1, phases[n].pixels, phases[n].residuals);
        if ($urandom_range(7) == 0) begin
          step(1'b0, PIXELS_ZERO, RESIDUALS_RANDOM);
        end
      end
      idle(LATE + 3);
    end

    for (int octant = 0; octant < 8; octant++) begin
      logic seen;
      seen = 1'b0;
      for (int level = 0; level < 8; level++) begin
        seen = seen | contexts_seen[level * 8 + octant];
      end
      if (!seen) begin
        mismatches++;
        $error("octant %0d never seen", octant);
      end
    end
    if (checked < 2000 || defects == 0 || defects == checked || $countones(contexts_seen) < 40) begin
      mismatches++;
      $error("weak run: %0d pixels, %0d defects, contexts %h", checked, defects, contexts_seen);
    end
    $display("checked %0d pixels (%0d defects, %0d of 64 contexts), %0d mismatches",
             checked, defects, $countones(contexts_seen), mismatches);
    if (mismatches != 0) begin
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
