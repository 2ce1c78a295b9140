// Round-robin grant over the four slices, starting after the last grant
module copp_agg_arbiter (
  input  logic       clk,
  input  logic       reset,
  input  logic       enable,
  input  logic [3:0] waiting,
  output logic [3:0] grant
);

  logic [3:0] last_grant;

  always_comb begin
    grant = '0;
    if (enable) begin
      for (int last = 0; last < 4; last++) begin
        if (last_grant[last]) begin
          for (int step = 1; step <= 4; step++) begin
            if (grant == 4'd0 && waiting[(last + step) % 4]) begin
              grant[(last + step) % 4] = 1'b1;
            end
          end
        end
      end
    end
  end

  // Slice 0 is first after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= 4'b1000;
    end else if (grant != 4'd0) begin
      last_grant <= grant;
    end
  end

endmodule
