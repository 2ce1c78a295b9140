// Register stages between the top's own logic and the aggregate partition
module copp_top_agg_station (
  input  logic        clk,

  input  logic        rst_n_in,
  input  logic [11:0] ts_in,
  input  logic        cfg_valid_in,
  input  logic        cfg_write_in,
  input  logic [12:0] cfg_addr_in,
  input  logic [31:0] cfg_wdata_in,
  output logic        rst_n_out,
  output logic [11:0] ts_out,
  output logic        cfg_valid_out,
  output logic        cfg_write_out,
  output logic [12:0] cfg_addr_out,
  output logic [31:0] cfg_wdata_out,

  input  logic        cfg_ack_in,
  input  logic [31:0] cfg_rdata_in,
  output logic        cfg_ack_out,
  output logic [31:0] cfg_rdata_out
);

  logic        rst_n_middle;
  logic [11:0] ts_middle;

  // Reset and timestamp take two stages like a slice's, so the aggregate
  // leaves reset on the same edge as the slices and its ts copy has the same
  // three-cycle lag. The configuration needs only one stage.
  always_ff @(posedge clk) begin
    rst_n_middle <= rst_n_in;
    rst_n_out <= rst_n_middle;
    ts_middle <= ts_in;
    ts_out <= ts_middle;
  end

  always_ff @(posedge clk) begin
    cfg_valid_out <= cfg_valid_in;
    cfg_write_out <= cfg_write_in;
    cfg_addr_out <= cfg_addr_in;
    cfg_wdata_out <= cfg_wdata_in;
    cfg_ack_out <= cfg_ack_in;
    cfg_rdata_out <= cfg_rdata_in;
  end

endmodule
