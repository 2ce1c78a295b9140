// One register stage on the path between a slice and the rest of the top
module copp_top_slice_station (
  input  logic        clk,

  // toward the slice
  input  logic        rst_n_in,
  input  logic [11:0] ts_in,
  input  logic        cfg_valid_in,
  input  logic        cfg_write_in,
  input  logic [12:0] cfg_addr_in,
  input  logic [31:0] cfg_wdata_in,
  input  logic        cfg_skip_in,
  input  logic        req_credit_in,
  output logic        rst_n_out,
  output logic [11:0] ts_out,
  output logic        cfg_valid_out,
  output logic        cfg_write_out,
  output logic [12:0] cfg_addr_out,
  output logic [31:0] cfg_wdata_out,
  output logic        cfg_skip_out,
  output logic        req_credit_out,

  // toward the aggregate and the register bus
  input  logic        req_valid_in,
  input  logic [49:0] req_data_in,
  input  logic        cfg_ack_in,
  input  logic [31:0] cfg_rdata_in,
  output logic        req_valid_out,
  output logic [49:0] req_data_out,
  output logic        cfg_ack_out,
  output logic [31:0] cfg_rdata_out
);

  // No reset here. Every pulse entering a station comes from a register
  // that is itself reset, and the partitions' reset travels through the
  // same stages, so the stations are flushed before any partition leaves reset.
  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
    ts_out <= ts_in;
    cfg_valid_out <= cfg_valid_in;
    cfg_write_out <= cfg_write_in;
    cfg_addr_out <= cfg_addr_in;
    cfg_wdata_out <= cfg_wdata_in;
    cfg_skip_out <= cfg_skip_in;
    req_credit_out <= req_credit_in;
    req_valid_out <= req_valid_in;
    req_data_out <= req_data_in;
    cfg_ack_out <= cfg_ack_in;
    cfg_rdata_out <= cfg_rdata_in;
  end

endmodule
