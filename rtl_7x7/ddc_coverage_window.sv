// Coverage line buffer, edge-column store and the 7x7 window registers.
module ddc_coverage_window (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         coverage_valid_s1,
  input  logic [9:0]   coverage_pixel_s1,
  input  logic [9:0]   coverage_column_s1,
  output logic [489:0] window
);

  localparam int SIZE = 7;
  localparam int LINES = SIZE - 1;         // lines held for each column
  localparam int COLUMN_BITS = LINES * 10;
  localparam int EDGE_COLUMNS = 6;         // columns 509 to 514

  // A stored column holds lines k-6 (bits 9:0) to k-1 (bits 59:50).
  logic [COLUMN_BITS-1:0]   next_pair_even;
  logic [COLUMN_BITS-1:0]   next_pair_odd;
  logic [COLUMN_BITS-1:0]   current_odd;
  logic [EDGE_COLUMNS-1:0][COLUMN_BITS-1:0] edge_column;
  logic [COLUMN_BITS-1:0]   stored_column;
  logic [COLUMN_BITS-1:0]   shifted_column;
  logic [COLUMN_BITS-1:0]   previous_shifted;
  logic [SIZE*10-1:0]       new_column;
  logic [SIZE-1:0][SIZE-1:0][9:0] tap;    // [row i+3][column j+3], packed so that each tap is a register of its own

  logic                     in_buffer;
  logic                     in_edge;
  logic                     even;
  logic [2:0]               edge_index;
  logic                     buffer_read;
  logic                     buffer_write;
  logic                     read_pending;
  logic [7:0]               address;
  logic [127:0]             write_data;
  logic [127:0]             read_data;

  logic                     window_clock;
  logic                     next_pair_clock;
  logic                     current_odd_clock;

  // SCHEDULE
  // Pixels 0 to 511 (columns -3 to 508) live in the SRAM, two to a word, and
  // the buffer schedule ends with pair 255. An even pixel reads the next pair
  // and an odd pixel writes its own pair back, so every SRAM access belongs
  // to one valid pixel. Pixel 510 reads pair 0, which the next line needs
  // first.
  assign in_buffer  = !coverage_column_s1[9];
  assign in_edge    = coverage_column_s1[9:3] == 7'b1000000 && coverage_column_s1[2:0] < 3'(EDGE_COLUMNS);
  assign even       = !coverage_column_s1[0];
  assign edge_index = coverage_column_s1[2:0];

  assign buffer_read  = coverage_valid_s1 && in_buffer && even;
  assign buffer_write = coverage_valid_s1 && in_buffer && !even;
  assign address      = even ? coverage_column_s1[8:1] + 8'd1 : coverage_column_s1[8:1];

  // LINE BUFFER
  // Each word holds the even pixel in bits 59:0 and the odd pixel in bits
  // 119:60.
  assign write_data = {8'b0, shifted_column, previous_shifted};

  ddc_sram_256x128 u_line_buffer (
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

  // READ AHEAD
  // The read data is valid only in the cycle after the read, so it is
  // captured then. The odd half moves on when the even pixel is used, which
  // keeps it safe across pauses in the stream.
  ddc_clock_gate u_next_pair_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (next_pair_clock)
  );

  always_ff @(posedge next_pair_clock) begin
    next_pair_even <= read_data[COLUMN_BITS-1:0];
    next_pair_odd  <= read_data[2*COLUMN_BITS-1:COLUMN_BITS];
  end

  ddc_clock_gate u_current_odd_gate (
    .clk       (clk),
    .enable    (buffer_read),
    .scan_en   (scan_en),
    .gated_clk (current_odd_clock)
  );

  always_ff @(posedge current_odd_clock) begin
    current_odd <= next_pair_odd;
  end

  // COLUMN SOURCE
  // Pixels past 517 of an overlong line read edge column 0. The line error
  // blocks their results anyway.
  always_comb begin
    if (in_buffer) begin
      stored_column = even ? next_pair_even : current_odd;
    end else begin
      stored_column = edge_column[0];
      for (int n = 1; n < EDGE_COLUMNS; n++) begin
        if (edge_index == 3'(n))
          stored_column = edge_column[n];
      end
    end
  end

  // Drop line k-6 and add the new pixel as line k.
  assign shifted_column = {coverage_pixel_s1, stored_column[COLUMN_BITS-1:10]};
  assign new_column     = {coverage_pixel_s1, stored_column};

  // The even pixel of the pair being written is the newest window column.
  for (genvar line = 0; line < LINES; line++) begin : g_previous
    assign previous_shifted[line*10 +: 10] = tap[line+1][SIZE-1];
  end

  // EDGE COLUMNS
  for (genvar n = 0; n < EDGE_COLUMNS; n++) begin : g_edge
    logic                   edge_clock;
    logic [COLUMN_BITS-1:0] stored;

    ddc_clock_gate u_edge_gate (
      .clk       (clk),
      .enable    (coverage_valid_s1 && in_edge && edge_index == 3'(n)),
      .scan_en   (scan_en),
      .gated_clk (edge_clock)
    );

    always_ff @(posedge edge_clock) begin
      stored <= shifted_column;
    end

    assign edge_column[n] = stored;
  end

  // WINDOW
  // The window shifts on every valid coverage pixel, apron columns included.
  ddc_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (coverage_valid_s1),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int row = 0; row < SIZE; row++) begin
      for (int column = 0; column < SIZE - 1; column++)
        tap[row][column] <= tap[row][column+1];
      tap[row][SIZE-1] <= new_column[row*10 +: 10];
    end
  end

  for (genvar row = 0; row < SIZE; row++) begin : g_row
    for (genvar column = 0; column < SIZE; column++) begin : g_column
      assign window[(row*SIZE + column)*10 +: 10] = tap[row][column];
    end
  end

endmodule
