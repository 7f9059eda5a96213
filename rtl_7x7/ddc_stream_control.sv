// Input registers, frame and line counting, stream checks and the valid pipeline.
module ddc_stream_control (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       cov_valid,
  input  logic       cov_sof,
  input  logic       cov_sol,
  input  logic       cov_eof,
  input  logic [9:0] cov_pixel,
  input  logic       cap_valid,
  input  logic       cap_sof,
  input  logic       cap_sol,
  input  logic       cap_eof,
  input  logic [9:0] cap_transmitted,
  input  logic [9:0] cap_reflected,

  output logic       coverage_valid_s1,
  output logic       coverage_sof_s1,
  output logic [9:0] coverage_pixel_s1,
  output logic [9:0] coverage_column_s1,   // pixel j of the line
  output logic       window_valid_s2,
  output logic       tables_busy,
  output logic       tables_busy_at_edge,  // the edge that ends this cycle is in the busy interval

  output logic       capture_valid_s5,
  output logic [9:0] capture_transmitted_s5,
  output logic [9:0] capture_reflected_s5,
  output logic [9:0] capture_index_s5,     // pixel i of the line, column i-1
  output logic       capture_frame_start_s5,

  output logic       result_valid_s6,
  output logic       result_valid_s7,
  output logic       result_valid_s8,
  output logic       result_valid_s9,
  output logic       result_valid_s10,
  output logic [2:0] result_markers_s10,   // sof, sol, eof
  output logic       line_start_s9,
  output logic       line_end_s9,

  output logic       pair_error_event,
  output logic       line_error_event,
  output logic       blocked
);

  localparam int L_COV = 11;
  localparam logic [9:0] PAIR_COLUMN = 10'd5;     // pixel j of captured column -1
  localparam logic [2:0] PAIR_LINE = 3'd5;        // line k of captured row -1
  localparam logic [9:0] LAST_COVERAGE = 10'd517;
  localparam logic [9:0] FIRST_RESULT = 10'd1;    // pixel i of column 0
  localparam logic [9:0] LAST_CAPTURE = 10'd512;
  localparam logic [9:0] TIMER_START = 10'h26A;  // 527 LFSR steps before TIMER_END
  localparam logic [9:0] TIMER_END = 10'h3FF;

  logic       coverage_sol_s1;
  logic       coverage_eof_s1;
  logic [2:0] coverage_line_s1;     // saturates at PAIR_LINE + 1
  logic       line_running_s1;      // the line before this cycle has fewer than 518 pixels

  logic       frame_running;
  logic       frame_member;
  logic       centre;
  logic       window_centre;
  logic [3:0] closing_count;

  logic       line_start;
  logic [9:0] start_timer;
  logic       early_start;

  logic       line_continues;
  logic       line_error;
  logic       frame_spoiled;
  logic       spoiled_now;

  logic       expect_valid_s2;
  logic       expect_sof_s2;
  logic       expect_sol_s2;
  logic       expect_eof_s2;
  logic       expect_spoiled_s2;
  logic       line_error_s2;

  logic       expect_valid_s3;
  logic       expect_sof_s3;
  logic       expect_sol_s3;
  logic       expect_eof_s3;
  logic       expect_spoiled_s3;
  logic       line_error_s3;

  logic       expect_valid_s4;
  logic       expect_sof_s4;
  logic       expect_sol_s4;
  logic       expect_eof_s4;
  logic       expect_spoiled_s4;
  logic       line_error_s4;

  logic       expect_valid_s5;
  logic       expect_sof_s5;
  logic       expect_sol_s5;
  logic       expect_eof_s5;
  logic       expect_spoiled_s5;
  logic       line_error_s5;

  logic       capture_sof_s5;
  logic       capture_sol_s5;
  logic       capture_eof_s5;
  logic       capture_apron_row_s5;   // row -1
  logic       capture_first_row_s5;   // row 0

  logic       mismatch;
  logic       lift;
  logic       accepted;
  logic       result;
  logic       synced;

  logic [2:0] result_markers_s6;
  logic [2:0] result_markers_s7;
  logic [2:0] result_markers_s8;
  logic [2:0] result_markers_s9;
  logic       line_start_s6;
  logic       line_start_s7;
  logic       line_start_s8;
  logic       line_end_s6;
  logic       line_end_s7;
  logic       line_end_s8;

  // COVERAGE INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coverage_valid_s1 <= 1'b0;
      coverage_sof_s1   <= 1'b0;
      coverage_sol_s1   <= 1'b0;
      coverage_eof_s1   <= 1'b0;
    end else begin
      coverage_valid_s1 <= cov_valid;
      coverage_sof_s1   <= cov_valid && cov_sof;
      coverage_sol_s1   <= cov_valid && cov_sol;
      coverage_eof_s1   <= cov_valid && cov_eof;
    end
  end

  // The pixel registers load through an enable on the free clock and not
  // through a clock gate. A gate enabled straight from cov_valid or cap_valid
  // opens a cycle late in Verilator when the bench moves the pin at the
  // falling edge, which drops the first pixel after every gap.
  always_ff @(posedge clk) begin
    if (cov_valid)
      coverage_pixel_s1 <= cov_pixel;
  end

  // Line k and pixel j of the pixel entering the input register. Only the
  // counter select comes from the pins, so the input paths stay short.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coverage_line_s1   <= '0;
      coverage_column_s1 <= '0;
    end else if (cov_valid) begin
      if (cov_sof)
        coverage_line_s1 <= '0;
      else if (cov_sol && coverage_line_s1 <= PAIR_LINE)
        coverage_line_s1 <= coverage_line_s1 + 3'd1;

      if (cov_sof || cov_sol)
        coverage_column_s1 <= '0;
      else if (coverage_column_s1 != 10'd1023)
        coverage_column_s1 <= coverage_column_s1 + 10'd1;
    end
  end

  // The counter still holds the last pixel before this cycle, so this flag
  // describes the line as it was before the pixel now in the input register.
  always_ff @(posedge clk) begin
    if (!reset_n)
      line_running_s1 <= 1'b0;
    else
      line_running_s1 <= coverage_column_s1 < LAST_COVERAGE;
  end

  // COVERAGE FRAME
  assign frame_member  = coverage_sof_s1 || frame_running;
  assign centre        = coverage_valid_s1 && frame_member
                      && coverage_line_s1 >= PAIR_LINE && coverage_column_s1 >= PAIR_COLUMN;
  assign window_centre = coverage_valid_s1 && frame_member
                      && coverage_line_s1 > PAIR_LINE && coverage_column_s1 > PAIR_COLUMN;

  always_ff @(posedge clk) begin
    if (!reset_n)
      frame_running <= 1'b0;
    else if (coverage_valid_s1)
      frame_running <= frame_member && !coverage_eof_s1;
  end

  // TABLES BUSY
  // The interval runs from the edge that samples cov_sof to the L_COV-th edge
  // after the one that samples cov_eof. Its first edge is only known from the
  // pins in the cycle before it, so the table sequencer refuses on
  // tables_busy_at_edge and not on the register. A new cov_sof cancels the
  // close of the frame before it.
  assign tables_busy_at_edge = (cov_valid && cov_sof) || (tables_busy && closing_count != 4'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tables_busy   <= 1'b0;
      closing_count <= '0;
    end else begin
      tables_busy <= tables_busy_at_edge;

      if (cov_valid && cov_sof)
        closing_count <= '0;
      else if (coverage_eof_s1 && frame_member)
        closing_count <= 4'(L_COV);
      else if (closing_count != '0)
        closing_count <= closing_count - 4'd1;
    end
  end

  // LINE START SPACING
  // The timer is loaded at each line start and stops in TIMER_END 527 steps
  // later, so a line start that finds it elsewhere is early. A cov_sol outside
  // a frame starts no line. The timer is a ten-bit maximal-length LFSR
  // (x^10 + x^7 + 1) rather than a counter because it was added in metal
  // only, where an LFSR takes about one spare gate a bit and a counter's
  // borrow chain four or five.
  assign line_start  = coverage_sof_s1 || (coverage_sol_s1 && frame_running);
  assign early_start = line_start && start_timer != TIMER_END;

  always_ff @(posedge clk) begin
    if (!reset_n)
      start_timer <= TIMER_END;
    else if (line_start)
      start_timer <= TIMER_START;
    else if (start_timer != TIMER_END)
      start_timer <= {start_timer[8:0], start_timer[9] ^ start_timer[6]};
  end

  // COVERAGE LINE CHECK
  // Inside a frame, a cycle must continue the line exactly while the line
  // has fewer than 518 pixels. cov_eof must fall on pixel 517. An early line
  // start is an error also outside a frame (a cov_sof after cov_eof).
  assign line_continues = coverage_valid_s1 && !coverage_sof_s1 && !coverage_sol_s1;
  assign line_error     = (frame_running && (line_running_s1 != line_continues))
                       || (coverage_eof_s1 && frame_member && coverage_column_s1 != LAST_COVERAGE)
                       || early_start;

  // An error in the cycle of a cov_sof cuts the old frame short, so it
  // spoils that frame and not the new one.
  assign spoiled_now = !coverage_sof_s1 && (frame_spoiled || line_error);

  always_ff @(posedge clk) begin
    if (!reset_n)
      frame_spoiled <= 1'b0;
    else
      frame_spoiled <= spoiled_now;
  end

  // EXPECTED CAPTURED PIXEL
  // The line error travels with the expectation, so it meets the captured
  // pixel that is on the pins D cycles after it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expect_valid_s2   <= 1'b0;
      expect_sof_s2     <= 1'b0;
      expect_sol_s2     <= 1'b0;
      expect_eof_s2     <= 1'b0;
      expect_spoiled_s2 <= 1'b0;
      line_error_s2     <= 1'b0;
      expect_valid_s3   <= 1'b0;
      expect_sof_s3     <= 1'b0;
      expect_sol_s3     <= 1'b0;
      expect_eof_s3     <= 1'b0;
      expect_spoiled_s3 <= 1'b0;
      line_error_s3     <= 1'b0;
      expect_valid_s4   <= 1'b0;
      expect_sof_s4     <= 1'b0;
      expect_sol_s4     <= 1'b0;
      expect_eof_s4     <= 1'b0;
      expect_spoiled_s4 <= 1'b0;
      line_error_s4     <= 1'b0;
      expect_valid_s5   <= 1'b0;
      expect_sof_s5     <= 1'b0;
      expect_sol_s5     <= 1'b0;
      expect_eof_s5     <= 1'b0;
      expect_spoiled_s5 <= 1'b0;
      line_error_s5     <= 1'b0;
    end else begin
      expect_valid_s2   <= centre;
      expect_sof_s2     <= centre && coverage_line_s1 == PAIR_LINE && coverage_column_s1 == PAIR_COLUMN;
      expect_sol_s2     <= centre && coverage_column_s1 == PAIR_COLUMN;
      expect_eof_s2     <= centre && coverage_eof_s1;
      expect_spoiled_s2 <= spoiled_now;
      line_error_s2     <= line_error;
      expect_valid_s3   <= expect_valid_s2;
      expect_sof_s3     <= expect_sof_s2;
      expect_sol_s3     <= expect_sol_s2;
      expect_eof_s3     <= expect_eof_s2;
      expect_spoiled_s3 <= expect_spoiled_s2;
      line_error_s3     <= line_error_s2;
      expect_valid_s4   <= expect_valid_s3;
      expect_sof_s4     <= expect_sof_s3;
      expect_sol_s4     <= expect_sol_s3;
      expect_eof_s4     <= expect_eof_s3;
      expect_spoiled_s4 <= expect_spoiled_s3;
      line_error_s4     <= line_error_s3;
      expect_valid_s5   <= expect_valid_s4;
      expect_sof_s5     <= expect_sof_s4;
      expect_sol_s5     <= expect_sol_s4;
      expect_eof_s5     <= expect_eof_s4;
      expect_spoiled_s5 <= expect_spoiled_s4;
      line_error_s5     <= line_error_s4;
    end
  end

  // Only windows of rows and columns 0 and up can give a result, so the
  // apron pixels of the captured stream leave the renderer and classifier
  // idle.
  always_ff @(posedge clk) begin
    if (!reset_n)
      window_valid_s2 <= 1'b0;
    else
      window_valid_s2 <= window_centre;
  end

  // CAPTURED INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid_s5 <= 1'b0;
      capture_sof_s5   <= 1'b0;
      capture_sol_s5   <= 1'b0;
      capture_eof_s5   <= 1'b0;
    end else begin
      capture_valid_s5 <= cap_valid;
      capture_sof_s5   <= cap_valid && cap_sof;
      capture_sol_s5   <= cap_valid && cap_sol;
      capture_eof_s5   <= cap_valid && cap_eof;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_valid) begin
      capture_transmitted_s5 <= cap_transmitted;
      capture_reflected_s5   <= cap_reflected;
    end
  end

  // captured row and pixel index
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_index_s5     <= '0;
      capture_apron_row_s5 <= 1'b0;
      capture_first_row_s5 <= 1'b0;
    end else if (cap_valid) begin
      if (cap_sof || cap_sol)
        capture_index_s5 <= '0;
      else if (capture_index_s5 != 10'd1023)
        capture_index_s5 <= capture_index_s5 + 10'd1;

      if (cap_sof) begin
        capture_apron_row_s5 <= 1'b1;
        capture_first_row_s5 <= 1'b0;
      end else if (cap_sol) begin
        capture_apron_row_s5 <= 1'b0;
        capture_first_row_s5 <= capture_apron_row_s5;
      end
    end
  end

  assign capture_frame_start_s5 = capture_sof_s5;

  // PAIRING CHECK
  // The markers are zero without valid, so equal vectors mean a paired pixel
  // or an empty cycle on both sides. A block is lifted here alone, by the
  // cap_sof paired with the window centre, and never by cov_sof, because the
  // last words of a frame leave after the next frame's cov_sof.
  assign mismatch = {capture_valid_s5, capture_sof_s5, capture_sol_s5, capture_eof_s5}
                 != {expect_valid_s5, expect_sof_s5, expect_sol_s5, expect_eof_s5};
  assign lift     = capture_sof_s5 && !mismatch && !expect_spoiled_s5;
  assign accepted = capture_valid_s5 && !mismatch && !line_error_s5 && (synced || lift);
  assign result   = accepted && !capture_apron_row_s5 && capture_index_s5 != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_error_event <= 1'b0;
      line_error_event <= 1'b0;
      synced           <= 1'b0;
      blocked          <= 1'b0;
    end else begin
      pair_error_event <= mismatch;
      line_error_event <= line_error_s5;

      if (mismatch || line_error_s5) begin
        synced  <= 1'b0;
        blocked <= 1'b1;
      end else if (lift) begin
        synced  <= 1'b1;
        blocked <= 1'b0;
      end
    end
  end

  // RESULT VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid_s6    <= 1'b0;
      result_valid_s7    <= 1'b0;
      result_valid_s8    <= 1'b0;
      result_valid_s9    <= 1'b0;
      result_valid_s10   <= 1'b0;
      result_markers_s6  <= '0;
      result_markers_s7  <= '0;
      result_markers_s8  <= '0;
      result_markers_s9  <= '0;
      result_markers_s10 <= '0;
    end else begin
      result_valid_s6    <= result;
      result_valid_s7    <= result_valid_s6;
      result_valid_s8    <= result_valid_s7;
      result_valid_s9    <= result_valid_s8;
      result_valid_s10   <= result_valid_s9;
      result_markers_s6  <= {result && capture_first_row_s5 && capture_index_s5 == FIRST_RESULT,
                             result && capture_index_s5 == FIRST_RESULT,
                             result && capture_eof_s5};
      result_markers_s7  <= result_markers_s6;
      result_markers_s8  <= result_markers_s7;
      result_markers_s9  <= result_markers_s8;
      result_markers_s10 <= result_markers_s9;
    end
  end

  // TRACKER LINE EVENTS
  // Both follow every captured pixel, whether its result is valid or not.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_start_s6 <= 1'b0;
      line_start_s7 <= 1'b0;
      line_start_s8 <= 1'b0;
      line_start_s9 <= 1'b0;
      line_end_s6   <= 1'b0;
      line_end_s7   <= 1'b0;
      line_end_s8   <= 1'b0;
      line_end_s9   <= 1'b0;
    end else begin
      line_start_s6 <= capture_sof_s5 || capture_sol_s5;
      line_start_s7 <= line_start_s6;
      line_start_s8 <= line_start_s7;
      line_start_s9 <= line_start_s8;
      line_end_s6   <= capture_valid_s5 && capture_index_s5 == LAST_CAPTURE;
      line_end_s7   <= line_end_s6;
      line_end_s8   <= line_end_s7;
      line_end_s9   <= line_end_s8;
    end
  end

endmodule
