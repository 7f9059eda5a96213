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

  // CYCLE MODEL OF THE SLICE
  // step() takes the pins as the clock edge that ends a cycle samples them and
  // schedules the result word that the slice must show LATENCY_CAPTURED
  // cycles later.
  class ddc_stream_model;
    ddc_register_model registers;
    int kernel_size = 7;

    // reset synchronizer
    int reset_edges = 0;

    // coverage stream
    bit           coverage_active = 1'b0;
    int           coverage_line;
    int           coverage_column;
    int           coverage[8][COVERAGE_WIDTH];
    logic [255:0] frame_kernel;
    int           frame_focus;
    longint       frame_start = -1;
    bit           frame_open = 1'b0;
    longint       frame_close;
    bit [2:0]     pairing_due[longint];  // {sof, sol, eof} of the captured pixel due

    // captured stream
    int     captured_row = 0;
    int     captured_column = 0;
    int     captured[2][2][CAPTURED_WIDTH];  // [row parity][channel][column]
    bit     blocked = 1'b0;
    int     fraction[4];                     // FX_T, FY_T, FX_R, FY_R
    longint track_sum[4];                    // SX_T, SY_T, SX_R, SY_R

    // results and history, indexed by cycle
    logic [71:0] expected_word[longint];
    int          expected_position[longint];   // row * 1024 + column
    bit          open_history[$];
    bit          blocked_history[$];
    logic [31:0] fraction_history[$];

    // statistics
    longint window_start_cycle = -1;
    longint captured_sof_cycle = -1;
    longint last_result_cycle = -1;
    int     results = 0;
    int     pair_errors = 0;
    int     defects = 0;
    int     tracker_moves = 0;
    bit     context_seen[64];

    function new(ddc_register_model registers);
      this.registers = registers;
      foreach (fraction[i]) fraction[i] = 0;
      foreach (track_sum[i]) track_sum[i] = 0;
    endfunction

    function bit in_reset();
      return reset_edges < 3;
    endfunction

    function void step(longint cycle, bit reset_pin_n, pixel_inputs_t pins);
      if (!reset_pin_n) reset_edges = 0;
      else if (reset_edges < 3) reset_edges++;

      if (in_reset()) clear(cycle);
      else begin
        if (frame_open && cycle > frame_close) frame_open = 1'b0;
        take_coverage(cycle, pins);
        take_captured(cycle, pins);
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
      coverage_active = 1'b0;
      frame_open      = 1'b0;
      pairing_due.delete();
      captured_row    = 0;
      captured_column = 0;
      blocked         = 1'b0;
      foreach (fraction[i]) fraction[i] = 0;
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

    function void take_coverage(longint cycle, pixel_inputs_t pins);
      if (!pins.cov_valid) return;
      if (pins.cov_sof) begin
        coverage_active = 1'b1;
        coverage_line   = 0;
        coverage_column = 0;
        frame_open      = 1'b1;
        frame_close     = 64'h7FFF_FFFF_FFFF_FFFF;
        frame_start     = cycle;
        frame_focus     = registers.focus();
        frame_kernel    = registers.kernel_bank[frame_focus];
      end else if (!coverage_active) return;
      else if (pins.cov_sol) begin
        coverage_line++;
        coverage_column = 0;
      end else coverage_column++;

      if (coverage_column < COVERAGE_WIDTH)
        coverage[coverage_line % 8][coverage_column] = int'(pins.cov_pixel);
      if (coverage_line >= APRON_LINES && coverage_column >= APRON_LINES) begin
        pairing_due[cycle + SKEW] = {coverage_line == APRON_LINES && coverage_column == APRON_LINES,
                                     coverage_column == APRON_LINES, pins.cov_eof};
        if (coverage_line == APRON_LINES && coverage_column == APRON_LINES)
          window_start_cycle = cycle;
      end
      if (pins.cov_eof) begin
        coverage_active = 1'b0;
        frame_close     = cycle + LATENCY_COVERAGE;
      end
    endfunction

    function void take_captured(longint cycle, pixel_inputs_t pins);
      bit       due, paired;
      bit [2:0] markers;
      due = pairing_due.exists(cycle);
      markers = '0;
      if (due) begin
        markers = pairing_due[cycle];
        pairing_due.delete(cycle);
      end
      paired = (due == pins.cap_valid)
            && (!pins.cap_valid || markers == {pins.cap_sof, pins.cap_sol, pins.cap_eof});
      if (!paired) begin
        pair_errors++;
        registers.pair_error.set_exact(cycle);
      end
      if (!pins.cap_valid) begin
        if (!paired) blocked = 1'b1;
        return;
      end

      if (pins.cap_sof) begin
        logic [31:0] initial_fractions;
        initial_fractions  = registers.fraction_init();
        captured_row       = 0;
        captured_column    = 0;
        captured_sof_cycle = cycle;
        for (int i = 0; i < 4; i++) fraction[i] = int'(initial_fractions[8 * i +: 5]);
      end else if (pins.cap_sol) begin
        captured_row++;
        captured_column = 0;
      end else captured_column++;

      if (captured_column < CAPTURED_WIDTH) begin
        captured[captured_row % 2][0][captured_column] = int'(pins.cap_transmitted);
        captured[captured_row % 2][1][captured_column] = int'(pins.cap_reflected);
      end

      if (!paired) blocked = 1'b1;
      else if (pins.cap_sof) blocked = 1'b0;
      if (!blocked && captured_column < CAPTURED_WIDTH)
        produce(cycle, pins.cap_sof, pins.cap_sol, pins.cap_eof);

      if (captured_column == CAPTURED_WIDTH - 1) update_tracker();
    endfunction

    function void produce(longint cycle, bit sof, bit sol, bit eof);
      window_t     window;
      int          row, column, reference[2], aligned[2], residual[2];
      int          gradient_x, gradient_y, context_value, threshold[7];
      bit          defect;
      logic [71:0] word;
      row    = captured_row;
      column = captured_column;

      for (int i = -3; i <= 3; i++)
        for (int j = -3; j <= 3; j++)
          window[i + 3][j + 3] = coverage[(row + 3 + i) % 8][column + 3 + j];

      if ($isunknown(frame_kernel))
        report_error($sformatf("bench: kernel bank row %0d used at cycle %0d was never written",
                               frame_focus, cycle));
      for (int channel = 0; channel < 2; channel++) begin
        int here, left, above, above_left, row_above, column_left;
        row_above   = (row == 0) ? row : row - 1;
        column_left = (column == 0) ? column : column - 1;
        here        = captured[row % 2][channel][column];
        left        = captured[row % 2][channel][column_left];
        above       = captured[row_above % 2][channel][column];
        above_left  = captured[row_above % 2][channel][column_left];
        aligned[channel] = aligned_pixel(here, left, above, above_left, fraction[2 * channel],
                                         fraction[2 * channel + 1]);
        reference[channel] = scale_and_clip(kernel_sum(window, frame_kernel, channel, kernel_size),
                                            registers.gain(channel), registers.offset(channel));
        residual[channel] = aligned[channel] - reference[channel];
      end

      sobel(window, gradient_x, gradient_y);
      registers.magnitude_thresholds(threshold);
      context_value = context_index(gradient_x, gradient_y, threshold);
      if ($isunknown(registers.boundary_table[context_value]))
        report_error($sformatf("bench: boundary table row %0d used at cycle %0d was never written",
                               context_value, cycle));
      defect = is_defect(registers.boundary_table[context_value], residual[0], residual[1]);

      word = result_word(sof, sol, eof, defect, context_value, residual[0], residual[1],
                         reference[0], reference[1], aligned[0], aligned[1]);
      expected_word[cycle + LATENCY_CAPTURED] = word;
      expected_position[cycle + LATENCY_CAPTURED] = row * 1024 + column;
      last_result_cycle = cycle + LATENCY_CAPTURED;
      results++;
      if (defect) defects++;
      context_seen[context_value] = 1'b1;

      track_sum[0] += longint'(residual[0] * gradient_x);
      track_sum[1] += longint'(residual[0] * gradient_y);
      track_sum[2] += longint'(residual[1] * gradient_x);
      track_sum[3] += longint'(residual[1] * gradient_y);
    endfunction

    function void update_tracker();
      int updated;
      for (int i = 0; i < 4; i++) begin
        updated = tracked_fraction(fraction[i], track_sum[i], registers.track_step(),
                                   registers.track_threshold());
        if (updated != fraction[i]) tracker_moves++;
        fraction[i]  = updated;
        track_sum[i] = 0;
      end
    endfunction

    // Once a kernel row write is known to have been carried out, a frame that
    // opened during that access must have loaded the new row.
    function void kernel_row_written(int row, longint request_cycle);
      if (frame_start >= request_cycle && frame_focus == row)
        frame_kernel = registers.kernel_bank[row];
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
