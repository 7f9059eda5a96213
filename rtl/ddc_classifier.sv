// Classifier: gradient context, boundary table lookup and half-plane defect test.
module ddc_classifier (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               window_valid,
  input  logic [489:0]       window,
  input  logic [90:0]        magnitude_thresholds,
  input  logic               result_valid_s7,
  input  logic [9:0]         reference_t,
  input  logic [9:0]         reference_r,
  input  logic [9:0]         aligned_t,
  input  logic [9:0]         aligned_r,
  input  logic               table_request,
  input  logic               table_select,
  input  logic               table_write,
  input  logic [5:0]         table_row,
  input  logic [255:0]       table_write_data,
  output logic [255:0]       boundary_read_data,
  output logic [5:0]         context_s9,
  output logic               defect_s9,
  output logic signed [10:0] residual_t_s9,
  output logic signed [10:0] residual_r_s9,
  output logic signed [10:0] residual_t_s8,
  output logic signed [10:0] residual_r_s8,
  output logic signed [12:0] gradient_x_s8,
  output logic signed [12:0] gradient_y_s8
);

  localparam int THRESHOLDS = 7;
  localparam int HALF_PLANES = 8;

  // VALID PIPELINE

  logic valid_s3;
  logic valid_s4;
  logic valid_s5;
  logic valid_s6;
  logic valid_s8;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
      valid_s8 <= 1'b0;
    end else begin
      valid_s3 <= window_valid;
      valid_s4 <= valid_s3;
      valid_s5 <= valid_s4;
      valid_s6 <= valid_s5;
      valid_s8 <= result_valid_s7;
    end
  end

  // CLOCK GATES

  logic clock_s3;
  logic clock_s4;
  logic clock_s5;
  logic clock_s6;
  logic clock_s7;
  logic clock_s8;
  logic clock_s9;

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

  ddc_clock_gate u_gate_s5 (
    .clk       (clk),
    .enable    (valid_s4),
    .scan_en   (scan_en),
    .gated_clk (clock_s5)
  );

  ddc_clock_gate u_gate_s6 (
    .clk       (clk),
    .enable    (valid_s5),
    .scan_en   (scan_en),
    .gated_clk (clock_s6)
  );

  ddc_clock_gate u_gate_s7 (
    .clk       (clk),
    .enable    (valid_s6),
    .scan_en   (scan_en),
    .gated_clk (clock_s7)
  );

  ddc_clock_gate u_gate_s8 (
    .clk       (clk),
    .enable    (result_valid_s7),
    .scan_en   (scan_en),
    .gated_clk (clock_s8)
  );

  ddc_clock_gate u_gate_s9 (
    .clk       (clk),
    .enable    (valid_s8),
    .scan_en   (scan_en),
    .gated_clk (clock_s9)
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

  // GX and GY always have the same parity, so their bit 0 is stored once. The
  // word holds GX in bits 24:12 and GY above its bit 0 in bits 11:0.
  function automatic logic signed [12:0] gradient_x_of(input logic [24:0] gradients);
    return gradients[24:12];
  endfunction

  function automatic logic signed [12:0] gradient_y_of(input logic [24:0] gradients);
    return {gradients[11:0], gradients[12]};
  endfunction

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
  logic               steep;   // |GY| > |GX|

  assign gradient_x_s3 = gradient_x_of(gradients_s3);
  assign gradient_y_s3 = gradient_y_of(gradients_s3);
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

  // The octant's upper bits are the gradient signs, so up to edge 8 only the
  // level and the steep bit travel beside the gradients.
  logic [2:0]  level_s4;
  logic        steep_s4;
  logic [24:0] gradients_s4;

  always_ff @(posedge clock_s4) begin
    level_s4 <= level;
    steep_s4 <= steep;
    gradients_s4 <= gradients_s3;
  end

  // STAGE 5: BOUNDARY TABLE READ

  // The register file drives the table bus only while no frame is open, and
  // pixel reads happen only while one is, so the two never meet.
  logic       boundary_access;
  logic [5:0] context_s4;

  assign boundary_access = table_request & table_select;
  assign context_s4 = {level_s4, gradients_s4[24], gradients_s4[11], steep_s4};

  ddc_sram_64x256 u_boundary_table (
    .clk          (clk),
    .chip_enable  (boundary_access | valid_s4),
    .write_enable (boundary_access & table_write),
    .address      (boundary_access ? table_row : context_s4),
    .write_data   (table_write_data),
    .read_data    (boundary_read_data)
  );

  logic [2:0]  level_s5;
  logic        steep_s5;
  logic [24:0] gradients_s5;

  always_ff @(posedge clock_s5) begin
    level_s5 <= level_s4;
    steep_s5 <= steep_s4;
    gradients_s5 <= gradients_s4;
  end

  // STAGES 6 AND 7: HALF-PLANE HOLD

  // Read data is only defined in the cycle after the read, so it is captured
  // here whatever the later stages need.
  logic [255:0] half_planes_s6;
  logic [2:0]   level_s6;
  logic         steep_s6;
  logic [24:0]  gradients_s6;

  always_ff @(posedge clock_s6) begin
    half_planes_s6 <= boundary_read_data;
    level_s6 <= level_s5;
    steep_s6 <= steep_s5;
    gradients_s6 <= gradients_s5;
  end

  logic [255:0] half_planes_s7;
  logic [2:0]   level_s7;
  logic         steep_s7;
  logic [24:0]  gradients_s7;

  always_ff @(posedge clock_s7) begin
    half_planes_s7 <= half_planes_s6;
    level_s7 <= level_s6;
    steep_s7 <= steep_s6;
    gradients_s7 <= gradients_s6;
  end

  // STAGES 8 AND 9: PRODUCTS AND HALF-PLANE TEST

  logic signed [10:0] residual_t;
  logic signed [10:0] residual_r;

  assign residual_t = 11'(aligned_t) - 11'(reference_t);
  assign residual_r = 11'(aligned_r) - 11'(reference_r);

  // Edge 8 holds each of the 16 products in carry-save. Its carry-propagate
  // add falls into stage 9, where it joins the sum with c.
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
      .clock         (clock_s8),
      .multipliers   (half_planes_s7[32 * h +: 8]),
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
      .clock         (clock_s8),
      .multipliers   (half_planes_s7[32 * h + 8 +: 8]),
      .multiplicands (residual_r),
      .sum           (product_r[h])
    );
  end

  logic [HALF_PLANES-1:0][15:0] plane_offset_s8;
  logic [2:0]                   level_s8;
  logic                         steep_s8;
  logic [24:0]                  gradients_s8;

  always_ff @(posedge clock_s8) begin
    residual_t_s8 <= residual_t;
    residual_r_s8 <= residual_r;
    for (int h = 0; h < HALF_PLANES; h++) begin
      plane_offset_s8[h] <= half_planes_s7[32 * h + 16 +: 16];
    end
    level_s8 <= level_s7;
    steep_s8 <= steep_s7;
    gradients_s8 <= gradients_s7;
  end

  assign gradient_x_s8 = gradient_x_of(gradients_s8);
  assign gradient_y_s8 = gradient_y_of(gradients_s8);

  // Elements of a packed array read as unsigned, so each term is widened
  // through $signed.
  logic defect;

  always_comb begin
    logic signed [19:0] total;
    defect = 1'b0;
    for (int h = 0; h < HALF_PLANES; h++) begin
      total = 20'($signed(product_t[h])) + 20'($signed(product_r[h]))
            + 20'($signed(plane_offset_s8[h]));
      defect = defect | total[19];
    end
  end

  always_ff @(posedge clock_s9) begin
    context_s9 <= {level_s8, gradients_s8[24], gradients_s8[11], steep_s8};
    defect_s9 <= defect;
    residual_t_s9 <= residual_t_s8;
    residual_r_s9 <= residual_r_s8;
  end

endmodule
