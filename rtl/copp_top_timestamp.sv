// PRESCALE register and the refill timestamp counter
module copp_top_timestamp (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        prescale_write,
  input  logic [15:0] prescale_wdata,
  output logic [15:0] prescale,
  output logic [11:0] ts
);

  localparam logic [15:0] PRESCALE_RESET = 16'd849;

  logic        prescale_clk;
  logic [15:0] tick_count;

  // PRESCALE register
  copp_clock_gate u_prescale_gate (
    .clk         (clk),
    .enable      (prescale_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (prescale_clk)
  );

  always_ff @(posedge prescale_clk) begin
    if (!reset_n) begin
      prescale <= PRESCALE_RESET;
    end else begin
      prescale <= prescale_wdata;
    end
  end

  // Tick divider and timestamp
  // The compare is >= so that lowering PRESCALE below the running count
  // ends the current tick at once instead of after a 16-bit wrap.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_count <= '0;
      ts <= '0;
    end else if (tick_count >= prescale) begin
      tick_count <= '0;
      ts <= ts + 12'd1;
    end else begin
      tick_count <= tick_count + 16'd1;
    end
  end

endmodule
