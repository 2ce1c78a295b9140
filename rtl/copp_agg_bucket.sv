// One bucket level (protocol group or CPU queue): memory, ages, forwarding,
// refill and the level's part of the verdict loop.
// Every operation reads the memory at its issue edge, forwards from the five
// operations ahead of it (whose write-backs have not reached the memory yet),
// refills in two stages and selects its new tokens in the loop stage. The
// operation one ahead is still in the loop during the second refill stage, so
// that stage produces a candidate for each of its two possible verdicts.
module copp_agg_bucket (
  input  logic        clk,
  input  logic        reset,

  input  logic        clear_enable,
  input  logic [5:0]  clear_address,

  input  logic        read_enable,
  input  logic [5:0]  read_address,

  input  logic        op_valid,
  input  logic        op_request,
  input  logic        op_write,
  input  logic [5:0]  op_address,
  input  logic [11:0] ts_now,
  input  logic        half_wrap,
  input  logic [63:0] write_entry,

  input  logic        previous_spend,
  input  logic        spend,
  output logic        conform,

  output logic [63:0] result_entry
);

  // Entry fields
  localparam int LAST_LSB   = 16;
  localparam int RATE_LSB   = 28;
  localparam int BURST_LSB  = 40;

  logic [63:0] memory_data;
  logic        memory_write;
  logic [5:0]  memory_write_address;
  logic [63:0] memory_write_data;

  logic [1:0]  ages [64];

  // Stage registers: r (read data), p (first refill), q (second refill),
  // l (loop result, write-back), h (one behind write-back)
  logic        r_writer;
  logic        r_request;
  logic        r_write;
  logic [5:0]  r_address;
  logic        r_hit1;
  logic        r_hit2;
  logic        r_hit3;
  logic        r_forward_valid;
  logic [63:0] r_forward;
  logic        r_idle;
  logic [11:0] r_ts;
  logic [63:0] r_memory;

  logic        p_writer;
  logic        p_request;
  logic [5:0]  p_address;
  logic        p_hit1;
  logic        p_hit2;
  logic        p_idle;
  logic [63:16] p_fields;
  logic [15:0] p_tokens;
  logic [23:0] p_sum_row;
  logic [23:0] p_carry_row;

  logic        q_writer;
  logic [5:0]  q_address;
  logic [63:16] q_fields;
  logic [15:0] q_kept;
  logic [15:0] q_spent;

  logic        l_writer;
  logic [5:0]  l_address;
  logic [63:0] l_entry;

  logic        h_writer;
  logic [5:0]  h_address;
  logic [63:0] h_entry;

  logic        op_writer;
  logic        hit_r;
  logic        hit_p;
  logic        hit_q;
  logic        hit_l;
  logic        hit_h;

  logic [63:16] source_fields;
  logic [15:0] static_tokens;
  logic [11:0] elapsed;
  logic [11:0] product_rate;
  logic [23:0] sum_row;
  logic [23:0] carry_row;
  logic [63:16] out_fields;

  logic [15:0] q_level;
  logic [15:0] base_tokens;
  logic [15:0] burst;
  logic [25:0] sum1;
  logic [25:0] carry1;
  logic [25:0] sum2;
  logic [25:0] carry2;
  // Only the low 16 bits of a sum and the sign of an over row are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] kept_sum;
  logic [25:0] kept_over;
  logic [25:0] spent_sum;
  logic [25:0] spent_over;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0] row_a;
  logic [25:0] row_b;
  logic [25:0] row_c;
  logic [25:0] row_d;
  logic        cap_kept;
  logic        cap_spent;
  logic [15:0] cand_kept;
  logic [15:0] cand_spent;
  logic [15:0] new_tokens;

  // Memory
  copp_rf_64x64 u_memory (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (memory_data),
    .write_enable  (memory_write),
    .write_address (memory_write_address),
    .write_data    (memory_write_data)
  );

  assign memory_write = clear_enable | l_writer;
  assign memory_write_address = clear_enable ? clear_address : l_address;
  assign memory_write_data = clear_enable ? 64'd0 : l_entry;

  // Hits against the five operations ahead
  assign op_writer = op_valid & (op_request | op_write);
  assign hit_r = r_writer & (r_address == op_address);
  assign hit_p = p_writer & (p_address == op_address);
  assign hit_q = q_writer & (q_address == op_address);
  assign hit_l = l_writer & (l_address == op_address);
  assign hit_h = h_writer & (h_address == op_address);

  // Ages
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (reset) begin
        ages[i] <= 2'd2;
      end else if (op_writer && op_address == 6'(i)) begin
        ages[i] <= half_wrap ? 2'd1 : 2'd0;
      end else if (half_wrap && ages[i] != 2'd2) begin
        ages[i] <= ages[i] + 2'd1;
      end
    end
  end

  // Read data stage
  always_ff @(posedge clk) begin
    r_memory <= memory_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r_writer <= 1'b0;
      r_request <= 1'b0;
      r_write <= 1'b0;
    end else begin
      r_writer <= op_writer;
      r_request <= op_valid & op_request;
      r_write <= op_valid & op_write;
    end
  end

  always_ff @(posedge clk) begin
    r_address <= op_address;
    r_hit1 <= hit_r;
    r_hit2 <= hit_p;
    r_hit3 <= hit_q;
    r_forward_valid <= hit_l | hit_h;
    r_forward <= hit_l ? l_entry : h_entry;
    r_idle <= ages[op_address] == 2'd2;
    r_ts <= ts_now;
  end

  // First refill stage: source entry and the multiply
  always_comb begin
    if (r_write) begin
      source_fields = write_entry[63:16];
    end else if (r_hit1) begin
      source_fields = p_fields;
    end else if (r_hit2) begin
      source_fields = q_fields;
    end else if (r_hit3) begin
      source_fields = l_entry[63:16];
    end else if (r_forward_valid) begin
      source_fields = r_forward[63:16];
    end else begin
      source_fields = r_memory[63:16];
    end

    if (r_write) begin
      static_tokens = write_entry[15:0];
    end else if (r_hit3) begin
      static_tokens = l_entry[15:0];
    end else if (r_forward_valid) begin
      static_tokens = r_forward[15:0];
    end else begin
      static_tokens = r_memory[15:0];
    end

    out_fields = source_fields;
    if (r_request) begin
      out_fields[LAST_LSB+11:LAST_LSB] = r_ts;
    end
    product_rate = r_request ? source_fields[RATE_LSB+11:RATE_LSB] : 12'd0;
  end

  copp_agg_adder #(.WIDTH(12)) u_elapsed (
    .a        (r_ts),
    .b        (~source_fields[LAST_LSB+11:LAST_LSB]),
    .carry_in (1'b1),
    .sum      (elapsed)
  );

  copp_agg_multiply u_multiply (
    .multiplicand (product_rate),
    .multiplier   (elapsed),
    .sum_row      (sum_row),
    .carry_row    (carry_row)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      p_writer <= 1'b0;
      p_request <= 1'b0;
    end else begin
      p_writer <= r_writer;
      p_request <= r_request;
    end
  end

  always_ff @(posedge clk) begin
    p_address <= r_address;
    p_hit1 <= r_hit1 & ~r_write;
    p_hit2 <= r_hit2 & ~r_write;
    p_idle <= r_request & r_idle & ~(r_hit1 | r_hit2 | r_hit3 | r_forward_valid);
    p_fields <= out_fields;
    p_tokens <= static_tokens;
    p_sum_row <= sum_row;
    p_carry_row <= carry_row;
  end

  // Second refill stage: add, cap, one candidate per verdict of the loop
  assign q_level = previous_spend ? q_spent : q_kept;

  always_comb begin
    if (p_hit1) begin
      base_tokens = q_level;
    end else if (p_hit2) begin
      base_tokens = l_entry[15:0];
    end else begin
      base_tokens = p_tokens;
    end
    burst = p_fields[BURST_LSB+15:BURST_LSB];

    sum1 = {10'd0, base_tokens} ^ {2'd0, p_sum_row} ^ {2'd0, p_carry_row};
    carry1 = (({10'd0, base_tokens} & {2'd0, p_sum_row})
            | ({10'd0, base_tokens} & {2'd0, p_carry_row})
            | ({2'd0, p_sum_row} & {2'd0, p_carry_row})) << 1;
    sum2 = sum1 ^ carry1 ^ ~{10'd0, burst};
    carry2 = ((sum1 & carry1) | (sum1 & ~{10'd0, burst}) | (carry1 & ~{10'd0, burst})) << 1;

    // Subtracting 256 only touches bits 8 and up, folded in as a third row
    row_a = sum1 ^ carry1 ^ 26'h3FFFF00;
    row_b = ((sum1 & carry1) | (sum1 & 26'h3FFFF00) | (carry1 & 26'h3FFFF00)) << 1;
    row_c = sum2 ^ carry2 ^ 26'h3FFFF00;
    row_d = ((sum2 & carry2) | (sum2 & 26'h3FFFF00) | (carry2 & 26'h3FFFF00)) << 1;
  end

  copp_agg_adder #(.WIDTH(26)) u_kept_sum (
    .a        (sum1),
    .b        (carry1),
    .carry_in (1'b0),
    .sum      (kept_sum)
  );

  copp_agg_adder #(.WIDTH(26)) u_kept_over (
    .a        (sum2),
    .b        (carry2),
    .carry_in (1'b0),
    .sum      (kept_over)
  );

  copp_agg_adder #(.WIDTH(26)) u_spent_sum (
    .a        (row_a),
    .b        (row_b),
    .carry_in (1'b0),
    .sum      (spent_sum)
  );

  copp_agg_adder #(.WIDTH(26)) u_spent_over (
    .a        (row_c),
    .b        (row_d),
    .carry_in (1'b0),
    .sum      (spent_over)
  );

  // The over rows hold sum - burst - 1, so a clear sign bit means sum > burst
  always_comb begin
    cap_kept = p_request & (p_idle | ~kept_over[25]);
    cap_spent = p_request & ~spent_over[25];
    cand_kept = cap_kept ? burst : kept_sum[15:0];
    if (p_hit1) begin
      cand_spent = cap_spent ? burst : spent_sum[15:0];
    end else begin
      cand_spent = cand_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      q_writer <= 1'b0;
    end else begin
      q_writer <= p_writer;
    end
  end

  always_ff @(posedge clk) begin
    q_address <= p_address;
    q_fields <= p_fields;
    q_kept <= cand_kept;
    q_spent <= cand_spent;
  end

  // Loop
  assign conform = q_level[15:8] != 8'd0;

  always_comb begin
    new_tokens = q_level;
    if (spend) begin
      new_tokens[15:8] = q_level[15:8] - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l_writer <= 1'b0;
      h_writer <= 1'b0;
    end else begin
      l_writer <= q_writer;
      h_writer <= l_writer;
    end
  end

  always_ff @(posedge clk) begin
    l_address <= q_address;
    l_entry <= {q_fields, new_tokens};
    h_address <= l_address;
    h_entry <= l_entry;
  end

  assign result_entry = l_entry;

endmodule
