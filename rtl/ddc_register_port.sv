// Register port front end in the reg_clk domain, four-phase towards the host and the register file.
module ddc_register_port (
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  logic        compute_release_n;
  logic        compute_reset;      // from rst_n falling to the second reg_clk edge after it rises
  logic        done_synced;
  logic        start_access;
  logic        finish_access;
  logic        acknowledged;
  logic [31:0] read_hold;

  // COMPUTE RESET
  // The compute logic enters reset within two clk cycles of rst_n falling,
  // well inside one reg_clk cycle, so the assertion reaches the handshake
  // directly and only the release is synchronized. A fall close to a reg_clk
  // edge can leave the request and acknowledge flops metastable for that
  // cycle, and both outcomes are legal there.
  DFFASRHQNx1_ASAP7_75t_R u_compute_reset_first (
    .CLK    (reg_clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (compute_release_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_compute_reset_second (
    .CLK    (reg_clk),
    .D      (compute_release_n),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (compute_reset)
  );

  ddc_synchronizer u_done_synchronizer (
    .clk     (reg_clk),
    .reset_n (reg_reset_n),
    .d       (access_done),
    .q       (done_synced)
  );

  // HANDSHAKE
  // The request drops as soon as the done is seen, and a new one waits until
  // the done has fallen, so the register file sees one rising request per access.
  // A compute reset drops the request without an acknowledge. The host still
  // holds reg_req, so the access starts again once the reset is released and
  // the done from before it has fallen.
  assign start_access  = reg_req && !acknowledged && !access_request && !done_synced && !compute_reset;
  assign finish_access = access_request && done_synced && !compute_reset;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      access_request <= 1'b0;
      acknowledged   <= 1'b0;
    end else begin
      if (compute_reset)
        access_request <= 1'b0;
      else if (start_access)
        access_request <= 1'b1;
      else if (finish_access)
        access_request <= 1'b0;

      if (finish_access)
        acknowledged <= 1'b1;
      else if (!reg_req)
        acknowledged <= 1'b0;
    end
  end

  // REQUEST AND READ DATA
  always_ff @(posedge reg_clk) begin
    if (start_access) begin
      access_write      <= reg_write;
      access_address    <= reg_addr;
      access_write_data <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (finish_access)
      read_hold <= access_read_data;
  end

  // HOST OUTPUTS
  // The reset term takes reg_ack low as soon as the reset is asserted rather
  // than at the next reg_clk edge.
  assign reg_ack   = acknowledged && reg_reset_n;
  assign reg_rdata = reg_ack ? read_hold : '0;

endmodule
