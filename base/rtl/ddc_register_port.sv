// Register port front end in the reg_clk domain, four-phase towards the host and the register file.
module ddc_register_port (
  input  logic        reg_clk,
  input  logic        reg_reset_n,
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

  logic        done_synced;
  logic        start_access;
  logic        finish_access;
  logic        acknowledged;
  logic [31:0] read_hold;

  ddc_synchronizer u_done_synchronizer (
    .clk     (reg_clk),
    .reset_n (reg_reset_n),
    .d       (access_done),
    .q       (done_synced)
  );

  // HANDSHAKE
  // The request drops as soon as the done is seen, and a new one waits until
  // the done has fallen, so the register file sees one rising request per access.
  assign start_access  = reg_req && !acknowledged && !access_request && !done_synced;
  assign finish_access = access_request && done_synced;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      access_request <= 1'b0;
      acknowledged   <= 1'b0;
    end else begin
      if (start_access)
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
