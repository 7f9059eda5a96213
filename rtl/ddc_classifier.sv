// Classifier: gradient context, boundary table read and the half-plane defect test.
module ddc_classifier (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                window_valid,
  input  logic [489:0]        window,
  input  logic [90:0]         magnitude_thresholds,
  input  logic                result_valid_s7,
  input  logic [9:0]          reference_t,
  input  logic [9:0]          reference_r,
  input  logic [9:0]          aligned_t,
  input  logic [9:0]          aligned_r,
  input  logic                table_request,
  input  logic                table_select,
  input  logic                table_write,
  input  logic [5:0]          table_row,
  input  logic [255:0]        table_write_data,
  output logic [255:0]        boundary_read_data,
  output logic [5:0]          context_s9,
  output logic                defect_s9,
  output logic signed [10:0]  residual_t_s9,
  output logic signed [10:0]  residual_r_s9,
  output logic signed [10:0]  residual_t_s8,
  output logic signed [10:0]  residual_r_s8,
  output logic signed [12:0]  gradient_x_s8,
  output logic signed [12:0]  gradient_y_s8
);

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

  ddc_clock_gate u_gate_s3 (.clk(clk), .enable(window_valid), .scan_en(scan_en), .gated_clk(clock_s3));
  ddc_clock_gate u_gate_s4 (.clk(clk), .enable(valid_s3), .scan_en(scan_en), .gated_clk(clock_s4));
  ddc_clock_gate u_gate_s5 (.clk(clk), .enable(valid_s4), .scan_en(scan_en), .gated_clk(clock_s5));
  ddc_clock_gate u_gate_s6 (.clk(clk), .enable(valid_s5), .scan_en(scan_en), .gated_clk(clock_s6));
  ddc_clock_gate u_gate_s7 (.clk(clk), .enable(valid_s6), .scan_en(scan_en), .gated_clk(clock_s7));
  // Edges 8 and 9 follow the accepted results only, since a blocked pixel's
  // residuals and flag are never used.
  ddc_clock_gate u_gate_s8 (.clk(clk), .enable(result_valid_s7), .scan_en(scan_en), .gated_clk(clock_s8));
  ddc_clock_gate u_gate_s9 (.clk(clk), .enable(valid_s8), .scan_en(scan_en), .gated_clk(clock_s9));

  // STAGE 3: SOBEL

  function automatic logic [11:0] pixel(input logic [489:0] pixels, input int row, input int column);
    return {2'b00, pixels[((row + 3) * 7 + column + 3) * 10 +: 10]};
  endfunction

  logic [11:0]        right_column;
  logic [11:0]        left_column;
  logic [11:0]        lower_row;
  logic [11:0]        upper_row;
  logic signed [12:0] gradient_x;
  logic signed [12:0] gradient_y;
  logic signed [12:0] gradient_x_s3;
  logic signed [12:0] gradient_y_s3;

  assign right_column = pixel(window, -1, 1) + (pixel(window, 0, 1) << 1) + pixel(window, 1, 1);
  assign left_column  = pixel(window, -1, -1) + (pixel(window, 0, -1) << 1) + pixel(window, 1, -1);
  assign lower_row    = pixel(window, 1, -1) + (pixel(window, 1, 0) << 1) + pixel(window, 1, 1);
  assign upper_row    = pixel(window, -1, -1) + (pixel(window, -1, 0) << 1) + pixel(window, -1, 1);
  assign gradient_x   = $signed({1'b0, right_column}) - $signed({1'b0, left_column});
  assign gradient_y   = $signed({1'b0, lower_row}) - $signed({1'b0, upper_row});

  always_ff @(posedge clock_s3) begin
    gradient_x_s3 <= gradient_x;
    gradient_y_s3 <= gradient_y;
  end

  // STAGE 4: CONTEXT

  logic [11:0] magnitude_x;
  logic [11:0] magnitude_y;
  logic [12:0] magnitude;
  logic [2:0]  level;
  logic [2:0]  octant;
  logic [5:0]  context_s4;
  logic [5:0]  context_s5;
  logic [5:0]  context_s6;
  logic [5:0]  context_s7;
  logic [5:0]  context_s8;

  logic signed [12:0] gradient_x_s4;
  logic signed [12:0] gradient_y_s4;
  logic signed [12:0] gradient_x_s5;
  logic signed [12:0] gradient_y_s5;
  logic signed [12:0] gradient_x_s6;
  logic signed [12:0] gradient_y_s6;
  logic signed [12:0] gradient_x_s7;
  logic signed [12:0] gradient_y_s7;

  assign magnitude_x = gradient_x_s3[12] ? 12'(-gradient_x_s3) : gradient_x_s3[11:0];
  assign magnitude_y = gradient_y_s3[12] ? 12'(-gradient_y_s3) : gradient_y_s3[11:0];
  assign magnitude   = {1'b0, magnitude_x} + {1'b0, magnitude_y};

  always_comb begin
    level = '0;
    for (int n = 0; n < 7; n++) begin
      level = level + 3'(magnitude >= magnitude_thresholds[13 * n +: 13]);
    end
  end

  assign octant = {gradient_x_s3[12], gradient_y_s3[12], magnitude_y > magnitude_x};

  always_ff @(posedge clock_s4) begin
    context_s4    <= {level, octant};
    gradient_x_s4 <= gradient_x_s3;
    gradient_y_s4 <= gradient_y_s3;
  end

  // CONTEXT AND GRADIENT DELAY

  always_ff @(posedge clock_s5) begin
    context_s5    <= context_s4;
    gradient_x_s5 <= gradient_x_s4;
    gradient_y_s5 <= gradient_y_s4;
  end

  always_ff @(posedge clock_s6) begin
    context_s6    <= context_s5;
    gradient_x_s6 <= gradient_x_s5;
    gradient_y_s6 <= gradient_y_s5;
  end

  always_ff @(posedge clock_s7) begin
    context_s7    <= context_s6;
    gradient_x_s7 <= gradient_x_s6;
    gradient_y_s7 <= gradient_y_s6;
  end

  // BOUNDARY TABLE
  // The row is read at edge 7, so its data feeds the edge-8 products straight
  // from the macro's outputs and needs no holding registers. Pixel reads come
  // only from complete windows, which exist only while a frame is open, and
  // the register file reaches the table only while none is.
  logic       table_access;
  logic       chip_enable;
  logic       write_enable;
  logic [5:0] address;
  logic       sram_clock;

  assign table_access = table_request && table_select;
  assign chip_enable  = table_access || valid_s6;
  assign write_enable = table_access && table_write;
  assign address      = table_access ? table_row : context_s6;

  ddc_clock_gate u_sram_gate (.clk(clk), .enable(chip_enable), .scan_en(scan_en), .gated_clk(sram_clock));

  ddc_sram_64x256 u_boundary_table (
    .clk          (sram_clock),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (table_write_data),
    .read_data    (boundary_read_data)
  );

  // STAGE 8: RESIDUALS AND PRODUCTS

  logic signed [10:0] residual_t;
  logic signed [10:0] residual_r;
  logic signed [18:0] product_a [8];
  logic signed [18:0] product_b [8];
  logic signed [18:0] product_a_s8 [8];
  logic signed [18:0] product_b_s8 [8];
  logic signed [15:0] offset_s8 [8];

  assign residual_t = $signed({1'b0, aligned_t}) - $signed({1'b0, reference_t});
  assign residual_r = $signed({1'b0, aligned_r}) - $signed({1'b0, reference_r});

  for (genvar h = 0; h < 8; h++) begin : g_product
    assign product_a[h] = $signed(boundary_read_data[32 * h +: 8]) * residual_t;
    assign product_b[h] = $signed(boundary_read_data[32 * h + 8 +: 8]) * residual_r;
  end

  always_ff @(posedge clock_s8) begin
    residual_t_s8 <= residual_t;
    residual_r_s8 <= residual_r;
    gradient_x_s8 <= gradient_x_s7;
    gradient_y_s8 <= gradient_y_s7;
    context_s8    <= context_s7;
    for (int h = 0; h < 8; h++) begin
      product_a_s8[h] <= product_a[h];
      product_b_s8[h] <= product_b[h];
      offset_s8[h]    <= $signed(boundary_read_data[32 * h + 16 +: 16]);
    end
  end

  // STAGE 9: HALF-PLANE SUMS AND SIGN

  logic signed [19:0] half_plane_sum [8];
  logic [7:0]         half_plane_fail;

  for (genvar h = 0; h < 8; h++) begin : g_half_plane
    assign half_plane_sum[h]  = {product_a_s8[h][18], product_a_s8[h]}
                              + {product_b_s8[h][18], product_b_s8[h]}
                              + {{4{offset_s8[h][15]}}, offset_s8[h]};
    assign half_plane_fail[h] = half_plane_sum[h][19];
  end

  always_ff @(posedge clock_s9) begin
    defect_s9     <= |half_plane_fail;
    context_s9    <= context_s8;
    residual_t_s9 <= residual_t_s8;
    residual_r_s9 <= residual_r_s8;
  end

endmodule
