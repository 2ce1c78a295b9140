// Management-clock side of the register port crossing.
// We take a request from the host, hold its fields in our own registers and
// raise a level request toward the core. When the core's acknowledge arrives
// through its synchronizer we capture the core's read data, raise reg_ack and
// withdraw the request, then hold reg_ack until the host drops reg_req.
module copp_top_reg_mgmt (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic reset_n;
  logic core_ack_seen;
  logic start;
  logic finish;
  logic hold_clk;

  // Synchronizers
  copp_sync u_reset_sync (
    .clk      (mgmt_clk),
    .async_in (mgmt_rst_n),
    .sync_out (reset_n)
  );

  copp_sync u_ack_sync (
    .clk      (mgmt_clk),
    .async_in (core_ack),
    .sync_out (core_ack_seen)
  );

  // Handshake
  assign start = reg_req & ~request & ~reg_ack;
  assign finish = request & core_ack_seen;

  always_ff @(posedge mgmt_clk) begin
    if (!reset_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end

      if (finish) begin
        reg_ack <= 1'b1;
      end else if (reg_ack && !reg_req && !core_ack_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Read data
  // core_rdata is stable while the core's acknowledge is high, so it is
  // captured here without a synchronizer.
  always_ff @(posedge mgmt_clk) begin
    if (!reset_n) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= core_rdata;
    end
  end

  // Request fields
  copp_clock_gate u_hold_gate (
    .clk         (mgmt_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

endmodule
