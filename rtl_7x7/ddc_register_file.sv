// Configuration and status registers, staging register and table sequencer in the clk domain.
module ddc_register_file (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         access_request,
  input  logic         access_write,
  input  logic [15:0]  access_address,
  input  logic [31:0]  access_write_data,
  output logic         access_done,
  output logic [31:0]  access_read_data,

  output logic [5:0]   focus,
  output logic [11:0]  gain_t,
  output logic [11:0]  gain_r,
  output logic [10:0]  offset_t,
  output logic [10:0]  offset_r,
  output logic [4:0]   fraction_init_x_t,
  output logic [4:0]   fraction_init_y_t,
  output logic [4:0]   fraction_init_x_r,
  output logic [4:0]   fraction_init_y_r,
  output logic [3:0]   track_step_t,
  output logic [3:0]   track_step_r,
  output logic [30:0]  track_threshold,
  output logic [90:0]  magnitude_thresholds,

  input  logic         pair_error_event,
  input  logic         line_error_event,
  input  logic         blocked,
  input  logic         tables_busy,
  input  logic         tables_busy_at_edge,
  input  logic [4:0]   fraction_x_t,
  input  logic [4:0]   fraction_y_t,
  input  logic [4:0]   fraction_x_r,
  input  logic [4:0]   fraction_y_r,

  output logic         table_request,
  output logic [1:0]   table_select,
  output logic         table_write,
  output logic [5:0]   table_row,
  output logic [255:0] table_write_data,
  input  logic [255:0] kernel_read_data,
  input  logic [255:0] boundary_read_data
);

  localparam logic [15:0] ADDRESS_ID               = 16'h0000;
  localparam logic [15:0] ADDRESS_FOCUS            = 16'h0001;
  localparam logic [15:0] ADDRESS_GAIN             = 16'h0002;
  localparam logic [15:0] ADDRESS_OFFSET           = 16'h0003;
  localparam logic [15:0] ADDRESS_FRACTION_INIT    = 16'h0004;
  localparam logic [15:0] ADDRESS_FRACTION         = 16'h0005;
  localparam logic [15:0] ADDRESS_TRACK_STEP       = 16'h0006;
  localparam logic [15:0] ADDRESS_TRACK_THRESHOLD  = 16'h0007;
  localparam logic [15:0] ADDRESS_MAG_THRESHOLD_01 = 16'h0008;
  localparam logic [15:0] ADDRESS_MAG_THRESHOLD_23 = 16'h0009;
  localparam logic [15:0] ADDRESS_MAG_THRESHOLD_45 = 16'h000A;
  localparam logic [15:0] ADDRESS_MAG_THRESHOLD_6  = 16'h000B;
  localparam logic [15:0] ADDRESS_STATUS           = 16'h000C;
  localparam logic [12:0] ADDRESS_STAGE_PAGE       = 13'h0002;  // 0x0010 to 0x0017
  localparam logic [15:0] ADDRESS_TABLE            = 16'h0018;

  // ID: bits 7:0 give the stream format (2, the 7x7 kernel), bits 15:8 the
  // revision of the format's logic (1 adds the early line start check).
  localparam logic [31:0] ID_VALUE = 32'h0DDC_0102;

  // Code 0 is the kernel bank and 2 the boundary table. Codes 1 and 3
  // select no table, so a request needs bit 0 clear.
  localparam logic [1:0] SELECT_BOUNDARY = 2'd2;

  logic        request_synced;
  logic        table_finish;
  logic        begin_access;
  logic        write_access;
  logic        table_command;
  logic        table_armed;
  logic        table_refusal;
  logic        staging_fill;
  logic [31:0] read_word;

  logic        pair_error;
  logic        table_refused;
  logic        line_error;

  logic        write_focus;
  logic        write_gain;
  logic        write_offset;
  logic        write_fraction_init;
  logic        write_track_step;
  logic        write_track_threshold;
  logic        write_mag_threshold_01;
  logic        write_mag_threshold_23;
  logic        write_mag_threshold_45;
  logic        write_mag_threshold_6;
  logic        write_status;
  logic [7:0]  write_stage;

  logic        focus_clock;
  logic        gain_clock;
  logic        offset_clock;
  logic        fraction_init_clock;
  logic        track_step_clock;
  logic        track_threshold_clock;
  logic        mag_threshold_01_clock;
  logic        mag_threshold_23_clock;
  logic        mag_threshold_45_clock;
  logic        mag_threshold_6_clock;
  logic        table_clock;
  logic        read_clock;

  logic [25:0]  mag_threshold_01;
  logic [25:0]  mag_threshold_23;
  logic [25:0]  mag_threshold_45;
  logic [12:0]  mag_threshold_6;
  logic [255:0] table_read_data;

  ddc_synchronizer u_request_synchronizer (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (access_request),
    .q       (request_synced)
  );

  // ACCESS SEQUENCE
  // A TABLE write loads the TABLE register and arms the access, which is
  // decided in the next cycle, the one before the SRAM edge. It is refused
  // when that edge lies in the busy interval, which for the edge that samples
  // cov_sof is only known from the pins in that cycle.
  assign begin_access  = request_synced && !access_done && !table_armed && !table_finish;
  assign write_access  = begin_access && access_write;
  assign table_command = write_access && access_address == ADDRESS_TABLE;
  assign table_refusal = table_armed && tables_busy_at_edge;
  assign table_request = table_armed && !tables_busy_at_edge && !table_select[0];
  assign staging_fill  = table_finish && !table_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_armed  <= 1'b0;
      table_finish <= 1'b0;
      access_done  <= 1'b0;
    end else begin
      table_armed  <= table_command;
      table_finish <= table_request;

      if (!request_synced)
        access_done <= 1'b0;
      else if ((begin_access && !table_command) || (table_armed && !table_request) || table_finish)
        access_done <= 1'b1;
    end
  end

  // WRITE DECODE
  assign write_focus            = write_access && access_address == ADDRESS_FOCUS;
  assign write_gain             = write_access && access_address == ADDRESS_GAIN;
  assign write_offset           = write_access && access_address == ADDRESS_OFFSET;
  assign write_fraction_init    = write_access && access_address == ADDRESS_FRACTION_INIT;
  assign write_track_step       = write_access && access_address == ADDRESS_TRACK_STEP;
  assign write_track_threshold  = write_access && access_address == ADDRESS_TRACK_THRESHOLD;
  assign write_mag_threshold_01 = write_access && access_address == ADDRESS_MAG_THRESHOLD_01;
  assign write_mag_threshold_23 = write_access && access_address == ADDRESS_MAG_THRESHOLD_23;
  assign write_mag_threshold_45 = write_access && access_address == ADDRESS_MAG_THRESHOLD_45;
  assign write_mag_threshold_6  = write_access && access_address == ADDRESS_MAG_THRESHOLD_6;
  assign write_status           = write_access && access_address == ADDRESS_STATUS;

  always_comb begin
    write_stage = '0;
    if (write_access && access_address[15:3] == ADDRESS_STAGE_PAGE)
      write_stage[access_address[2:0]] = 1'b1;
  end

  // CONFIGURATION
  // Each register is clocked only when written, and during reset so that the
  // synchronous reset reaches it.
  ddc_clock_gate u_focus_gate            (.clk, .enable(write_focus            || !reset_n), .scan_en, .gated_clk(focus_clock));
  ddc_clock_gate u_gain_gate             (.clk, .enable(write_gain             || !reset_n), .scan_en, .gated_clk(gain_clock));
  ddc_clock_gate u_offset_gate           (.clk, .enable(write_offset           || !reset_n), .scan_en, .gated_clk(offset_clock));
  ddc_clock_gate u_fraction_init_gate    (.clk, .enable(write_fraction_init    || !reset_n), .scan_en, .gated_clk(fraction_init_clock));
  ddc_clock_gate u_track_step_gate       (.clk, .enable(write_track_step       || !reset_n), .scan_en, .gated_clk(track_step_clock));
  ddc_clock_gate u_track_threshold_gate  (.clk, .enable(write_track_threshold  || !reset_n), .scan_en, .gated_clk(track_threshold_clock));
  ddc_clock_gate u_mag_threshold_01_gate (.clk, .enable(write_mag_threshold_01 || !reset_n), .scan_en, .gated_clk(mag_threshold_01_clock));
  ddc_clock_gate u_mag_threshold_23_gate (.clk, .enable(write_mag_threshold_23 || !reset_n), .scan_en, .gated_clk(mag_threshold_23_clock));
  ddc_clock_gate u_mag_threshold_45_gate (.clk, .enable(write_mag_threshold_45 || !reset_n), .scan_en, .gated_clk(mag_threshold_45_clock));
  ddc_clock_gate u_mag_threshold_6_gate  (.clk, .enable(write_mag_threshold_6  || !reset_n), .scan_en, .gated_clk(mag_threshold_6_clock));
  ddc_clock_gate u_table_gate            (.clk, .enable(table_command          || !reset_n), .scan_en, .gated_clk(table_clock));

  always_ff @(posedge focus_clock) begin
    if (!reset_n)
      focus <= '0;
    else
      focus <= access_write_data[5:0];
  end

  always_ff @(posedge gain_clock) begin
    if (!reset_n) begin
      gain_t <= 12'd1024;
      gain_r <= 12'd1024;
    end else begin
      gain_t <= access_write_data[11:0];
      gain_r <= access_write_data[27:16];
    end
  end

  always_ff @(posedge offset_clock) begin
    if (!reset_n) begin
      offset_t <= '0;
      offset_r <= '0;
    end else begin
      offset_t <= access_write_data[10:0];
      offset_r <= access_write_data[26:16];
    end
  end

  always_ff @(posedge fraction_init_clock) begin
    if (!reset_n) begin
      fraction_init_x_t <= 5'd16;
      fraction_init_y_t <= 5'd16;
      fraction_init_x_r <= 5'd16;
      fraction_init_y_r <= 5'd16;
    end else begin
      fraction_init_x_t <= access_write_data[4:0];
      fraction_init_y_t <= access_write_data[12:8];
      fraction_init_x_r <= access_write_data[20:16];
      fraction_init_y_r <= access_write_data[28:24];
    end
  end

  always_ff @(posedge track_step_clock) begin
    if (!reset_n) begin
      track_step_t <= '0;
      track_step_r <= '0;
    end else begin
      track_step_t <= access_write_data[3:0];
      track_step_r <= access_write_data[11:8];
    end
  end

  always_ff @(posedge track_threshold_clock) begin
    if (!reset_n)
      track_threshold <= '0;
    else
      track_threshold <= access_write_data[30:0];
  end

  always_ff @(posedge mag_threshold_01_clock) begin
    if (!reset_n)
      mag_threshold_01 <= '0;
    else
      mag_threshold_01 <= {access_write_data[28:16], access_write_data[12:0]};
  end

  always_ff @(posedge mag_threshold_23_clock) begin
    if (!reset_n)
      mag_threshold_23 <= '0;
    else
      mag_threshold_23 <= {access_write_data[28:16], access_write_data[12:0]};
  end

  always_ff @(posedge mag_threshold_45_clock) begin
    if (!reset_n)
      mag_threshold_45 <= '0;
    else
      mag_threshold_45 <= {access_write_data[28:16], access_write_data[12:0]};
  end

  always_ff @(posedge mag_threshold_6_clock) begin
    if (!reset_n)
      mag_threshold_6 <= '0;
    else
      mag_threshold_6 <= access_write_data[12:0];
  end

  assign magnitude_thresholds = {mag_threshold_6, mag_threshold_45, mag_threshold_23, mag_threshold_01};

  // The TABLE register drives the table bus directly. It takes every write,
  // a refused one included.
  always_ff @(posedge table_clock) begin
    if (!reset_n) begin
      table_row    <= '0;
      table_select <= '0;
      table_write  <= 1'b0;
    end else begin
      table_row    <= access_write_data[5:0];
      table_select <= access_write_data[9:8];
      table_write  <= access_write_data[10];
    end
  end

  // STATUS
  // A setting event wins over a clearing write in the same cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_error    <= 1'b0;
      table_refused <= 1'b0;
      line_error    <= 1'b0;
    end else begin
      pair_error    <= pair_error_event || (pair_error && !(write_status && access_write_data[0]));
      table_refused <= table_refusal || (table_refused && !(write_status && access_write_data[1]));
      line_error    <= line_error_event || (line_error && !(write_status && access_write_data[2]));
    end
  end

  // STAGING
  // Not reset, so a table write repeated after a compute reset writes the
  // same row again.
  assign table_read_data = table_select == SELECT_BOUNDARY ? boundary_read_data : kernel_read_data;

  for (genvar word = 0; word < 8; word++) begin : g_staging
    logic        staging_clock;
    logic [31:0] staging;

    ddc_clock_gate u_staging_gate (
      .clk       (clk),
      .enable    (write_stage[word] || staging_fill),
      .scan_en   (scan_en),
      .gated_clk (staging_clock)
    );

    always_ff @(posedge staging_clock) begin
      if (staging_fill)
        staging <= table_read_data[32*word +: 32];
      else
        staging <= access_write_data;
    end

    assign table_write_data[32*word +: 32] = staging;
  end

  // READ
  always_comb begin
    case (access_address)
      ADDRESS_ID:               read_word = ID_VALUE;
      ADDRESS_FOCUS:            read_word = {26'b0, focus};
      ADDRESS_GAIN:             read_word = {4'b0, gain_r, 4'b0, gain_t};
      ADDRESS_OFFSET:           read_word = {5'b0, offset_r, 5'b0, offset_t};
      ADDRESS_FRACTION_INIT:    read_word = {3'b0, fraction_init_y_r, 3'b0, fraction_init_x_r,
                                             3'b0, fraction_init_y_t, 3'b0, fraction_init_x_t};
      ADDRESS_FRACTION:         read_word = {3'b0, fraction_y_r, 3'b0, fraction_x_r,
                                             3'b0, fraction_y_t, 3'b0, fraction_x_t};
      ADDRESS_TRACK_STEP:       read_word = {20'b0, track_step_r, 4'b0, track_step_t};
      ADDRESS_TRACK_THRESHOLD:  read_word = {1'b0, track_threshold};
      ADDRESS_MAG_THRESHOLD_01: read_word = {3'b0, mag_threshold_01[25:13], 3'b0, mag_threshold_01[12:0]};
      ADDRESS_MAG_THRESHOLD_23: read_word = {3'b0, mag_threshold_23[25:13], 3'b0, mag_threshold_23[12:0]};
      ADDRESS_MAG_THRESHOLD_45: read_word = {3'b0, mag_threshold_45[25:13], 3'b0, mag_threshold_45[12:0]};
      ADDRESS_MAG_THRESHOLD_6:  read_word = {19'b0, mag_threshold_6};
      ADDRESS_STATUS:           read_word = {22'b0, blocked, tables_busy, 5'b0, line_error, table_refused, pair_error};
      ADDRESS_TABLE:            read_word = {21'b0, table_write, table_select, 2'b0, table_row};
      default:                  read_word = access_address[15:3] == ADDRESS_STAGE_PAGE ? table_write_data[32*access_address[2:0] +: 32] : '0;
    endcase
  end

  ddc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (begin_access),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    access_read_data <= read_word;
  end

endmodule
