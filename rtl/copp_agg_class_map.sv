// Class map, 128 entries of {group, queue}, one clock gate per entry
module copp_agg_class_map (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_class,
  input  logic [11:0] write_data,
  input  logic [6:0]  lookup_class,
  output logic [5:0]  lookup_group,
  output logic [5:0]  lookup_queue
);

  logic [11:0] entries [128];
  logic [11:0] next_data;

  // Reset loads zero through the same gates, so their enables include reset
  assign next_data = reset ? 12'd0 : write_data;

  for (genvar i = 0; i < 128; i++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [11:0] entry;

    assign entry_enable = reset | (write_enable & (write_class == 7'(i)));

    copp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= next_data;
    end

    assign entries[i] = entry;
  end

  assign lookup_group = entries[lookup_class][11:6];
  assign lookup_queue = entries[lookup_class][5:0];

endmodule
