// Drop counters per class: memory, forwarding and the increment in the loop stage.
// Every operation reads the memory at its issue edge and picks up the results
// of the five operations ahead of it stage by stage as they reach write-back.
// The count is incremented in the loop stage, once the verdict is known.
module copp_agg_drop_counter (
  input  logic        clk,
  input  logic        reset,

  input  logic        clear_enable,
  input  logic [6:0]  clear_address,

  input  logic        read_enable,
  input  logic [6:0]  read_address,

  input  logic        op_valid,
  input  logic        op_request,
  input  logic        op_write,
  input  logic [6:0]  op_address,
  input  logic [63:0] write_entry,

  input  logic        bucket_drop,
  input  logic        queue_full,

  output logic [63:0] result_entry
);

  logic [63:0] memory_data;
  logic        memory_write;
  logic [6:0]  memory_write_address;
  logic [63:0] memory_write_data;

  logic        r_request;
  logic        r_write;
  logic [6:0]  r_address;
  logic        r_forward_valid;
  logic [63:0] r_forward;
  logic [63:0] r_memory;

  logic        p_request;
  logic        p_write;
  logic [6:0]  p_address;
  logic [63:0] p_base;

  logic        q_request;
  logic        q_write;
  logic [6:0]  q_address;
  logic        q_match;
  logic [63:0] q_base;

  logic        l_writer;
  logic [6:0]  l_address;
  logic [63:0] l_entry;

  logic        h_writer;
  logic [6:0]  h_address;
  logic [63:0] h_entry;

  logic        hit_l;
  logic        hit_h;
  logic [63:0] base;
  logic [31:0] bucket_count;
  logic [31:0] full_count;
  logic        writer;
  logic [63:0] next_entry;

  copp_rf_128x64 u_memory (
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

  // Fourth and fifth operation ahead
  assign hit_l = l_writer & (l_address == op_address);
  assign hit_h = h_writer & (h_address == op_address);

  always_ff @(posedge clk) begin
    r_memory <= memory_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r_request <= 1'b0;
      r_write <= 1'b0;
      p_request <= 1'b0;
      p_write <= 1'b0;
      q_request <= 1'b0;
      q_write <= 1'b0;
    end else begin
      r_request <= op_valid & op_request;
      r_write <= op_valid & op_write;
      p_request <= r_request;
      p_write <= r_write;
      q_request <= p_request;
      q_write <= p_write;
    end
  end

  // Third, second and first operation ahead, one per stage
  always_ff @(posedge clk) begin
    r_address <= op_address;
    r_forward_valid <= hit_l | hit_h;
    r_forward <= hit_l ? l_entry : h_entry;

    p_address <= r_address;
    if (l_writer && l_address == r_address) begin
      p_base <= l_entry;
    end else if (r_forward_valid) begin
      p_base <= r_forward;
    end else begin
      p_base <= r_memory;
    end

    q_address <= p_address;
    q_match <= q_address == p_address;
    if (l_writer && l_address == p_address) begin
      q_base <= l_entry;
    end else begin
      q_base <= p_base;
    end
  end

  // Loop stage increment
  always_comb begin
    base = (l_writer & q_match) ? l_entry : q_base;
    bucket_count = base[31:0];
    full_count = base[63:32];
    if (bucket_drop) begin
      bucket_count = base[31:0] + 32'd1;
    end
    if (queue_full) begin
      full_count = base[63:32] + 32'd1;
    end
    if (q_write) begin
      next_entry = write_entry;
    end else begin
      next_entry = {full_count, bucket_count};
    end
    writer = q_write | (q_request & (bucket_drop | queue_full));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l_writer <= 1'b0;
      h_writer <= 1'b0;
    end else begin
      l_writer <= writer;
      h_writer <= l_writer;
    end
  end

  always_ff @(posedge clk) begin
    l_address <= q_address;
    l_entry <= next_entry;
    h_address <= l_address;
    h_entry <= l_entry;
  end

  assign result_entry = l_entry;

endmodule
