// Classifier: gradient context, boundary table lookup and half-plane defect test.
module ddc_classifier (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               window_valid,
  input  logic [489:0]       window,
  input  logic [90:0]        magnitude_thresholds,
  input  logic               result_valid_s8,
  input  logic [9:0]         reference_t,
  input  logic [9:0]         reference_r,
  input  logic [9:0]         aligned_t,
  input  logic [9:0]         aligned_r,
  input  logic               table_request,
  input  logic [1:0]         table_select,
  input  logic               table_write,
  input  logic [5:0]         table_row,
  input  logic [255:0]       table_write_data,
  output logic [255:0]       boundary_read_data,
  output logic [5:0]         context_s10,
  output logic               defect_s10,
  output logic signed [10:0] residual_t_s10,
  output logic signed [10:0] residual_r_s10,
  output logic signed [10:0] residual_t_s9,
  output logic signed [10:0] residual_r_s9,
  output logic signed [12:0] gradient_x_s9,
  output logic signed [12:0] gradient_y_s9
);

  localparam int THRESHOLDS = 7;
  localparam int HALF_PLANES = 8;
  localparam logic [1:0] SELECT_BOUNDARY = 2'd2;

  // PIPELINE DEPTHS
  // A captured pixel is registered at edge L_COV - L_CAP + 1 and its
  // residual L_CAP - 3 edges later. The context of the same window is ready
  // CLASSIFIER_DEPTH edges after the window, so it waits in the context line
  // up to the edge before the residual.
  localparam int L_COV = 11;
  localparam int L_CAP = 7;
  localparam int CLASSIFIER_DEPTH = 2;   // Sobel, context
  localparam int WINDOW_EDGE = 2;
  localparam int CONTEXT_EDGE = WINDOW_EDGE + CLASSIFIER_DEPTH;
  localparam int RESIDUAL_EDGE = (L_COV - L_CAP + 1) + (L_CAP - 3);
  localparam int TABLE_EDGE = RESIDUAL_EDGE - 3;   // read, then read data and transport registers

  localparam int CONTEXT_BITS = 29;

  // The context word holds the level in bits 28:26, the steep bit (|GY| >
  // |GX|) in bit 25 and the gradients below. GX and GY always have the same
  // parity, so their bit 0 is stored once: GX in bits 24:12 and GY above its
  // bit 0 in bits 11:0.
  function automatic logic signed [12:0] gradient_x_of(input logic [CONTEXT_BITS-1:0] word);
    return word[24:12];
  endfunction

  function automatic logic signed [12:0] gradient_y_of(input logic [CONTEXT_BITS-1:0] word);
    return {word[11:0], word[12]};
  endfunction

  // level, GX < 0, GY < 0, steep
  function automatic logic [5:0] context_of(input logic [CONTEXT_BITS-1:0] word);
    return {word[28:26], word[24], word[11], word[25]};
  endfunction

  // VALID PIPELINE

  logic valid_s3;
  logic valid_s4;
  logic valid_s9;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s9 <= 1'b0;
    end else begin
      valid_s3 <= window_valid;
      valid_s4 <= valid_s3;
      valid_s9 <= result_valid_s8;
    end
  end

  // CLOCK GATES

  logic clock_s3;
  logic clock_s4;
  logic clock_s9;
  logic clock_s10;

  ddc_clock_gate u_gate_s3 (
    .clk       (clk),
    .enable    (window_valid),
    .scan_en   (scan_en),
    .gated_clk (clock_s3)
  );

  ddc_clock_gate u_gate_s4 (
    .clk       (clk),
    .enable    (valid_s3),
    .scan_en   (scan_en),
    .gated_clk (clock_s4)
  );

  ddc_clock_gate u_gate_s9 (
    .clk       (clk),
    .enable    (result_valid_s8),
    .scan_en   (scan_en),
    .gated_clk (clock_s9)
  );

  ddc_clock_gate u_gate_s10 (
    .clk       (clk),
    .enable    (valid_s9),
    .scan_en   (scan_en),
    .gated_clk (clock_s10)
  );

  // STAGE 3: SOBEL

  logic [9:0] north_west;
  logic [9:0] north;
  logic [9:0] north_east;
  logic [9:0] west;
  logic [9:0] east;
  logic [9:0] south_west;
  logic [9:0] south;
  logic [9:0] south_east;

  // window tap (i, j) sits at ((i + 3) * 7 + j + 3) * 10
  assign north_west = window[16 * 10 +: 10];
  assign north = window[17 * 10 +: 10];
  assign north_east = window[18 * 10 +: 10];
  assign west = window[23 * 10 +: 10];
  assign east = window[25 * 10 +: 10];
  assign south_west = window[30 * 10 +: 10];
  assign south = window[31 * 10 +: 10];
  assign south_east = window[32 * 10 +: 10];

  logic signed [12:0] gradient_x;
  logic signed [12:0] gradient_y;

  assign gradient_x = 13'(north_east) + 13'({east, 1'b0}) + 13'(south_east)
                    - 13'(north_west) - 13'({west, 1'b0}) - 13'(south_west);
  assign gradient_y = 13'(south_west) + 13'({south, 1'b0}) + 13'(south_east)
                    - 13'(north_west) - 13'({north, 1'b0}) - 13'(north_east);

  logic [24:0] gradients_s3;

  always_ff @(posedge clock_s3) begin
    gradients_s3 <= {gradient_x, gradient_y[12:1]};
  end

  // STAGE 4: CONTEXT

  logic signed [12:0] gradient_x_s3;
  logic signed [12:0] gradient_y_s3;
  logic [11:0]        size_x;  // |GX|, at most 4092
  logic [11:0]        size_y;
  logic [12:0]        magnitude;
  logic [2:0]         level;
  logic               steep;

  assign gradient_x_s3 = gradients_s3[24:12];
  assign gradient_y_s3 = {gradients_s3[11:0], gradients_s3[12]};
  assign size_x = gradient_x_s3[12] ? 12'(-gradient_x_s3) : 12'(gradient_x_s3);
  assign size_y = gradient_y_s3[12] ? 12'(-gradient_y_s3) : 12'(gradient_y_s3);
  assign magnitude = 13'(size_x) + 13'(size_y);
  assign steep = size_y > size_x;

  always_comb begin
    level = '0;
    for (int n = 0; n < THRESHOLDS; n++) begin
      level = level + 3'(magnitude >= magnitude_thresholds[13 * n +: 13]);
    end
  end

  logic [CONTEXT_BITS-1:0] context_s4;

  always_ff @(posedge clock_s4) begin
    context_s4 <= {level, steep, gradients_s3};
  end

  // CONTEXT LINE
  // Element n is loaded at edge n and gated by the valid bit of its window.
  wire [CONTEXT_BITS-1:0] context_line [CONTEXT_EDGE:RESIDUAL_EDGE-1];
  wire                    valid_line [CONTEXT_EDGE:RESIDUAL_EDGE-1];

  assign context_line[CONTEXT_EDGE] = context_s4;
  assign valid_line[CONTEXT_EDGE] = valid_s4;

  for (genvar stage = CONTEXT_EDGE + 1; stage < RESIDUAL_EDGE; stage++) begin : g_context_line
    logic                    line_clock;
    logic [CONTEXT_BITS-1:0] word;
    logic                    valid;

    ddc_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid_line[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (line_clock)
    );

    always_ff @(posedge line_clock) begin
      word <= context_line[stage-1];
    end

    always_ff @(posedge clk) begin
      if (!reset_n)
        valid <= 1'b0;
      else
        valid <= valid_line[stage-1];
    end

    assign context_line[stage] = word;
    assign valid_line[stage] = valid;
  end

  // BOUNDARY TABLE READ
  // Pixel reads fall inside the busy interval and table accesses outside it,
  // so the two never meet. The address follows the pixel valid rather than
  // the table request, which keeps the request's path from the cov_sof pin
  // off the address inputs.
  logic boundary_access;
  logic pixel_read;

  assign boundary_access = table_request && table_select == SELECT_BOUNDARY;
  assign pixel_read = valid_line[TABLE_EDGE-1];

  ddc_sram_64x256 u_boundary_table (
    .clk          (clk),
    .chip_enable  (boundary_access || pixel_read),
    .write_enable (boundary_access && table_write),
    .address      (pixel_read ? context_of(context_line[TABLE_EDGE-1]) : table_row),
    .write_data   (table_write_data),
    .read_data    (boundary_read_data)
  );

  // HALF-PLANE HOLD
  // Read data is only defined in the cycle after the read, so it is captured
  // then, and one more register carries it to the multipliers.
  logic         half_planes_s7_clock;
  logic         half_planes_s8_clock;
  logic [255:0] half_planes_s7;
  logic [255:0] half_planes_s8;

  ddc_clock_gate u_half_planes_s7_gate (
    .clk       (clk),
    .enable    (valid_line[TABLE_EDGE]),
    .scan_en   (scan_en),
    .gated_clk (half_planes_s7_clock)
  );

  always_ff @(posedge half_planes_s7_clock) begin
    half_planes_s7 <= boundary_read_data;
  end

  ddc_clock_gate u_half_planes_s8_gate (
    .clk       (clk),
    .enable    (valid_line[TABLE_EDGE+1]),
    .scan_en   (scan_en),
    .gated_clk (half_planes_s8_clock)
  );

  always_ff @(posedge half_planes_s8_clock) begin
    half_planes_s8 <= half_planes_s7;
  end

  // STAGES 9 AND 10: PRODUCTS AND HALF-PLANE TEST

  logic signed [10:0] residual_t;
  logic signed [10:0] residual_r;

  assign residual_t = 11'(aligned_t) - 11'(reference_t);
  assign residual_r = 11'(aligned_r) - 11'(reference_r);

  // Edge 9 holds each of the 16 products in carry-save. Its carry-propagate
  // add falls into stage 10, where it joins the sum with c.
  logic [HALF_PLANES-1:0][17:0] product_t;
  logic [HALF_PLANES-1:0][17:0] product_r;

  for (genvar h = 0; h < HALF_PLANES; h++) begin : g_plane
    ddc_product_sum #(
      .PRODUCTS           (1),
      .MULTIPLIER_WIDTH   (8),
      .MULTIPLICAND_WIDTH (11),
      .WIDTH              (18),
      .LEVELS             (2)
    ) u_product_t (
      .clock         (clock_s9),
      .multipliers   (half_planes_s8[32 * h +: 8]),
      .multiplicands (residual_t),
      .sum           (product_t[h])
    );

    ddc_product_sum #(
      .PRODUCTS           (1),
      .MULTIPLIER_WIDTH   (8),
      .MULTIPLICAND_WIDTH (11),
      .WIDTH              (18),
      .LEVELS             (2)
    ) u_product_r (
      .clock         (clock_s9),
      .multipliers   (half_planes_s8[32 * h + 8 +: 8]),
      .multiplicands (residual_r),
      .sum           (product_r[h])
    );
  end

  logic [HALF_PLANES-1:0][15:0] plane_offset_s9;
  logic [CONTEXT_BITS-1:0]      context_s9;

  always_ff @(posedge clock_s9) begin
    residual_t_s9 <= residual_t;
    residual_r_s9 <= residual_r;
    for (int h = 0; h < HALF_PLANES; h++) begin
      plane_offset_s9[h] <= half_planes_s8[32 * h + 16 +: 16];
    end
    context_s9 <= context_line[RESIDUAL_EDGE-1];
  end

  assign gradient_x_s9 = gradient_x_of(context_s9);
  assign gradient_y_s9 = gradient_y_of(context_s9);

  // Elements of a packed array read as unsigned, so each term is widened
  // through $signed.
  logic defect;

  always_comb begin
    logic signed [19:0] total;
    defect = 1'b0;
    for (int h = 0; h < HALF_PLANES; h++) begin
      total = 20'($signed(product_t[h])) + 20'($signed(product_r[h]))
            + 20'($signed(plane_offset_s9[h]));
      defect = defect | total[19];
    end
  end

  always_ff @(posedge clock_s10) begin
    context_s10 <= context_of(context_s9);
    defect_s10 <= defect;
    residual_t_s10 <= residual_t_s9;
    residual_r_s10 <= residual_r_s9;
  end

endmodule
