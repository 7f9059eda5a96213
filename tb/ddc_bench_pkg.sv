package ddc_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import ddc_reference_pkg::*;
  import ddc_register_pkg::*;
  import ddc_stream_pkg::*;
  import ddc_frame_pkg::*;

  localparam longint CHECK_FROM   = 3;
  localparam int     ACCESS_LIMIT = 400;  // reg_clk cycles
  localparam int     MARGIN       = 8;    // clk cycles around a crossing
  localparam int     FRACTION_LAG = 24;   // clk cycles
  localparam int     INTERRUPT_CYCLES = 32;  // rst_n offsets swept over a table write
  localparam int     RESET_PAIRING_AFTER = 10;  // last rst_n offset after a marked coverage pixel
  localparam int     RESET_PAIRING_CYCLES = 8;  // rst_n low in each pairing reset
  localparam real    REGISTER_PERIOD = 10.0;  // ns
  localparam longint REGISTER_PERIOD_PS = 10_000;
  localparam longint PHASE_MARGIN_PS = 50;  // a reg_clk edge closer to a clk edge is not used for a timed access

  // Drives the pins, checks the outputs against the model in every cycle and
  // runs the tests.
  class ddc_bench;

    // RUN STATE
    string             test_name = "workload";
    longint            cycle = 0;              // clk cycle in progress
    longint            reg_cycle = 0;
    longint            watchdog_cycles = 400_000;
    bit                idle_noise = 1'b0;
    bit                verbose = 1'b0;
    int                max_errors = 20;
    bit                finishing = 1'b0;
    ddc_register_model registers;
    ddc_stream_model   model;

    virtual ddc_slice_if vif;

    function new(virtual ddc_slice_if vif);
      this.vif  = vif;
      registers = new();
      model     = new(registers);
    endfunction

    // PIXEL STIMULUS
    pixel_inputs_t stimulus[longint];
    longint        schedule_end = 0;
    longint        reset_from[$];
    longint        reset_until[$];

    function void merge_pins(longint at, pixel_inputs_t pins);
      pixel_inputs_t merged;
      merged = '0;
      if (stimulus.exists(at)) merged = stimulus[at];
      if (pins.cov_valid) begin
        merged.cov_valid = 1'b1;
        merged.cov_sof   = pins.cov_sof;
        merged.cov_sol   = pins.cov_sol;
        merged.cov_eof   = pins.cov_eof;
        merged.cov_pixel = pins.cov_pixel;
      end
      if (pins.cap_valid) begin
        merged.cap_valid       = 1'b1;
        merged.cap_sof         = pins.cap_sof;
        merged.cap_sol         = pins.cap_sol;
        merged.cap_eof         = pins.cap_eof;
        merged.cap_transmitted = pins.cap_transmitted;
        merged.cap_reflected   = pins.cap_reflected;
      end
      stimulus[at] = merged;
    endfunction

    // returns the cycle of the block's first entry
    function longint schedule_frame(ddc_frame frame, longint start = -1);
      if (start < 0) start = (schedule_end > cycle + 4) ? schedule_end : cycle + 4;
      if (start <= cycle) report_error($sformatf("bench: block scheduled at cycle %0d in the past", start));
      foreach (frame.block[i]) merge_pins(start + i, frame.block[i]);
      if (start + frame.block.size() > schedule_end) schedule_end = start + frame.block.size();
      return start;
    endfunction

    // rst_n low in the cycles from first up to, not including, last
    function void schedule_compute_reset(longint first, longint last);
      reset_from.push_back(first);
      reset_until.push_back(last);
    endfunction

    function bit reset_scheduled(longint at);
      foreach (reset_from[i])
        if (at >= reset_from[i] && at < reset_until[i]) return 1'b1;
      return 1'b0;
    endfunction

    // OUTPUT CHECK AND DRIVE
    longint      measured_latency_captured = -1;
    longint      measured_latency_coverage = -1;
    longint      results_seen = 0;
    bit          measuring = 1'b0;
    longint      measured_results = 0;
    longint      measured_pixels = 0;
    bit          recording = 1'b0;
    logic [71:0] recorded_word[int];  // result words by position, row * 1024 + column

    function void check_outputs();
      bit          expected_valid;
      logic [71:0] expected;
      int          position;
      expected_valid = model.expected_word.exists(cycle);
      expected = '0;
      position = -1;
      if (expected_valid) begin
        expected = model.expected_word[cycle];
        position = model.expected_position[cycle];
        model.expected_word.delete(cycle);
        model.expected_position.delete(cycle);
      end
      if (cycle < CHECK_FROM) return;
      check_case(expected_valid, expected);

      if (vif.res_valid !== expected_valid || vif.res_word !== expected) begin
        string text;
        text = $sformatf("run %s cycle %0d: res_valid %b expected %b", test_name, cycle, vif.res_valid,
                         expected_valid);
        if (position >= 0)
          text = {text, $sformatf(", captured pixel (%0d, %0d)", position / 1024, position % 1024)};
        if (vif.res_word !== expected) begin
          text = {text, ", fields differ:", differing_fields(vif.res_word, expected)};
          text = {text, $sformatf("\n  got      %h %s", vif.res_word, describe_word(vif.res_word))};
          text = {text, $sformatf("\n  expected %h %s", expected, describe_word(expected))};
        end
        report_error(text);
        if (error_count >= max_errors) finish_bench();
      end

      // Every result must come exactly L_cap cycles after its captured pixel
      // and L_cov after the last pixel of its window.
      if (vif.res_valid === 1'b1) begin
        results_seen++;
        if (measuring) measured_results++;
        if (!model.result_window.exists(cycle - LATENCY_CAPTURED)
            || model.result_window[cycle - LATENCY_CAPTURED] != cycle - LATENCY_COVERAGE)
          report_error($sformatf("run %s cycle %0d: a result with no captured pixel %0d cycles and window %0d cycles before",
                                 test_name, cycle, LATENCY_CAPTURED, LATENCY_COVERAGE));
        if (vif.res_word[71] === 1'b1) begin
          if (cycle - model.first_pixel_cycle > measured_latency_captured)
            measured_latency_captured = cycle - model.first_pixel_cycle;
          if (cycle - model.window_start_cycle > measured_latency_coverage)
            measured_latency_coverage = cycle - model.window_start_cycle;
        end
        if (recording && position >= 0) recorded_word[position] = vif.res_word;
      end
      model.result_window.delete(cycle - LATENCY_CAPTURED);
    endfunction

    function void drive_inputs();
      pixel_inputs_t pins;
      pins = '0;
      if (stimulus.exists(cycle)) begin
        pins = stimulus[cycle];
        stimulus.delete(cycle);
      end
      // Markers and data are not qualified without valid, so they carry noise.
      if (idle_noise && !pins.cov_valid) begin
        pins.cov_sof   = 1'($urandom_range(1));
        pins.cov_sol   = 1'($urandom_range(1));
        pins.cov_eof   = 1'($urandom_range(1));
        pins.cov_pixel = 10'($urandom_range(1023));
      end
      if (idle_noise && !pins.cap_valid) begin
        pins.cap_sof         = 1'($urandom_range(1));
        pins.cap_sol         = 1'($urandom_range(1));
        pins.cap_eof         = 1'($urandom_range(1));
        pins.cap_transmitted = 10'($urandom_range(1023));
        pins.cap_reflected   = 10'($urandom_range(1023));
      end
      vif.cov_valid       = pins.cov_valid;
      vif.cov_sof         = pins.cov_sof;
      vif.cov_sol         = pins.cov_sol;
      vif.cov_eof         = pins.cov_eof;
      vif.cov_pixel       = pins.cov_pixel;
      vif.cap_valid       = pins.cap_valid;
      vif.cap_sof         = pins.cap_sof;
      vif.cap_sol         = pins.cap_sol;
      vif.cap_eof         = pins.cap_eof;
      vif.cap_transmitted = pins.cap_transmitted;
      vif.cap_reflected   = pins.cap_reflected;
      vif.rst_n           = !reset_scheduled(cycle);
    endfunction

    // MODEL
    longint compute_reset_start = -1;

    // EDGE TIMES
    // Both clocks are strictly periodic, so the index of a clk edge follows
    // from its time.
    longint clock_origin_ps = -1;   // edge 0
    longint clock_period_ps = 1;
    longint register_rise_ps = 0;   // last rising edge of reg_clk
    longint register_period_ps = 0;  // between the last two rising edges

    // $realtime goes through a variable, since the simulator rounds it to
    // the time unit inside a larger expression.
    function longint now_ps();
      real now_ns;
      now_ns = $realtime;
      return $rtoi(now_ns * 1000.0 + 0.5);
    endfunction

    // the first clk edge after the given time, or -1 when the time lies
    // within PHASE_MARGIN_PS of a clk edge
    function longint edge_after(longint time_ps);
      longint phase;
      phase = (time_ps - clock_origin_ps) % clock_period_ps;
      if (phase < PHASE_MARGIN_PS || phase > clock_period_ps - PHASE_MARGIN_PS) return -1;
      return (time_ps - clock_origin_ps) / clock_period_ps + 1;
    endfunction

    function longint edge_time(longint edge_index);
      return clock_origin_ps + edge_index * clock_period_ps;
    endfunction

    // the first rising edge of reg_clk from not_before_ps on that is clear of the clk edges
    function longint request_rise(longint not_before_ps);
      longint rise;
      rise = register_rise_ps;
      while (rise < not_before_ps) rise += REGISTER_PERIOD_PS;
      for (int tries = 0; edge_after(rise) < 0; tries++) begin
        if (tries > 4 * PHASE_MARGIN_PS) begin
          report_error("bench: no reg_clk edge clear of the clk edges");
          return rise;
        end
        rise += REGISTER_PERIOD_PS;
      end
      return rise;
    endfunction

    function void on_rising_edge();
      pixel_inputs_t pins;
      if (cycle == 0) clock_origin_ps = now_ps();
      if (cycle == 1) clock_period_ps = now_ps() - clock_origin_ps;
      pins = '{vif.cov_valid, vif.cov_sof, vif.cov_sol, vif.cov_eof, vif.cov_pixel, vif.cap_valid,
               vif.cap_sof, vif.cap_sol, vif.cap_eof, vif.cap_transmitted, vif.cap_reflected};
      model.step(cycle, vif.rst_n, pins);
      if (measuring && vif.cap_valid && !model.in_reset() && model.captured_row >= 0
          && model.captured_column >= 0 && model.captured_column < CAPTURED_WIDTH)
        measured_pixels++;
      if (!vif.rst_n && compute_reset_start < 0) compute_reset_start = cycle;
      if (vif.rst_n && !model.in_reset()) compute_reset_start = -1;
      cycle++;
      if (cycle > watchdog_cycles && !finishing) begin
        report_error($sformatf("run %s: watchdog expired at cycle %0d", test_name, cycle));
        finish_bench();
      end
    endfunction

    // REGISTER PORT MONITOR
    logic            previous_ack = 1'b0;
    ddc_reset_timing register_reset_timing = new();
    bit              register_in_reset = 1'b1;  // at the last rising edge of reg_clk

    function void on_register_rise();
      if (register_rise_ps > 0) register_period_ps = now_ps() - register_rise_ps;
      register_rise_ps = now_ps();
      register_in_reset = register_reset_timing.rising_edge(vif.reg_rst_n);
    endfunction

    function void on_register_edge();
      reg_cycle++;
      if (reg_cycle > 4) begin
        if (vif.reg_ack !== 1'b0 && vif.reg_ack !== 1'b1)
          report_error($sformatf("run %s cycle %0d: reg_ack is %b", test_name, cycle, vif.reg_ack));
        if (vif.reg_ack === 1'b0 && vif.reg_rdata !== '0)
          report_error($sformatf("run %s cycle %0d: reg_rdata %h while reg_ack is low", test_name,
                                 cycle, vif.reg_rdata));
        if (register_in_reset && vif.reg_ack !== 1'b0)
          report_error($sformatf("run %s cycle %0d: reg_ack high with the register port in reset",
                                 test_name, cycle));
        // A rising ack may still be crossing when rst_n falls, so only a
        // compute reset that is older than the ack synchronizer counts.
        if (previous_ack === 1'b0 && vif.reg_ack === 1'b1 && compute_reset_start >= 0
            && cycle - compute_reset_start > 40)
          report_error($sformatf("run %s cycle %0d: reg_ack rose during the compute reset", test_name,
                                 cycle));
      end
      previous_ack = vif.reg_ack;
    endfunction

    // REGISTER ACCESS
    int     accesses = 0;
    longint access_cycles = 0;
    bit     reset_during_access;     // reg_rst_n seen low while waiting for reg_ack
    longint last_request_cycle;
    longint last_acknowledge_cycle;
    int     last_access_periods;     // reg_clk periods from the request to reg_ack

    task register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output longint request_cycle,
                         output longint acknowledge_cycle, input bit immediate = 1'b0,
                         input bit abandon_on_reset = 1'b0, output bit abandoned);
      int  waited;
      real request_time, acknowledge_time;
      abandoned = 1'b0;
      read_data = '0;
      if (!immediate) @(negedge vif.reg_clk);
      vif.reg_write     = write;
      vif.reg_addr      = address;
      vif.reg_wdata     = write ? data : $urandom();
      vif.reg_req       = 1'b1;
      request_cycle = cycle;
      request_time  = $realtime;
      reset_during_access = 1'b0;
      waited = 0;
      do begin
        @(negedge vif.reg_clk);
        waited++;
        if (!vif.reg_rst_n) reset_during_access = 1'b1;
        if (abandon_on_reset && !vif.reg_rst_n) begin
          abandoned = 1'b1;
          break;
        end
      end while (vif.reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
      if (!abandoned && vif.reg_ack !== 1'b1) begin
        report_error($sformatf("run %s cycle %0d: no reg_ack for the access to %h", test_name, cycle,
                               address));
        finish_bench();
      end
      read_data         = vif.reg_rdata;
      acknowledge_cycle = cycle;
      acknowledge_time  = $realtime;
      last_access_periods = $rtoi((acknowledge_time - request_time) / REGISTER_PERIOD + 0.5);
      vif.reg_req       = 1'b0;
      waited = 0;
      do begin
        @(negedge vif.reg_clk);
        waited++;
      end while (vif.reg_ack !== 1'b0 && waited < ACCESS_LIMIT);
      if (vif.reg_ack !== 1'b0) begin
        report_error($sformatf("run %s cycle %0d: reg_ack stays high after the access to %h",
                               test_name, cycle, address));
        finish_bench();
      end
      vif.reg_write = 1'($urandom_range(1));
      vif.reg_addr  = 16'($urandom());
      vif.reg_wdata = $urandom();
      accesses++;
      access_cycles += acknowledge_cycle - request_cycle;
      last_request_cycle     = request_cycle;
      last_acknowledge_cycle = acknowledge_cycle;
      if (verbose) $display("cycle %0d: access %b %h %h %h", cycle, write, address, data, read_data);
    endtask

    task write_register(logic [15:0] address, logic [31:0] data, bit immediate = 1'b0);
      logic [31:0] unused;
      longint      request_cycle, acknowledge_cycle;
      bit          abandoned;
      if (address == ADDRESS_TABLE) report_error("bench: TABLE is written through table_access");
      register_access(1'b1, address, data, unused, request_cycle, acknowledge_cycle, immediate, 1'b0,
                      abandoned);
      if (affects_pixels(address) && model.open_seen(request_cycle, acknowledge_cycle + 16) > 1)
        report_error($sformatf("bench: register %h written while a frame is open", address));
      registers.write(address, data, request_cycle - MARGIN, acknowledge_cycle + MARGIN);
    endtask

    task read_register(logic [15:0] address, output logic [31:0] data, input bit immediate = 1'b0);
      longint request_cycle, acknowledge_cycle;
      bit     abandoned;
      register_access(1'b0, address, '0, data, request_cycle, acknowledge_cycle, immediate, 1'b0,
                      abandoned);
      check_read(address, data, request_cycle, acknowledge_cycle);
    endtask

    task check_register(logic [15:0] address);
      logic [31:0] unused;
      read_register(address, unused);
    endtask

    function void check_read(logic [15:0] address, logic [31:0] data, longint request_cycle,
                             longint acknowledge_cycle);
      logic [31:0] expected;
      string       text;
      text = $sformatf("run %s cycle %0d: read of %h gave %h", test_name, cycle, address, data);
      case (address)
        ADDRESS_STATUS: check_status(data, request_cycle, acknowledge_cycle);
        ADDRESS_FRACTION:
          if (!model.fraction_seen(data, request_cycle - FRACTION_LAG, acknowledge_cycle + 2))
            report_error({text, $sformatf(", fractions in use were %h", model.fraction_word())});
        ADDRESS_TABLE:
          if (data !== registers.word[ADDRESS_TABLE])
            report_error({text, $sformatf(", expected %h", registers.word[ADDRESS_TABLE])});
        default: begin
          expected = (address < 32) ? registers.word[address] : '0;
          if (!$isunknown(expected) && data !== expected)
            report_error({text, $sformatf(", expected %h", expected)});
          if ($isunknown(expected) && (address < ADDRESS_STAGE_0 || address >= ADDRESS_STAGE_0 + 8))
            report_error($sformatf("bench: no expected value for %h", address));
        end
      endcase
    endfunction

    function void check_status(logic [31:0] data, longint request_cycle, longint acknowledge_cycle);
      int    expected_bit[5];
      int    position[5] = '{STATUS_PAIR_ERROR, STATUS_TABLE_REFUSED, STATUS_LINE_ERROR, STATUS_TABLES_BUSY,
                             STATUS_BLOCKED};
      int    seen;
      string text;
      expected_bit[0] = registers.pair_error.expected(request_cycle - MARGIN, acknowledge_cycle + MARGIN);
      expected_bit[1] = registers.table_refused.expected(request_cycle - MARGIN, acknowledge_cycle + MARGIN);
      expected_bit[2] = registers.line_error.expected(request_cycle - MARGIN, acknowledge_cycle + MARGIN);
      seen = model.open_seen(request_cycle - MARGIN, acknowledge_cycle + MARGIN);
      expected_bit[3] = (seen == 3) ? -1 : seen - 1;
      seen = model.blocked_seen(request_cycle - MARGIN, acknowledge_cycle + MARGIN);
      expected_bit[4] = (seen == 3) ? -1 : seen - 1;
      text = "";
      for (int i = 0; i < 5; i++)
        if (expected_bit[i] >= 0 && data[position[i]] !== 1'(expected_bit[i]))
          text = {text, $sformatf(" bit %0d expected %0d", position[i], expected_bit[i])};
      if ((data & ~32'h0000_0307) !== '0) text = {text, " unnamed bits set"};
      if (text != "")
        report_error($sformatf("run %s cycle %0d: STATUS read %h:%s", test_name, cycle, data, text));
    endfunction

    // TABLES
    int table_performed = 0;
    int table_refused_count = 0;
    int table_contested = 0;

    // A TABLE write whose access overlaps the busy interval's start or end may
    // go either way, and STATUS then tells which. TABLE_REFUSED must be clear
    // before such an access.
    task table_access(int table_index, int row, bit write_row, output bit performed);
      logic [31:0] command, unused, status;
      longint      request_cycle, acknowledge_cycle, status_request, status_acknowledge;
      int          seen;
      bit          abandoned;
      command = table_command(table_index, row, write_row);
      register_access(1'b1, ADDRESS_TABLE, command, unused, request_cycle, acknowledge_cycle, 1'b0,
                      1'b0, abandoned);
      seen = model.open_seen(request_cycle - 4, acknowledge_cycle + 4);
      if (seen == 1) performed = 1'b1;
      else if (seen == 2) performed = 1'b0;
      else begin
        table_contested++;
        if (registers.table_refused.expected(request_cycle - MARGIN, request_cycle - MARGIN) != 0)
          report_error("bench: TABLE_REFUSED was not clear before a contested table access");
        register_access(1'b0, ADDRESS_STATUS, '0, status, status_request, status_acknowledge, 1'b0,
                        1'b0, abandoned);
        performed = !status[STATUS_TABLE_REFUSED];
        if (performed)
          $display("run %s cycle %0d: table access at the busy interval's edge carried out", test_name, cycle);
        else $display("run %s cycle %0d: table access at the busy interval's edge refused", test_name, cycle);
        registers.table_write(command, performed, request_cycle - MARGIN, acknowledge_cycle + MARGIN);
        check_read(ADDRESS_STATUS, status, status_request, status_acknowledge);
      end
      if (seen != 3)
        registers.table_write(command, performed, request_cycle - MARGIN, acknowledge_cycle + MARGIN);
      if (performed && write_row) model.kernel_row_written(table_index, row, request_cycle - MARGIN);
      if (performed) table_performed++;
      else table_refused_count++;
    endtask

    // The staging words are never reset, and a two-state simulator reads the
    // model's unknown start as zero, so each word is written once before the
    // bench relies on its value.
    bit [7:0] staging_written;

    task load_staging(logic [255:0] row);
      for (int i = 0; i < 8; i++)
        if (!staging_written[i] || registers.word[ADDRESS_STAGE_0 + i] !== row[32 * i +: 32]) begin
          write_register(ADDRESS_STAGE_0 + 16'(i), row[32 * i +: 32]);
          staging_written[i] = 1'b1;
        end
    endtask

    bit boundary_written[64];

    task write_table_row(int table_index, int row, logic [255:0] content);
      bit performed;
      load_staging(content);
      table_access(table_index, row, 1'b1, performed);
      if (!performed)
        report_error($sformatf("bench: %s row %0d write refused outside the busy interval", table_name(table_index),
                               row));
      if (performed && table_index == TABLE_BOUNDARY) boundary_written[row] = 1'b1;
    endtask

    // reads a row into the staging words and checks them
    task check_table_row(int table_index, int row);
      bit performed;
      table_access(table_index, row, 1'b0, performed);
      for (int i = 0; i < 8; i++) check_register(ADDRESS_STAGE_0 + 16'(i));
    endtask

    // KERNELS
    // Each channel's kernel word, transmitted in [0] and reflected in [1],
    // which table_row packs into the rows of the kernel tables.
    typedef logic [1:0][255:0] kernel_pair_t;

    function logic [255:0] table_row(kernel_pair_t kernel, int table_index);
      return kernel_table_row(kernel[0], kernel[1], table_index);
    endfunction

    task write_kernel(int row, kernel_pair_t kernel);
      for (int t = 0; t < KERNEL_TABLES; t++) write_table_row(t, row, table_row(kernel, t));
    endtask

    task check_kernel(int row);
      for (int t = 0; t < KERNEL_TABLES; t++) check_table_row(t, row);
    endtask

    function logic [255 - KERNEL_BITS:0] spare_bits();
      return (256 - KERNEL_BITS)'({$urandom(), $urandom(), $urandom()});
    endfunction

    function kernel_pair_t pair(int coefficient_t[GROUPS], int coefficient_r[GROUPS]);
      kernel_pair_t kernel;
      kernel[0] = kernel_word(coefficient_t, spare_bits());
      kernel[1] = kernel_word(coefficient_r, spare_bits());
      return kernel;
    endfunction

    // Smooth weights with unit gain, the centre taking what the other groups
    // leave of 2048.
    function void smooth_weights(output int weight[GROUPS]);
      int profile[15] = '{524, 180, 80, 40, 20, 10, 8, 4, 2, 2, 2, 1, 1, 1, 1};
      weight[0] = 2048;
      for (int g = 1; g < GROUPS; g++) begin
        weight[g] = profile[g];
        weight[0] -= profile[g] * group_taps(g);
      end
    endfunction

    // A smooth kernel with unit gain, and its negative for the reflected channel.
    function kernel_pair_t smooth_kernel(int sign_r = -1);
      int weight[GROUPS];
      int negative[GROUPS];
      smooth_weights(weight);
      foreach (weight[g]) negative[g] = sign_r * weight[g];
      return pair(weight, negative);
    endfunction

    // Transmitted light falls and reflected light rises with coverage.
    function kernel_pair_t contrast_kernel();
      int weight[GROUPS];
      int negative[GROUPS];
      smooth_weights(weight);
      foreach (weight[g]) negative[g] = -weight[g];
      return pair(negative, weight);
    endfunction

    function kernel_pair_t random_kernel();
      int coefficient_t[GROUPS], coefficient_r[GROUPS];
      foreach (coefficient_t[g]) begin
        coefficient_t[g] = $urandom_range(4095) - 2048;
        coefficient_r[g] = $urandom_range(4095) - 2048;
      end
      return pair(coefficient_t, coefficient_r);
    endfunction

    // BOUNDARY ROWS
    // Most half-planes pass ordinary residuals, so the defect flag takes both values.
    function logic [31:0] random_half_plane();
      int pick;
      pick = $urandom_range(99);
      if (pick < 50) return '0;
      if (pick < 80) return half_plane($urandom_range(80) - 40, $urandom_range(80) - 40,
                                       $urandom_range(32767, 8000));
      if (pick < 95) return half_plane($urandom_range(20) - 10, $urandom_range(20) - 10,
                                       $urandom_range(6000));
      return half_plane($urandom_range(255) - 128, $urandom_range(255) - 128,
                        $urandom_range(65535) - 32768);
    endfunction

    // Each row changes one staging word, which costs two accesses a row.
    task load_boundary_rows(int first, int last);
      logic [255:0] content;
      content = registers.staging();
      if ($isunknown(content))
        for (int h = 0; h < 8; h++) content[32 * h +: 32] = random_half_plane();
      for (int row = first; row <= last; row++) begin
        content[32 * (row % 8) +: 32] = random_half_plane();
        write_table_row(TABLE_BOUNDARY, row, content);
      end
    endtask

    // CONFIGURATION
    // Only registers whose value changes are written.
    task set_register(logic [15:0] address, logic [31:0] value);
      if (registers.word[address] !== (value & writable_mask(address))) write_register(address, value);
    endtask

    task set_thresholds(int threshold[7]);
      set_register(ADDRESS_MAG_THRESHOLD_01, {3'd0, 13'(threshold[1]), 3'd0, 13'(threshold[0])});
      set_register(ADDRESS_MAG_THRESHOLD_23, {3'd0, 13'(threshold[3]), 3'd0, 13'(threshold[2])});
      set_register(ADDRESS_MAG_THRESHOLD_45, {3'd0, 13'(threshold[5]), 3'd0, 13'(threshold[4])});
      set_register(ADDRESS_MAG_THRESHOLD_6, {19'd0, 13'(threshold[6])});
    endtask

    task set_gain_offset(int gain_t, int gain_r, int offset_t, int offset_r);
      set_register(ADDRESS_GAIN, {4'd0, 12'(gain_r), 4'd0, 12'(gain_t)});
      set_register(ADDRESS_OFFSET, {5'd0, 11'(offset_r), 5'd0, 11'(offset_t)});
    endtask

    function logic [31:0] fractions(int fx_t, int fy_t, int fx_r, int fy_r);
      return {3'd0, 5'(fy_r), 3'd0, 5'(fx_r), 3'd0, 5'(fy_t), 3'd0, 5'(fx_t)};
    endfunction

    // steps are two's complement, -8 to 7
    task set_tracker(logic [31:0] fraction_init, int step_t, int step_r, longint threshold);
      set_register(ADDRESS_FRACTION_INIT, fraction_init);
      set_register(ADDRESS_TRACK_STEP, {20'd0, 4'(step_r), 4'd0, 4'(step_t)});
      set_register(ADDRESS_TRACK_THRESHOLD, 32'(threshold));
    endtask

    // SEQUENCING
    task wait_cycle(longint target);
      while (cycle < target) @(negedge vif.clk);
    endtask

    task wait_reg_cycles(int count);
      repeat (count) @(negedge vif.reg_clk);
    endtask

    // until every scheduled pixel has gone through and its result is out
    task wait_idle();
      wait_cycle(schedule_end + LATENCY_COVERAGE + 4);
      while (model.expected_word.size() != 0) @(negedge vif.clk);
    endtask

    task register_reset(int reg_cycles);
      @(negedge vif.reg_clk);
      #(1.0) vif.reg_rst_n = 1'b0;
      wait_reg_cycles(reg_cycles);
      #(1.0) vif.reg_rst_n = 1'b1;
    endtask

    function ddc_frame mask_frame(int rows, int noise = 16);
      ddc_frame frame;
      frame = new(rows);
      frame.coverage_mask((rows + 2 * APRON) * 4);
      frame.captured_from_coverage(noise, $urandom_range(1), $urandom_range(1));
      frame.build();
      return frame;
    endfunction

    // displacements in 1/32 pixel, per channel
    function ddc_frame scene_frame(int rows, ddc_scene scene, int dx_t = 0, int dy_t = 0, int dx_r = 0,
                                   int dy_r = 0);
      ddc_frame frame;
      frame = new(rows);
      frame.coverage_from_scene(scene);
      frame.captured_from_scene(scene, dx_t, dy_t, dx_r, dy_r);
      frame.build();
      return frame;
    endfunction

    function ddc_frame random_frame(int rows);
      ddc_frame frame;
      frame = new(rows);
      frame.coverage_random();
      frame.captured_random();
      frame.build();
      return frame;
    endfunction

    // captured pixels on their own: one line with cap_sof and no coverage frame
    function ddc_frame stray_captured_line();
      ddc_frame frame;
      frame = new(1);
      frame.coverage_random();
      frame.captured_random();
      frame.build();
      frame.remove_coverage();
      frame.block = frame.block[PAIRED_FROM * LINE_PERIOD : $];
      return frame;
    endfunction

    // the usual start of every run
    // Both resets are held over at least two edges of each clock at power-up,
    // as the interface requires. rst_n is released after reg_rst_n.
    task common_setup();
      schedule_compute_reset(0, 40);
      #(25.0) vif.reg_rst_n = 1'b1;
      wait_cycle(16);
      wait_reg_cycles(3);
    endtask

    // RUN: REGISTERS
    task run_registers();
      logic [15:0]   rw_address[10] = '{ADDRESS_FOCUS, ADDRESS_GAIN, ADDRESS_OFFSET,
                                        ADDRESS_FRACTION_INIT, ADDRESS_TRACK_STEP,
                                        ADDRESS_TRACK_THRESHOLD, ADDRESS_MAG_THRESHOLD_01,
                                        ADDRESS_MAG_THRESHOLD_23, ADDRESS_MAG_THRESHOLD_45,
                                        ADDRESS_MAG_THRESHOLD_6};
      logic [15:0]   unlisted[9] = '{16'h000D, 16'h000E, 16'h000F, 16'h0019, 16'h001F, 16'h0020,
                                     16'h0101, 16'h1001, 16'hFFFF};
      logic [255:0]  row_a, row_b;
      ddc_frame      frame;
      pixel_inputs_t pins;
      bit            performed;

      // reset values
      for (int a = 0; a < 16'h0010; a++) check_register(16'(a));
      check_register(ADDRESS_TABLE);
      foreach (unlisted[i]) check_register(unlisted[i]);

      // read and write
      foreach (rw_address[i]) begin
        write_register(rw_address[i], 32'hFFFF_FFFF);
        check_register(rw_address[i]);
        write_register(rw_address[i], $urandom());
        check_register(rw_address[i]);
      end
      write_register(ADDRESS_TRACK_STEP, 32'h0000_0807);
      check_register(ADDRESS_TRACK_STEP);
      write_register(ADDRESS_TRACK_STEP, 32'hF7F0_F7F8);
      check_register(ADDRESS_TRACK_STEP);
      for (int i = 0; i < 8; i++) begin
        write_register(ADDRESS_STAGE_0 + 16'(i), $urandom());
        check_register(ADDRESS_STAGE_0 + 16'(i));
      end

      // read-only and unlisted addresses ignore writes
      write_register(ADDRESS_ID, 32'hFFFF_FFFF);
      write_register(ADDRESS_FRACTION, 32'hFFFF_FFFF);
      foreach (unlisted[i]) write_register(unlisted[i], 32'hFFFF_FFFF);
      check_register(ADDRESS_ID);
      check_register(ADDRESS_FRACTION);
      check_register(ADDRESS_FOCUS);
      check_register(ADDRESS_GAIN);
      check_register(ADDRESS_STAGE_0 + 1);
      foreach (unlisted[i]) check_register(unlisted[i]);

      // every table through the staging words
      for (int i = 0; i < TABLE_COUNT; i++) begin
        int rows[3];
        int t;
        t = table_code(i);
        rows = '{0, 63, 1};
        rows[2] = $urandom_range(62, 1);
        foreach (rows[i]) begin
          for (int w = 0; w < 8; w++) row_a[32 * w +: 32] = $urandom();
          row_b = ~row_a;
          write_table_row(t, rows[i], row_a);
          write_table_row(t, rows[(i + 1) % 3], row_b);
          check_table_row(t, rows[i]);
          check_register(ADDRESS_TABLE);
        end
      end

      // Table 3 is no table: neither direction changes a table or the
      // staging words, and TABLE_REFUSED stays clear.
      load_staging({8{32'h3C3C_C3C3}});
      register_table_write_raw(32'hFFFF_FFFF);
      check_register(ADDRESS_TABLE);
      register_table_write_raw(32'hFFFF_FBFF);
      check_register(ADDRESS_TABLE);
      for (int i = 0; i < 8; i++) check_register(ADDRESS_STAGE_0 + 16'(i));
      check_register(ADDRESS_STATUS);
      for (int i = 0; i < TABLE_COUNT; i++) check_table_row(table_code(i), 63);
      if (KERNEL_TABLES == 1) check_no_table_one();

      // unnamed TABLE bits: this is a boundary row 63 write from the staging words
      load_staging({8{32'h5A5A_A5A5}});
      register_table_write_raw(32'hFFFF_FEFF);
      check_register(ADDRESS_TABLE);
      check_table_row(TABLE_BOUNDARY, 63);
      check_table_row(TABLE_REFLECTED, 63);

      // STATUS: a stray captured pixel sets PAIR_ERROR and blocks
      check_register(ADDRESS_STATUS);
      void'(schedule_frame(stray_captured_line()));
      wait_idle();
      check_register(ADDRESS_STATUS);
      write_register(ADDRESS_STATUS, 32'hFFFF_FFF8);
      check_register(ADDRESS_STATUS);
      write_register(ADDRESS_STATUS, 32'h0000_0001);
      check_register(ADDRESS_STATUS);

      // A lone cov_sof opens a frame that stays open until cov_eof, and a
      // table access meanwhile is refused. The line is cut short, so every
      // cycle after it is a line error.
      pins = '0;
      pins.cov_valid = 1'b1;
      pins.cov_sof   = 1'b1;
      pins.cov_sol   = 1'b1;
      merge_pins(cycle + 4, pins);
      wait_cycle(cycle + 8);
      check_register(ADDRESS_STATUS);
      load_staging(~registers.staging());
      table_access(TABLE_TRANSMITTED, 0, 1'b1, performed);
      if (performed) report_error("bench: table access with an open frame was not refused");
      check_register(ADDRESS_STATUS);
      table_access(TABLE_BOUNDARY, 63, 1'b0, performed);
      check_register(ADDRESS_STAGE_0 + 3);
      check_register(ADDRESS_TABLE);
      write_register(ADDRESS_STATUS, 32'h0000_0002);
      check_register(ADDRESS_STATUS);
      table_access(TABLE_NONE, 5, 1'b1, performed);
      check_register(ADDRESS_STATUS);
      table_access(TABLE_REFLECTED, 0, 1'b1, performed);
      pins.cov_sof = 1'b0;
      pins.cov_sol = 1'b0;
      pins.cov_eof = 1'b1;
      merge_pins(cycle + 4, pins);
      wait_cycle(cycle + 4 + LATENCY_COVERAGE + 4);
      check_register(ADDRESS_STATUS);
      write_register(ADDRESS_STATUS, 32'h0000_0002);
      check_register(ADDRESS_STATUS);
      write_register(ADDRESS_STATUS, 32'h0000_0004);
      check_register(ADDRESS_STATUS);
      check_kernel(0);
    endtask

    // At 7x7 table 1 is no table as well. Then a kernel row with both
    // channels is written, read back and checked word by word against fixed
    // words of the row layout: K_T,g at bit 12g, K_R,g at bit 120 + 12g and
    // the spare bits from bit 240.
    task check_no_table_one();
      int           coefficient_t[GROUPS], coefficient_r[GROUPS];
      logic [31:0]  data, expected[8];
      logic [255:0] row;

      load_staging({8{32'h6996_9669}});
      register_table_write_raw(32'hFFFF_FDFF);
      check_register(ADDRESS_TABLE);
      register_table_write_raw(32'hFFFF_F9FF);
      check_register(ADDRESS_TABLE);
      for (int i = 0; i < 8; i++) check_register(ADDRESS_STAGE_0 + 16'(i));
      check_register(ADDRESS_STATUS);
      check_table_row(TABLE_TRANSMITTED, 63);
      check_table_row(TABLE_BOUNDARY, 63);

      foreach (coefficient_t[g]) begin
        coefficient_t[g] = g + 1;
        coefficient_r[g] = -(g + 1);
      end
      coefficient_t[2] = 2047;
      coefficient_r[4] = -2048;
      write_kernel(62, {kernel_word(coefficient_r, 16'hABCD), kernel_word(coefficient_t)});
      load_staging('0);
      check_kernel(62);
      expected = '{32'hFF00_2001, 32'h6005_0047, 32'h0080_0700, 32'hFF00_A009,
                   32'hCFFD_FFEF, 32'hFFA8_00FF, 32'hF7FF_8FF9, 32'hABCD_FF6F};
      row = registers.staging();
      for (int i = 0; i < 8; i++) begin
        read_register(ADDRESS_STAGE_0 + 16'(i), data);
        if (data !== expected[i] || row[32 * i +: 32] !== expected[i])
          report_error($sformatf("run %s: STAGE_%0d of the kernel row read %h, bench row %h, expected %h",
                                 test_name, i, data, row[32 * i +: 32], expected[i]));
      end
    endtask

    task register_table_write_raw(logic [31:0] data);
      logic [31:0] unused;
      longint      request_cycle, acknowledge_cycle;
      bit          abandoned;
      register_access(1'b1, ADDRESS_TABLE, data, unused, request_cycle, acknowledge_cycle, 1'b0, 1'b0,
                      abandoned);
      registers.table_write(data, model.open_seen(request_cycle - 4, acknowledge_cycle + 4) == 1,
                            request_cycle - MARGIN, acknowledge_cycle + MARGIN);
    endtask

    // RUN: WORKLOAD
    // Two frames back to back, with the captured stream pausing for the
    // shortest time between them. The figure is results per captured pixel
    // of the result area, the apron left out.
    task run_workload();
      int       rows = 32;
      int       threshold[7] = '{400, 1, 2600, 100, 3800, 900, 1600};
      ddc_frame frame[2];
      longint   first_start;
      real      pixels_per_cycle;

      void'($value$plusargs("rows=%d", rows));
      write_kernel(9, smooth_kernel());
      set_register(ADDRESS_FOCUS, 9);
      set_gain_offset(1100, 980, 8, 1023);
      set_thresholds(threshold);
      set_tracker(fractions(6, 15, 22, 9), 2, -2, 2_000_000);
      load_boundary_rows(0, 63);

      foreach (frame[f]) frame[f] = mask_frame(rows, 24);
      first_start = schedule_frame(frame[0]);
      void'(schedule_frame(frame[1]));
      wait_cycle(first_start - 1);
      measuring = 1'b1;
      $display("FIGURE frames_start_ns %0d", longint'($realtime));
      wait_idle();
      measuring = 1'b0;
      $display("FIGURE frames_end_ns %0d", longint'($realtime));

      if (measured_pixels != 2 * rows * CAPTURED_WIDTH || model.results != 2 * rows * CAPTURED_WIDTH)
        report_error($sformatf("run %s: %0d captured pixels and %0d results, expected %0d", test_name,
                               measured_pixels, model.results, 2 * rows * CAPTURED_WIDTH));
      pixels_per_cycle = measured_pixels == 0 ? 0.0 : real'(measured_results) / real'(measured_pixels);
      $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
      $display("FIGURE cycles %0d", model.last_result_cycle - first_start + 1);
      $display("run %s: %0d defects, %0d contexts seen, %0d tracker moves", test_name, model.defects,
               count_contexts(), model.tracker_moves);
      check_register(ADDRESS_FRACTION);
      check_register(ADDRESS_STATUS);
    endtask

    function int count_contexts();
      int count;
      count = 0;
      foreach (model.context_seen[i]) count += model.context_seen[i];
      return count;
    endfunction

    // RUN: EDGES
    task run_edges();
      int           level_three[7] = '{0, 0, 0, 8191, 8191, 8191, 8191};
      int           all_zero[7] = '{0, 0, 0, 0, 0, 0, 0};
      int           close_to_limits[7] = '{4092, 4093, 8184, 0, 6138, 6139, 8191};
      int           coefficient_t[GROUPS], coefficient_r[GROUPS];
      int           mixed_t[15] = '{1100, 260, -150, -90, 60, -30, 40, -20, 12, -6, 9, -5, 4, -3, 2};
      int           mixed_r[15] = '{-700, 420, 310, -260, 90, 45, -60, 30, -15, 8, -7, 6, 5, -4, -3};
      logic [255:0] content;
      ddc_frame     frame;

      load_boundary_rows(0, 63);
      // extreme half-planes for the contexts of level three
      for (int row = 24; row < 32; row++) begin
        content = '0;
        content[31:0]   = half_plane(127, -128, -32768);
        content[63:32]  = (row % 2) ? half_plane(-128, 127, 32767) : half_plane(0, 0, 0);
        content[95:64]  = (row % 4 == 2) ? half_plane(0, 0, -1) : half_plane(-128, -128, 32767);
        content[127:96] = half_plane(1, 0, 1023 - 1024 * (row % 3));
        write_table_row(TABLE_BOUNDARY, row, content);
      end

      // Largest positive and negative residuals, offsets at both ends, gains of 0
      set_thresholds(level_three);
      write_kernel(1, smooth_kernel());
      set_register(ADDRESS_FOCUS, 1);
      set_gain_offset(0, 0, -1024, 1023);
      frame = new(2);
      frame.coverage_extremes();
      for (int y = -1; y < 2; y++) frame.captured_row_levels(y, 1023, 1023, 0, 0);
      frame.build();
      void'(schedule_frame(frame));
      wait_idle();
      set_gain_offset(0, 0, 1023, -1024);
      frame = new(2);
      frame.coverage_extremes();
      for (int y = -1; y < 2; y++) frame.captured_row_levels(y, 0, 0, 1023, 1023);
      frame.build();
      void'(schedule_frame(frame));
      wait_idle();

      // Coefficients at both ends with the largest gain. Strong edges sit on
      // the tap seams, in the apron columns and rows of both streams.
      foreach (coefficient_t[g]) begin
        coefficient_t[g] = (g % 2) ? -2048 : 2047;
        coefficient_r[g] = (g % 3) ? 2047 : -2048;
      end
      write_kernel(2, {kernel_word(coefficient_r, '1), kernel_word(coefficient_t, '1)});
      set_register(ADDRESS_FOCUS, 2);
      set_gain_offset(4095, 1, 0, 500);
      set_thresholds(close_to_limits);
      frame = new(2);
      frame.coverage_random();
      for (int y = -APRON; y < 2 + APRON; y++)
        for (int x = -APRON; x < CAPTURED_WIDTH + APRON; x++)
          if (x < 0 || x >= CAPTURED_WIDTH || y < 0 || y >= 2 || x == 0 || x == CAPTURED_WIDTH - 1)
            frame.set_coverage(y, x, ((x + y) % 2) ? 1023 : 0);
      frame.captured_random();
      seam_extremes(frame);
      frame.build();
      void'(schedule_frame(frame));
      wait_idle();

      foreach (coefficient_t[g]) begin
        coefficient_t[g] = -2048;
        coefficient_r[g] = 2047;
      end
      write_kernel(2, pair(coefficient_t, coefficient_r));
      set_gain_offset(4095, 4095, 1023, -1024);
      set_thresholds(all_zero);
      frame = new(1);
      frame.coverage_random();
      frame.captured_random();
      frame.build();
      void'(schedule_frame(frame));
      wait_idle();

      // Mixed signs at unit gain keep the references off the clip, so a wrong
      // carry from any sign pattern of the products changes them. The second
      // frame negates the kernel and counts down from the top offset.
      foreach (coefficient_t[g]) begin
        coefficient_t[g] = mixed_t[g];
        coefficient_r[g] = mixed_r[g];
      end
      write_kernel(3, pair(coefficient_t, coefficient_r));
      foreach (coefficient_t[g]) begin
        coefficient_t[g] = -coefficient_t[g];
        coefficient_r[g] = -coefficient_r[g];
      end
      write_kernel(4, pair(coefficient_t, coefficient_r));
      set_thresholds(close_to_limits);
      set_register(ADDRESS_FOCUS, 3);
      set_gain_offset(1024, 1024, 0, 0);
      void'(schedule_frame(random_frame(1)));
      wait_idle();
      set_register(ADDRESS_FOCUS, 4);
      set_gain_offset(1024, 1024, 1023, 1023);
      void'(schedule_frame(random_frame(1)));
      wait_idle();

      // Fractions at the ends of their range in row 0 and column 0, whose
      // neighbours are the apron pixels, at both ends of the level range.
      set_register(ADDRESS_FOCUS, 1);
      set_gain_offset(1024, 1024, 0, 1023);
      set_tracker(fractions(31, 31, 17, 1), 0, 0, 0);
      set_thresholds(close_to_limits);
      frame = new(2);
      frame.coverage_extremes();
      frame.captured_random();
      seam_extremes(frame);
      frame.build();
      void'(schedule_frame(frame));
      wait_idle();
      set_tracker(fractions(1, 30, 31, 0), 0, 0, 0);
      frame = new(2);
      frame.coverage_random();
      frame.captured_random();
      seam_extremes(frame);
      frame.build();
      void'(schedule_frame(frame));
      wait_idle();

      // Markers and data without valid are noise and change nothing.
      idle_noise = 1'b1;
      set_tracker(fractions(0, 31, 31, 0), 0, 0, 0);
      void'(schedule_frame(mask_frame(1)));
      wait_idle();
      check_register(ADDRESS_STATUS);
      $display("run %s: %0d defects, %0d contexts seen", test_name, model.defects, count_contexts());
    endtask

    // captured apron and the pixels next to it at 0 and 1023, alternating
    function void seam_extremes(ddc_frame frame);
      for (int x = -1; x < CAPTURED_WIDTH; x++)
        for (int y = -1; y < 1; y++)
          frame.set_captured(y, x, ((x + y) % 2) ? 1023 : 0, ((x + y) % 2) ? 0 : 1023);
      for (int y = -1; y < frame.rows; y++)
        for (int x = -1; x < 1; x++)
          frame.set_captured(y, x, ((x + y) % 2) ? 0 : 1023, ((x + y) % 2) ? 1023 : 0);
    endfunction

    // RUN: SEAM
    // A mask edge in the captured apron, with the fractions at 16 and no
    // displacement, must give the same words at column 0 (or row 0) as the
    // same edge in the middle of the tap. The scenes repeat every 256 columns
    // and every 8 rows, so each pixel is compared with its copy.
    task run_seam();
      int       threshold[7] = '{300, 900, 1500, 2500, 3500, 5000, 7000};
      ddc_scene scene;

      write_kernel(0, contrast_kernel());
      load_boundary_rows(0, 63);
      set_gain_offset(1024, 1024, 1023, 0);
      set_thresholds(threshold);
      set_tracker(FRACTION_RESET, 0, 0, 0);

      // a vertical edge in captured column -1, 0.75 pixel left of column 0
      scene = new();
      scene.weight_across = 1.0;
      scene.across = '{PROFILE_STRIPES, 256 * SUBPIXEL, -48, 128 * SUBPIXEL};
      seam_frame(scene, 2, 0, 256);

      // a horizontal edge in captured row -1
      scene = new();
      scene.weight_across = 0.0;
      scene.down = '{PROFILE_STRIPES, 8 * SUBPIXEL, -38, 4 * SUBPIXEL};
      seam_frame(scene, 9, 8, 0);

      // both, the vertical edge now inside column 0
      scene = new();
      scene.across = '{PROFILE_STRIPES, 256 * SUBPIXEL, -13, 96 * SUBPIXEL};
      scene.down = '{PROFILE_STRIPES, 8 * SUBPIXEL, -81, 3 * SUBPIXEL};
      seam_frame(scene, 9, 8, 256);
    endtask

    // Every word but its markers must equal the word rows_apart rows and
    // columns_apart columns further on.
    task seam_frame(ddc_scene scene, int rows, int rows_apart, int columns_apart);
      int compared, here, there, seam_residuals;

      recorded_word.delete();
      recording = 1'b1;
      void'(schedule_frame(scene_frame(rows, scene)));
      wait_idle();
      recording = 1'b0;
      if (recorded_word.size() != rows * CAPTURED_WIDTH)
        report_error($sformatf("run %s: %0d of the %0d results of the frame were valid", test_name,
                               recorded_word.size(), rows * CAPTURED_WIDTH));
      compared = 0;
      seam_residuals = 0;
      for (int r = 0; r + rows_apart < rows; r++)
        for (int c = 0; c + columns_apart < CAPTURED_WIDTH; c++) begin
          here  = r * 1024 + c;
          there = (r + rows_apart) * 1024 + c + columns_apart;
          if (!recorded_word.exists(here) || !recorded_word.exists(there)) continue;
          compared++;
          if (recorded_word[here][68:0] !== recorded_word[there][68:0]) begin
            report_error($sformatf({"run %s: pixel (%0d, %0d) and its copy (%0d, %0d) differ:%s",
                                    "\n  (%0d, %0d) %s\n  (%0d, %0d) %s"}, test_name, r, c,
                                   r + rows_apart, c + columns_apart,
                                   differing_fields(recorded_word[here], recorded_word[there]), r, c,
                                   describe_word(recorded_word[here]), r + rows_apart, c + columns_apart,
                                   describe_word(recorded_word[there])));
            if (error_count >= max_errors) finish_bench();
          end
          if ((r == 0 || c == 0) && recorded_word[here][61:40] != '0) seam_residuals++;
        end
      if (compared == 0) report_error($sformatf("run %s: no pair of words to compare", test_name));
      if (seam_residuals == 0)
        report_error($sformatf("run %s: the edge left no residual in row 0 or column 0", test_name));
      $display("run %s: %0d pairs compared, %0d residuals at the seam", test_name, compared, seam_residuals);
    endtask

    // RUN: TRACKER
    // Closed loop first: both captured images are taken from the mask that
    // gives the coverage, each displaced by its own amount, transmitted with
    // negative and reflected with positive contrast, and each channel's step
    // has the sign of its contrast. The mask is a grating across the tap and
    // a slow ramp down the swath, linear almost everywhere, so that each line
    // sum points to the displacement.
    task run_tracker();
      int moves;
      int residuals[CAPTURED_WIDTH];
      int rows_read[6];
      ddc_frame frame;
      longint   start;

      write_kernel(0, contrast_kernel());
      write_kernel(1, smooth_kernel(1));
      load_boundary_rows(56, 63);
      set_register(ADDRESS_FOCUS, 0);
      set_gain_offset(1024, 1024, 1023, 0);
      closed_loop('{5, -6, -7, 9}, -2, 1, 0, 32);
      closed_loop('{-9, 4, 6, -10}, -1, 2, 30_000, 24);

      // Clipping at 0 and 31. Coverage ramps make GX positive and GY negative
      // everywhere. Bright transmitted and dark reflected rows drive FX_T and
      // FY_R up and the other two down, and the rows after them reverse that.
      // Each fraction reaches both ends, first with steps of 7 (T) and -8
      // (R), then with the signs swapped.
      set_register(ADDRESS_FOCUS, 1);
      set_gain_offset(1024, 1024, 0, 0);
      clip_frame(fractions(20, 10, 20, 10), 7, -8);
      clip_frame(fractions(12, 19, 12, 19), -8, 7);
      for (int negative = 0; negative < 2; negative++)
        for (int high = 0; high < 2; high++)
          if (model.clips[negative][high] == 0)
            report_error($sformatf("bench: no fraction clipped at %0d with a %s step", high ? 31 : 0,
                                   negative ? "negative" : "positive"));

      // Line sums at the threshold. A zero gain makes each reference its
      // offset and zero fractions make each aligned pixel its captured one,
      // so the residuals are set exactly: 1 to 31 adding up to 8192 on even
      // rows and the negatives on odd rows, mirrored in the reflected channel.
      // Coverage lines rise by 27 every two lines, so GY is 108 everywhere and
      // every line sum of a Y fraction is 884,736 in size, and GX is 0.
      set_gain_offset(0, 0, 500, 300);
      moves = model.tracker_moves;
      exact_sum_frame(5, -3, 884_736);
      if (model.tracker_moves != moves)
        report_error("bench: sums equal to the threshold moved the tracker");
      moves = model.tracker_moves;
      exact_sum_frame(5, -3, 884_735);
      if (model.tracker_moves == moves)
        report_error("bench: sums just over the threshold left the tracker alone");

      // A step of 0 turns one channel's tracker off.
      exact_sum_frame(0, -3, 884_735);
      foreach (model.line_fractions[i])
        if (model.line_fractions[i][12:0] !== '0)
          report_error("bench: the transmitted fractions moved with a step of 0");
      $display("run %s: %0d tracker moves, clips %0d %0d %0d %0d", test_name, model.tracker_moves,
               model.clips[0][0], model.clips[0][1], model.clips[1][0], model.clips[1][1]);
    endtask

    // displacement: dx_t, dy_t, dx_r, dy_r in 1/32 pixel
    task closed_loop(int displacement[4], int step_t, int step_r, longint threshold, int period);
      int          rows = 20;
      int          target[4], step[4], settle[4], field, last_settle;
      ddc_scene    scene;
      ddc_frame    frame;
      longint      start;
      logic [31:0] data;

      scene = new();
      scene.across = '{PROFILE_TRIANGLE, period * SUBPIXEL, $urandom_range(period * SUBPIXEL - 1), 1};
      scene.down   = '{PROFILE_RAMP, 1, -5 * SUBPIXEL, (rows + 8) * SUBPIXEL};
      frame = scene_frame(rows, scene, displacement[0], displacement[1], displacement[2], displacement[3]);
      set_tracker(FRACTION_RESET, step_t, step_r, threshold);

      // The lines after which each fraction must stay within one step of its
      // target, allowing one line more than the straight path.
      last_settle = 0;
      for (int f = 0; f < 4; f++) begin
        target[f] = 16 + displacement[f];
        step[f]   = (f < 2) ? step_t : step_r;
        step[f]   = step[f] < 0 ? -step[f] : step[f];
        settle[f] = ((target[f] > 16 ? target[f] - 16 : 16 - target[f]) + step[f] - 1) / step[f] + 2;
        if (settle[f] > last_settle) last_settle = settle[f];
      end

      start = schedule_frame(frame);
      for (int row = last_settle; row < rows; row += 3) begin
        wait_cycle(start + frame.captured_offset(row, 40));
        read_register(ADDRESS_FRACTION, data);
        for (int f = 0; f < 4; f++) begin
          field = int'(data[8 * f +: 5]);
          if (field > target[f] + step[f] || field < target[f] - step[f])
            report_error($sformatf("run %s: FRACTION field %0d read %0d in row %0d, target %0d step %0d",
                                   test_name, f, field, row, target[f], step[f]));
        end
      end
      wait_idle();

      // the model's fractions after each line, row -1 first
      if (model.line_fractions.size() != rows + 1)
        report_error($sformatf("bench: %0d tracker updates in a frame of %0d rows",
                               model.line_fractions.size(), rows));
      foreach (model.line_fractions[i])
        for (int f = 0; f < 4; f++) begin
          field = int'(model.line_fractions[i][8 * f +: 5]);
          if (i >= settle[f] && (field > target[f] + step[f] || field < target[f] - step[f]))
            report_error($sformatf("run %s: fraction %0d is %0d after row %0d, target %0d step %0d",
                                   test_name, f, field, i - 1, target[f], step[f]));
        end
      $display("run %s: targets %0d %0d %0d %0d, fractions at the end %h", test_name, target[0], target[1],
               target[2], target[3], model.fraction_word());
    endtask

    task clip_frame(logic [31:0] fraction_init, int step_t, int step_r);
      ddc_frame frame;
      longint   start;
      frame = new(9);
      frame.coverage_ramp(200, 1, -8);
      for (int y = -1; y < 9; y++)
        if (y < 3) frame.captured_row_levels(y, 950, 1023, 0, 60);
        else frame.captured_row_levels(y, 0, 60, 950, 1023);
      frame.build();
      set_tracker(fraction_init, step_t, step_r, 500_000);
      start = schedule_frame(frame);
      read_fractions_during(start, '{1, 2, 3, 5, 7, 8});
      wait_idle();
      check_register(ADDRESS_FRACTION);
    endtask

    task exact_sum_frame(int step_t, int step_r, longint threshold);
      ddc_frame frame;
      longint   start;
      int       residuals[CAPTURED_WIDTH];
      frame = new(4);
      for (int y = -APRON; y < 4 + APRON; y++)
        for (int x = -APRON; x < CAPTURED_WIDTH + APRON; x++)
          frame.set_coverage(y, x, 200 + 13 * y + (y + APRON) / 2);
      frame.captured_random();
      for (int y = 0; y < 4; y++) begin
        residual_row(residuals, (y % 2) ? -8192 : 8192);
        for (int x = 0; x < CAPTURED_WIDTH; x++)
          frame.set_captured(y, x, 500 + residuals[x], 300 - residuals[x]);
      end
      frame.build();
      set_tracker(fractions(0, 0, 0, 0), step_t, step_r, threshold);
      start = schedule_frame(frame);
      read_fractions_during(start, '{0, 1, 2, 3, 3, 3});
      wait_idle();
      check_register(ADDRESS_FRACTION);
    endtask

    // one sign, 1 to 31 in size, adding up to total
    function void residual_row(output int residual[CAPTURED_WIDTH], input int total);
      int size[CAPTURED_WIDTH];
      int sum, target, x;
      sum = 0;
      foreach (size[i]) begin
        size[i] = $urandom_range(31, 1);
        sum += size[i];
      end
      target = (total < 0) ? -total : total;
      while (sum != target) begin
        x = $urandom_range(CAPTURED_WIDTH - 1);
        if (sum < target && size[x] < 31) begin
          size[x]++;
          sum++;
        end else if (sum > target && size[x] > 1) begin
          size[x]--;
          sum--;
        end
      end
      foreach (size[i]) residual[i] = (total < 0) ? -size[i] : size[i];
    endfunction

    // a FRACTION read early in each of the given captured rows
    task read_fractions_during(longint start, int rows[6]);
      for (int i = 0; i < 6; i++) begin
        if (i > 0 && rows[i] == rows[i - 1]) continue;
        wait_cycle(start + (rows[i] + APRON_LINES) * LINE_PERIOD + 40);
        check_register(ADDRESS_FRACTION);
      end
    endtask

    // RUN: PROTOCOL
    task run_protocol();
      ddc_frame frame;

      idle_noise = 1'b1;
      write_kernel(0, smooth_kernel());
      load_boundary_rows(56, 63);
      set_tracker(fractions(7, 3, 12, 25), 0, 0, 0);
      set_gain_offset(1024, 1024, 4, 1023);

      // a pause in the captured stream inside the paired area
      frame = mask_frame(2);
      frame.pause_captured(1, 200);
      void'(schedule_frame(frame));
      wait_idle();
      check_register(ADDRESS_STATUS);
      write_register(ADDRESS_STATUS, 32'h0000_0001);
      check_register(ADDRESS_STATUS);

      // a correctly paired frame lifts the block
      void'(schedule_frame(mask_frame(1)));
      wait_idle();
      check_register(ADDRESS_STATUS);

      // an extra captured pixel in the blanking after row 0
      frame = mask_frame(2);
      frame.extra_captured(0);
      void'(schedule_frame(frame));
      // a captured frame one line late, while still blocked
      frame = mask_frame(1);
      frame.delay_captured(LINE_PERIOD);
      void'(schedule_frame(frame));
      wait_idle();
      check_register(ADDRESS_STATUS);
      void'(schedule_frame(mask_frame(1)));
      wait_idle();
      check_register(ADDRESS_STATUS);

      // a captured frame one line late, after a clean frame
      frame = mask_frame(2);
      frame.delay_captured(LINE_PERIOD);
      void'(schedule_frame(frame));
      wait_idle();
      check_register(ADDRESS_STATUS);

      // a captured frame one line early, its cap_sof with coverage line PAIRED_FROM - 1
      write_register(ADDRESS_STATUS, 32'h0000_0001);
      frame = mask_frame(2);
      frame.block = frame.block[LINE_PERIOD : $];
      frame.remove_coverage();
      begin
        ddc_frame coverage_only;
        longint   start;
        coverage_only = mask_frame(2);
        coverage_only.remove_captured();
        start = schedule_frame(coverage_only);
        void'(schedule_frame(frame, start));
      end
      wait_idle();
      check_register(ADDRESS_STATUS);

      // cap_sof with no coverage frame
      write_register(ADDRESS_STATUS, 32'h0000_0001);
      void'(schedule_frame(mask_frame(1)));
      void'(schedule_frame(stray_captured_line()));
      wait_idle();
      check_register(ADDRESS_STATUS);

      // a marker that differs: cap_sol missing in row 1
      frame = mask_frame(2);
      void'(schedule_frame(frame));
      frame = mask_frame(2);
      frame.block[frame.captured_offset(1, -1)].cap_sol = 1'b0;
      void'(schedule_frame(frame));
      // the correctly paired frame that unblocks; PAIR_ERROR stays until cleared
      void'(schedule_frame(mask_frame(1)));
      wait_idle();
      check_register(ADDRESS_STATUS);
      write_register(ADDRESS_STATUS, 32'h0000_0001);
      check_register(ADDRESS_STATUS);
      $display("run %s: %0d pairing errors, %0d results", test_name, model.pair_errors, model.results);
    endtask

    // RUN: LINES
    // Coverage line errors. Each frame spoiled before pixel 2 APRON of its
    // line 2 APRON must give no valid result, set LINE_ERROR and leave the results blocked
    // until the next correct frame. Markers without valid are noise throughout.
    task run_lines();
      int       lost_column[$];
      int       lost_line[$];
      ddc_frame frame;
      longint   start;
      int       results_before;

      if (KERNEL_SIZE == 9) begin
        lost_column = '{1, 519, 200, 0, 400, 300, 2, 518, 9, 7};
        lost_line   = '{0, 1, 2, 3, 4, 5, 6, 7, 7, 8};
      end else begin
        lost_column = '{1, 517, 200, 0, 400, 516, 7, 5};
        lost_line   = '{0, 1, 2, 3, 4, 5, 5, 6};
      end

      idle_noise = 1'b1;
      write_kernel(0, smooth_kernel());
      load_boundary_rows(56, 63);
      set_gain_offset(1024, 1024, 4, 1023);
      set_tracker(fractions(9, 20, 14, 17), 1, -1, 200_000);

      void'(schedule_frame(mask_frame(1)));
      wait_idle();
      check_register(ADDRESS_STATUS);

      // a lost pixel in each of the lines 0 to 2 APRON - 1, and in line
      // 2 APRON before pixel 2 APRON
      foreach (lost_line[i]) begin
        frame = mask_frame(1);
        frame.lose_coverage(lost_line[i], lost_column[i]);
        spoiled_frame(frame, $sformatf("a pixel lost in line %0d, column %0d", lost_line[i],
                                       lost_column[i] - APRON));
        if (i == 2 || i == 5 || i == lost_line.size() - 1) clean_frame(2);
      end

      // Lines one pixel longer and shorter than COVERAGE_WIDTH: one more
      // pixel with no marker, the last pixel missing, and a short line that
      // starts late and is cut by the cov_sol of the next.
      frame = mask_frame(1);
      frame.extend_coverage_line(2);
      spoiled_frame(frame, $sformatf("a line of %0d pixels", COVERAGE_WIDTH + 1));
      frame = mask_frame(1);
      frame.lose_coverage(5, COVERAGE_WIDTH - 1);
      spoiled_frame(frame, $sformatf("a line of %0d pixels", COVERAGE_WIDTH - 1));
      frame = mask_frame(1);
      frame.shorten_coverage_line(6, COVERAGE_WIDTH - 1);
      spoiled_frame(frame, $sformatf("a line of %0d pixels cut by the next", COVERAGE_WIDTH - 1));
      clean_frame(1);

      // a line of 400 pixels ended by the cov_sol of the next
      frame = mask_frame(1);
      frame.shorten_coverage_line(4, 400);
      spoiled_frame(frame, "a short line");
      clean_frame(1);

      // a line one pixel long whose last carries cov_eof
      frame = mask_frame(1);
      frame.extend_coverage_line(3);
      frame.move_coverage_eof(3, COVERAGE_WIDTH);
      spoiled_frame(frame, $sformatf("cov_eof on pixel %0d", COVERAGE_WIDTH + 1));
      clean_frame(1);

      // cov_eof on pixel 250 of line 3, with the rest of the frame outside it
      frame = mask_frame(1);
      frame.move_coverage_eof(3, 250);
      spoiled_frame(frame, "cov_eof on a wrong pixel");
      clean_frame(1);

      // A line error at pixel 2 APRON + 1 of line 2 APRON leaves result
      // (0, 0) alone valid.
      frame = mask_frame(1);
      frame.lose_coverage(APRON_LINES, APRON_LINES + 1);
      results_before = model.results;
      void'(schedule_frame(frame));
      wait_idle();
      if (model.results - results_before != 1)
        report_error($sformatf("run %s: %0d valid results before a line error at pixel %0d of line %0d",
                               test_name, model.results - results_before, APRON_LINES + 1, APRON_LINES));
      write_register(ADDRESS_STATUS, 32'h0000_0005);
      clean_frame(1);

      // A later line error blocks the rest of its frame from its captured
      // pixel on: the pixel lost in line 2 APRON + 2, column 94 + APRON,
      // pairs with captured pixel (2, 94).
      frame = mask_frame(4);
      frame.lose_coverage(APRON_LINES + 2, APRON_LINES + 94);
      results_before = model.results;
      void'(schedule_frame(frame));
      wait_idle();
      if (model.results - results_before != 2 * CAPTURED_WIDTH + 94)
        report_error($sformatf("run %s: %0d valid results before a line error in row 2, expected %0d",
                               test_name, model.results - results_before, 2 * CAPTURED_WIDTH + 94));
      check_register(ADDRESS_STATUS);
      write_register(ADDRESS_STATUS, 32'h0000_0005);
      check_register(ADDRESS_STATUS);
      clean_frame(1);

      // Coverage pixels outside a frame are ignored: a lone pixel, one with
      // each marker but cov_sof, and a run as long as a line.
      begin
        pixel_inputs_t pins;
        frame = new(1);
        frame.block.delete();
        for (int p = 0; p < 1800; p++) begin
          pins = '0;
          pins.cov_valid = p inside {10, 100, 200, 300} || (p >= 400 && p < 1000);
          pins.cov_sol   = p == 100;
          pins.cov_eof   = p == 200 || p == 999;
          pins.cov_pixel = 10'($urandom());
          if (!pins.cov_valid) pins = '0;
          frame.block.push_back(pins);
        end
        start = schedule_frame(frame);
        wait_cycle(start + 700);
        check_register(ADDRESS_STATUS);
        clean_frame(1);
      end

      // A line error in every cycle of a status write: the bit stays set. The
      // first line stops after ten pixels and cov_eof comes much later.
      begin
        pixel_inputs_t pins;
        frame = new(1);
        frame.block.delete();
        for (int p = 0; p < 4000; p++) begin
          pins = '0;
          pins.cov_valid = p < 10 || p == 3000;
          pins.cov_sof   = p == 0;
          pins.cov_sol   = p == 0;
          pins.cov_eof   = p == 3000;
          pins.cov_pixel = 10'($urandom());
          frame.block.push_back(pins);
        end
        start = schedule_frame(frame);
        wait_cycle(start + 500);
        write_register(ADDRESS_STATUS, 32'h0000_0004);
        check_register(ADDRESS_STATUS);
        wait_idle();
        write_register(ADDRESS_STATUS, 32'h0000_0004);
        check_register(ADDRESS_STATUS);
        clean_frame(1);
      end
      $display("run %s: %0d line errors, %0d pairing errors, %0d results", test_name, model.line_errors,
               model.pair_errors, model.results);
    endtask

    // A frame with a line error before pixel 2 APRON of line 2 APRON: no valid result,
    // LINE_ERROR set and BLOCKED up. Both sticky bits are then cleared, and
    // the results stay blocked.
    task spoiled_frame(ddc_frame frame, string what);
      int     results_before, errors_before;
      longint seen_before;
      results_before = model.results;
      errors_before  = model.line_errors;
      seen_before    = results_seen;
      void'(schedule_frame(frame));
      wait_idle();
      if (model.line_errors == errors_before)
        report_error($sformatf("bench: %s gave no line error in the bench model", what));
      if (model.results != results_before || results_seen != seen_before)
        report_error($sformatf("run %s: %s, yet %0d results were expected and %0d seen", test_name, what,
                               model.results - results_before, results_seen - seen_before));
      check_register(ADDRESS_STATUS);
      write_register(ADDRESS_STATUS, 32'h0000_0005);
      check_register(ADDRESS_STATUS);
    endtask

    // a correct frame, whose results must all be valid
    task clean_frame(int rows);
      int results_before;
      results_before = model.results;
      void'(schedule_frame(mask_frame(rows)));
      wait_idle();
      if (model.results - results_before != rows * CAPTURED_WIDTH)
        report_error($sformatf("run %s: a correct frame gave %0d results", test_name,
                               model.results - results_before));
      check_register(ADDRESS_STATUS);
    endtask

    // RUN: RESET_COMPUTE
    task run_reset_compute();
      ddc_frame frame;
      longint   start, release_cycle;
      int       last_stray;
      logic [31:0] data;

      write_kernel(0, smooth_kernel());
      load_boundary_rows(56, 63);
      set_gain_offset(900, 1100, 20, 1000);
      set_tracker(fractions(4, 9, 2, 30), 3, -3, 500_000);

      // rst_n in the middle of captured row 1, and an access in the first
      // cycle after it ends. The release is placed just after a falling edge
      // of reg_clk, so that the request is clear of the edge that samples it.
      frame = mask_frame(3);
      start = schedule_frame(frame);
      schedule_compute_reset(start + frame.captured_offset(1, 250), start + 2 * frame.block.size());
      wait_cycle(start + frame.captured_offset(1, 250) + 5);
      @(negedge vif.reg_clk);
      release_cycle = cycle + 2;
      reset_until[reset_until.size() - 1] = release_cycle;
      wait_cycle(release_cycle);
      #(0.1) write_register(ADDRESS_OFFSET, {5'd0, 11'd1023, 5'd0, 11'd2040}, 1'b1);
      check_register(ADDRESS_OFFSET);
      check_register(ADDRESS_GAIN);
      check_register(ADDRESS_FRACTION_INIT);
      check_register(ADDRESS_TRACK_STEP);
      check_register(ADDRESS_STATUS);
      wait_idle();
      check_register(ADDRESS_STATUS);

      // cov_sof in the first cycle after rst_n ends is dropped, and its captured
      // pixels set PAIR_ERROR. No frame is open, so a table write goes through.
      frame = mask_frame(2);
      start = schedule_frame(frame, cycle + 300);
      schedule_compute_reset(start - 5, start);
      wait_cycle(start + 10);
      check_register(ADDRESS_STATUS);
      write_table_row(TABLE_REFLECTED, 0, registers.tables[TABLE_REFLECTED][0]);
      wait_cycle(start + frame.captured_offset(0, 100));
      check_register(ADDRESS_STATUS);
      wait_idle();
      check_register(ADDRESS_STATUS);

      // A cov_sof sampled by the third edge after rst_n rises is dropped, and
      // one sampled by the fourth starts a frame.
      frame = mask_frame(1);
      start = schedule_frame(frame, cycle + 300);
      schedule_compute_reset(start - 7, start - 2);
      wait_idle();
      check_register(ADDRESS_STATUS);
      write_register(ADDRESS_STATUS, 32'h0000_0001);
      frame = mask_frame(2);
      start = schedule_frame(frame, cycle + 300);
      schedule_compute_reset(start - 7, start - 3);
      wait_idle();
      check_register(ADDRESS_STATUS);

      // A reset of a single cycle between back-to-back frames. The pixel
      // sampled by the first edge after rst_n falls is still taken.
      set_tracker(fractions(9, 9, 9, 9), 2, -2, 100_000);
      frame = mask_frame(1);
      start = schedule_frame(frame);
      void'(schedule_frame(mask_frame(1)));
      schedule_compute_reset(start + frame.captured_offset(0, 511) + 4,
                             start + frame.captured_offset(0, 511) + 5);
      wait_idle();
      check_register(ADDRESS_STATUS);
      check_register(ADDRESS_FRACTION);
      read_register(ADDRESS_GAIN, data);

      // Stray captured pixels after a compute reset, with no cap_sol, run up
      // to column 1023. That one comes six cycles ahead of a correctly paired
      // cap_sof, where a line end in its place would reach the tracker with
      // the FRACTION_INIT load. The frame must still start from FRACTION_INIT.
      schedule_compute_reset(cycle + 4, cycle + 12);
      wait_cycle(cycle + 20);
      set_tracker(fractions(21, 6, 13, 27), 0, 0, 0);
      frame = mask_frame(2);
      last_stray = frame.captured_offset(-1, -1) - 6;
      for (int p = last_stray - 1022; p <= last_stray; p++) begin
        frame.block[p].cap_valid       = 1'b1;
        frame.block[p].cap_transmitted = 10'($urandom());
        frame.block[p].cap_reflected   = 10'($urandom());
      end
      void'(schedule_frame(frame));
      wait_idle();
      check_register(ADDRESS_STATUS);
      check_register(ADDRESS_FRACTION);

      interrupt_table_writes();
    endtask

    // A TABLE write cut by rst_n at each cycle of a window that spans the
    // crossing into the compute domain and the SRAM write. The front end holds
    // the request, so the access is performed again after the reset. Every
    // other row of both tables must keep its content, and the addressed row
    // holds its old or its new content. Each cut addresses a row of its own.
    task interrupt_table_writes();
      logic [255:0] content, old_content, staged;
      logic [255:0] old_row[int];
      bit           performed;
      int           table_index, row, key, cut_rows;
      logic [31:0]  data;
      longint       request_cycle, acknowledge_cycle;
      bit           abandoned;

      content = registers.staging();
      if ($isunknown(content)) content = {8{32'h3C5A_96E1}};
      for (int i = 0; i < TABLE_COUNT; i++)
        for (row = 0; row < 64; row++) begin
          content[32 * (row % 8) +: 32] = $urandom();
          write_table_row(table_code(i), row, content);
        end

      for (int offset = 1; offset <= INTERRUPT_CYCLES; offset++) begin
        table_index = table_code(offset % TABLE_COUNT);
        row = 16 + offset;
        old_content = registers.tables[table_index][row];
        content = registers.staging();
        for (int i = 0; i < 8; i++)
          if (i == offset % 8 || content[32 * i +: 32] === old_content[32 * i +: 32])
            content[32 * i +: 32] = ~old_content[32 * i +: 32];
        load_staging(content);
        fork
          table_access(table_index, row, 1'b1, performed);
          begin
            @(negedge vif.reg_clk);
            schedule_compute_reset(cycle + offset, cycle + offset + 4);
          end
        join
        old_row[table_index * 64 + row] = old_content;
      end
      wait_cycle(cycle + 20);

      cut_rows = 0;
      for (int i = 0; i < TABLE_COUNT; i++)
        for (row = 0; row < 64; row++) begin
          int t;
          t = table_code(i);
          table_access(t, row, 1'b0, performed);
          for (int i = 0; i < 8; i++) begin
            register_access(1'b0, ADDRESS_STAGE_0 + 16'(i), '0, data, request_cycle, acknowledge_cycle, 1'b0,
                            1'b0, abandoned);
            staged[32 * i +: 32] = data;
          end
          key = t * 64 + row;
          if (old_row.exists(key) && staged === old_row[key] && staged !== registers.staging()) begin
            registers.tables[t][row] = staged;
            registers.set_staging(staged);
            cut_rows++;
          end else if (staged !== registers.staging())
            report_error($sformatf("run %s: %s row %0d reads %h after the cut writes, expected %h%s", test_name,
                                   table_name(t), row, staged, registers.staging(),
                                   old_row.exists(key) ? $sformatf(" or %h", old_row[key]) : ""));
        end
      $display("run %s: %0d cut table writes, %0d of them left the old row", test_name, INTERRUPT_CYCLES,
               cut_rows);
    endtask

    // RUN: RESET_PAIRING
    // rst_n falls in each cycle of a window around each of four coverage
    // pixels whose mark travels from the coverage input to the pairing check:
    // the first paired pixel of the frame (the expectation of cap_sof), the
    // first paired pixel of the next line (cap_sol), the frame's last pixel
    // (cap_eof), and a pixel missing in the middle of that line (a line
    // error). The window runs from two cycles before the pixel to
    // RESET_PAIRING_AFTER cycles after it, so that some cycle of it finds each
    // mark in each stage on its way, and cap_eof's pixel is taken or lost.
    // The frame's pins end where the reset ends, so no pixel comes after the
    // release. A compute reset clears every mark in flight and the STATUS
    // bits, so after the release STATUS must show neither PAIR_ERROR,
    // LINE_ERROR nor BLOCKED, in the model and in the slice. A frame after
    // the sweep must pair.
    task run_reset_pairing();
      string        name[4] = '{"cap_sof", "cap_sol", "cap_eof", "a line error"};
      ddc_frame     frame;
      int           pixel;
      longint       start, fall;
      logic [31:0]  status;

      write_kernel(0, smooth_kernel());
      load_boundary_rows(0, 63);
      set_gain_offset(1024, 1024, 4, 1020);
      set_tracker(fractions(16, 16, 16, 16), 1, -1, 300_000);

      foreach (name[m])
        for (int offset = -2; offset <= RESET_PAIRING_AFTER; offset++) begin
          frame = mask_frame(1);
          case (m)
            0: pixel = frame.coverage_offset(PAIRED_FROM, PAIRED_FROM);
            1: pixel = frame.coverage_offset(PAIRED_FROM + 1, PAIRED_FROM);
            2: pixel = frame.coverage_offset(frame.rows + APRON_LINES - 1, COVERAGE_WIDTH - 1);
            default: begin
              pixel = frame.coverage_offset(PAIRED_FROM + 1, COVERAGE_WIDTH / 2);
              frame.lose_coverage(PAIRED_FROM + 1, COVERAGE_WIDTH / 2);
            end
          endcase
          while (frame.block.size() > pixel + offset + RESET_PAIRING_CYCLES) void'(frame.block.pop_back());
          start = schedule_frame(frame);
          fall = start + pixel + offset;
          schedule_compute_reset(fall, fall + RESET_PAIRING_CYCLES);
          wait_idle();
          wait_cycle(cycle + 2 * LATENCY_COVERAGE);
          read_register(ADDRESS_STATUS, status);
          if (status[STATUS_PAIR_ERROR] !== 1'b0 || status[STATUS_LINE_ERROR] !== 1'b0
              || status[STATUS_BLOCKED] !== 1'b0)
            report_error($sformatf("run %s: rst_n from %0d cycles after the coverage pixel of %s: STATUS %h after the release, PAIR_ERROR, LINE_ERROR and BLOCKED must be clear",
                                   test_name, offset, name[m], status));
          if (status[STATUS_PAIR_ERROR] === 1'b1 || status[STATUS_LINE_ERROR] === 1'b1)
            write_register(ADDRESS_STATUS, 32'h0000_0005);
        end

      clean_frame(1);
    endtask

    // RUN: RESET_REGISTER
    task run_reset_register();
      ddc_frame    frame;
      longint      start, request_cycle, acknowledge_cycle;
      logic [31:0] data, old_word, new_word;
      bit          abandoned;

      write_kernel(0, smooth_kernel());
      load_boundary_rows(56, 63);
      set_gain_offset(1000, 1050, -3, 1015);
      set_tracker(fractions(12, 3, 25, 16), 1, -1, 300_000);
      for (int i = 0; i < 8; i++) set_register(ADDRESS_STAGE_0 + 16'(i), $urandom());

      frame = mask_frame(3);
      start = schedule_frame(frame);
      void'(schedule_frame(mask_frame(2)));
      wait_cycle(start + frame.captured_offset(0, 20));

      // reg_rst_n while a write is in flight, the host holding reg_req
      new_word = $urandom();
      fork
        begin
          register_access(1'b1, ADDRESS_STAGE_0 + 2, new_word, data, request_cycle, acknowledge_cycle,
                          1'b0, 1'b0, abandoned);
          registers.write(ADDRESS_STAGE_0 + 2, new_word, request_cycle, acknowledge_cycle);
        end
        begin
          wait_reg_cycles(2);
          register_reset(4);
        end
      join
      if (!reset_during_access) report_error("bench: reg_rst_n missed the write in flight");
      check_register(ADDRESS_STAGE_0 + 2);

      // A read in the first cycle after reg_rst_n ends is taken from the
      // fourth reg_clk edge, three periods later than a read taken at once.
      // The clocks drift by about 1 ps a period, so a read just before and
      // one just after give the reference.
      first_cycle_read(3);
      first_cycle_read(1);

      // reg_rst_n on its own during traffic
      wait_cycle(start + frame.captured_offset(2, 0));
      register_reset(5);
      wait_reg_cycles(2);

      // The host gives up a write when reg_rst_n cuts it, so it may or may
      // not have been carried out.
      old_word = registers.word[ADDRESS_STAGE_0 + 5];
      new_word = ~old_word;
      fork
        register_access(1'b1, ADDRESS_STAGE_0 + 5, new_word, data, request_cycle, acknowledge_cycle,
                        1'b0, 1'b1, abandoned);
        begin
          wait_reg_cycles(1);
          register_reset(4);
        end
      join
      if (!abandoned) report_error("bench: the write was not cut by reg_rst_n");
      wait_reg_cycles(2);
      register_access(1'b0, ADDRESS_STAGE_0 + 5, '0, data, request_cycle, acknowledge_cycle, 1'b0,
                      1'b0, abandoned);
      if (data !== old_word && data !== new_word)
        report_error($sformatf("run %s: STAGE_5 read %h after a cut write, expected %h or %h", test_name,
                               data, old_word, new_word));
      registers.word[ADDRESS_STAGE_0 + 5] = data;

      // the configuration is untouched
      check_register(ADDRESS_GAIN);
      check_register(ADDRESS_OFFSET);
      check_register(ADDRESS_FRACTION_INIT);
      check_register(ADDRESS_TRACK_THRESHOLD);
      for (int i = 0; i < 8; i++) check_register(ADDRESS_STAGE_0 + 16'(i));
      wait_idle();
      check_register(ADDRESS_STATUS);
      check_register(ADDRESS_FRACTION);
    endtask

    task first_cycle_read(int reset_cycles);
      logic [31:0] data;
      int          periods_before, periods_after_reset;
      read_register(ADDRESS_GAIN, data);
      periods_before = last_access_periods;
      register_reset(reset_cycles);
      #(1.0) read_register(ADDRESS_OFFSET, data, 1'b1);
      periods_after_reset = last_access_periods;
      read_register(ADDRESS_GAIN, data);
      if (periods_after_reset != periods_before + 3 && periods_after_reset != last_access_periods + 3)
        report_error($sformatf("run %s: a read in the first cycle after reg_rst_n took %0d reg_clk periods, against %0d and %0d",
                               test_name, periods_after_reset, periods_before, last_access_periods));
      if (verbose)
        $display("run %s: reads took %0d, %0d and %0d reg_clk periods", test_name, periods_before,
                 periods_after_reset, last_access_periods);
    endtask

    // RUN: RESET_ACCESS
    // Positions count from the request edge, the first clk edge after the
    // reg_clk edge that takes the request. The run needs reg_clk locked to clk
    // so that every trial repeats the crossing of the calibration accesses.
    localparam int SWEEP_LEAD   = 4;  // clk edges ahead of the request edge
    localparam int SWEEP_TAIL   = 2;  // clk edges past the acknowledge
    localparam int RESET_WIDEST = 4;  // clk edges with rst_n low

    int         sweep_trials = 0;
    int         sweep_late = 0;    // acknowledged after the compute reset began
    int         sweep_failed = 0;
    logic [5:0] focus_value = 6'h31;

    task run_reset_access();
      int          acknowledge_offset[2];
      logic [31:0] unused;
      longint      request_edge, acknowledge_ps;

      if (register_period_ps == 0 || register_period_ps % clock_period_ps != 0) begin
        report_error($sformatf("bench: run %s needs a reg_clk period of whole clk periods (+reg_clk_cycles), not %0d ps against %0d ps",
                               test_name, register_period_ps, clock_period_ps));
        return;
      end

      // acknowledge edges without a reset
      set_register(ADDRESS_GAIN, 32'h0123_0456);
      for (int w = 0; w < 2; w++) begin
        reset_access_handshake(1'(w), w ? ADDRESS_FOCUS : ADDRESS_GAIN, 32'h0000_0032, 0, 0,
                               $sformatf("run %s: calibration", test_name), unused, request_edge,
                               acknowledge_ps);
        acknowledge_offset[w] = int'(edge_after(acknowledge_ps) - request_edge);
      end
      registers.word[ADDRESS_FOCUS] = 32'h0000_0032;
      check_register(ADDRESS_FOCUS);
      $display("run %s: reg_ack before request edge %s for a read and %s for a write, reg_clk %0d clk periods",
               test_name, relative(acknowledge_offset[0]), relative(acknowledge_offset[1]),
               register_period_ps / clock_period_ps);

      // rst_n across the acknowledge, writes first
      for (int w = 1; w >= 0; w--)
        for (int width = 1; width <= RESET_WIDEST; width++)
          for (int offset = -SWEEP_LEAD; offset <= acknowledge_offset[w] + SWEEP_TAIL; offset++)
            reset_access_trial(1'(w), offset, width);
      $display("run %s: %0d trials, %0d acknowledged after the compute reset began, %0d failed", test_name,
               sweep_trials, sweep_late, sweep_failed);
    endtask

    function string relative(longint edge_offset);
      if (edge_offset < 0) return $sformatf("%0d", edge_offset);
      return $sformatf("+%0d", edge_offset);
    endfunction

    // One access, its request taken by the next rising edge of reg_clk, with
    // rst_n low over width clk edges from offset edges after the request edge
    // (width 0 for none). reg_ack is sampled at every falling edge of reg_clk
    // until the handshake is over and the compute logic has left reset. It
    // must not rise from the second clk edge after rst_n falls until the
    // fourth after it rises, the first that works normally, since no access
    // can have been performed after the reset before then.
    task reset_access_handshake(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input int offset, input int width, input string trial,
                                output logic [31:0] read_data, output longint request_edge,
                                output longint acknowledge_ps);
      longint first, last;
      logic   previous;
      int     waited, rises;
      bit     lowered;

      read_data = '0;
      acknowledge_ps = -1;
      @(negedge vif.reg_clk);
      request_edge = edge_after(register_rise_ps + register_period_ps);
      first = request_edge + offset;
      last = first + width;
      if (width > 0) begin
        if (first <= cycle) report_error($sformatf("bench: rst_n planned at edge %0d from cycle %0d", first, cycle));
        schedule_compute_reset(first, last);
      end
      vif.reg_write = write;
      vif.reg_addr  = address;
      vif.reg_wdata = write ? data : $urandom();
      vif.reg_req   = 1'b1;

      previous = vif.reg_ack;
      rises = 0;
      lowered = 1'b0;
      waited = 0;
      while (!lowered || vif.reg_ack !== 1'b0 || (width > 0 && cycle <= last + 3)) begin
        @(negedge vif.reg_clk);
        waited++;
        if (previous !== 1'b1 && vif.reg_ack === 1'b1) begin
          rises++;
          if (rises == 1) acknowledge_ps = register_rise_ps;
          else report_error({trial, ": reg_ack rose again after the handshake"});
          if (width > 0 && register_rise_ps > edge_time(first + 1) && register_rise_ps < edge_time(last + 3))
            report_error({trial, $sformatf(": reg_ack rose before edge %s, with the compute logic in reset from edge %s and working again from edge %s",
                                           relative(edge_after(register_rise_ps) - request_edge),
                                           relative(offset + 1), relative(offset + width + 3))});
        end
        if (!lowered && vif.reg_ack === 1'b1) begin
          read_data     = vif.reg_rdata;
          vif.reg_req   = 1'b0;
          vif.reg_write = 1'($urandom_range(1));
          vif.reg_addr  = 16'($urandom());
          vif.reg_wdata = $urandom();
          lowered = 1'b1;
        end
        previous = vif.reg_ack;
        if (waited >= ACCESS_LIMIT) begin
          if (lowered) report_error({trial, ": reg_ack stays high"});
          else report_error({trial, ": no reg_ack"});
          finish_bench();
        end
      end
      accesses++;
    endtask

    // An access acknowledged after the compute reset began must have been
    // performed after it. One acknowledged before may have been undone by it.
    task reset_access_trial(bit write, int offset, int width);
      logic [15:0] address;
      logic [31:0] data, old_word, read_data, after;
      longint      request_edge, acknowledge_ps, request_cycle, acknowledge_cycle;
      bit          late, abandoned;
      int          errors_before;
      string       trial, seen;

      errors_before = error_count;
      if (write) begin
        trial = "FOCUS write";
        address = ADDRESS_FOCUS;
        focus_value = (focus_value == 6'h3F) ? 6'h01 : focus_value + 6'h01;
        data = 32'(focus_value);
      end else begin
        trial = "GAIN read";
        address = ADDRESS_GAIN;
        do old_word = $urandom() & writable_mask(ADDRESS_GAIN);
        while (old_word == GAIN_RESET);
        set_register(ADDRESS_GAIN, old_word);
        data = '0;
      end
      trial = $sformatf("run %s: %s, %0d-edge rst_n pulse at request edge %s", test_name, trial, width,
                        relative(offset));

      reset_access_handshake(write, address, data, offset, width, trial, read_data, request_edge,
                             acknowledge_ps);
      late = acknowledge_ps > edge_time(request_edge + offset + 1);
      seen = $sformatf(": reg_ack rose before edge %s", relative(edge_after(acknowledge_ps) - request_edge));
      if (late) seen = {seen, ", after the compute reset began"};
      else seen = {seen, ", before the compute reset began"};

      if (write) begin
        register_access(1'b0, ADDRESS_FOCUS, '0, after, request_cycle, acknowledge_cycle, 1'b0, 1'b0,
                        abandoned);
        if (late && after !== data)
          report_error({trial, seen, $sformatf(", and FOCUS reads %h after it, expected %h", after, data)});
        if (!late && after !== data && after !== '0)
          report_error({trial, seen, $sformatf(", and FOCUS reads %h after it, expected %h or 0", after, data)});
        registers.word[ADDRESS_FOCUS] = after & writable_mask(ADDRESS_FOCUS);
      end else begin
        if (late && read_data !== GAIN_RESET)
          report_error({trial, seen, $sformatf(", and the read gave %h, expected the reset value %h", read_data,
                                               GAIN_RESET)});
        if (!late && read_data !== old_word)
          report_error({trial, seen, $sformatf(", and the read gave %h, expected %h", read_data, old_word)});
      end

      sweep_trials++;
      if (late) sweep_late++;
      if (error_count != errors_before) sweep_failed++;
      if (verbose) $display("%s%s", trial, seen);
    endtask

    // RUN: COLLISIONS
    task run_collisions();
      ddc_frame      frame;
      longint        start, close_cycle;
      kernel_pair_t  row_old, row_new, row_other;
      bit            performed;
      int            lead[3], table_index;
      pixel_inputs_t pins;

      row_old   = smooth_kernel();
      row_new   = smooth_kernel(1);
      row_other = random_kernel();
      write_kernel(1, row_old);
      write_kernel(2, row_other);
      load_boundary_rows(56, 63);
      set_register(ADDRESS_FOCUS, 1);
      set_gain_offset(1024, 1024, 0, 1023);

      // table accesses against a frame in progress are refused
      frame = mask_frame(1);
      start = schedule_frame(frame);
      load_staging(row_new[0]);
      wait_cycle(start + 2 * LINE_PERIOD);
      table_access(TABLE_TRANSMITTED, 1, 1'b1, performed);
      table_access(TABLE_REFLECTED, 2, 1'b0, performed);
      table_access(TABLE_BOUNDARY, 60, 1'b1, performed);
      table_access(TABLE_NONE, 60, 1'b1, performed);
      check_register(ADDRESS_STATUS);
      check_register(ADDRESS_STAGE_0 + 4);
      write_register(ADDRESS_STATUS, 32'h0000_0002);

      // just after the frame closes: one access straddling the close, one after it
      close_cycle = start + frame.block.size() - LINE_PERIOD + COVERAGE_WIDTH - 1 + LATENCY_COVERAGE;
      wait_cycle(close_cycle - 40);
      table_access(TABLE_REFLECTED, 3, 1'b1, performed);
      check_register(ADDRESS_STATUS);
      write_register(ADDRESS_STATUS, 32'h0000_0002);
      check_kernel(1);
      frame = mask_frame(1);
      start = schedule_frame(frame);
      close_cycle = start + frame.block.size() - LINE_PERIOD + COVERAGE_WIDTH - 1 + LATENCY_COVERAGE;
      load_staging(row_new[1]);
      wait_cycle(close_cycle + 5);
      table_access(TABLE_TRANSMITTED, 3, 1'b1, performed);
      if (!performed)
        report_error($sformatf("run %s: table write after the frame closed was refused", test_name));
      check_register(ADDRESS_STATUS);

      // against the coefficient load at cov_sof, with the request at three
      // lead times, in both kernel tables
      lead = '{access_cycles * 3 / (4 * accesses), access_cycles / (2 * accesses),
               access_cycles / (5 * accesses)};
      for (int i = 0; i < 6; i++) begin
        table_index = (i < 3) ? TABLE_TRANSMITTED : TABLE_REFLECTED;
        write_table_row(table_index, 1, table_row((i % 2) ? row_new : row_old, table_index));
        load_staging(table_row((i % 2) ? row_old : row_new, table_index));
        check_register(ADDRESS_STATUS);
        frame = mask_frame(1);
        start = schedule_frame(frame, cycle + 400);
        while (cycle + 12 < start - lead[i % 3]) @(negedge vif.reg_clk);
        table_access(table_index, 1, 1'b1, performed);
        wait_idle();
        check_table_row(table_index, 1);
        write_register(ADDRESS_STATUS, 32'h0000_0002);
      end

      // rst_n during a TABLE write: the row is written from the staging words,
      // which the reset keeps, and then read back and used
      // At 7x7 the row first holds another kernel, so that the cut write
      // shows.
      set_register(ADDRESS_GAIN, 32'h0300_0500);
      write_table_row(TABLE_REFLECTED, 4, (KERNEL_TABLES == 2) ? row_other[1] : table_row(row_old, TABLE_REFLECTED));
      load_staging(table_row(row_other, TABLE_TRANSMITTED));
      fork
        table_access(TABLE_TRANSMITTED, 4, 1'b1, performed);
        begin
          wait_reg_cycles(1);
          #(5.0) wait_cycle(cycle + 2);
          schedule_compute_reset(cycle + 1, cycle + 101);
        end
      join
      if (reset_from[reset_from.size() - 1] > last_acknowledge_cycle)
        report_error("bench: rst_n missed the table write in flight");
      check_register(ADDRESS_GAIN);
      check_register(ADDRESS_FOCUS);
      load_staging(row_new[0]);
      check_table_row(TABLE_TRANSMITTED, 4);
      set_register(ADDRESS_FOCUS, 4);
      set_register(ADDRESS_OFFSET, {5'd0, 11'd1023, 5'd0, 11'd0});
      void'(schedule_frame(mask_frame(1)));
      wait_idle();

      // a status write against a setting event: captured pixels with no frame
      // set PAIR_ERROR in every cycle of the write
      frame = stray_captured_line();
      start = schedule_frame(frame);
      wait_cycle(start + APRON_LINES + SKEW + 100);
      write_register(ADDRESS_STATUS, 32'h0000_0001);
      check_register(ADDRESS_STATUS);
      wait_idle();
      write_register(ADDRESS_STATUS, 32'h0000_0001);
      check_register(ADDRESS_STATUS);
      void'(schedule_frame(mask_frame(1)));
      wait_idle();
      check_register(ADDRESS_STATUS);
      $display("run %s: %0d table accesses carried out, %0d refused, %0d at the busy interval's edges",
               test_name, table_performed, table_refused_count, table_contested);
    endtask

    // RUN: GROUPS
    // the gain that keeps the largest kernel sum just off the clip, and the
    // references of the largest sums of both signs
    localparam int LARGEST_GAIN       = (KERNEL_SIZE == 9) ? 12 : 20;
    localparam int LARGEST_REFERENCE  = (KERNEL_SIZE == 9) ? 971 : 979;
    localparam int SMALLEST_REFERENCE = (KERNEL_SIZE == 9) ? 52 : 44;

    // A kernel with one coefficient group alone, each group in turn in each
    // channel, the two channels on different groups. The coefficient is
    // as large as the group's taps allow without clipping most references.
    // Then every coefficient at either end over full coverage, the largest
    // kernel sum of either sign in both channels.
    task run_groups();
      int       coefficient_t[GROUPS], coefficient_r[GROUPS];
      int       threshold[7] = '{150, 500, 900, 1400, 2200, 3300, 5000};
      int       group_r, unclipped[2];
      ddc_frame frame;

      load_boundary_rows(0, 63);
      set_thresholds(threshold);
      set_tracker(FRACTION_RESET, 0, 0, 0);
      for (int g = 0; g < GROUPS; g++) begin
        group_r = (g + GROUPS / 2 + 1) % GROUPS;
        foreach (coefficient_t[k]) begin
          coefficient_t[k] = 0;
          coefficient_r[k] = 0;
        end
        coefficient_t[g]       = alone_coefficient(g, g % 2);
        coefficient_r[group_r] = alone_coefficient(group_r, !(g % 2));
        write_kernel(20 + g, {kernel_word(coefficient_r), kernel_word(coefficient_t)});
        set_register(ADDRESS_FOCUS, 20 + g);
        set_gain_offset(1024, 1024, (g % 2) ? 1023 : 0, (g % 2) ? 0 : 1023);
        frame = new(1);
        frame.coverage_random();
        frame.captured_random();
        frame.build();
        record_frame(frame);
        count_unclipped(unclipped);
        if (unclipped[0] < CAPTURED_WIDTH * 3 / 4 || unclipped[1] < CAPTURED_WIDTH * 3 / 4)
          report_error($sformatf("bench: groups %0d and %0d left %0d and %0d references unclipped", g, group_r,
                                 unclipped[0], unclipped[1]));
      end

      // 81 x 1023 x 2047 x 12 / 2^21 gives 971, and with -2048 and the
      // offset 1023 it gives 52. At 7x7, 49 x 1023 x 2047 x 20 / 2^21 gives
      // 979 and 44.
      foreach (coefficient_t[k]) begin
        coefficient_t[k] = 2047;
        coefficient_r[k] = -2048;
      end
      write_kernel(40, pair(coefficient_t, coefficient_r));
      write_kernel(41, pair(coefficient_r, coefficient_t));
      for (int f = 0; f < 2; f++) begin
        set_register(ADDRESS_FOCUS, 40 + f);
        set_gain_offset(LARGEST_GAIN, LARGEST_GAIN, f ? 1023 : 0, f ? 0 : 1023);
        frame = new(1);
        frame.coverage_random(1023, 1023);
        frame.captured_random();
        frame.build();
        record_frame(frame);
        foreach (recorded_word[p])
          if (recorded_word[p][39:30] != (f ? SMALLEST_REFERENCE : LARGEST_REFERENCE)
              || recorded_word[p][29:20] != (f ? LARGEST_REFERENCE : SMALLEST_REFERENCE)) begin
            report_error($sformatf("run %s: pixel (%0d, %0d) of the largest kernel sums has references %0d and %0d",
                                   test_name, p / 1024, p % 1024, recorded_word[p][39:30],
                                   recorded_word[p][29:20]));
            break;
          end
      end
    endtask

    // the coefficient of a group alone, negative when asked
    function int alone_coefficient(int group, bit negative);
      int largest;
      largest = 2047 / group_taps(group);
      largest = $urandom_range(largest, largest / 2);
      return negative ? -largest : largest;
    endfunction

    // every valid word of one frame, by position
    task record_frame(ddc_frame frame, longint start = -1);
      recorded_word.delete();
      recording = 1'b1;
      void'(schedule_frame(frame, start));
      wait_idle();
      recording = 1'b0;
      if (recorded_word.size() != frame.rows * CAPTURED_WIDTH)
        report_error($sformatf("run %s: %0d of the %0d results of the frame were valid", test_name,
                               recorded_word.size(), frame.rows * CAPTURED_WIDTH));
    endtask

    function void count_unclipped(output int unclipped[2]);
      unclipped = '{0, 0};
      foreach (recorded_word[p]) begin
        if (!(recorded_word[p][39:30] inside {10'd0, 10'd1023})) unclipped[0]++;
        if (!(recorded_word[p][29:20] inside {10'd0, 10'd1023})) unclipped[1]++;
      end
    endfunction

    // RUN: RANDOM_KERNELS
    // Random coefficients in every group of both kernels, over random
    // coverage with full and empty patches. Each frame's gains and offsets
    // are drawn from the span of its own kernel sums, so most references
    // stay off the clip and a wrong bit of S moves them.
    task run_random_kernels();
      int       frames = 6;
      int       rows = 2;
      int       threshold[7];
      int       coefficient_t[GROUPS], coefficient_r[GROUPS];
      int       gain[2], offset[2], unclipped[2];
      longint   low[2], high[2];
      ddc_frame frame;

      void'($value$plusargs("kernel_frames=%d", frames));
      for (int row = 0; row < 64; row++)
        if (!boundary_written[row]) load_boundary_rows(row, row);
      foreach (threshold[t]) threshold[t] = $urandom_range(6000);
      set_thresholds(threshold);
      set_tracker(fractions($urandom_range(31), $urandom_range(31), $urandom_range(31), $urandom_range(31)),
                  0, 0, 0);

      for (int f = 0; f < frames; f++) begin
        foreach (coefficient_t[g]) begin
          coefficient_t[g] = random_coefficient();
          coefficient_r[g] = random_coefficient();
        end
        write_kernel(48 + f % 16, pair(coefficient_t, coefficient_r));
        set_register(ADDRESS_FOCUS, 48 + f % 16);

        frame = new(rows);
        frame.coverage_random();
        coverage_patches(frame, 6);
        frame.captured_random();
        frame.build();

        kernel_sum_range(frame, kernel_word(coefficient_t), low[0], high[0]);
        kernel_sum_range(frame, kernel_word(coefficient_r), low[1], high[1]);
        for (int channel = 0; channel < 2; channel++)
          fit_reference(low[channel], high[channel], gain[channel], offset[channel]);
        set_gain_offset(gain[0], gain[1], offset[0], offset[1]);
        if (verbose)
          $display("run %s: frame %0d, S_T %0d to %0d, S_R %0d to %0d, gains %0d %0d, offsets %0d %0d",
                   test_name, f, low[0], high[0], low[1], high[1], gain[0], gain[1], offset[0], offset[1]);

        record_frame(frame);
        count_unclipped(unclipped);
        if (unclipped[0] < rows * CAPTURED_WIDTH / 2 || unclipped[1] < rows * CAPTURED_WIDTH / 2)
          report_error($sformatf("bench: random kernel frame %0d left %0d and %0d references unclipped", f,
                                 unclipped[0], unclipped[1]));
      end
      check_register(ADDRESS_STATUS);
      $display("run %s: %0d frames, %0d defects, %0d contexts seen", test_name, frames, model.defects,
               count_contexts());
    endtask

    // one coefficient in five within eight of either end
    function int random_coefficient();
      case ($urandom_range(9))
        0:       return $urandom_range(2047, 2040);
        1:       return -int'($urandom_range(2048, 2041));
        default: return $urandom_range(4095) - 2048;
      endcase
    endfunction

    // Full and empty bands across every line of the frame, WINDOW to 40 columns
    // wide, so that whole windows and their group sums reach 0 and 8184.
    function void coverage_patches(ddc_frame frame, int count);
      int first, width, level;
      for (int p = 0; p < count; p++) begin
        width = $urandom_range(40, WINDOW);
        first = int'($urandom_range(COVERAGE_WIDTH - width)) - APRON;
        level = (p % 2) ? 0 : 1023;
        for (int y = -APRON; y < frame.rows + APRON; y++)
          for (int x = first; x < first + width; x++) frame.set_coverage(y, x, level);
      end
    endfunction

    function void kernel_sum_range(ddc_frame frame, logic [255:0] kernel, output longint low,
                                   output longint high);
      window_t window;
      longint  sum;
      low  = 0;
      high = 0;
      for (int y = 0; y < frame.rows; y++)
        for (int x = 0; x < CAPTURED_WIDTH; x++) begin
          for (int i = -APRON; i <= APRON; i++)
            for (int j = -APRON; j <= APRON; j++)
              window[i + APRON][j + APRON] = frame.get_coverage(y + i, x + j);
          sum = kernel_sum(window, kernel);
          if ((y == 0 && x == 0) || sum < low) low = sum;
          if ((y == 0 && x == 0) || sum > high) high = sum;
        end
    endfunction

    // A gain that maps the span of S onto 0.6 to 1.6 times the reference
    // range, and an offset that centres it. The offset reaches only 1024
    // levels either way, so a span far from zero takes a smaller gain.
    function void fit_reference(longint low, longint high, output int gain, output int offset);
      longint middle, centre, target;
      middle = (low + high) / 2;
      gain   = int'(((longint'(1023) << 21) / (high - low + 1)) * $urandom_range(160, 60) / 100);
      if (gain > 4095) gain = 4095;
      if (gain < 1) gain = 1;
      target = $urandom_range(640, 384);
      centre = (middle * gain) >>> 21;
      while (gain > 1 && (centre < target - 1024 || centre > target + 1023)) begin
        gain   = gain * 3 / 4;
        centre = (middle * gain) >>> 21;
      end
      offset = int'(target - centre);
      if (offset > 1023) offset = 1023;
      if (offset < -1024) offset = -1024;
    endfunction

    // RUN: APRON
    // Kernels that weigh only the outer ring of taps, APRON pixels from the
    // centre, so that every result at the tap seams and in the first and
    // last rows takes apron pixels. First extreme apron pixels around a
    // random image, then mask edges inside the coverage apron whose words
    // must equal those of the same edges one tap period or one scene period
    // further on.
    task run_apron();
      int           ring_t[GROUPS], ring_r[GROUPS];
      int           threshold[7] = '{300, 900, 1500, 2500, 3500, 5000, 7000};
      ddc_frame     frame;
      ddc_scene     scene;
      profile_t     apron_columns, apron_rows;

      // 9x9 places the edges at -290 / 64 and 160 / 64 pixels, and at -300 / 64
      // rows; 7x7 moves them one pixel in.
      apron_columns = '{PROFILE_STRIPES, 256 * SUBPIXEL, -290 + (4 - APRON) * SUBPIXEL,
                        450 - 2 * (4 - APRON) * SUBPIXEL};
      apron_rows    = '{PROFILE_STRIPES, APRON_LINES * SUBPIXEL, -300 + (4 - APRON) * SUBPIXEL, 2 * SUBPIXEL};

      foreach (ring_t[g]) begin
        ring_t[g] = (g >= GROUPS - APRON - 1) ? 64 : 0;
        ring_r[g] = -ring_t[g];
      end
      write_kernel(5, pair(ring_t, ring_r));
      set_register(ADDRESS_FOCUS, 5);
      load_boundary_rows(0, 63);
      set_gain_offset(1024, 1024, 0, 1023);
      set_thresholds(threshold);
      set_tracker(FRACTION_RESET, 0, 0, 0);

      for (int rows = 1; rows <= 3; rows += 2) begin
        frame = new(rows);
        frame.coverage_random();
        for (int y = -APRON; y < rows + APRON; y++)
          for (int x = -APRON; x < CAPTURED_WIDTH + APRON; x++)
            if (y < 0 || y >= rows || x < 0 || x >= CAPTURED_WIDTH)
              frame.set_coverage(y, x, ((x + 2 * y) % 3 == 0) ? 1023 : 0);
        frame.captured_random();
        frame.build();
        record_frame(frame);
        apron_reach(frame);
      end

      // a vertical edge in coverage column -APRON and another in column
      // APRON - 1, and their copies in the last coverage columns (508 and 515
      // at 9x9, 509 and 514 at 7x7)
      scene = new();
      scene.weight_across = 1.0;
      scene.across = apron_columns;
      seam_frame(scene, 2, 0, 256);

      // a horizontal edge in coverage row -APRON, repeated every 2 APRON
      // rows, so that the last coverage row of a frame of 2 APRON + 1 rows
      // holds it too
      scene = new();
      scene.weight_across = 0.0;
      scene.down = apron_rows;
      seam_frame(scene, APRON_LINES + 1, APRON_LINES, 0);

      // both at once, each pixel of row 0 against row 2 APRON, 256 columns on
      scene = new();
      scene.across = apron_columns;
      scene.down = apron_rows;
      seam_frame(scene, APRON_LINES + 1, APRON_LINES, 256);
    endtask

    // Every result within APRON pixels of the frame's edge takes apron
    // pixels through the outer ring; make sure they were not all alike.
    function void apron_reach(ddc_frame frame);
      int edge_words, references[int];
      edge_words = 0;
      foreach (recorded_word[p])
        if (p / 1024 < APRON || p / 1024 >= frame.rows - APRON || p % 1024 < APRON
            || p % 1024 >= CAPTURED_WIDTH - APRON) begin
          edge_words++;
          references[int'(recorded_word[p][39:30])] = 1;
        end
      if (edge_words == 0 || references.size() < 16)
        report_error($sformatf("bench: %0d words at the frame's edge with %0d references", edge_words,
                               references.size()));
    endfunction

    // RUN: FLOP_COLUMNS
    // Coverage pixels 512 on (2 APRON columns) are kept in flops beside the
    // line buffer. Each of them takes its own value in every line of two
    // frames back to back, and random kernels weigh every tap, so that a
    // pixel taken from the wrong line or column changes the words of the
    // last columns, whose windows reach them.
    task run_flop_columns();
      int       rows[2] = '{APRON_LINES + 2, 3};
      int       threshold[7] = '{200, 700, 1300, 2000, 2800, 3700, 4700};
      int       coefficient_t[GROUPS], coefficient_r[GROUPS];
      int       gain[2], offset[2], mask, reach, unclipped;
      longint   low[2], high[2];
      ddc_frame frame[2];

      load_boundary_rows(0, 63);
      set_thresholds(threshold);
      set_tracker(fractions(11, 21, 19, 13), 0, 0, 0);
      foreach (coefficient_t[g]) begin
        coefficient_t[g] = random_coefficient() / 2;
        coefficient_r[g] = random_coefficient() / 2;
      end
      write_kernel(30, pair(coefficient_t, coefficient_r));
      set_register(ADDRESS_FOCUS, 30);

      foreach (frame[f]) begin
        frame[f] = new(rows[f]);
        frame[f].coverage_random();
        mask = $urandom_range(1023);
        for (int y = -APRON; y < rows[f] + APRON; y++)
          for (int x = CAPTURED_WIDTH - APRON; x < CAPTURED_WIDTH + APRON; x++)
            frame[f].set_coverage(y, x, (16 * (y + APRON) + x - CAPTURED_WIDTH + APRON) ^ mask);
        frame[f].captured_random();
        frame[f].build();
      end
      kernel_sum_range(frame[0], kernel_word(coefficient_t), low[0], high[0]);
      kernel_sum_range(frame[0], kernel_word(coefficient_r), low[1], high[1]);
      for (int channel = 0; channel < 2; channel++)
        fit_reference(low[channel], high[channel], gain[channel], offset[channel]);
      set_gain_offset(gain[0], gain[1], offset[0], offset[1]);

      recorded_word.delete();
      recording = 1'b1;
      void'(schedule_frame(frame[0]));
      void'(schedule_frame(frame[1]));
      wait_idle();
      recording = 1'b0;

      // The second frame's words replace those of the first at the same
      // positions, so the first frame's rows are counted.
      reach = 0;
      unclipped = 0;
      foreach (recorded_word[p])
        if (p % 1024 >= CAPTURED_WIDTH - 2 * APRON) begin
          reach++;
          if (!(recorded_word[p][39:30] inside {10'd0, 10'd1023})) unclipped++;
        end
      if (reach != 2 * APRON * rows[0] || unclipped < reach / 2)
        report_error($sformatf("bench: %0d words reach the flop columns, %0d of them unclipped", reach,
                               unclipped));
      check_register(ADDRESS_STATUS);
      $display("run %s: %0d words reach the flop columns, %0d with REF_T off the clip", test_name, reach,
               unclipped);
    endtask

    // RUN: GAPS
    // Captured frames with the shortest pause, PAUSE_LINES line periods
    // (seven at 9x9, five at 7x7), which coverage frames back to back give:
    // every word must be valid. Then a captured frame one line early, one
    // line period short of that, must set PAIR_ERROR and give no valid word,
    // and the next frame at the shortest pause must again give every word.
    task run_gaps();
      ddc_frame frame[3];
      longint   start[3];
      int       results_before, rows;

      idle_noise = 1'b1;
      write_kernel(0, smooth_kernel());
      load_boundary_rows(0, 63);
      set_gain_offset(1024, 1024, 0, 1023);
      set_tracker(fractions(12, 20, 18, 9), 1, -1, 400_000);

      foreach (frame[f]) frame[f] = mask_frame(f + 1);
      results_before = results_seen;
      foreach (frame[f]) start[f] = schedule_frame(frame[f]);
      wait_idle();
      for (int f = 1; f < 3; f++)
        if (start[f] + frame[f].captured_offset(-1, -1)
            - (start[f - 1] + frame[f - 1].captured_offset(frame[f - 1].rows - 1, -1))
            != (PAUSE_LINES + 1) * LINE_PERIOD)
          report_error("bench: the captured pause between frames is not the shortest");
      if (results_seen - results_before != 6 * CAPTURED_WIDTH)
        report_error($sformatf("run %s: %0d valid results of three frames at the shortest pause, expected %0d",
                               test_name, results_seen - results_before, 6 * CAPTURED_WIDTH));
      check_register(ADDRESS_STATUS);

      // a pause one line period short before the second frame
      frame[0] = mask_frame(2);
      frame[1] = mask_frame(2);
      frame[1].advance_captured(LINE_PERIOD);
      frame[2] = mask_frame(1);
      results_before = results_seen;
      foreach (frame[f]) start[f] = schedule_frame(frame[f]);
      wait_cycle(start[1] + frame[1].captured_offset(0, 0));
      check_register(ADDRESS_STATUS);
      wait_idle();
      if (results_seen - results_before != 3 * CAPTURED_WIDTH)
        report_error($sformatf("run %s: %0d valid results around a pause of %0d line periods, expected %0d",
                               test_name, results_seen - results_before, PAUSE_LINES - 1, 3 * CAPTURED_WIDTH));
      check_register(ADDRESS_STATUS);
      write_register(ADDRESS_STATUS, 32'h0000_0001);
      check_register(ADDRESS_STATUS);
    endtask

    // RUN: SPOILED_END
    // An error in the last line of a frame, followed by a frame at the
    // shortest pause. The words of the spoiled frame from the error on leave
    // after the next frame's cov_sof, and none of them may be valid, while
    // every word of the next frame must be. Results stay blocked until the
    // next frame's cap_sof.
    task run_spoiled_end();
      ddc_frame spoiled, next;
      string    what[4];
      int       valid_before[4] = '{CAPTURED_WIDTH + 509, 511, CAPTURED_WIDTH + 509, 510};
      longint   start, next_start, last_word;
      int       results_before, results_between;

      what[0] = "captured pixel (1, 509) missing";
      what[1] = "cap_eof missing";
      what[2] = $sformatf("coverage pixel %0d of the last line missing", COVERAGE_WIDTH - 3);
      what[3] = $sformatf("coverage pixel %0d of the last line missing", COVERAGE_WIDTH - 2);
      idle_noise = 1'b1;
      write_kernel(0, smooth_kernel());
      load_boundary_rows(0, 63);
      set_gain_offset(1024, 1024, 4, 1020);
      set_tracker(fractions(16, 16, 16, 16), 1, -1, 300_000);

      foreach (what[i]) begin
        spoiled = mask_frame(i % 2 ? 1 : 2);
        case (i)
          0: spoiled.clear_captured(spoiled.captured_offset(1, 509));
          1: spoiled.block[spoiled.captured_offset(0, CAPTURED_WIDTH - 1)].cap_eof = 1'b0;
          2: spoiled.lose_coverage(spoiled.rows + APRON_LINES - 1, COVERAGE_WIDTH - 3);
          default: spoiled.lose_coverage(spoiled.rows + APRON_LINES - 1, COVERAGE_WIDTH - 2);
        endcase
        next = mask_frame(2);
        results_before = results_seen;
        start = schedule_frame(spoiled);
        next_start = schedule_frame(next);
        last_word = start + spoiled.captured_offset(spoiled.rows - 1, CAPTURED_WIDTH - 1) + LATENCY_CAPTURED;
        if (last_word < next_start)
          report_error("bench: the last word of the spoiled frame leaves before the next cov_sof");
        wait_cycle(next_start + 3 * LINE_PERIOD);
        results_between = results_seen - results_before;
        check_register(ADDRESS_STATUS);
        wait_idle();
        if (results_between != valid_before[i] || results_seen - results_before != valid_before[i] + 2 * CAPTURED_WIDTH)
          report_error($sformatf("run %s: %s: %0d valid words of the spoiled frame and %0d of the next, expected %0d and %0d",
                                 test_name, what[i], results_between, results_seen - results_before - results_between,
                                 valid_before[i], 2 * CAPTURED_WIDTH));
        check_register(ADDRESS_STATUS);
        write_register(ADDRESS_STATUS, 32'h0000_0005);
        check_register(ADDRESS_STATUS);
      end
    endtask

    // RUN: LINE_STARTS
    // Line starts less than 528 cycles after the line start before. Each is
    // one line error, in the cycle of the early pixel, while a start at
    // exactly 528 cycles is legal and a cov_sol outside a frame starts no
    // line. The slice is only compared with the bench model, so the counts of
    // the model's line errors are checked as well. Markers without valid are
    // noise throughout.
    task run_line_starts();
      int            early_by[3] = '{1, 8, 130};
      int            sof_early_by[2] = '{1, LINE_PERIOD - COVERAGE_WIDTH};
      ddc_frame      frame, next;
      longint        start, next_start, last_line;
      int            errors_before, results_before;
      pixel_inputs_t stray;

      idle_noise = 1'b1;
      write_kernel(0, smooth_kernel());
      load_boundary_rows(56, 63);
      set_gain_offset(1024, 1024, 4, 1020);
      set_tracker(fractions(12, 20, 16, 16), 1, -1, 300_000);

      // an early cov_sol in upper apron line 3, and one in line 5 that cuts
      // line 4 short
      foreach (early_by[i]) begin
        frame = mask_frame(1);
        frame.start_line_early(early_by[i] > 8 ? 5 : 3, early_by[i]);
        errors_before = model.line_errors;
        spoiled_frame(frame, $sformatf("a line start %0d cycles early", early_by[i]));
        expect_count($sformatf("line errors of a line start %0d cycles early", early_by[i]),
                     model.line_errors - errors_before, 1);
      end
      clean_frame(1);

      // Row 1 of a frame of 2 rows starts five cycles early, so row 0 keeps
      // its results.
      frame = mask_frame(2);
      frame.start_line_early(APRON_LINES + 1, 5);
      errors_before = model.line_errors;
      results_before = model.results;
      void'(schedule_frame(frame));
      wait_idle();
      expect_count("line errors of an early row 1", model.line_errors - errors_before, 1);
      expect_count("results before an early row 1", model.results - results_before, CAPTURED_WIDTH);
      check_register(ADDRESS_STATUS);
      write_register(ADDRESS_STATUS, 32'h0000_0005);
      check_register(ADDRESS_STATUS);

      // An early cov_sof after the cov_eof of the frame before. That frame
      // was paired in full before the block, and the next cap_sof lifts it,
      // so both frames give every result. The lines after the early start
      // follow it by exactly 528 cycles.
      foreach (sof_early_by[i]) begin
        errors_before = model.line_errors;
        results_before = model.results;
        void'(schedule_frame(mask_frame(1)));
        void'(schedule_frame(mask_frame(1), schedule_end - sof_early_by[i]));
        wait_idle();
        expect_count($sformatf("line errors of a cov_sof %0d cycles early", sof_early_by[i]),
                     model.line_errors - errors_before, 1);
        expect_count($sformatf("results around a cov_sof %0d cycles early", sof_early_by[i]),
                     model.results - results_before, 2 * CAPTURED_WIDTH);
        check_register(ADDRESS_STATUS);
        write_register(ADDRESS_STATUS, 32'h0000_0005);
        check_register(ADDRESS_STATUS);
      end

      // The early cov_sof is the last line start for line 1 of its frame,
      // which follows 527 cycles after it.
      next = mask_frame(1);
      next.start_line_early(1, 1);
      errors_before = model.line_errors;
      results_before = model.results;
      void'(schedule_frame(mask_frame(1)));
      void'(schedule_frame(next, schedule_end - (LINE_PERIOD - COVERAGE_WIDTH)));
      wait_idle();
      expect_count("line errors of an early cov_sof and its line 1", model.line_errors - errors_before, 2);
      expect_count("results before an early cov_sof and its line 1", model.results - results_before,
                   CAPTURED_WIDTH);
      check_register(ADDRESS_STATUS);
      write_register(ADDRESS_STATUS, 32'h0000_0005);
      clean_frame(1);

      // cov_sol outside a frame, in the cycle after cov_eof and two cycles
      // before a cov_sof that follows the last line start by exactly 528
      // cycles. Either would make an early start if it started a line.
      errors_before = model.line_errors;
      results_before = model.results;
      void'(schedule_frame(mask_frame(1)));
      next_start = schedule_frame(mask_frame(1));
      stray = '0;
      stray.cov_valid = 1'b1;
      stray.cov_sol   = 1'b1;
      stray.cov_pixel = 10'($urandom());
      merge_pins(next_start - (LINE_PERIOD - COVERAGE_WIDTH), stray);
      merge_pins(next_start - 2, stray);
      wait_idle();
      expect_count("line errors around cov_sol outside a frame", model.line_errors - errors_before, 0);
      expect_count("results around cov_sol outside a frame", model.results - results_before,
                   2 * CAPTURED_WIDTH);
      check_register(ADDRESS_STATUS);

      // A compute reset just after the last line start of a frame, whose
      // stream ends there. The cov_sof sampled in reset starts no line, and
      // the next one, 200 cycles after the line start before the reset, is
      // the first line start after it and is not early.
      frame = mask_frame(1);
      last_line = frame.coverage_offset(APRON_LINES, 0);
      frame.block = frame.block[0 : last_line + 39];
      start = schedule_frame(frame);
      schedule_compute_reset(start + last_line + 40, start + last_line + 48);
      stray = '0;
      stray.cov_valid = 1'b1;
      stray.cov_sof   = 1'b1;
      stray.cov_sol   = 1'b1;
      merge_pins(start + last_line + 44, stray);
      void'(schedule_frame(mask_frame(1), start + last_line + 200));
      wait_cycle(start + last_line + 100);
      errors_before = model.line_errors;
      results_before = model.results;
      wait_idle();
      expect_count("line errors after a compute reset", model.line_errors - errors_before, 0);
      expect_count("results after a compute reset", model.results - results_before, CAPTURED_WIDTH);
      check_register(ADDRESS_STATUS);
      $display("run %s: %0d line errors, %0d results", test_name, model.line_errors, model.results);
    endtask

    function void expect_count(string what, int got, int expected);
      if (got != expected)
        report_error($sformatf("run %s: %0d %s, expected %0d", test_name, got, what, expected));
    endfunction

    // RUN: CONTEXTS
    // Random coverage, so that neighbouring pixels of a line have different
    // contexts, boundary rows whose defect flag follows the level and the
    // sign of the residuals, and residuals of one size with the sign of each
    // channel's own gradient component. A context, a defect flag or a
    // tracker product taken from the neighbouring pixel changes the words.
    task run_contexts();
      int           threshold[7] = '{300, 700, 1100, 1500, 2000, 2600, 3400};
      int           size = 300, rows = 4;
      int           gradient_x, gradient_y, sign_x, sign_y, differ_context, differ_defect;
      longint       aligned_sum, shifted_sum[2], track_threshold = 50_000_000;
      logic [255:0] content;
      ddc_frame     frame;
      pixel_terms_t here, left;

      for (int row = 0; row < 64; row++) begin
        content = '0;
        content[31:0]  = half_plane((row / 8 % 2) ? 1 : -1, 0, (row / 16 % 2) ? 0 : 200);
        content[63:32] = half_plane(0, (row / 32 % 2) ? 1 : -1, (row % 2) ? 0 : 200);
        write_table_row(TABLE_BOUNDARY, row, content);
      end
      write_kernel(0, smooth_kernel());
      set_register(ADDRESS_FOCUS, 0);
      set_thresholds(threshold);
      set_gain_offset(0, 0, 512, 512);
      set_tracker(fractions(0, 0, 0, 0), 1, -1, track_threshold);

      frame = new(rows);
      frame.coverage_random();
      for (int y = -1; y < rows; y++)
        for (int x = -1; x < CAPTURED_WIDTH; x++) begin
          frame.gradient(y, x, gradient_x, gradient_y);
          sign_x = (gradient_x > 0) ? 1 : ((gradient_x < 0) ? -1 : 0);
          sign_y = (gradient_y > 0) ? 1 : ((gradient_y < 0) ? -1 : 0);
          frame.set_captured(y, x, 512 + size * sign_x, 512 - size * sign_y);
        end
      frame.build();
      model.terms.delete();
      model.keep_terms = 1'b1;
      record_frame(frame);
      model.keep_terms = 1'b0;

      // Row 0, whose fractions are all 0, so each residual is exact: the
      // tracker sums must pass the threshold only when aligned.
      aligned_sum = 0;
      shifted_sum = '{0, 0};
      differ_context = 0;
      differ_defect = 0;
      for (int r = 0; r < rows; r++)
        for (int c = 1; c < CAPTURED_WIDTH; c++) begin
          here = model.terms[r * 1024 + c];
          left = model.terms[r * 1024 + c - 1];
          if (here.context_value != left.context_value) differ_context++;
          if (here.defect != left.defect) differ_defect++;
          if (r == 0) begin
            aligned_sum += longint'(here.residual_t) * here.gradient_x;
            shifted_sum[0] += longint'(here.residual_t) * left.gradient_x;
            shifted_sum[1] += longint'(left.residual_t) * here.gradient_x;
          end
        end
      $display("run %s: %0d of %0d neighbours differ in context, %0d in the defect flag; SX_T of row 0 %0d, shifted %0d and %0d",
               test_name, differ_context, rows * (CAPTURED_WIDTH - 1), differ_defect, aligned_sum, shifted_sum[0],
               shifted_sum[1]);
      if (differ_context < rows * (CAPTURED_WIDTH - 1) * 3 / 4 || differ_defect < rows * CAPTURED_WIDTH / 8
          || aligned_sum <= track_threshold || shifted_sum[0] > track_threshold
          || shifted_sum[0] < -track_threshold || shifted_sum[1] > track_threshold
          || shifted_sum[1] < -track_threshold)
        report_error("bench: the frame does not tell neighbouring pixels apart");
      if (model.tracker_moves == 0) report_error("bench: the tracker never moved");
      check_register(ADDRESS_FRACTION);
      check_register(ADDRESS_STATUS);
    endtask

    // TIMED TABLE ACCESS
    // The request of a TABLE write is driven half a reg_clk period before the
    // edge that samples it. In a simulation without delays its access edge is
    // then a fixed number of clk edges after the first clk edge that follows
    // (the request edge). The calibration finds that number for each table
    // and direction from the outcome alone, against frames of one pixel that
    // carries cov_sof and cov_eof, whose busy interval is the L_cov + 1 edges
    // from that pixel's edge on.
    longint access_delay[4][2];   // [table][write]
    bit     delays_known = 1'b0;
    int     timed_performed = 0;
    int     timed_refused = 0;

    // A conditional between two strings pads the shorter one in the
    // simulator, so words for messages come from these.
    function string access_text(bit write_row);
      if (write_row) return "write";
      return "read";
    endfunction

    function string outcome_text(bit performed);
      if (performed) return "carried out";
      return "refused";
    endfunction

    task wait_request_time(longint rise_ps);
      if (now_ps() > rise_ps - REGISTER_PERIOD_PS / 2)
        report_error($sformatf("bench: request for the reg_clk edge at %0d ps is too late", rise_ps));
      while (now_ps() < rise_ps - REGISTER_PERIOD_PS / 2) @(negedge vif.reg_clk);
    endtask

    // Refused or not, for a TABLE access whose one-pixel frame is sampled
    // offset edges after its request edge. TABLE_REFUSED tells, and both it
    // and the frame's LINE_ERROR are cleared afterwards.
    task lone_pixel_trial(int table_index, bit write_row, int offset, output bit performed);
      logic [31:0]   command, unused, status;
      longint        request_cycle, acknowledge_cycle, status_request, status_acknowledge, rise;
      bit            abandoned;
      pixel_inputs_t pins;
      command = table_command(table_index, 48 + table_index, write_row);
      if (write_row) load_staging(~registers.staging());
      rise = request_rise(now_ps() + 2 * REGISTER_PERIOD_PS);
      pins = '0;
      pins.cov_valid = 1'b1;
      pins.cov_sof   = 1'b1;
      pins.cov_sol   = 1'b1;
      pins.cov_eof   = 1'b1;
      pins.cov_pixel = 10'($urandom());
      merge_pins(edge_after(rise) + offset, pins);
      wait_request_time(rise);
      register_access(1'b1, ADDRESS_TABLE, command, unused, request_cycle, acknowledge_cycle, 1'b1, 1'b0,
                      abandoned);
      wait_idle();
      register_access(1'b0, ADDRESS_STATUS, '0, status, status_request, status_acknowledge, 1'b0, 1'b0,
                      abandoned);
      performed = !status[STATUS_TABLE_REFUSED];
      registers.table_write(command, performed, request_cycle, acknowledge_cycle);
      check_read(ADDRESS_STATUS, status, status_request, status_acknowledge);
      write_register(ADDRESS_STATUS, 32'h0000_0006);
    endtask

    task calibrate_access_delays();
      bit performed;
      int offset;
      foreach (access_delay[t, w]) access_delay[t][w] = -1;
      delays_known = 1'b1;
      for (int t = TABLE_TRANSMITTED; t <= TABLE_BOUNDARY; t++) write_table_row(t, 48 + t, ~registers.staging());
      for (int t = TABLE_TRANSMITTED; t <= TABLE_NONE; t++)
        for (int w = 1; w >= 0; w--) begin
          // the last offset whose access edge is still the frame's edge
          for (offset = 0; offset < 40; offset++) begin
            lone_pixel_trial(t, 1'(w), offset, performed);
            if (performed) break;
          end
          if (offset == 0 || offset == 40) begin
            report_error($sformatf("run %s: no access edge found for %s %s", test_name, table_name(t),
                                   {access_text(1'(w)), "s"}));
            delays_known = 1'b0;
            continue;
          end
          access_delay[t][w] = offset - 1;

          // the frame's last busy edge, L_cov edges on, and the edge before it
          lone_pixel_trial(t, 1'(w), offset - 1 - LATENCY_COVERAGE, performed);
          if (performed)
            report_error($sformatf("run %s: %s %s at the L_cov-th edge after cov_eof carried out", test_name,
                                   table_name(t), access_text(1'(w))));
          lone_pixel_trial(t, 1'(w), offset - 2 - LATENCY_COVERAGE, performed);
          if (!performed)
            report_error($sformatf("run %s: %s %s at the edge after the busy interval refused", test_name,
                                   table_name(t), access_text(1'(w))));
        end
      $display("run %s: access edge after the request edge, writes %0d %0d %0d %0d, reads %0d %0d %0d %0d",
               test_name, access_delay[0][1], access_delay[1][1], access_delay[2][1], access_delay[3][1],
               access_delay[0][0], access_delay[1][0], access_delay[2][0], access_delay[3][0]);
    endtask

    function longint planned_edge(int table_index, bit write_row, longint rise_ps);
      return edge_after(rise_ps) + access_delay[table_index][write_row];
    endfunction

    // A TABLE access sampled by the reg_clk edge at rise_ps. The model
    // carries it out or refuses it at its calibrated access edge.
    task timed_table_access(int table_index, int row, bit write_row, longint rise_ps,
                            output longint access_edge, output bit performed);
      logic [31:0] command, unused;
      longint      request_cycle, acknowledge_cycle;
      bit          abandoned;
      command = table_command(table_index, row, write_row);
      wait_request_time(rise_ps);
      access_edge = planned_edge(table_index, write_row, rise_ps);
      if (!delays_known || access_edge <= cycle + 1)
        report_error($sformatf("bench: timed access with no delay known or planned at edge %0d from cycle %0d",
                               access_edge, cycle));
      model.timed_access[access_edge] = command;
      register_access(1'b1, ADDRESS_TABLE, command, unused, request_cycle, acknowledge_cycle, 1'b1, 1'b0,
                      abandoned);
      if (register_rise_ps < rise_ps)
        report_error("bench: the request edge of a timed access was missed");
      if (!model.timed_performed.exists(access_edge)) begin
        report_error($sformatf("run %s cycle %0d: TABLE access acknowledged before its edge %0d", test_name,
                               cycle, access_edge));
        performed = 1'b0;
      end else performed = model.timed_performed[access_edge];
      if (performed) timed_performed++;
      else timed_refused++;
    endtask

    // RUN: TABLE_BUSY
    // Table accesses against the busy interval, which runs from the edge
    // that samples cov_sof to the L_cov-th edge after the one that samples
    // cov_eof. With the access edges calibrated, each frame is placed
    // against one access, so the sweeps step the access edge one clk cycle
    // at a time across both ends of the interval. STATUS after each access,
    // the rows read back and every word of the frames check the outcome.
    localparam int BUSY_FOCUS = 7;
    localparam int BUSY_CONTEXT = 0;       // a context the mask frames use all the time
    logic [255:0] busy_variant[3][2];      // two contents of the row each table uses
    int           busy_outcome[int];       // offset * 8 + trial kind, 1 performed
    string        busy_sequence[3];        // cov_sof side, end side, upper apron

    task run_table_busy();
      int     start_offset[10] = '{-3, -2, -1, -1, 0, 0, 0, 1, 2, 3};
      int     start_table[10]  = '{TABLE_BOUNDARY, TABLE_TRANSMITTED, TABLE_TRANSMITTED, TABLE_REFLECTED,
                                   TABLE_TRANSMITTED, TABLE_REFLECTED, TABLE_BOUNDARY, TABLE_NONE,
                                   TABLE_REFLECTED, TABLE_TRANSMITTED};
      bit     start_write[10]  = '{1, 0, 1, 1, 1, 1, 1, 1, 0, 1};
      int     end_tables[5]    = '{TABLE_TRANSMITTED, TABLE_REFLECTED, TABLE_BOUNDARY, TABLE_REFLECTED,
                                   TABLE_TRANSMITTED};
      bit     end_writes[5]    = '{1, 1, 1, 0, 1};
      int     threshold[7]     = '{200, 600, 1200, 2000, 3000, 4500, 6000};
      kernel_pair_t kernel;

      kernel = smooth_kernel();
      for (int t = 0; t < 2; t++) begin
        busy_variant[t][0] = table_row(kernel, t);
        busy_variant[t][1] = table_row(kernel, t);
        busy_variant[t][1][11:0] = busy_variant[t][0][11:0] + 12'd300;
      end
      busy_variant[TABLE_BOUNDARY][0] = '0;
      busy_variant[TABLE_BOUNDARY][1] = '0;
      busy_variant[TABLE_BOUNDARY][1][31:0] = half_plane(0, 0, -1);

      // each kernel table written and read back, and used by a frame
      load_boundary_rows(0, 63);
      write_table_row(TABLE_BOUNDARY, BUSY_CONTEXT, busy_variant[TABLE_BOUNDARY][0]);
      write_kernel(BUSY_FOCUS, kernel);
      check_kernel(BUSY_FOCUS);
      check_table_row(TABLE_BOUNDARY, BUSY_CONTEXT);
      set_register(ADDRESS_FOCUS, BUSY_FOCUS);
      set_gain_offset(1024, 1024, 0, 1023);
      set_thresholds(threshold);
      void'(schedule_frame(mask_frame(1)));
      wait_idle();

      calibrate_access_delays();
      if (!delays_known) return;

      // the start of the interval: access edge minus cov_sof edge
      busy_sequence = '{"", "", ""};
      foreach (start_offset[i])
        busy_start_trial(start_offset[i], start_table[i], start_write[i]);

      // the end of the interval: access edge minus its last edge, from the
      // cov_eof edge on, through the cap_eof edge and the one after it
      for (int offset = -LATENCY_COVERAGE; offset <= 2; offset++)
        busy_end_trial(offset, (offset == -2 || offset == 2) ? TABLE_NONE : end_tables[(offset + 20) % 5],
                       end_writes[(offset + 20) % 5]);

      $display("run %s: access edge - cov_sof edge:%s", test_name, busy_sequence[0]);
      $display("run %s: access edge - last busy edge:%s", test_name, busy_sequence[1]);
      $display("run %s: coverage line of accesses in the upper apron:%s", test_name, busy_sequence[2]);
      check_busy_outcome(0, -1, 1, "the last edge before cov_sof");
      check_busy_outcome(0, 0, 0, "the cov_sof edge");
      check_busy_outcome(1, SKEW - LATENCY_COVERAGE + 1, 0, "the edge after cap_eof");
      check_busy_outcome(1, 0, 0, "the last busy edge");
      check_busy_outcome(1, 1, 1, "the edge after the busy interval");
      check_busy_outcome(2, PAIRED_FROM - 1, 0, "the last line of the upper apron");
      $display("run %s: %0d timed accesses carried out, %0d refused", test_name, timed_performed, timed_refused);
    endtask

    // The sweeps must have reached each of these edges.
    function void check_busy_outcome(int side, int offset, int performed, string what);
      if (!busy_outcome.exists(offset * 8 + side))
        report_error($sformatf("run %s: no table access at %s", test_name, what));
      else if (busy_outcome[offset * 8 + side] != performed)
        report_error($sformatf("run %s: the table access at %s was %s", test_name, what,
                               outcome_text(!performed)));
      else $display("run %s: table access at %s %s", test_name, what, outcome_text(1'(performed)));
    endfunction

    // The staging words hold the other content of the row, so that a write
    // that is carried out changes it, or for a read a third content.
    task busy_staging(int table_index, bit write_row);
      logic [255:0] current;
      if (!is_table(table_index)) begin
        load_staging(~registers.staging());
        return;
      end
      current = registers.tables[table_index][table_index == TABLE_BOUNDARY ? BUSY_CONTEXT : BUSY_FOCUS];
      if (!write_row) load_staging(~current);
      else if (current === busy_variant[table_index][0]) load_staging(busy_variant[table_index][1]);
      else load_staging(busy_variant[table_index][0]);
    endtask

    // the outcome of one timed access against the rule, then STATUS, the
    // staging words and the row
    task busy_outcome_check(int side, int offset, int table_index, bit write_row, bit performed,
                            bit expected);
      string table_letter[4] = '{"T", "R", "B", "N"};
      string outcome;
      int    row;
      row = (table_index == TABLE_BOUNDARY) ? BUSY_CONTEXT : BUSY_FOCUS;
      busy_outcome[offset * 8 + side] = performed;
      outcome = performed ? "done" : "refused";
      busy_sequence[side] = {busy_sequence[side], $sformatf(" %0d:%s%s:%s", offset, table_letter[table_index],
                             access_text(write_row).substr(0, 0), outcome)};
      if (performed != expected)
        report_error($sformatf("bench: the model %s a table access %0d edges from edge %0d of the busy interval",
                               outcome_text(performed), offset, side));
      check_register(ADDRESS_STATUS);
      if (!write_row)
        for (int i = 0; i < 8; i++) check_register(ADDRESS_STAGE_0 + 16'(i));
      if (!performed) write_register(ADDRESS_STATUS, 32'h0000_0002);
    endtask

    task busy_start_trial(int offset, int table_index, bit write_row);
      ddc_frame frame;
      longint   rise, access_edge, start, apron_end;
      bit       performed;
      int       row, apron_line[2];
      apron_line = '{2, PAIRED_FROM - 1};
      row = (table_index == TABLE_BOUNDARY) ? BUSY_CONTEXT : BUSY_FOCUS;
      busy_staging(table_index, write_row);
      frame = mask_frame(1);
      rise = request_rise(now_ps() + REGISTER_PERIOD_PS);
      access_edge = planned_edge(table_index, write_row, rise);
      start = schedule_frame(frame, access_edge - offset);
      timed_table_access(table_index, row, write_row, rise, access_edge, performed);
      busy_outcome_check(0, offset, table_index, write_row, performed, offset < 0);

      // After a write, two more writes in the upper apron (coverage lines 0
      // to PAIRED_FROM - 1), the second in its last line, both refused.
      apron_end = start + PAIRED_FROM * LINE_PERIOD;
      if (write_row)
        foreach (apron_line[i]) begin
          int apron_table, line;
          line = apron_line[i];
          apron_table = (i == 0) ? TABLE_BOUNDARY : TABLE_REFLECTED;
          busy_staging(apron_table, 1'b1);
          rise = request_rise(edge_time(start + line * LINE_PERIOD) > now_ps() + REGISTER_PERIOD_PS ?
                              edge_time(start + line * LINE_PERIOD) : now_ps() + REGISTER_PERIOD_PS);
          if (planned_edge(apron_table, 1'b1, rise) >= apron_end) break;
          timed_table_access(apron_table, apron_table == TABLE_BOUNDARY ? BUSY_CONTEXT : BUSY_FOCUS, 1'b1,
                             rise, access_edge, performed);
          busy_outcome_check(2, (access_edge - start) / LINE_PERIOD, apron_table, 1'b1, performed, 1'b0);
        end
      wait_idle();
      if (is_table(table_index)) check_table_row(table_index, row);
    endtask

    task busy_end_trial(int offset, int table_index, bit write_row);
      ddc_frame frame;
      longint   rise, access_edge, start, last_busy;
      bit       performed;
      int       row;
      row = (table_index == TABLE_BOUNDARY) ? BUSY_CONTEXT : BUSY_FOCUS;
      busy_staging(table_index, write_row);
      frame = mask_frame(1);
      last_busy = frame.coverage_offset(frame.rows + APRON_LINES - 1, COVERAGE_WIDTH - 1) + LATENCY_COVERAGE;
      rise = request_rise(edge_time(cycle + last_busy + 40));
      access_edge = planned_edge(table_index, write_row, rise);
      start = schedule_frame(frame, access_edge - offset - last_busy);
      timed_table_access(table_index, row, write_row, rise, access_edge, performed);
      busy_outcome_check(1, offset, table_index, write_row, performed, offset > 0);
      wait_idle();
      if (is_table(table_index)) check_table_row(table_index, row);
    endtask

    // RUN: MODEL_CASE
    // Each case is replayed from its own reset. Only the FOCUS row of each
    // kernel table and the boundary rows that valid results use are loaded,
    // to keep the run short. The kernel image holds each kernel table's 64
    // rows in table order. The bench model runs alongside and must agree
    // with the case file in every cycle.
    localparam string CASE_FOLDER = (KERNEL_SIZE == 9) ? "tests/cases/" : "tests/cases_7x7/";
    logic [72:0]  case_expected[longint];
    int           case_disagreements = 0;
    logic [255:0] case_config[$];
    logic [255:0] case_kernel[$];
    logic [255:0] case_boundary[$];
    logic [255:0] case_stimulus[$];
    logic [255:0] case_results[$];
    logic [255:0] case_final[$];
    bit           case_context_used[64];

    task run_model_case();
      replay_case("basic");
      replay_case("edges");
      replay_case("pairing");
      replay_case("scene");
      replay_case("lines");
      replay_case("groups");
      replay_case("sums");
      replay_case("apron");
      replay_case("contexts");
      replay_case("gaps");
      replay_case("spoiled_end");
      replay_case("early_lines");
      replay_case("early_sof");
      replay_case("stray_sol");
    endtask

    function bit read_hex(string path, output logic [255:0] words[$]);
      int           file;
      string        line;
      logic [255:0] value;
      words.delete();
      file = $fopen(path, "r");
      if (file == 0) begin
        report_error($sformatf("bench: cannot read %s", path));
        return 1'b0;
      end
      while ($fgets(line, file)) begin
        if (line.len() < 2 || line.substr(0, 1) == "//") continue;
        if ($sscanf(line, "%h", value) == 1) words.push_back(value);
      end
      $fclose(file);
      return 1'b1;
    endfunction

    task replay_case(string name);
      string       directory;
      int          focus;
      longint      start, request_cycle, acknowledge_cycle;
      logic [31:0] data;
      bit          abandoned, complete;
      ddc_frame    frame;

      directory = {CASE_FOLDER, name, "/"};
      complete = read_hex({directory, "config.hex"}, case_config);
      complete &= read_hex({directory, "kernel.hex"}, case_kernel);
      complete &= read_hex({directory, "boundary.hex"}, case_boundary);
      complete &= read_hex({directory, "stimulus.hex"}, case_stimulus);
      complete &= read_hex({directory, "expected.hex"}, case_results);
      complete &= read_hex({directory, "final.hex"}, case_final);
      if (!complete || case_kernel.size() != 64 * KERNEL_TABLES || case_boundary.size() != 64 || case_final.size() != 2
          || case_results.size() != case_stimulus.size() || case_stimulus.size() == 0) begin
        report_error($sformatf("bench: case %s is missing or incomplete", name));
        return;
      end

      // a fresh start for every case
      schedule_compute_reset(cycle + 4, cycle + 12);
      wait_cycle(cycle + 20);

      focus = 0;
      for (int i = 0; i < case_config.size(); i++) begin
        write_register(case_config[i][47:32], case_config[i][31:0]);
        if (case_config[i][47:32] == ADDRESS_FOCUS) focus = int'(case_config[i][5:0]);
      end
      for (int t = 0; t < KERNEL_TABLES; t++) write_table_row(t, focus, case_kernel[64 * t + focus]);
      for (int row = 0; row < 64; row++) case_context_used[row] = 1'b0;
      for (int i = 0; i < case_results.size(); i++)
        if (case_results[i][72]) case_context_used[case_results[i][67:62]] = 1'b1;
      for (int row = 0; row < 64; row++)
        if (case_context_used[row]) write_table_row(TABLE_BOUNDARY, row, case_boundary[row]);

      frame = new(1);
      frame.block.delete();
      for (int i = 0; i < case_stimulus.size(); i++)
        frame.block.push_back(pixel_inputs_t'(case_stimulus[i][37:0]));
      start = schedule_frame(frame, cycle + 20);
      for (int i = 0; i < case_results.size(); i++) case_expected[start + i] = case_results[i][72:0];
      wait_idle();
      wait_cycle(start + case_results.size());

      register_access(1'b0, ADDRESS_STATUS, '0, data, request_cycle, acknowledge_cycle, 1'b0, 1'b0,
                      abandoned);
      check_read(ADDRESS_STATUS, data, request_cycle, acknowledge_cycle);
      if (data !== case_final[0][31:0])
        report_error($sformatf("run %s case %s: STATUS read %h, case expects %h", test_name, name, data,
                               case_final[0][31:0]));
      register_access(1'b0, ADDRESS_FRACTION, '0, data, request_cycle, acknowledge_cycle, 1'b0, 1'b0,
                      abandoned);
      check_read(ADDRESS_FRACTION, data, request_cycle, acknowledge_cycle);
      if (data !== case_final[1][31:0])
        report_error($sformatf("run %s case %s: FRACTION read %h, case expects %h", test_name, name, data,
                               case_final[1][31:0]));
      $display("run %s case %s: %0d cycles replayed", test_name, name, case_results.size());
    endtask

    // The case file must agree with the bench model, which the outputs are
    // compared with.
    function void check_case(bit expected_valid, logic [71:0] expected);
      logic [72:0] from_case;
      if (!case_expected.exists(cycle)) return;
      from_case = case_expected[cycle];
      case_expected.delete(cycle);
      if (from_case !== {expected_valid, expected}) begin
        case_disagreements++;
        report_error($sformatf("run %s cycle %0d: case file and bench model differ\n  case  %b %s\n  model %b %s",
                               test_name, cycle, from_case[72], describe_word(from_case[71:0]),
                               expected_valid, describe_word(expected)));
      end
    endfunction

    // MODEL SELF-CHECK
    // Values worked out by hand from the specification, so that a fault in the
    // reference model shows up before any comparison with the slice.
    function void check_reference_model();
      window_t      window;
      logic [255:0] kernel_t, kernel_r, kernel_low, kernel_high, row;
      int           gx, gy, threshold[7], taps;
      int           coefficient_t[GROUPS], coefficient_r[GROUPS];
      int           lowest[GROUPS], highest[GROUPS];
      foreach (lowest[g]) begin
        lowest[g] = -2048;
        highest[g] = 2047;
        coefficient_t[g] = 0;
        coefficient_r[g] = 0;
      end
      coefficient_t[0] = 2047;
      coefficient_r[GROUPS - 1] = -2048;
      foreach (window[i, j]) window[i][j] = 1023;
      kernel_t = kernel_word(coefficient_t, '1);
      kernel_r = kernel_word(coefficient_r);
      kernel_low = kernel_word(lowest);
      kernel_high = kernel_word(highest);
      expect_value("group (3,2)", group_index(-2, 3), 8);
      expect_value("group (1,1)", group_index(1, -1), 2);
      expect_value("group (3,3)", group_index(3, -3), 9);
      taps = 0;
      for (int g = 0; g < GROUPS; g++) taps += group_taps(g);
      if (KERNEL_SIZE == 9) begin
        expect_value("group (4,3)", group_index(-3, 4), 13);
        expect_value("group (4,4)", group_index(-4, -4), 14);
        expect_value("taps of group 11", group_taps(11), 8);
        expect_value("taps", taps, 81);
        expect_value("K_R,14", kernel_coefficient(kernel_r, 14), -2048);
        expect_value("K_T,14 beside the spare bits", kernel_coefficient(kernel_t, 14), 0);
      end else begin
        expect_value("groups", GROUPS, 10);
        expect_value("taps of group 7", group_taps(7), 8);
        expect_value("taps", taps, 49);
        expect_value("K_R,9", kernel_coefficient(kernel_r, 9), -2048);
        expect_value("K_T,9 beside the spare bits", kernel_coefficient(kernel_t, 9), 0);
        // one row with both channels: K_R,0 from bit 120, K_R,9 up to bit 239
        row = kernel_table_row(kernel_r, kernel_t, TABLE_TRANSMITTED);
        expect_value("row bits 131:120", row[131:120], 12'h7FF);
        expect_value("row bits 239:228", row[239:228], 12'h000);
        expect_value("row bits 119:108", row[119:108], 12'h800);
        expect_value("row bits 255:240", row[255:240], 16'hFFFF);
        expect_value("K_R,0 of the row", kernel_coefficient(channel_kernel(row, 1), 0), 2047);
      end
      expect_value("REF full cover", scale_and_clip(kernel_sum(window, kernel_t), 1024, 0), 1023);
      expect_value("REF negative", scale_and_clip(kernel_sum(window, kernel_r), 1024, 0), 0);
      // 81 x 1023 x 2047 x 12 / 2^21 = 971.06, and -81 x 1023 x 2048 x 12 / 2^21
      // = -971.54, which with the offset 1023 gives 52.46. At 7x7,
      // 49 x 1023 x 2047 x 20 / 2^21 = 978.57 and -49 x 1023 x 2048 x 20 / 2^21
      // = -979.04, so 979 and 43.96 + 0.5, 44.
      expect_value("largest sum", kernel_sum(window, kernel_high), (KERNEL_SIZE == 9) ? 169_620_561 : 102_609_969);
      expect_value("REF largest sum", scale_and_clip(kernel_sum(window, kernel_high), LARGEST_GAIN, 0),
                   LARGEST_REFERENCE);
      expect_value("REF smallest sum", scale_and_clip(kernel_sum(window, kernel_low), LARGEST_GAIN, 1023),
                   SMALLEST_REFERENCE);
      // corner tap (-APRON, APRON) alone: (-2048 x 1023 + 7 x 2^21 + 2^20) >> 21 = 6.5, so 6
      foreach (window[i, j]) window[i][j] = 0;
      window[0][WINDOW - 1] = 1023;
      expect_value("REF corner tap", scale_and_clip(kernel_sum(window, kernel_r), 1, 7), 6);
      // 100 x 2047 x 1024 / 2^21 = 99.95, which rounds to 100
      foreach (window[i, j]) window[i][j] = 100;
      expect_value("REF rounding", scale_and_clip(kernel_sum(window, kernel_t), 1024, 0), 100);
      // 100 x 2047 x 3 / 2^21 = 0.293, plus offset -1 gives -0.707, floor of -0.207 is -1, clipped
      expect_value("REF small", scale_and_clip(kernel_sum(window, kernel_t), 3, -1), 0);
      // 2^20 exactly rounds up: 512 x 2048 x 2 = 2^21
      expect_value("REF half", scale_and_clip(64'd512 * 2048, 1, 0), 1);
      expect_value("REF just under half", scale_and_clip(64'd512 * 2047, 1, 0), 0);
      // A = ((32-3)*((32-5)*100 + 5*200) + 3*((32-5)*300 + 5*400) + 512) >> 10
      //   = (29*3700 + 3*10100 + 512) >> 10 = 138112 >> 10 = 134
      expect_value("aligner", aligned_pixel(100, 200, 300, 400, 5, 3), 134);
      expect_value("aligner zero", aligned_pixel(1023, 0, 0, 0, 0, 0), 1023);
      // (1 * 31713 + 31 * 32736 + 512) >> 10 = 1047041 >> 10 = 1022
      expect_value("aligner full", aligned_pixel(0, 1023, 1023, 1023, 31, 31), 1022);
      foreach (window[i, j]) window[i][j] = (j > APRON) ? 1023 : 0;
      sobel(window, gx, gy);
      expect_value("GX edge", gx, 4092);
      expect_value("GY edge", gy, 0);
      threshold = '{0, 4092, 4093, 8191, 100, 200, 300};
      expect_value("context", context_index(gx, gy, threshold), 5 * 8 + 0);
      expect_value("context octant", context_index(-5, -6, threshold), 1 * 8 + 7);
      expect_value("context tie", context_index(6, -6, threshold), 1 * 8 + 2);
      expect_value("half-plane pass", is_defect({224'd0, half_plane(2, -3, -10)}, 10, 3), 0);
      expect_value("half-plane fail", is_defect({half_plane(0, 0, -1), 224'd0}, 0, 0), 1);
      expect_value("half-plane zero", is_defect('0, -1023, 1023), 0);
      expect_value("half-plane extremes", is_defect({224'd0, half_plane(-128, 127, 32767)}, 1023, -1023), 1);
      expect_value("tracker up", tracked_fraction(29, 11, 7, 10), 31);
      expect_value("tracker hold", tracked_fraction(29, -10, 7, 10), 29);
      expect_value("tracker hold high", tracked_fraction(29, 10, 7, 10), 29);
      expect_value("tracker down", tracked_fraction(5, -11, 7, 10), 0);
      expect_value("tracker negative step up", tracked_fraction(3, 11, -8, 10), 0);
      expect_value("tracker negative step down", tracked_fraction(30, -11, -8, 10), 31);
      expect_value("tracker negative step", tracked_fraction(16, -11, -3, 10), 19);
      if (result_word(1, 0, 1, 1, 63, -1023, 1023, 1023, 0, 5, 1023)
          !== {1'b1, 1'b0, 1'b1, 1'b1, 6'd63, 11'h401, 11'h3FF, 10'h3FF, 10'd0, 10'd5, 10'h3FF})
        report_error("bench: result word packing");
    endfunction

    function void expect_value(string name, longint got, longint expected);
      if (got != expected)
        report_error($sformatf("bench: reference model %s gave %0d, expected %0d", name, got, expected));
    endfunction

    // FINISH
    function void finish_bench();
      finishing = 1'b1;
      if (measured_latency_captured >= 0) begin
        $display("FIGURE latency_captured %0d", measured_latency_captured);
        $display("FIGURE latency_coverage %0d", measured_latency_coverage);
      end
      $display("run %s: %0d cycles, %0d register accesses, %0d results checked", test_name, cycle,
               accesses, results_seen);
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors)", error_count);
      $finish(0);
    endfunction

    // MAIN
    // +test takes one run or several separated by commas, each from a
    // compute reset of its own.
    string run_list = "workload";

    task run();
      int    seed;
      string names[$];
      int    from;
      void'($value$plusargs("test=%s", run_list));
      verbose = $test$plusargs("verbose");
      void'($value$plusargs("max_errors=%d", max_errors));
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
      from = 0;
      for (int i = 0; i <= run_list.len(); i++)
        if (i == run_list.len() || run_list[i] == ",") begin
          names.push_back(run_list.substr(from, i - 1));
          from = i + 1;
        end
      check_reference_model();
      common_setup();
      foreach (names[i]) begin
        test_name = names[i];
        if (i > 0) begin
          idle_noise = 1'b0;
          schedule_compute_reset(cycle + 4, cycle + 12);
          wait_cycle(cycle + 20);
        end
        case (test_name)
          "workload":       run_workload();
          "registers":      run_registers();
          "edges":          run_edges();
          "groups":         run_groups();
          "random_kernels": run_random_kernels();
          "tracker":        run_tracker();
          "contexts":       run_contexts();
          "protocol":       run_protocol();
          "gaps":           run_gaps();
          "collisions":     run_collisions();
          "table_busy":     run_table_busy();
          "seam":           run_seam();
          "flop_columns":   run_flop_columns();
          "apron":          run_apron();
          "lines":          run_lines();
          "spoiled_end":    run_spoiled_end();
          "line_starts":    run_line_starts();
          "reset_compute":  run_reset_compute();
          "reset_register": run_reset_register();
          "reset_pairing":  run_reset_pairing();
          "reset_access":   run_reset_access();
          "model_case":     run_model_case();
          default:          report_error($sformatf("bench: unknown run %s", test_name));
        endcase
        wait_idle();
      end
      test_name = run_list;
      wait_reg_cycles(4);
      if (stimulus.size() != 0) report_error("bench: pixels left unsent");
      finish_bench();
    endtask

    function void on_falling_edge();
      check_outputs();
      drive_inputs();
    endfunction

  endclass

endpackage
