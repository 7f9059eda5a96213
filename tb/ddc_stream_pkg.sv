package ddc_stream_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import ddc_reference_pkg::*;
  import ddc_register_pkg::*;

  typedef struct packed {
    logic       cov_valid;
    logic       cov_sof;
    logic       cov_sol;
    logic       cov_eof;
    logic [9:0] cov_pixel;
    logic       cap_valid;
    logic       cap_sof;
    logic       cap_sol;
    logic       cap_eof;
    logic [9:0] cap_transmitted;
    logic [9:0] cap_reflected;
  } pixel_inputs_t;

  // {sof, sol, eof} of the captured pixel due, and whether its coverage frame
  // had no line error up to the coverage pixel it pairs with
  typedef struct packed {
    logic [2:0] markers;
    logic       clean;
  } pairing_t;

  // RESET SYNCHRONIZER
  // Two flops cleared by the pin and one more flop behind them, counted in
  // rising edges of the domain's clock.
  class ddc_reset_timing;
    bit stage[3] = '{1'b0, 1'b0, 1'b0};

    // the pin as the edge samples it; returns 1 if the logic is in reset at this edge
    function bit rising_edge(bit pin_n);
      bit in_reset;
      in_reset = !stage[2];
      if (!pin_n) begin
        stage[0] = 1'b0;
        stage[1] = 1'b0;
      end
      stage[2] = stage[1];
      stage[1] = stage[0];
      stage[0] = pin_n;
      return in_reset;
    endfunction
  endclass

  localparam int COVERAGE_LINES = 16;  // coverage lines the model keeps, more than a window

  typedef struct packed {
    int residual_t;
    int residual_r;
    int gradient_x;
    int gradient_y;
    int context_value;
    bit defect;
  } pixel_terms_t;

  // CYCLE MODEL OF THE SLICE
  // step() takes the pins as the clock edge that ends a cycle samples them and
  // schedules the result word that the slice must show LATENCY_CAPTURED
  // cycles later.
  class ddc_stream_model;
    ddc_register_model registers;
    ddc_reset_timing   reset_timing;
    bit reset_now = 1'b1;                    // the last edge was in reset

    // coverage stream
    bit           coverage_active = 1'b0;    // a coverage frame runs
    int           coverage_line = 0;         // k
    int           coverage_count = 0;        // pixels of the line so far
    bit           frame_spoiled = 1'b0;      // a line error since cov_sof
    bit           pairing_open = 1'b0;       // pairing left open since a line error
    longint       last_line_start = -1;      // -1 until the first line start after reset
    int           coverage[COVERAGE_LINES][COVERAGE_WIDTH];
    logic [255:0] frame_kernel[2];           // transmitted, reflected
    int           frame_focus = 0;
    longint       frame_start = -1;
    bit           frame_open = 1'b0;
    longint       frame_close = 0;
    pairing_t     pairing_due[longint];
    bit           pairing_uncertain[longint];
    bit           line_block[longint];       // cycles from which a line error blocks

    // table accesses whose edge is known exactly, performed or refused at it
    logic [31:0]  timed_access[longint];
    bit           timed_performed[longint];

    // captured stream
    bit     captured_in_line = 1'b0;
    int     captured_row = -1;               // from cap_sof, -1 for the apron row
    int     captured_column = -1;            // from cap_sol, -1 for the apron column
    int     captured[2][2][CAPTURED_LINE];   // [row parity][channel][column + 1]
    bit     blocked = 1'b0;
    int     fraction[4];                     // FX_T, FY_T, FX_R, FY_R
    longint track_sum[4];                    // SX_T, SY_T, SX_R, SY_R

    // results and history, indexed by cycle
    logic [71:0] expected_word[longint];
    int          expected_position[longint]; // row * 1024 + column
    longint      result_window[longint];     // captured cycle of a result to its window's cycle
    bit          open_history[$];
    bit          blocked_history[$];
    logic [31:0] fraction_history[$];

    // fractions after each captured line of the frame in progress
    logic [31:0] line_fractions[$];

    // the terms of each result by position, kept on request
    bit           keep_terms = 1'b0;
    pixel_terms_t terms[int];

    // statistics
    longint window_start_cycle = -1;
    longint first_pixel_cycle = -1;
    longint last_result_cycle = -1;
    int     results = 0;
    int     pair_errors = 0;
    int     line_errors = 0;
    int     defects = 0;
    int     tracker_moves = 0;
    int     clips[2][2];                     // [step negative][clipped at 31]
    bit     context_seen[64];

    function new(ddc_register_model registers);
      this.registers = registers;
      reset_timing = new();
      foreach (fraction[i]) fraction[i] = 16;
      foreach (track_sum[i]) track_sum[i] = 0;
      foreach (clips[i, j]) clips[i][j] = 0;
    endfunction

    function bit in_reset();
      return reset_now;
    endfunction

    function void step(longint cycle, bit reset_pin_n, pixel_inputs_t pins);
      reset_now = reset_timing.rising_edge(reset_pin_n);
      if (reset_now) clear(cycle);
      else begin
        if (frame_open && cycle > frame_close) frame_open = 1'b0;
        take_coverage(cycle, pins);
        take_captured(cycle, pins);
        if (timed_access.exists(cycle)) take_timed_access(cycle);
      end

      open_history.push_back(frame_open);
      blocked_history.push_back(blocked);
      fraction_history.push_back(fraction_word());
    endfunction

    function logic [31:0] fraction_word();
      return {3'd0, 5'(fraction[3]), 3'd0, 5'(fraction[2]), 3'd0, 5'(fraction[1]), 3'd0, 5'(fraction[0])};
    endfunction

    // Results in flight are lost, and the coefficient registers are kept.
    function void clear(longint cycle);
      coverage_active  = 1'b0;
      pairing_open     = 1'b0;
      last_line_start  = -1;
      frame_open       = 1'b0;
      pairing_due.delete();
      pairing_uncertain.delete();
      line_block.delete();
      timed_access.delete();
      captured_in_line = 1'b0;
      captured_row     = -1;
      captured_column  = -1;
      blocked          = 1'b0;
      foreach (fraction[i]) fraction[i] = 16;
      foreach (track_sum[i]) track_sum[i] = 0;
      begin
        longint pending[$];
        foreach (expected_word[c])
          if (c > cycle) pending.push_back(c);
        foreach (pending[i]) begin
          expected_word.delete(pending[i]);
          expected_position.delete(pending[i]);
        end
      end
      registers.reset_compute(cycle);
    endfunction

    // COVERAGE STREAM AND LINE CHECK
    function void line_error(longint cycle);
      line_errors++;
      frame_spoiled = 1'b1;
      pairing_open  = 1'b1;
      registers.line_error.set_exact(cycle);
      line_block[cycle + SKEW] = 1'b1;
    endfunction

    function void take_coverage(longint cycle, pixel_inputs_t pins);
      bit mid_line, early;
      int column;
      mid_line = coverage_active && coverage_count >= 1 && coverage_count < COVERAGE_WIDTH;

      if (!pins.cov_valid) begin
        if (mid_line) line_error(cycle);
        if (pairing_open) pairing_uncertain[cycle + SKEW] = 1'b1;
        return;
      end

      // A cov_sol outside a frame starts no line. An early start within a
      // line is the same line error as the cut.
      early = 1'b0;
      if (pins.cov_sof || (pins.cov_sol && coverage_active)) begin
        early = last_line_start >= 0 && cycle - last_line_start < LINE_PERIOD;
        last_line_start = cycle;
      end

      if (pins.cov_sof) begin
        if (mid_line || early) line_error(cycle);
        coverage_active = 1'b1;
        coverage_line   = 0;
        coverage_count  = 1;
        frame_spoiled   = 1'b0;
        pairing_open    = 1'b0;
        frame_open      = 1'b1;
        frame_close     = 64'h7FFF_FFFF_FFFF_FFFF;
        frame_start     = cycle;
        frame_focus     = registers.focus();
        frame_kernel[0] = registers.kernel(0, frame_focus);
        frame_kernel[1] = registers.kernel(1, frame_focus);
      end else if (!coverage_active) begin
        if (pairing_open) pairing_uncertain[cycle + SKEW] = 1'b1;
        return;
      end else if (pins.cov_sol) begin
        if (mid_line || early) line_error(cycle);
        coverage_line++;
        coverage_count = 1;
      end else begin
        if (coverage_count >= COVERAGE_WIDTH) line_error(cycle);
        coverage_count++;
      end

      column = coverage_count - 1;
      if (column < COVERAGE_WIDTH) coverage[coverage_line % COVERAGE_LINES][column] = int'(pins.cov_pixel);
      if (coverage_line >= PAIRED_FROM && column >= PAIRED_FROM) begin
        pairing_t due;
        due.markers = {coverage_line == PAIRED_FROM && column == PAIRED_FROM, column == PAIRED_FROM,
                       pins.cov_eof};
        due.clean = !frame_spoiled;
        pairing_due[cycle + SKEW] = due;
        if (coverage_line == APRON_LINES && column == APRON_LINES) window_start_cycle = cycle;
      end
      if (pins.cov_eof) begin
        if (coverage_count != COVERAGE_WIDTH) line_error(cycle);
        coverage_active = 1'b0;
        frame_close     = cycle + LATENCY_COVERAGE;
      end
      if (pairing_open) pairing_uncertain[cycle + SKEW] = 1'b1;
    endfunction

    // CAPTURED STREAM AND PAIRING
    function void take_captured(longint cycle, pixel_inputs_t pins);
      bit       due, paired, uncertain;
      pairing_t expected;
      due = pairing_due.exists(cycle);
      expected = '0;
      if (due) begin
        expected = pairing_due[cycle];
        pairing_due.delete(cycle);
      end
      uncertain = pairing_uncertain.exists(cycle);
      if (uncertain) pairing_uncertain.delete(cycle);
      paired = (due == pins.cap_valid)
            && (!pins.cap_valid || expected.markers == {pins.cap_sof, pins.cap_sol, pins.cap_eof});
      if (!paired) begin
        pair_errors++;
        if (uncertain) registers.pair_error.set_maybe(cycle);
        else registers.pair_error.set_exact(cycle);
        blocked = 1'b1;
      end else if (pins.cap_valid && pins.cap_sof && expected.clean) blocked = 1'b0;
      if (line_block.exists(cycle)) begin
        blocked = 1'b1;
        line_block.delete(cycle);
      end
      if (!pins.cap_valid) return;

      if (pins.cap_sof) begin
        logic [31:0] initial_fractions;
        initial_fractions = registers.fraction_init();
        captured_in_line  = 1'b1;
        captured_row      = -1;
        captured_column   = -1;
        for (int i = 0; i < 4; i++) fraction[i] = int'(initial_fractions[8 * i +: 5]);
        line_fractions.delete();
      end else if (pins.cap_sol) begin
        captured_in_line = 1'b1;
        captured_row++;
        captured_column = -1;
      end else if (captured_in_line) captured_column++;
      if (pins.cap_sol || pins.cap_sof) foreach (track_sum[i]) track_sum[i] = 0;
      if (!captured_in_line) return;

      if (captured_column < CAPTURED_WIDTH) begin
        captured[(captured_row + 1) % 2][0][captured_column + 1] = int'(pins.cap_transmitted);
        captured[(captured_row + 1) % 2][1][captured_column + 1] = int'(pins.cap_reflected);
      end
      if (captured_row == 0 && captured_column == 0) first_pixel_cycle = cycle;

      if (!blocked && captured_row >= 0 && captured_column >= 0 && captured_column < CAPTURED_WIDTH)
        produce(cycle, pins.cap_eof);

      if (captured_column == CAPTURED_WIDTH - 1) update_tracker();
    endfunction

    function void produce(longint cycle, bit eof);
      window_t     window;
      int          row, column, reference[2], aligned[2], residual[2];
      int          gradient_x, gradient_y, context_value, threshold[7];
      bit          defect;
      logic [71:0] word;
      row    = captured_row;
      column = captured_column;

      for (int i = -APRON; i <= APRON; i++)
        for (int j = -APRON; j <= APRON; j++)
          window[i + APRON][j + APRON] = coverage[(row + APRON + i) % COVERAGE_LINES][column + APRON + j];

      for (int channel = 0; channel < 2; channel++)
        if ($isunknown(frame_kernel[channel][KERNEL_BITS - 1:0]))
          report_error($sformatf("bench: %s row %0d used at cycle %0d was never written",
                                 table_name(channel < KERNEL_TABLES ? channel : TABLE_TRANSMITTED),
                                 frame_focus, cycle));
      // The neighbours of row 0 and column 0 come from the captured apron.
      for (int channel = 0; channel < 2; channel++) begin
        int here, left, above, above_left;
        here       = captured[(row + 1) % 2][channel][column + 1];
        left       = captured[(row + 1) % 2][channel][column];
        above      = captured[row % 2][channel][column + 1];
        above_left = captured[row % 2][channel][column];
        aligned[channel] = aligned_pixel(here, left, above, above_left, fraction[2 * channel],
                                         fraction[2 * channel + 1]);
        reference[channel] = scale_and_clip(kernel_sum(window, frame_kernel[channel]),
                                            registers.gain(channel), registers.offset(channel));
        residual[channel] = aligned[channel] - reference[channel];
      end

      sobel(window, gradient_x, gradient_y);
      registers.magnitude_thresholds(threshold);
      context_value = context_index(gradient_x, gradient_y, threshold);
      if ($isunknown(registers.tables[TABLE_BOUNDARY][context_value]))
        report_error($sformatf("bench: boundary table row %0d used at cycle %0d was never written",
                               context_value, cycle));
      defect = is_defect(registers.tables[TABLE_BOUNDARY][context_value], residual[0], residual[1]);

      word = result_word(row == 0 && column == 0, column == 0, eof, defect, context_value, residual[0],
                         residual[1], reference[0], reference[1], aligned[0], aligned[1]);
      expected_word[cycle + LATENCY_CAPTURED] = word;
      expected_position[cycle + LATENCY_CAPTURED] = row * 1024 + column;
      result_window[cycle] = cycle - SKEW;
      last_result_cycle = cycle + LATENCY_CAPTURED;
      results++;
      if (defect) defects++;
      context_seen[context_value] = 1'b1;
      if (keep_terms)
        terms[row * 1024 + column] = '{residual[0], residual[1], gradient_x, gradient_y, context_value, defect};

      track_sum[0] += longint'(residual[0] * gradient_x);
      track_sum[1] += longint'(residual[0] * gradient_y);
      track_sum[2] += longint'(residual[1] * gradient_x);
      track_sum[3] += longint'(residual[1] * gradient_y);
    endfunction

    function void update_tracker();
      int updated, step, moved;
      for (int i = 0; i < 4; i++) begin
        step = registers.track_step(i / 2);
        updated = tracked_fraction(fraction[i], track_sum[i], step, registers.track_threshold());
        if (updated != fraction[i]) tracker_moves++;
        if (track_sum[i] > registers.track_threshold()) moved = fraction[i] + step;
        else if (track_sum[i] < -registers.track_threshold()) moved = fraction[i] - step;
        else moved = fraction[i];
        if (moved < 0) clips[step < 0][0]++;
        if (moved > 31) clips[step < 0][1]++;
        fraction[i]  = updated;
        track_sum[i] = 0;
      end
      line_fractions.push_back(fraction_word());
    endfunction

    // Once a kernel row write is known to have been carried out, a frame that
    // opened during that access must have loaded the new row.
    function void kernel_row_written(int table_index, int row, longint request_cycle);
      if (frame_start >= request_cycle && frame_focus == row && table_index < KERNEL_TABLES)
        for (int channel = 0; channel < 2; channel++)
          if (KERNEL_TABLES == 1 || channel == table_index) frame_kernel[channel] = registers.kernel(channel, row);
    endfunction

    // TIMED TABLE ACCESS
    // The access is refused when its edge lies in the busy interval, from the
    // edge that samples cov_sof to the L_cov-th edge after the one that
    // samples cov_eof. It is applied after the edge's pixels, so an access at
    // the cov_sof edge meets an open frame.
    function void take_timed_access(longint cycle);
      logic [31:0] command;
      command = timed_access[cycle];
      timed_access.delete(cycle);
      timed_performed[cycle] = !frame_open;
      registers.table_write(command, !frame_open, cycle, cycle);
    endfunction

    // HISTORY QUERIES
    // bit 0: seen low, bit 1: seen high, over cycles first to last
    function int open_seen(longint first, longint last);
      return bits_seen(open_history, first, last);
    endfunction

    function int blocked_seen(longint first, longint last);
      return bits_seen(blocked_history, first, last);
    endfunction

    static function int bits_seen(const ref bit history[$], longint first, longint last);
      int seen, from, to;
      from = (first < 0) ? 0 : int'(first);
      to   = (last >= history.size()) ? history.size() - 1 : int'(last);
      seen = 0;
      for (int c = from; c <= to; c++) begin
        if (history[c]) seen = seen | 2;
        else seen = seen | 1;
      end
      return seen;
    endfunction

    function bit fraction_seen(logic [31:0] value, longint first, longint last);
      int from, to;
      from = (first < 0) ? 0 : int'(first);
      to   = (last >= fraction_history.size()) ? fraction_history.size() - 1 : int'(last);
      for (int c = from; c <= to; c++)
        if (fraction_history[c] === value) return 1'b1;
      return 1'b0;
    endfunction
  endclass

endpackage
