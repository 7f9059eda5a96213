// Unit bench of the register path from the host port to the two kernel macros and a boundary table.
`timescale 1ps / 1ps

module ddc_register_path_tb;

  // ADDRESSES
  localparam logic [15:0] ID               = 16'h0000;
  localparam logic [15:0] FOCUS            = 16'h0001;
  localparam logic [15:0] GAIN             = 16'h0002;
  localparam logic [15:0] OFFSET           = 16'h0003;
  localparam logic [15:0] FRACTION_INIT    = 16'h0004;
  localparam logic [15:0] FRACTION         = 16'h0005;
  localparam logic [15:0] TRACK_STEP       = 16'h0006;
  localparam logic [15:0] TRACK_THRESHOLD  = 16'h0007;
  localparam logic [15:0] MAG_THRESHOLD_01 = 16'h0008;
  localparam logic [15:0] MAG_THRESHOLD_23 = 16'h0009;
  localparam logic [15:0] MAG_THRESHOLD_45 = 16'h000A;
  localparam logic [15:0] MAG_THRESHOLD_6  = 16'h000B;
  localparam logic [15:0] STATUS           = 16'h000C;
  localparam logic [15:0] STAGE_0          = 16'h0010;
  localparam logic [15:0] TABLE            = 16'h0018;

  localparam int ACCESS_TIMEOUT = 100;  // reg_clk cycles
  localparam logic [31:0] ID_VALUE = 32'h0DDC_0103;

  // table field of TABLE
  localparam logic [1:0] TRANSMITTED = 2'd0;
  localparam logic [1:0] REFLECTED   = 2'd1;
  localparam logic [1:0] BOUNDARY    = 2'd2;
  localparam logic [1:0] NO_TABLE    = 2'd3;

  // CLOCKS AND RESETS
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reset_n;
  logic reg_reset_n;

  logic running = 1'b1;

  // A 909 ps period against 10 ns with an odd phase, so the crossings slip
  // through every alignment over the run. The clocks stop at the end, so the
  // run ends without $finish and BENCH PASS stays the last line.
  initial begin
    while (running) begin
      #455 clk = 1'b1;
      #454 clk = 1'b0;
    end
  end

  initial begin
    #3217;
    while (running)
      #5000 reg_clk = ~reg_clk;
  end

  ddc_reset_synchronizer u_reset_synchronizer (.clk(clk), .async_reset_n(rst_n), .reset_n(reset_n));
  ddc_reset_synchronizer u_reg_reset_synchronizer (.clk(reg_clk), .async_reset_n(reg_rst_n), .reset_n(reg_reset_n));

  // DEVICES
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         access_request;
  logic         access_write;
  logic [15:0]  access_address;
  logic [31:0]  access_write_data;
  logic         access_done;
  logic [31:0]  access_read_data;

  logic [5:0]   focus;
  logic [11:0]  gain_t;
  logic [11:0]  gain_r;
  logic [10:0]  offset_t;
  logic [10:0]  offset_r;
  logic [4:0]   fraction_init_x_t;
  logic [4:0]   fraction_init_y_t;
  logic [4:0]   fraction_init_x_r;
  logic [4:0]   fraction_init_y_r;
  logic [3:0]   track_step_t;
  logic [3:0]   track_step_r;
  logic [30:0]  track_threshold;
  logic [90:0]  magnitude_thresholds;

  logic         pair_error_event = 1'b0;
  logic         line_error_event = 1'b0;
  logic         blocked = 1'b0;
  logic         tables_busy = 1'b0;
  logic         tables_busy_at_edge = 1'b0;  // the edge that ends this cycle is in the busy interval
  logic         frame_start_s1 = 1'b0;
  logic [4:0]   fraction_x_t = 5'd3;
  logic [4:0]   fraction_y_t = 5'd17;
  logic [4:0]   fraction_x_r = 5'd31;
  logic [4:0]   fraction_y_r = 5'd8;

  logic         table_request;
  logic [1:0]   table_select;
  logic         table_write;
  logic [5:0]   table_row;
  logic [255:0] table_write_data;
  logic [255:0] kernel_read_data_t;
  logic [255:0] kernel_read_data_r;
  logic [255:0] boundary_read_data;
  logic [359:0] coefficients;

  ddc_register_port u_port (
    .reg_clk, .reg_reset_n, .rst_n, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .access_request, .access_write, .access_address, .access_write_data, .access_done, .access_read_data
  );

  ddc_register_file u_file (
    .clk, .reset_n, .scan_en(1'b0),
    .access_request, .access_write, .access_address, .access_write_data, .access_done, .access_read_data,
    .focus, .gain_t, .gain_r, .offset_t, .offset_r,
    .fraction_init_x_t, .fraction_init_y_t, .fraction_init_x_r, .fraction_init_y_r,
    .track_step_t, .track_step_r, .track_threshold, .magnitude_thresholds,
    .pair_error_event, .line_error_event, .blocked, .tables_busy, .tables_busy_at_edge,
    .fraction_x_t, .fraction_y_t, .fraction_x_r, .fraction_y_r,
    .table_request, .table_select, .table_write, .table_row, .table_write_data,
    .kernel_read_data_t, .kernel_read_data_r, .boundary_read_data
  );

  ddc_kernel_bank u_kernel (
    .clk, .reset_n, .scan_en(1'b0), .frame_start_s1, .focus,
    .table_request, .table_select, .table_write, .table_row, .table_write_data,
    .kernel_read_data_t, .kernel_read_data_r, .coefficients
  );

  // Boundary side as the classifier drives it outside a frame.
  ddc_sram_64x256 u_boundary (
    .clk          (clk),
    .chip_enable  (table_request && table_select == BOUNDARY),
    .write_enable (table_write),
    .address      (table_row),
    .write_data   (table_write_data),
    .read_data    (boundary_read_data)
  );

  // CHECKS
  int errors = 0;

  task automatic expect_wide(input string what, input logic [255:0] actual, input logic [255:0] expected);
    if (actual !== expected) begin
      errors++;
      $error("%s: got %h, expected %h", what, actual, expected);
    end
  endtask

  task automatic expect_word(input string what, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      errors++;
      $error("%s: got %h, expected %h", what, actual, expected);
    end
  endtask

  task automatic expect_bit(input string what, input logic actual, input logic expected);
    if (actual !== expected) begin
      errors++;
      $error("%s: got %b, expected %b", what, actual, expected);
    end
  endtask

  // The logic of a domain is in reset at an edge that finds its reset low,
  // and reg_ack must then be low after that edge.
  logic reg_logic_in_reset = 1'b1;

  always @(posedge reg_clk) reg_logic_in_reset <= !reg_reset_n;

  always @(negedge reg_clk) begin
    if (!reg_ack && reg_rdata !== '0)
      expect_word("reg_rdata while reg_ack is low", reg_rdata, '0);
    if (reg_logic_in_reset && reg_ack !== 1'b0)
      expect_bit("reg_ack in register port reset", reg_ack, 1'b0);
  end

  // No table access may reach a macro at an edge of the busy interval: no
  // write to any of the three, and no read of the boundary table, which only
  // table accesses read here.
  int table_writes = 0;

  always @(posedge clk) begin
    if (tables_busy_at_edge && (u_kernel.u_sram_t.chip_enable && u_kernel.u_sram_t.write_enable
                                || u_kernel.u_sram_r.chip_enable && u_kernel.u_sram_r.write_enable
                                || u_boundary.chip_enable))
      expect_bit("table macro access at an edge of the busy interval", 1'b1, 1'b0);
    if (u_kernel.u_sram_t.chip_enable && u_kernel.u_sram_t.write_enable
        || u_kernel.u_sram_r.chip_enable && u_kernel.u_sram_r.write_enable
        || u_boundary.chip_enable && u_boundary.write_enable)
      table_writes++;
  end

  always @(posedge clk) tables_busy <= tables_busy_at_edge;

  initial begin
    repeat (5000) begin
      #10us;
      if (!running)
        break;
    end
    if (running)
      $fatal(1, "bench timed out");
  end

  // HOST
  task automatic host_start(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
  endtask

  task automatic host_finish(output logic [31:0] data);
    int cycles;
    cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > ACCESS_TIMEOUT)
        $fatal(1, "no reg_ack for address %h", reg_addr);
    end
    data = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > ACCESS_TIMEOUT)
        $fatal(1, "reg_ack stuck for address %h", reg_addr);
    end
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    host_start(1'b1, address, data);
    host_finish(unused);
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] data);
    host_start(1'b0, address, '0);
    host_finish(data);
  endtask

  task automatic expect_read(input string what, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    host_read(address, data);
    expect_word(what, data, expected);
  endtask

  // TABLES
  function automatic logic [255:0] row_pattern(input int seed);
    logic [255:0] row;
    for (int word = 0; word < 8; word++)
      row[32*word +: 32] = (seed * 8 + word + 1) * 32'h9E37_79B1 ^ 32'h5A0F_C3A5;
    return row;
  endfunction

  function automatic logic [31:0] table_command(input logic direction, input logic [1:0] select, input logic [5:0] row);
    return {21'b0, direction, select, 2'b0, row};
  endfunction

  task automatic write_staging(input logic [255:0] row);
    for (int word = 0; word < 8; word++)
      host_write(STAGE_0 + 16'(word), row[32*word +: 32]);
  endtask

  task automatic expect_staging(input string what, input logic [255:0] row);
    logic [255:0] staged;
    for (int word = 0; word < 8; word++)
      host_read(STAGE_0 + 16'(word), staged[32*word +: 32]);
    expect_wide(what, staged, row);
  endtask

  task automatic write_row(input logic [1:0] select, input logic [5:0] row, input logic [255:0] value);
    write_staging(value);
    host_write(TABLE, table_command(1'b1, select, row));
  endtask

  task automatic expect_row(input string what, input logic [1:0] select, input logic [5:0] row, input logic [255:0] value);
    host_write(TABLE, table_command(1'b0, select, row));
    expect_staging(what, value);
  endtask

  task automatic expect_coefficients(input string what, input logic [255:0] row_t, input logic [255:0] row_r);
    if (coefficients !== {row_r[179:0], row_t[179:0]}) begin
      errors++;
      $error("%s: got %h, expected %h", what, coefficients, {row_r[179:0], row_t[179:0]});
    end
  endtask

  // COMPUTE SIDE
  // The busy interval starts at the edge that samples cov_sof, which
  // frame_start_s1 follows, as stream control drives them.
  task automatic start_frame();
    @(negedge clk);
    tables_busy_at_edge = 1'b1;
    @(negedge clk);
    frame_start_s1 = 1'b1;
    @(negedge clk);
    frame_start_s1 = 1'b0;
  endtask

  task automatic end_frame();
    @(negedge clk);
    tables_busy_at_edge = 1'b0;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_reg_clk(input int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  // A domain's reset, counted in edges of its clock: it falls at the first
  // edge after the pin falls, so the logic still works normally at that edge,
  // and rises at the third edge after the pin rises, so the logic works
  // normally from the fourth. No pin change reaches it between edges.
  task automatic check_compute_reset_timing(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    #1 expect_bit("reset_n just after rst_n falls", reset_n, 1'b1);
    @(posedge clk);
    #1 expect_bit("reset_n after the first edge with rst_n low", reset_n, 1'b0);
    wait_clk(low_cycles);
    rst_n = 1'b1;
    #1 expect_bit("reset_n just after rst_n rises", reset_n, 1'b0);
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk);
      #1 expect_bit($sformatf("reset_n after edge %0d from the release", edge_count), reset_n,
                    edge_count == 3);
    end
  endtask

  task automatic check_register_reset_timing(input int low_cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    #1 expect_bit("reg_reset_n just after reg_rst_n falls", reg_reset_n, 1'b1);
    @(posedge reg_clk);
    #1 expect_bit("reg_reset_n after the first edge with reg_rst_n low", reg_reset_n, 1'b0);
    wait_reg_clk(low_cycles);
    reg_rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge reg_clk);
      #1 expect_bit($sformatf("reg_reset_n after edge %0d from the release", edge_count), reg_reset_n,
                    edge_count == 3);
    end
  endtask

  // TESTS
  logic [31:0]  data;
  logic [255:0] old_row;
  logic [255:0] new_row;
  logic [359:0] loaded;
  int           performed;
  int           refused;

  initial begin
    // Both clocks run in reset first, because the synchronous resets clear
    // nothing before their clock's first edge.
    wait_reg_clk(3);
    @(negedge clk);
    rst_n = 1'b1;
    wait_reg_clk(2);

    // First access in the cycle after reg_rst_n ends, taken from the fourth edge
    expect_bit("reg_ack in reset", reg_ack, 1'b0);
    reg_rst_n = 1'b1;
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = ID;
    wait_reg_clk(3);
    expect_bit("request before the fourth reg_clk edge", access_request, 1'b0);
    wait_reg_clk(1);
    expect_bit("request at the fourth reg_clk edge", access_request, 1'b1);
    host_finish(data);
    expect_word("ID after reset", data, ID_VALUE);

    // Reset values
    expect_read("ID",               ID,               ID_VALUE);
    expect_read("FOCUS",            FOCUS,            32'h0000_0000);
    expect_read("GAIN",             GAIN,             32'h0400_0400);
    expect_read("OFFSET",           OFFSET,           32'h0000_0000);
    expect_read("FRACTION_INIT",    FRACTION_INIT,    32'h1010_1010);
    expect_read("FRACTION",         FRACTION,         32'h081F_1103);
    expect_read("TRACK_STEP",       TRACK_STEP,       32'h0000_0000);
    expect_read("TRACK_THRESHOLD",  TRACK_THRESHOLD,  32'h0000_0000);
    expect_read("MAG_THRESHOLD_01", MAG_THRESHOLD_01, 32'h0000_0000);
    expect_read("MAG_THRESHOLD_23", MAG_THRESHOLD_23, 32'h0000_0000);
    expect_read("MAG_THRESHOLD_45", MAG_THRESHOLD_45, 32'h0000_0000);
    expect_read("MAG_THRESHOLD_6",  MAG_THRESHOLD_6,  32'h0000_0000);
    expect_read("STATUS",           STATUS,           32'h0000_0000);
    expect_read("TABLE",            TABLE,            32'h0000_0000);
    expect_wide("reset outputs",
                 256'({focus, gain_t, gain_r, offset_t, offset_r, fraction_init_x_t, fraction_init_y_t,
                  fraction_init_x_r, fraction_init_y_r, track_step_t, track_step_r, track_threshold,
                  magnitude_thresholds}),
                 256'({6'd0, 12'd1024, 12'd1024, 22'd0, {4{5'd16}}, 8'd0, 31'd0, 91'd0}));

    // Read and write, all ones and then a pattern
    host_write(FOCUS,            32'hFFFF_FFFF);
    host_write(GAIN,             32'hFFFF_FFFF);
    host_write(OFFSET,           32'hFFFF_FFFF);
    host_write(FRACTION_INIT,    32'hFFFF_FFFF);
    host_write(TRACK_STEP,       32'hFFFF_FFFF);
    host_write(TRACK_THRESHOLD,  32'hFFFF_FFFF);
    host_write(MAG_THRESHOLD_01, 32'hFFFF_FFFF);
    host_write(MAG_THRESHOLD_23, 32'hFFFF_FFFF);
    host_write(MAG_THRESHOLD_45, 32'hFFFF_FFFF);
    host_write(MAG_THRESHOLD_6,  32'hFFFF_FFFF);
    expect_read("FOCUS ones",            FOCUS,            32'h0000_003F);
    expect_read("GAIN ones",             GAIN,             32'h0FFF_0FFF);
    expect_read("OFFSET ones",           OFFSET,           32'h07FF_07FF);
    expect_read("FRACTION_INIT ones",    FRACTION_INIT,    32'h1F1F_1F1F);
    expect_read("TRACK_STEP ones",       TRACK_STEP,       32'h0000_0F0F);
    expect_read("TRACK_THRESHOLD ones",  TRACK_THRESHOLD,  32'h7FFF_FFFF);
    expect_read("MAG_THRESHOLD_01 ones", MAG_THRESHOLD_01, 32'h1FFF_1FFF);
    expect_read("MAG_THRESHOLD_23 ones", MAG_THRESHOLD_23, 32'h1FFF_1FFF);
    expect_read("MAG_THRESHOLD_45 ones", MAG_THRESHOLD_45, 32'h1FFF_1FFF);
    expect_read("MAG_THRESHOLD_6 ones",  MAG_THRESHOLD_6,  32'h0000_1FFF);

    host_write(FOCUS,            32'hC3A5_9625);
    host_write(GAIN,             32'h5ABC_A123);
    host_write(OFFSET,           32'hF405_0BFE);
    host_write(FRACTION_INIT,    32'h0B15_E301);
    host_write(TRACK_STEP,       32'hFFFF_FFFD);
    host_write(TRACK_THRESHOLD,  32'h8123_4567);
    host_write(MAG_THRESHOLD_01, 32'hE001_5FFE);
    host_write(MAG_THRESHOLD_23, 32'h1234_5678);
    host_write(MAG_THRESHOLD_45, 32'hABCD_EF01);
    host_write(MAG_THRESHOLD_6,  32'h8765_4321);
    expect_read("FOCUS pattern",            FOCUS,            32'h0000_0025);
    expect_read("GAIN pattern",             GAIN,             32'h0ABC_0123);
    expect_read("OFFSET pattern",           OFFSET,           32'h0405_03FE);
    expect_read("FRACTION_INIT pattern",    FRACTION_INIT,    32'h0B15_0301);
    expect_read("TRACK_STEP pattern",       TRACK_STEP,       32'h0000_0F0D);
    expect_read("TRACK_THRESHOLD pattern",  TRACK_THRESHOLD,  32'h0123_4567);
    expect_read("MAG_THRESHOLD_01 pattern", MAG_THRESHOLD_01, 32'h0001_1FFE);
    expect_read("MAG_THRESHOLD_23 pattern", MAG_THRESHOLD_23, 32'h1234_1678);
    expect_read("MAG_THRESHOLD_45 pattern", MAG_THRESHOLD_45, 32'h0BCD_0F01);
    expect_read("MAG_THRESHOLD_6 pattern",  MAG_THRESHOLD_6,  32'h0000_0321);
    expect_wide("configuration outputs",
                 256'({focus, gain_t, gain_r, offset_t, offset_r, fraction_init_x_t, fraction_init_y_t,
                  fraction_init_x_r, fraction_init_y_r, track_step_t, track_step_r, track_threshold}),
                 256'({6'h25, 12'h123, 12'hABC, 11'h3FE, 11'h405, 5'h01, 5'h03, 5'h15, 5'h0B, 4'hD, 4'hF,
                       31'h0123_4567}));
    host_write(TRACK_STEP, 32'h0000_0807);
    expect_read("TRACK_STEP -8 and 7", TRACK_STEP, 32'h0000_0807);
    expect_wide("track steps -8 and 7", 256'({track_step_t, track_step_r}), 256'({4'h7, 4'h8}));
    expect_wide("magnitude thresholds", 256'(magnitude_thresholds),
                 256'({13'h0321, 13'h0BCD, 13'h0F01, 13'h1234, 13'h1678, 13'h0001, 13'h1FFE}));

    // Read-only and unlisted addresses
    host_write(ID,       32'h1234_5678);
    host_write(FRACTION, 32'hFFFF_FFFF);
    host_write(16'h000D, 32'hFFFF_FFFF);
    host_write(16'h0019, 32'hFFFF_FFFF);
    host_write(16'h0101, 32'hFFFF_FFFF);
    host_write(16'h8018, 32'hFFFF_FFFF);
    expect_read("ID after write",       ID,       ID_VALUE);
    expect_read("FRACTION after write", FRACTION, 32'h081F_1103);
    expect_read("unlisted 0x000D", 16'h000D, '0);
    expect_read("unlisted 0x000F", 16'h000F, '0);
    expect_read("unlisted 0x0019", 16'h0019, '0);
    expect_read("unlisted 0x0101", 16'h0101, '0);
    expect_read("unlisted 0x8001", 16'h8001, '0);
    expect_read("unlisted 0xFFFF", 16'hFFFF, '0);
    expect_read("FOCUS after unlisted writes", FOCUS, 32'h0000_0025);
    expect_read("TABLE after unlisted writes", TABLE, '0);
    wait_clk(1);
    fraction_y_r = 5'd30;
    expect_read("FRACTION live", FRACTION, 32'h1E1F_1103);

    // STATUS, sticky and live bits
    wait_clk(1);
    pair_error_event = 1'b1;
    wait_clk(1);
    pair_error_event = 1'b0;
    blocked = 1'b1;
    expect_read("STATUS after pairing error", STATUS, 32'h0000_0201);
    host_write(STATUS, 32'hFFFF_FCFE);
    expect_read("STATUS after writing zeros to the sticky bit", STATUS, 32'h0000_0201);
    wait_clk(1);
    pair_error_event = 1'b1;
    host_write(STATUS, 32'h0000_0001);
    wait_clk(1);
    pair_error_event = 1'b0;
    expect_read("STATUS after a clear against the event", STATUS, 32'h0000_0201);
    host_write(STATUS, 32'h0000_0001);
    expect_read("STATUS after clear", STATUS, 32'h0000_0200);

    // LINE_ERROR, sticky and cleared by its own bit only
    wait_clk(1);
    line_error_event = 1'b1;
    wait_clk(1);
    line_error_event = 1'b0;
    expect_read("STATUS after a line error", STATUS, 32'h0000_0204);
    host_write(STATUS, 32'hFFFF_FCFB);
    expect_read("STATUS after writing zero to LINE_ERROR", STATUS, 32'h0000_0204);
    wait_clk(1);
    line_error_event = 1'b1;
    host_write(STATUS, 32'h0000_0004);
    wait_clk(1);
    line_error_event = 1'b0;
    expect_read("STATUS after a clear against a line error", STATUS, 32'h0000_0204);
    host_write(STATUS, 32'h0000_0004);
    expect_read("STATUS after clearing LINE_ERROR", STATUS, 32'h0000_0200);
    wait_clk(1);
    pair_error_event = 1'b1;
    line_error_event = 1'b1;
    wait_clk(1);
    pair_error_event = 1'b0;
    line_error_event = 1'b0;
    host_write(STATUS, 32'h0000_0001);
    expect_read("STATUS with both errors, PAIR_ERROR cleared", STATUS, 32'h0000_0204);
    host_write(STATUS, 32'h0000_0004);
    expect_read("STATUS with both errors cleared", STATUS, 32'h0000_0200);
    wait_clk(1);
    blocked = 1'b0;
    tables_busy_at_edge = 1'b1;
    expect_read("STATUS in the busy interval", STATUS, 32'h0000_0100);
    wait_clk(1);
    tables_busy_at_edge = 1'b0;
    wait_clk(1);
    expect_read("STATUS idle", STATUS, 32'h0000_0000);

    // Staging words and rows of the three tables
    write_staging(row_pattern(1));
    expect_staging("staging words", row_pattern(1));
    host_write(TABLE, table_command(1'b1, TRANSMITTED, 6'd21));
    expect_read("TABLE after a transmitted kernel write", TABLE, 32'h0000_0415);
    write_row(REFLECTED, 6'd21, row_pattern(11));
    write_row(BOUNDARY, 6'd21, row_pattern(2));
    write_row(TRANSMITTED, 6'd63, row_pattern(3));
    write_row(REFLECTED, 6'd63, row_pattern(12));
    write_row(BOUNDARY, 6'd0, row_pattern(4));
    write_staging(row_pattern(5));
    expect_row("transmitted kernel row 21", TRANSMITTED, 6'd21, row_pattern(1));
    expect_read("TABLE after a transmitted kernel read", TABLE, 32'h0000_0015);
    expect_row("reflected kernel row 21", REFLECTED, 6'd21, row_pattern(11));
    expect_read("TABLE after a reflected kernel read", TABLE, 32'h0000_0115);
    expect_row("boundary row 21", BOUNDARY, 6'd21, row_pattern(2));
    expect_read("TABLE after a boundary read", TABLE, 32'h0000_0215);
    expect_row("transmitted kernel row 63", TRANSMITTED, 6'd63, row_pattern(3));
    expect_row("reflected kernel row 63", REFLECTED, 6'd63, row_pattern(12));
    expect_row("boundary row 0", BOUNDARY, 6'd0, row_pattern(4));
    expect_read("STATUS after table accesses", STATUS, '0);

    // Table 3 is no table: neither direction reaches a macro or the staging
    // words, and outside the busy interval TABLE_REFUSED stays clear.
    write_staging(row_pattern(13));
    performed = table_writes;
    host_write(TABLE, table_command(1'b1, NO_TABLE, 6'd21));
    expect_read("TABLE after a write with table 3", TABLE, 32'h0000_0715);
    host_write(TABLE, table_command(1'b0, NO_TABLE, 6'd21));
    if (table_writes != performed)
      expect_bit("no macro write for table 3", 1'b0, 1'b1);
    expect_staging("staging after table 3", row_pattern(13));
    expect_read("STATUS after table 3", STATUS, '0);
    expect_row("transmitted kernel row 21 after table 3", TRANSMITTED, 6'd21, row_pattern(1));
    expect_row("reflected kernel row 21 after table 3", REFLECTED, 6'd21, row_pattern(11));
    expect_row("boundary row 21 after table 3", BOUNDARY, 6'd21, row_pattern(2));

    // Refusal in the busy interval, whatever the table field
    write_staging(row_pattern(6));
    wait_clk(1);
    tables_busy_at_edge = 1'b1;
    performed = table_writes;
    host_write(TABLE, table_command(1'b1, TRANSMITTED, 6'd21));
    expect_read("STATUS after a refused write", STATUS, 32'h0000_0102);
    host_write(STATUS, 32'h0000_0002);
    host_write(TABLE, table_command(1'b1, REFLECTED, 6'd21));
    expect_read("STATUS after a refused reflected kernel write", STATUS, 32'h0000_0102);
    host_write(STATUS, 32'h0000_0002);
    host_write(TABLE, table_command(1'b1, BOUNDARY, 6'd21));
    expect_read("STATUS after a refused boundary write", STATUS, 32'h0000_0102);
    host_write(STATUS, 32'h0000_0002);
    host_write(TABLE, table_command(1'b1, NO_TABLE, 6'd21));
    expect_read("STATUS after a refused write with table 3", STATUS, 32'h0000_0102);
    expect_read("TABLE after a refused write", TABLE, 32'h0000_0715);
    host_write(TABLE, table_command(1'b0, BOUNDARY, 6'd21));
    expect_staging("staging after a refused read", row_pattern(6));
    if (table_writes != performed)
      expect_bit("no macro write in the busy interval", 1'b0, 1'b1);
    wait_clk(1);
    tables_busy_at_edge = 1'b0;
    expect_row("transmitted kernel row 21 after a refused write", TRANSMITTED, 6'd21, row_pattern(1));
    expect_row("reflected kernel row 21 after a refused write", REFLECTED, 6'd21, row_pattern(11));
    expect_row("boundary row 21 after a refused write", BOUNDARY, 6'd21, row_pattern(2));
    expect_read("STATUS kept after the frame", STATUS, 32'h0000_0002);
    host_write(STATUS, 32'h0000_0002);
    expect_read("STATUS after clearing the refusal", STATUS, '0);

    // Coefficient load at frame start, both channels from their own macro
    write_row(TRANSMITTED, 6'd40, row_pattern(7));
    write_row(REFLECTED, 6'd40, row_pattern(14));
    write_row(TRANSMITTED, 6'd41, row_pattern(8));
    write_row(REFLECTED, 6'd41, row_pattern(15));
    host_write(FOCUS, 32'd40);
    start_frame();
    wait_clk(6);
    end_frame();
    expect_coefficients("coefficients of row 40", row_pattern(7), row_pattern(14));
    host_write(FOCUS, 32'd41);
    start_frame();
    wait_clk(6);
    end_frame();
    expect_coefficients("coefficients of row 41", row_pattern(8), row_pattern(15));

    // Table write against the coefficient load, swept across the decision
    // one clk cycle at a time, alternately to each kernel macro. The frame
    // start is timed from the first flop of the request synchronizer.
    performed = 0;
    refused = 0;
    for (int delay = 0; delay < 8; delay++) begin
      logic [1:0] select;
      select = (delay % 2) ? REFLECTED : TRANSMITTED;
      old_row = row_pattern(20 + 2 * delay);
      new_row = row_pattern(21 + 2 * delay);
      write_row(TRANSMITTED, 6'd50, old_row);
      write_row(REFLECTED, 6'd50, ~old_row);
      host_write(FOCUS, 32'd50);
      write_staging(select == REFLECTED ? ~new_row : new_row);
      fork
        host_write(TABLE, table_command(1'b1, select, 6'd50));
        begin
          @(posedge u_file.u_request_synchronizer.first_stage);
          wait_clk(delay);
          start_frame();
        end
      join
      wait_clk(8);
      end_frame();
      host_read(STATUS, data);
      if (data[1]) begin
        refused++;
        expect_coefficients("coefficients after a refused write", old_row, ~old_row);
        expect_row("row after a refused write", select, 6'd50, select == REFLECTED ? ~old_row : old_row);
        host_write(STATUS, 32'h0000_0002);
      end else begin
        performed++;
        expect_coefficients("coefficients after a performed write", select == REFLECTED ? old_row : new_row,
                            ~(select == REFLECTED ? new_row : old_row));
        expect_row("row after a performed write", select, 6'd50, select == REFLECTED ? ~new_row : new_row);
      end
    end
    if (performed == 0 || refused == 0)
      expect_bit("sweep reaching both outcomes", 1'b0, 1'b1);

    // Access held across a compute reset, then performed and acknowledged
    write_staging(row_pattern(9));
    host_write(FOCUS, 32'd41);
    loaded = coefficients;
    wait_clk(1);
    rst_n = 1'b0;
    wait_clk(2);
    host_start(1'b1, GAIN, 32'h0123_0456);
    repeat (20) begin
      @(negedge reg_clk);
      expect_bit("reg_ack in compute reset", reg_ack, 1'b0);
    end
    @(negedge clk);
    rst_n = 1'b1;
    host_finish(data);
    expect_read("GAIN written across a compute reset", GAIN, 32'h0123_0456);
    expect_read("FOCUS after a compute reset", FOCUS, '0);
    expect_staging("staging kept through a compute reset", row_pattern(9));
    if (coefficients !== loaded)
      expect_bit("coefficients kept through a compute reset", 1'b0, 1'b1);
    expect_row("transmitted kernel row 41 kept through a compute reset", TRANSMITTED, 6'd41, row_pattern(8));
    expect_row("reflected kernel row 41 kept through a compute reset", REFLECTED, 6'd41, row_pattern(15));

    // Compute reset in the middle of a table write, which is then done again
    write_staging(row_pattern(10));
    fork
      host_write(TABLE, table_command(1'b1, BOUNDARY, 6'd33));
      begin
        @(posedge table_request);
        @(negedge clk);
        rst_n = 1'b0;
        wait_clk(3);
        rst_n = 1'b1;
      end
    join
    expect_row("boundary row 33 written across a compute reset", BOUNDARY, 6'd33, row_pattern(10));

    // Access requested while rst_n is asserted, released after zero to three
    // clk edges. The front end holds the request back until it sees the
    // release, so the register file performs it after the compute logic has
    // left reset.
    for (int delay = 0; delay < 4; delay++) begin
      wait_clk(1);
      rst_n = 1'b0;
      fork
        host_write(TRACK_STEP, 32'(delay + 1));
        begin
          wait_reg_clk(2);
          expect_bit("no request while rst_n is asserted", access_request, 1'b0);
          wait_clk(delay);
          rst_n = 1'b1;
          wait_clk(3);
          expect_bit("access done before the fourth clk edge", access_done, 1'b0);
        end
      join
      expect_read("TRACK_STEP written just after a compute reset", TRACK_STEP, 32'(delay + 1));
    end

    // reg_rst_n in the middle of an access, host holding reg_req through it
    host_start(1'b1, TRACK_THRESHOLD, 32'h0765_4321);
    wait_reg_clk(3);
    reg_rst_n = 1'b0;
    wait_reg_clk(3);
    reg_rst_n = 1'b1;
    host_finish(data);
    expect_read("TRACK_THRESHOLD written across a port reset", TRACK_THRESHOLD, 32'h0765_4321);

    // reg_rst_n with the acknowledge up, and a new request in the first cycle after
    host_start(1'b0, GAIN, '0);
    while (reg_ack !== 1'b1)
      @(negedge reg_clk);
    reg_req = 1'b0;
    reg_rst_n = 1'b0;
    wait_reg_clk(2);
    reg_rst_n = 1'b1;
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = OFFSET;
    reg_wdata = 32'h0155_0321;
    host_finish(data);
    expect_read("OFFSET written just after a port reset", OFFSET, 32'h0155_0321);

    // Reset timing of both domains, with the shortest and a longer reset
    check_compute_reset_timing(0);
    check_compute_reset_timing(3);
    check_register_reset_timing(0);
    check_register_reset_timing(2);
    expect_read("GAIN after the reset checks", GAIN, 32'h0400_0400);

    if (errors != 0)
      $fatal(1, "%0d checks failed", errors);
    running = 1'b0;
    $display("BENCH PASS");
  end

endmodule
