// Die-to-database defect comparator slice for one 512-column sensor tap.
module ddc_slice #(
  parameter int KERNEL_SIZE = 9
) (
  input  logic        cov_valid,
  input  logic        cov_sof,
  input  logic        cov_sol,
  input  logic        cov_eof,
  input  logic [9:0]  cov_pixel,
  input  logic        cap_valid,
  input  logic        cap_sof,
  input  logic        cap_sol,
  input  logic        cap_eof,
  input  logic [9:0]  cap_transmitted,
  input  logic [9:0]  cap_reflected,
  input  logic        clk,
  input  logic        rst_n,
  output logic        res_valid,
  output logic [71:0] res_word,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // The apron, the line buffers and the kernel macros are built for 9x9 alone.
  if (KERNEL_SIZE != 9) begin : g_kernel_size_check
    $fatal(1, "ddc_slice: KERNEL_SIZE %0d is not supported, use 9", KERNEL_SIZE);
  end

  logic         reset_n;
  logic         reg_reset_n;

  logic         coverage_valid_s1;
  logic         coverage_sof_s1;
  logic [9:0]   coverage_pixel_s1;
  logic [9:0]   coverage_column_s1;
  logic         window_valid_s2;
  logic [809:0] window;
  logic         tables_busy;
  logic         tables_busy_at_edge;

  logic         capture_valid_s5;
  logic [9:0]   capture_transmitted_s5;
  logic [9:0]   capture_reflected_s5;
  logic [9:0]   capture_index_s5;
  logic         capture_frame_start_s5;

  logic         result_valid_s6;
  logic         result_valid_s7;
  logic         result_valid_s8;
  logic         result_valid_s9;
  logic         result_valid_s10;
  logic [2:0]   result_markers_s10;
  logic         line_start_s9;
  logic         line_end_s9;
  logic         pair_error_event;
  logic         line_error_event;
  logic         blocked;

  logic [359:0] coefficients;
  logic [9:0]   reference_t_s8;
  logic [9:0]   reference_r_s8;
  logic [9:0]   aligned_t_s8;
  logic [9:0]   aligned_r_s8;

  logic [5:0]   context_s10;
  logic         defect_s10;
  logic [10:0]  residual_t_s10;
  logic [10:0]  residual_r_s10;
  logic [10:0]  residual_t_s9;
  logic [10:0]  residual_r_s9;
  logic [12:0]  gradient_x_s9;
  logic [12:0]  gradient_y_s9;

  logic [4:0]   fraction_x_t;
  logic [4:0]   fraction_y_t;
  logic [4:0]   fraction_x_r;
  logic [4:0]   fraction_y_r;
  logic         fraction_load;
  logic [4:0]   fraction_next_x_t;
  logic [4:0]   fraction_next_y_t;
  logic [4:0]   fraction_next_x_r;
  logic [4:0]   fraction_next_y_r;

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

  logic         table_request;
  logic [1:0]   table_select;
  logic         table_write;
  logic [5:0]   table_row;
  logic [255:0] table_write_data;
  logic [255:0] kernel_read_data_t;
  logic [255:0] kernel_read_data_r;
  logic [255:0] boundary_read_data;

  // The chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
  ddc_reset_synchronizer u_reset_synchronizer (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset_n       (reset_n)
  );

  ddc_reset_synchronizer u_reg_reset_synchronizer (
    .clk           (reg_clk),
    .async_reset_n (reg_rst_n),
    .reset_n       (reg_reset_n)
  );

  // STREAMS
  ddc_stream_control u_stream_control (
    .clk                    (clk),
    .reset_n                (reset_n),
    .cov_valid              (cov_valid),
    .cov_sof                (cov_sof),
    .cov_sol                (cov_sol),
    .cov_eof                (cov_eof),
    .cov_pixel              (cov_pixel),
    .cap_valid              (cap_valid),
    .cap_sof                (cap_sof),
    .cap_sol                (cap_sol),
    .cap_eof                (cap_eof),
    .cap_transmitted        (cap_transmitted),
    .cap_reflected          (cap_reflected),
    .coverage_valid_s1      (coverage_valid_s1),
    .coverage_sof_s1        (coverage_sof_s1),
    .coverage_pixel_s1      (coverage_pixel_s1),
    .coverage_column_s1     (coverage_column_s1),
    .window_valid_s2        (window_valid_s2),
    .tables_busy            (tables_busy),
    .tables_busy_at_edge    (tables_busy_at_edge),
    .capture_valid_s5       (capture_valid_s5),
    .capture_transmitted_s5 (capture_transmitted_s5),
    .capture_reflected_s5   (capture_reflected_s5),
    .capture_index_s5       (capture_index_s5),
    .capture_frame_start_s5 (capture_frame_start_s5),
    .result_valid_s6        (result_valid_s6),
    .result_valid_s7        (result_valid_s7),
    .result_valid_s8        (result_valid_s8),
    .result_valid_s9        (result_valid_s9),
    .result_valid_s10       (result_valid_s10),
    .result_markers_s10     (result_markers_s10),
    .line_start_s9          (line_start_s9),
    .line_end_s9            (line_end_s9),
    .pair_error_event       (pair_error_event),
    .line_error_event       (line_error_event),
    .blocked                (blocked)
  );

  // COVERAGE PATH
  ddc_coverage_window u_coverage_window (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .coverage_valid_s1  (coverage_valid_s1),
    .coverage_pixel_s1  (coverage_pixel_s1),
    .coverage_column_s1 (coverage_column_s1),
    .window             (window)
  );

  ddc_kernel_bank u_kernel_bank (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .frame_start_s1     (coverage_sof_s1),
    .focus              (focus),
    .table_request      (table_request),
    .table_select       (table_select),
    .table_write        (table_write),
    .table_row          (table_row),
    .table_write_data   (table_write_data),
    .kernel_read_data_t (kernel_read_data_t),
    .kernel_read_data_r (kernel_read_data_r),
    .coefficients       (coefficients)
  );

  ddc_reference_renderer #(
    .KERNEL_SIZE (KERNEL_SIZE)
  ) u_reference_renderer (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .window_valid    (window_valid_s2),
    .window          (window),
    .coefficients    (coefficients),
    .gain_t          (gain_t),
    .gain_r          (gain_r),
    .offset_t        (offset_t),
    .offset_r        (offset_r),
    .reference_valid (),
    .reference_t     (reference_t_s8),
    .reference_r     (reference_r_s8)
  );

  ddc_classifier u_classifier (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .window_valid         (window_valid_s2),
    .window               (window),
    .magnitude_thresholds (magnitude_thresholds),
    .result_valid_s8      (result_valid_s8),
    .reference_t          (reference_t_s8),
    .reference_r          (reference_r_s8),
    .aligned_t            (aligned_t_s8),
    .aligned_r            (aligned_r_s8),
    .table_request        (table_request),
    .table_select         (table_select),
    .table_write          (table_write),
    .table_row            (table_row),
    .table_write_data     (table_write_data),
    .boundary_read_data   (boundary_read_data),
    .context_s10          (context_s10),
    .defect_s10           (defect_s10),
    .residual_t_s10       (residual_t_s10),
    .residual_r_s10       (residual_r_s10),
    .residual_t_s9        (residual_t_s9),
    .residual_r_s9        (residual_r_s9),
    .gradient_x_s9        (gradient_x_s9),
    .gradient_y_s9        (gradient_y_s9)
  );

  // CAPTURED PATH
  ddc_aligner u_aligner (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .capture_valid_s5       (capture_valid_s5),
    .capture_transmitted_s5 (capture_transmitted_s5),
    .capture_reflected_s5   (capture_reflected_s5),
    .capture_index_s5       (capture_index_s5),
    .result_valid_s6        (result_valid_s6),
    .result_valid_s7        (result_valid_s7),
    .fraction_load          (fraction_load),
    .fraction_next_x_t      (fraction_next_x_t),
    .fraction_next_y_t      (fraction_next_y_t),
    .fraction_next_x_r      (fraction_next_x_r),
    .fraction_next_y_r      (fraction_next_y_r),
    .aligned_t_s8           (aligned_t_s8),
    .aligned_r_s8           (aligned_r_s8)
  );

  ddc_alignment_tracker u_alignment_tracker (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .frame_start_s5    (capture_frame_start_s5),
    .fraction_init_x_t (fraction_init_x_t),
    .fraction_init_y_t (fraction_init_y_t),
    .fraction_init_x_r (fraction_init_x_r),
    .fraction_init_y_r (fraction_init_y_r),
    .track_step_t      (track_step_t),
    .track_step_r      (track_step_r),
    .track_threshold   (track_threshold),
    .result_valid_s9   (result_valid_s9),
    .line_start_s9     (line_start_s9),
    .line_end_s9       (line_end_s9),
    .residual_t_s9     (residual_t_s9),
    .residual_r_s9     (residual_r_s9),
    .gradient_x_s9     (gradient_x_s9),
    .gradient_y_s9     (gradient_y_s9),
    .fraction_x_t      (fraction_x_t),
    .fraction_y_t      (fraction_y_t),
    .fraction_x_r      (fraction_x_r),
    .fraction_y_r      (fraction_y_r),
    .fraction_load     (fraction_load),
    .fraction_next_x_t (fraction_next_x_t),
    .fraction_next_y_t (fraction_next_y_t),
    .fraction_next_x_r (fraction_next_x_r),
    .fraction_next_y_r (fraction_next_y_r)
  );

  // RESULT
  ddc_result_packer u_result_packer (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .result_valid_s8    (result_valid_s8),
    .result_valid_s9    (result_valid_s9),
    .result_valid_s10   (result_valid_s10),
    .result_markers_s10 (result_markers_s10),
    .reference_t_s8     (reference_t_s8),
    .reference_r_s8     (reference_r_s8),
    .aligned_t_s8       (aligned_t_s8),
    .aligned_r_s8       (aligned_r_s8),
    .defect_s10         (defect_s10),
    .context_s10        (context_s10),
    .residual_t_s10     (residual_t_s10),
    .residual_r_s10     (residual_r_s10),
    .res_valid          (res_valid),
    .res_word           (res_word)
  );

  // REGISTER PORT
  ddc_register_port u_register_port (
    .reg_clk           (reg_clk),
    .reg_reset_n       (reg_reset_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  ddc_register_file u_register_file (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .access_request       (access_request),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_done          (access_done),
    .access_read_data     (access_read_data),
    .focus                (focus),
    .gain_t               (gain_t),
    .gain_r               (gain_r),
    .offset_t             (offset_t),
    .offset_r             (offset_r),
    .fraction_init_x_t    (fraction_init_x_t),
    .fraction_init_y_t    (fraction_init_y_t),
    .fraction_init_x_r    (fraction_init_x_r),
    .fraction_init_y_r    (fraction_init_y_r),
    .track_step_t         (track_step_t),
    .track_step_r         (track_step_r),
    .track_threshold      (track_threshold),
    .magnitude_thresholds (magnitude_thresholds),
    .pair_error_event     (pair_error_event),
    .line_error_event     (line_error_event),
    .blocked              (blocked),
    .tables_busy          (tables_busy),
    .tables_busy_at_edge  (tables_busy_at_edge),
    .fraction_x_t         (fraction_x_t),
    .fraction_y_t         (fraction_y_t),
    .fraction_x_r         (fraction_x_r),
    .fraction_y_r         (fraction_y_r),
    .table_request        (table_request),
    .table_select         (table_select),
    .table_write          (table_write),
    .table_row            (table_row),
    .table_write_data     (table_write_data),
    .kernel_read_data_t   (kernel_read_data_t),
    .kernel_read_data_r   (kernel_read_data_r),
    .boundary_read_data   (boundary_read_data)
  );

endmodule
