// Captured line buffer and the bilinear shift of both captured channels.
module ddc_aligner (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,

  input  logic       capture_valid_s5,
  input  logic [9:0] capture_transmitted_s5,
  input  logic [9:0] capture_reflected_s5,
  input  logic [9:0] capture_index_s5,
  input  logic       result_valid_s6,
  input  logic       result_valid_s7,

  input  logic       fraction_load,
  input  logic [4:0] fraction_next_x_t,
  input  logic [4:0] fraction_next_y_t,
  input  logic [4:0] fraction_next_x_r,
  input  logic [4:0] fraction_next_y_r,

  output logic [9:0] aligned_t_s8,
  output logic [9:0] aligned_r_s8
);

  logic        in_line;
  logic        even;
  logic        last_column;
  logic        buffer_read;
  logic        buffer_write;
  logic        read_pending;
  logic [7:0]  address;
  logic [63:0] write_data;
  logic [63:0] read_data;
  logic [19:0] above_next;     // T and R of the previous line, even pixel of the next pair
  logic [19:0] above_next_odd;
  logic [19:0] above_odd;      // odd pixel of the current pair
  logic [19:0] above_last;     // column 511 of the previous line
  logic [9:0]  up_t;
  logic [9:0]  up_r;

  logic [9:0]  here_t_s6;
  logic [9:0]  here_r_s6;
  logic [9:0]  left_t_s6;
  logic [9:0]  left_r_s6;
  logic [9:0]  up_t_s6;
  logic [9:0]  up_r_s6;
  logic [9:0]  up_left_t_s6;
  logic [9:0]  up_left_r_s6;

  logic [4:0]  weight_x_t;       // FX_T, selects of the horizontal rows
  logic [4:0]  weight_y_t;       // FY_T, selects of the vertical rows
  logic [4:0]  weight_x_r;
  logic [4:0]  weight_y_r;

  logic [14:0] horizontal_t_s7;     // H(r)
  logic [14:0] horizontal_up_t_s7;  // H(r-1)
  logic [14:0] horizontal_r_s7;
  logic [14:0] horizontal_up_r_s7;
  logic [9:0]  aligned_t;
  logic [9:0]  aligned_r;

  logic        above_next_clock;
  logic        above_odd_clock;
  logic        above_last_clock;
  logic        neighbour_clock;
  logic        horizontal_clock;
  logic        vertical_clock;

  // LINE BUFFER SCHEDULE
  // As in the coverage buffer, an even pixel reads the next pair of the
  // previous line and an odd pixel writes its own pair. Pixels 0 to 511
  // (columns -1 to 510) are buffered, and pixel 510 reads pair 0 for the
  // next line.
  assign in_line     = !capture_index_s5[9];
  assign even        = !capture_index_s5[0];
  assign last_column = capture_index_s5[9];

  assign buffer_read  = capture_valid_s5 && in_line && even;
  assign buffer_write = capture_valid_s5 && in_line && !even;
  assign address      = even ? capture_index_s5[8:1] + 8'd1 : capture_index_s5[8:1];
  assign write_data   = {24'b0, capture_reflected_s5, capture_transmitted_s5, here_r_s6, here_t_s6};

  ddc_sram_256x64 u_line_buffer (
    .clk          (clk),
    .chip_enable  (buffer_read || buffer_write),
    .write_enable (buffer_write),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_pending <= 1'b0;
    else
      read_pending <= buffer_read;
  end

  // The read data is valid only in the cycle after the read, so it is
  // captured then. The odd half moves on when the even pixel is used, which
  // keeps it safe across the gaps that follow a coverage pause.
  ddc_clock_gate u_above_next_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (above_next_clock)
  );

  always_ff @(posedge above_next_clock) begin
    above_next     <= read_data[19:0];
    above_next_odd <= read_data[39:20];
  end

  ddc_clock_gate u_above_odd_gate (
    .clk       (clk),
    .enable    (buffer_read),
    .scan_en   (scan_en),
    .gated_clk (above_odd_clock)
  );

  always_ff @(posedge above_odd_clock) begin
    above_odd <= above_next_odd;
  end

  // Column 511 sits beside the buffer, whose last pair is taken by columns
  // 509 and 510.
  ddc_clock_gate u_above_last_gate (
    .clk       (clk),
    .enable    (capture_valid_s5 && last_column),
    .scan_en   (scan_en),
    .gated_clk (above_last_clock)
  );

  always_ff @(posedge above_last_clock) begin
    above_last <= {capture_reflected_s5, capture_transmitted_s5};
  end

  // NEIGHBOURHOOD
  always_comb begin
    if (last_column)
      {up_r, up_t} = above_last;
    else if (even)
      {up_r, up_t} = above_next;
    else
      {up_r, up_t} = above_odd;
  end

  ddc_clock_gate u_neighbour_gate (
    .clk       (clk),
    .enable    (capture_valid_s5),
    .scan_en   (scan_en),
    .gated_clk (neighbour_clock)
  );

  always_ff @(posedge neighbour_clock) begin
    here_t_s6    <= capture_transmitted_s5;
    here_r_s6    <= capture_reflected_s5;
    left_t_s6    <= here_t_s6;
    left_r_s6    <= here_r_s6;
    up_t_s6      <= up_t;
    up_r_s6      <= up_r;
    up_left_t_s6 <= up_t_s6;
    up_left_r_s6 <= up_r_s6;
  end

  // WEIGHTS
  // (32 - F) * p + F * q equals p + the sum over i of 2^i * (F[i] ? q : p),
  // so the fraction bits drive multiplexer rows and no multiplier is built.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_x_t <= 5'd16;
      weight_y_t <= 5'd16;
      weight_x_r <= 5'd16;
      weight_y_r <= 5'd16;
    end else if (fraction_load) begin
      weight_x_t <= fraction_next_x_t;
      weight_y_t <= fraction_next_y_t;
      weight_x_r <= fraction_next_x_r;
      weight_y_r <= fraction_next_y_r;
    end
  end

  function automatic logic [14:0] blend_horizontal(logic [4:0] weight, logic [9:0] here, logic [9:0] left);
    logic [14:0] total;
    total = 15'(here);
    for (int i = 0; i < 5; i++)
      total = total + (15'(weight[i] ? left : here) << i);
    return total;
  endfunction

  // The rounding constant rides as one more row. At most 1,047,552 + 512,
  // so 20 bits hold the sum and no clip is needed.
  function automatic logic [9:0] blend_vertical(logic [4:0] weight, logic [14:0] here, logic [14:0] up);
    logic [19:0] total;
    total = 20'(here) + 20'd512;
    for (int i = 0; i < 5; i++)
      total = total + (20'(weight[i] ? up : here) << i);
    return total[19:10];
  endfunction

  // HORIZONTAL INTERPOLATION
  ddc_clock_gate u_horizontal_gate (
    .clk       (clk),
    .enable    (result_valid_s6),
    .scan_en   (scan_en),
    .gated_clk (horizontal_clock)
  );

  always_ff @(posedge horizontal_clock) begin
    horizontal_t_s7    <= blend_horizontal(weight_x_t, here_t_s6, left_t_s6);
    horizontal_up_t_s7 <= blend_horizontal(weight_x_t, up_t_s6, up_left_t_s6);
    horizontal_r_s7    <= blend_horizontal(weight_x_r, here_r_s6, left_r_s6);
    horizontal_up_r_s7 <= blend_horizontal(weight_x_r, up_r_s6, up_left_r_s6);
  end

  // VERTICAL INTERPOLATION AND ROUNDING
  assign aligned_t = blend_vertical(weight_y_t, horizontal_t_s7, horizontal_up_t_s7);
  assign aligned_r = blend_vertical(weight_y_r, horizontal_r_s7, horizontal_up_r_s7);

  ddc_clock_gate u_vertical_gate (
    .clk       (clk),
    .enable    (result_valid_s7),
    .scan_en   (scan_en),
    .gated_clk (vertical_clock)
  );

  always_ff @(posedge vertical_clock) begin
    aligned_t_s8 <= aligned_t;
    aligned_r_s8 <= aligned_r;
  end

endmodule
