// Meter and counter read-modify-write pipeline.
// Headers and register accesses both enter here and read the meter and
// counter files at the same edge, refill and spend over three stages and
// write back from the result register. Every operation picks its entries
// from the newest operation still in flight on the same class, so it never
// sees a stale entry or the unknown data of a read that meets a write.
module copp_slice_meter (
  input  logic        clk,
  input  logic        reset,
  input  logic [11:0] ts,

  input  logic        issue_valid,
  input  logic [6:0]  issue_class,
  input  logic [42:0] issue_info,

  input  logic        clear_active,
  input  logic [6:0]  clear_index,

  input  logic        meter_request,
  input  logic        meter_table,
  input  logic [6:0]  meter_class,
  input  logic        meter_write,
  input  logic [63:0] meter_write_data,
  output logic        meter_grant,
  output logic        meter_done,
  output logic [63:0] meter_read_data,

  output logic        verdict_valid,
  output logic        verdict_conform,
  output logic [49:0] verdict_data
);

  // Operation state per stage, stage 1 at the read edge
  typedef struct packed {
    logic       valid;
    logic       header;
    logic       config_read;
    logic       config_write;
    logic       counter_table;
    logic       writes_meter;
    logic       writes_counter;
    logic [6:0] class_id;
  } operation_t;

  operation_t [7:1] operation;
  operation_t issued;

  // Timestamp, delayed one edge so the half-wrap can be applied to the ages
  // at the same edge as the operations see the new value.
  logic [11:0] ts_q;
  logic [11:0] ts_used_q;
  logic        half_wrap;

  always_ff @(posedge clk) begin
    ts_q <= ts;
    ts_used_q <= ts_q;
  end

  assign half_wrap = ts_q[11] ^ ts_used_q[11];

  // Issue
  assign meter_grant = meter_request & ~clear_active & ~issue_valid
                     & ~operation[1].header & ~operation[2].header;

  always_comb begin
    issued = '0;
    if (issue_valid) begin
      issued.valid = 1'b1;
      issued.header = 1'b1;
      issued.writes_meter = 1'b1;
      issued.writes_counter = 1'b1;
      issued.class_id = issue_class;
    end else if (meter_grant) begin
      issued.valid = 1'b1;
      issued.config_read = ~meter_write;
      issued.config_write = meter_write;
      issued.counter_table = meter_table;
      issued.writes_meter = meter_write & ~meter_table;
      issued.writes_counter = meter_write & meter_table;
      issued.class_id = meter_class;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= 7; stage++) begin
        operation[stage] <= '0;
      end
    end else begin
      operation[1] <= issued;
      for (int stage = 2; stage <= 7; stage++) begin
        operation[stage] <= operation[stage-1];
      end
    end
  end

  logic [42:0] info [1:5];

  always_ff @(posedge clk) begin
    info[1] <= issue_info;
    for (int stage = 2; stage <= 5; stage++) begin
      info[stage] <= info[stage-1];
    end
  end

  // Memories
  logic [63:0] meter_read_raw;
  logic [63:0] counter_read_raw;
  logic [63:0] meter_read_q;
  logic [63:0] counter_read_q;
  logic        read_enable;
  logic [6:0]  read_address;
  logic        meter_write_enable;
  logic        counter_write_enable;
  logic [6:0]  write_address;
  logic [63:0] meter_write_entry;
  logic [63:0] counter_write_entry;
  logic [63:0] meter_result [5:7];
  logic [63:0] counter_result [5:7];

  assign read_enable = issued.valid;
  assign read_address = issued.class_id;
  assign meter_write_enable = clear_active | operation[5].writes_meter;
  assign counter_write_enable = clear_active | operation[5].writes_counter;
  assign write_address = clear_active ? clear_index : operation[5].class_id;
  assign meter_write_entry = clear_active ? 64'd0 : meter_result[5];
  assign counter_write_entry = clear_active ? 64'd0 : counter_result[5];

  copp_rf_128x64 u_meter_file (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (meter_read_raw),
    .write_enable  (meter_write_enable),
    .write_address (write_address),
    .write_data    (meter_write_entry)
  );

  copp_rf_128x64 u_counter_file (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (counter_read_raw),
    .write_enable  (counter_write_enable),
    .write_address (write_address),
    .write_data    (counter_write_entry)
  );

  always_ff @(posedge clk) begin
    meter_read_q <= meter_read_raw;
    counter_read_q <= counter_read_raw;
  end

  // Forwarding selects
  // Worked out one cycle ahead against the stages that the older operations
  // will be in next cycle. Operations one or two ahead can only be register
  // writes, whose entry is still held by the configuration unit.
  logic [3:1] meter_match;
  logic [3:1] counter_match;
  logic [3:1] meter_select_q;
  logic [3:1] counter_select_q;
  logic       meter_from_config;
  logic       counter_from_config;
  logic       meter_config_q;
  logic       counter_config_q;

  always_comb begin
    meter_from_config = 1'b0;
    counter_from_config = 1'b0;
    for (int stage = 2; stage <= 3; stage++) begin
      if (operation[stage].valid && operation[stage].config_write
          && operation[stage].class_id == operation[1].class_id) begin
        meter_from_config = meter_from_config | operation[stage].writes_meter;
        counter_from_config = counter_from_config | operation[stage].writes_counter;
      end
    end
    for (int stage = 4; stage <= 6; stage++) begin
      meter_match[stage-3] = operation[stage].valid && operation[stage].writes_meter
                           && operation[stage].class_id == operation[1].class_id;
      counter_match[stage-3] = operation[stage].valid && operation[stage].writes_counter
                             && operation[stage].class_id == operation[1].class_id;
    end
  end

  always_ff @(posedge clk) begin
    meter_config_q <= meter_from_config;
    counter_config_q <= counter_from_config;
    meter_select_q[1] <= meter_match[1];
    meter_select_q[2] <= meter_match[2] & ~meter_match[1];
    meter_select_q[3] <= meter_match[3] & ~meter_match[2] & ~meter_match[1];
    counter_select_q[1] <= counter_match[1];
    counter_select_q[2] <= counter_match[2] & ~counter_match[1];
    counter_select_q[3] <= counter_match[3] & ~counter_match[2] & ~counter_match[1];
  end

  // Stage R1: newest entry and elapsed time
  logic [63:0] meter_entry;
  logic [63:0] counter_entry;

  always_comb begin
    if (meter_config_q) begin
      meter_entry = meter_write_data;
    end else if (meter_select_q[1]) begin
      meter_entry = meter_result[5];
    end else if (meter_select_q[2]) begin
      meter_entry = meter_result[6];
    end else if (meter_select_q[3]) begin
      meter_entry = meter_result[7];
    end else begin
      meter_entry = meter_read_q;
    end

    if (counter_config_q) begin
      counter_entry = meter_write_data;
    end else if (counter_select_q[1]) begin
      counter_entry = counter_result[5];
    end else if (counter_select_q[2]) begin
      counter_entry = counter_result[6];
    end else if (counter_select_q[3]) begin
      counter_entry = counter_result[7];
    end else begin
      counter_entry = counter_read_q;
    end
  end

  // Ages, 2 means idle for at least half a wrap
  logic [1:0] age [128];
  logic       clears_age;

  assign clears_age = operation[2].valid & operation[2].writes_meter;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 128; entry++) begin
      if (reset) begin
        age[entry] <= 2'd2;
      end else if (clears_age && operation[2].class_id == entry[6:0]) begin
        age[entry] <= {1'b0, half_wrap};
      end else if (half_wrap && age[entry] != 2'd2) begin
        age[entry] <= age[entry] + 2'd1;
      end
    end
  end

  logic [63:0] meter_stage3_q;
  logic [63:0] counter_stage3_q;
  logic [11:0] elapsed_q;
  logic [11:0] ts_stage3_q;
  logic        idle_stage3_q;

  always_ff @(posedge clk) begin
    meter_stage3_q <= meter_entry;
    counter_stage3_q <= counter_entry;
    elapsed_q <= ts_used_q - meter_entry[27:16];
    ts_stage3_q <= ts_used_q;
    idle_stage3_q <= age[operation[2].class_id] == 2'd2;
  end

  assign meter_done = (operation[3].valid & operation[3].config_read)
                    | (operation[5].valid & operation[5].config_write);
  assign meter_read_data = operation[3].counter_table ? counter_stage3_q : meter_stage3_q;

  // Stage R2: tokens + elapsed * rate in carry-save form
  logic [11:0] rate;
  logic [24:0] rows0 [13];
  logic [24:0] rows1 [9];
  logic [24:0] rows2 [6];
  logic [24:0] rows3 [4];
  logic [24:0] rows4 [3];
  logic [24:0] rows5 [2];

  function automatic logic [24:0] carry_of(input logic [23:0] a, input logic [23:0] b,
                                           input logic [23:0] c);
    return {(a & b) | (a & c) | (b & c), 1'b0};
  endfunction

  assign rate = meter_stage3_q[39:28];

  // Written as a parity with a prefix AND per bit, so that synthesis builds a
  // tree instead of a 32-bit ripple carry.
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [31:0] result;
    logic [31:0] below;
    for (int position = 0; position < 32; position++) begin
      below = (32'd1 << position) - 32'd1;
      result[position] = value[position] ^ ((value & below) == below);
    end
    return result;
  endfunction

  always_comb begin
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      rows0[bit_index] = rate[bit_index] ? ({13'd0, elapsed_q} << bit_index) : 25'd0;
    end
    rows0[12] = {9'd0, meter_stage3_q[15:0]};

    for (int group = 0; group < 4; group++) begin
      rows1[2*group] = rows0[3*group] ^ rows0[3*group+1] ^ rows0[3*group+2];
      rows1[2*group+1] = carry_of(rows0[3*group][23:0], rows0[3*group+1][23:0], rows0[3*group+2][23:0]);
    end
    rows1[8] = rows0[12];

    for (int group = 0; group < 3; group++) begin
      rows2[2*group] = rows1[3*group] ^ rows1[3*group+1] ^ rows1[3*group+2];
      rows2[2*group+1] = carry_of(rows1[3*group][23:0], rows1[3*group+1][23:0], rows1[3*group+2][23:0]);
    end

    for (int group = 0; group < 2; group++) begin
      rows3[2*group] = rows2[3*group] ^ rows2[3*group+1] ^ rows2[3*group+2];
      rows3[2*group+1] = carry_of(rows2[3*group][23:0], rows2[3*group+1][23:0], rows2[3*group+2][23:0]);
    end

    rows4[0] = rows3[0] ^ rows3[1] ^ rows3[2];
    rows4[1] = carry_of(rows3[0][23:0], rows3[1][23:0], rows3[2][23:0]);
    rows4[2] = rows3[3];

    rows5[0] = rows4[0] ^ rows4[1] ^ rows4[2];
    rows5[1] = carry_of(rows4[0][23:0], rows4[1][23:0], rows4[2][23:0]);
  end

  logic [24:0] partial_sum_q;
  logic [24:0] partial_carry_q;
  logic [15:0] burst_q;
  logic [15:0] burst_spent_q;
  logic        burst_conform_q;
  logic [23:0] meter_kept_q;
  logic [11:0] ts_stage4_q;
  logic        idle_stage4_q;
  logic [31:0] conformed_q;
  logic [31:0] dropped_q;
  logic [31:0] conformed_next_q;
  logic [31:0] dropped_next_q;

  always_ff @(posedge clk) begin
    partial_sum_q <= rows5[0];
    partial_carry_q <= rows5[1];
    burst_q <= meter_stage3_q[55:40];
    burst_spent_q <= {meter_stage3_q[55:48] - 8'd1, meter_stage3_q[47:40]};
    burst_conform_q <= meter_stage3_q[55:48] != 8'd0;
    meter_kept_q <= meter_stage3_q[63:40];
    ts_stage4_q <= ts_stage3_q;
    idle_stage4_q <= idle_stage3_q;
    conformed_q <= counter_stage3_q[31:0];
    dropped_q <= counter_stage3_q[63:32];
    conformed_next_q <= increment(counter_stage3_q[31:0]);
    dropped_next_q <= increment(counter_stage3_q[63:32]);
  end

  logic [11:0] rate_stage4_q;

  always_ff @(posedge clk) begin
    rate_stage4_q <= rate;
  end

  // Stage R3: cap at the burst, spend, count
  logic [24:0] refill_sum;
  logic        capped;
  logic        sum_conform;
  logic        conform;
  logic [15:0] tokens_next;

  assign refill_sum = partial_sum_q + partial_carry_q;
  assign capped = idle_stage4_q | (refill_sum > {9'd0, burst_q});
  assign sum_conform = refill_sum[15:8] != 8'd0;

  always_comb begin
    if (capped) begin
      conform = burst_conform_q;
      tokens_next = burst_conform_q ? burst_spent_q : burst_q;
    end else begin
      conform = sum_conform;
      tokens_next = sum_conform ? {refill_sum[15:8] - 8'd1, refill_sum[7:0]} : refill_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (operation[4].config_write) begin
      meter_result[5] <= meter_write_data;
      counter_result[5] <= meter_write_data;
    end else begin
      meter_result[5] <= {meter_kept_q, rate_stage4_q, ts_stage4_q, tokens_next};
      counter_result[5] <= conform ? {dropped_q, conformed_next_q} : {dropped_next_q, conformed_q};
    end
    verdict_conform <= conform;
    meter_result[6] <= meter_result[5];
    meter_result[7] <= meter_result[6];
    counter_result[6] <= counter_result[5];
    counter_result[7] <= counter_result[6];
  end

  assign verdict_valid = operation[5].valid & operation[5].header;
  assign verdict_data = {info[5][42:11], operation[5].class_id, info[5][10:0]};

endmodule
