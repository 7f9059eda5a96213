// Input registers, frame and line counting, stream pairing and the valid pipeline.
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
  output logic       frame_open,

  output logic       capture_valid_s4,
  output logic [9:0] capture_transmitted_s4,
  output logic [9:0] capture_reflected_s4,
  output logic [9:0] capture_column_s4,
  output logic       capture_first_row_s4,
  output logic       capture_frame_start_s4,

  output logic       result_valid_s5,
  output logic       result_valid_s6,
  output logic       result_valid_s7,
  output logic       result_valid_s8,
  output logic       result_valid_s9,
  output logic [2:0] result_markers_s9,    // sof, sol, eof
  output logic       line_start_s8,
  output logic       line_end_s8,

  output logic       pair_error_event,
  output logic       blocked
);

  localparam int L_COV = 10;
  localparam logic [9:0] CENTRE_COLUMN = 10'd6;
  localparam logic [2:0] CENTRE_LINE = 3'd6;
  localparam logic [9:0] LAST_COLUMN = 10'd511;

  logic       coverage_eof_s1;
  logic [2:0] coverage_line_s1;  // saturates at 7

  logic       frame_running;
  logic       frame_member;
  logic       centre;
  logic [3:0] closing_count;

  logic       expect_valid_s2;
  logic       expect_sof_s2;
  logic       expect_sol_s2;
  logic       expect_eof_s2;
  logic       expect_valid_s3;
  logic       expect_sof_s3;
  logic       expect_sol_s3;
  logic       expect_eof_s3;
  logic       expect_valid_s4;
  logic       expect_sof_s4;
  logic       expect_sol_s4;
  logic       expect_eof_s4;

  logic       capture_sof_s4;
  logic       capture_sol_s4;
  logic       capture_eof_s4;

  logic       mismatch;
  logic       accepted;
  logic       synced;

  logic [2:0] result_markers_s5;
  logic [2:0] result_markers_s6;
  logic [2:0] result_markers_s7;
  logic [2:0] result_markers_s8;
  logic       line_start_s5;
  logic       line_start_s6;
  logic       line_start_s7;
  logic       line_end_s5;
  logic       line_end_s6;
  logic       line_end_s7;

  // COVERAGE INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coverage_valid_s1 <= 1'b0;
      coverage_sof_s1   <= 1'b0;
      coverage_eof_s1   <= 1'b0;
    end else begin
      coverage_valid_s1 <= cov_valid;
      coverage_sof_s1   <= cov_valid && cov_sof;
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
      else if (cov_sol && coverage_line_s1 != 3'd7)
        coverage_line_s1 <= coverage_line_s1 + 3'd1;

      if (cov_sof || cov_sol)
        coverage_column_s1 <= '0;
      else if (coverage_column_s1 != 10'd1023)
        coverage_column_s1 <= coverage_column_s1 + 10'd1;
    end
  end

  // COVERAGE FRAME
  assign frame_member = coverage_sof_s1 || frame_running;
  assign centre = coverage_valid_s1 && frame_member
               && coverage_line_s1 >= CENTRE_LINE && coverage_column_s1 >= CENTRE_COLUMN;

  always_ff @(posedge clk) begin
    if (!reset_n)
      frame_running <= 1'b0;
    else if (coverage_valid_s1)
      frame_running <= frame_member && !coverage_eof_s1;
  end

  // FRAME_OPEN rises at the edge that samples cov_sof and falls L_COV edges
  // after the input register first holds cov_eof.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_open    <= 1'b0;
      closing_count <= '0;
    end else begin
      frame_open <= (cov_valid && cov_sof) || coverage_sof_s1 || (frame_open && closing_count != 4'd1);

      if (coverage_eof_s1 && frame_member)
        closing_count <= 4'(L_COV - 1);
      else if (coverage_sof_s1)
        closing_count <= '0;
      else if (closing_count != '0)
        closing_count <= closing_count - 4'd1;
    end
  end

  // EXPECTED CAPTURED PIXEL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expect_valid_s2 <= 1'b0;
      expect_sof_s2   <= 1'b0;
      expect_sol_s2   <= 1'b0;
      expect_eof_s2   <= 1'b0;
      expect_valid_s3 <= 1'b0;
      expect_sof_s3   <= 1'b0;
      expect_sol_s3   <= 1'b0;
      expect_eof_s3   <= 1'b0;
      expect_valid_s4 <= 1'b0;
      expect_sof_s4   <= 1'b0;
      expect_sol_s4   <= 1'b0;
      expect_eof_s4   <= 1'b0;
    end else begin
      expect_valid_s2 <= centre;
      expect_sof_s2   <= centre && coverage_line_s1 == CENTRE_LINE && coverage_column_s1 == CENTRE_COLUMN;
      expect_sol_s2   <= centre && coverage_column_s1 == CENTRE_COLUMN;
      expect_eof_s2   <= centre && coverage_eof_s1;
      expect_valid_s3 <= expect_valid_s2;
      expect_sof_s3   <= expect_sof_s2;
      expect_sol_s3   <= expect_sol_s2;
      expect_eof_s3   <= expect_eof_s2;
      expect_valid_s4 <= expect_valid_s3;
      expect_sof_s4   <= expect_sof_s3;
      expect_sol_s4   <= expect_sol_s3;
      expect_eof_s4   <= expect_eof_s3;
    end
  end

  // A separate register from expect_valid_s2 so that it can be copied for
  // the window consumers without touching the pairing check.
  always_ff @(posedge clk) begin
    if (!reset_n)
      window_valid_s2 <= 1'b0;
    else
      window_valid_s2 <= centre;
  end

  // CAPTURED INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid_s4 <= 1'b0;
      capture_sof_s4   <= 1'b0;
      capture_sol_s4   <= 1'b0;
      capture_eof_s4   <= 1'b0;
    end else begin
      capture_valid_s4 <= cap_valid;
      capture_sof_s4   <= cap_valid && cap_sof;
      capture_sol_s4   <= cap_valid && cap_sol;
      capture_eof_s4   <= cap_valid && cap_eof;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_valid) begin
      capture_transmitted_s4 <= cap_transmitted;
      capture_reflected_s4   <= cap_reflected;
    end
  end

  // captured row and column
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_column_s4    <= '0;
      capture_first_row_s4 <= 1'b0;
    end else if (cap_valid) begin
      if (cap_sof || cap_sol)
        capture_column_s4 <= '0;
      else if (capture_column_s4 != 10'd1023)
        capture_column_s4 <= capture_column_s4 + 10'd1;

      if (cap_sof)
        capture_first_row_s4 <= 1'b1;
      else if (cap_sol)
        capture_first_row_s4 <= 1'b0;
    end
  end

  assign capture_frame_start_s4 = capture_sof_s4;

  // PAIRING CHECK
  // The markers are zero without valid, so equal vectors mean a paired pixel
  // or an empty cycle on both sides.
  assign mismatch = {capture_valid_s4, capture_sof_s4, capture_sol_s4, capture_eof_s4}
                 != {expect_valid_s4, expect_sof_s4, expect_sol_s4, expect_eof_s4};
  assign accepted = capture_valid_s4 && !mismatch && (synced || capture_sof_s4);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_error_event <= 1'b0;
      synced           <= 1'b0;
      blocked          <= 1'b0;
    end else begin
      pair_error_event <= mismatch;

      if (mismatch) begin
        synced  <= 1'b0;
        blocked <= 1'b1;
      end else if (capture_sof_s4) begin
        synced  <= 1'b1;
        blocked <= 1'b0;
      end
    end
  end

  // RESULT VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid_s5   <= 1'b0;
      result_valid_s6   <= 1'b0;
      result_valid_s7   <= 1'b0;
      result_valid_s8   <= 1'b0;
      result_valid_s9   <= 1'b0;
      result_markers_s5 <= '0;
      result_markers_s6 <= '0;
      result_markers_s7 <= '0;
      result_markers_s8 <= '0;
      result_markers_s9 <= '0;
    end else begin
      result_valid_s5   <= accepted;
      result_valid_s6   <= result_valid_s5;
      result_valid_s7   <= result_valid_s6;
      result_valid_s8   <= result_valid_s7;
      result_valid_s9   <= result_valid_s8;
      result_markers_s5 <= accepted ? {capture_sof_s4, capture_sol_s4, capture_eof_s4} : 3'b000;
      result_markers_s6 <= result_markers_s5;
      result_markers_s7 <= result_markers_s6;
      result_markers_s8 <= result_markers_s7;
      result_markers_s9 <= result_markers_s8;
    end
  end

  // TRACKER LINE EVENTS
  // Both follow every captured pixel, whether its result is valid or not.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_start_s5 <= 1'b0;
      line_start_s6 <= 1'b0;
      line_start_s7 <= 1'b0;
      line_start_s8 <= 1'b0;
      line_end_s5   <= 1'b0;
      line_end_s6   <= 1'b0;
      line_end_s7   <= 1'b0;
      line_end_s8   <= 1'b0;
    end else begin
      line_start_s5 <= capture_sof_s4 || capture_sol_s4;
      line_start_s6 <= line_start_s5;
      line_start_s7 <= line_start_s6;
      line_start_s8 <= line_start_s7;
      line_end_s5   <= capture_valid_s4 && capture_column_s4 == LAST_COLUMN;
      line_end_s6   <= line_end_s5;
      line_end_s7   <= line_end_s6;
      line_end_s8   <= line_end_s7;
    end
  end

endmodule
