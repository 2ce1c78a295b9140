// Request queue of one slice, four entries, head always in entry 0
module copp_agg_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [49:0] in_data,
  input  logic        grant,
  output logic        waiting,
  output logic [49:0] candidate
);

  logic [49:0] entries [4];
  logic [2:0]  count;
  logic        pop;
  logic        push;
  logic [2:0]  write_slot;

  // The input register is granted directly when the queue is empty
  assign waiting = (count != 3'd0) | in_valid;
  assign candidate = (count != 3'd0) ? entries[0] : in_data;
  assign pop = grant & (count != 3'd0);
  assign push = in_valid & ~(grant & (count == 3'd0));
  assign write_slot = pop ? count - 3'd1 : count;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && write_slot == 3'(i)) begin
        entries[i] <= in_data;
      end else if (pop && i < 3) begin
        entries[i] <= entries[i+1];
      end
    end
  end

endmodule
