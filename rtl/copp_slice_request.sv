// Request queue and credits toward the aggregate partition
module copp_slice_request (
  input  logic        clk,
  input  logic        reset,

  input  logic        verdict_valid,
  input  logic        verdict_conform,
  input  logic [49:0] verdict_data,

  input  logic        req_credit,
  output logic        req_valid,
  output logic [49:0] req_data,

  output logic        credit_return,
  output logic        request_dropped
);

  localparam int DEPTH = 4;

  logic [49:0] queue [DEPTH];
  logic [1:0]  head_q;
  logic [1:0]  tail_q;
  logic [2:0]  count_q;
  logic [2:0]  credits_q;
  logic        arrive;
  logic        queue_empty;
  logic        send;
  logic        push;
  logic        pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= req_credit;
    end
  end

  assign request_dropped = verdict_valid & ~verdict_conform;
  assign arrive = verdict_valid & verdict_conform;
  assign queue_empty = count_q == 3'd0;
  assign send = (credits_q != 3'd0) & (arrive | ~queue_empty);
  assign pop = send & ~queue_empty;
  assign push = arrive & ~(send & queue_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      count_q <= 3'd0;
      credits_q <= 3'd4;
      req_valid <= 1'b0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 2'd1;
      end
      if (pop) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
      credits_q <= credits_q + {2'd0, credit_return} - {2'd0, send};
      req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[tail_q] <= verdict_data;
    end
    if (send) begin
      req_data <= queue_empty ? verdict_data : queue[head_q];
    end
  end

endmodule
