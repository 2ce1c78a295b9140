// Hash lookup in both ways and class selection.
// Both CRC-8 indices address their way at the edge after the key register,
// the read data is registered straight from the macros, and the compare and
// class select on the next cycle drive the meter's read address. Register
// accesses and the table clear take the ways in cycles without a key.
module copp_slice_lookup #(
  parameter int RULES = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        key_valid,
  input  logic [39:0] key,
  input  logic        key_malformed,
  input  logic [31:0] key_meta,

  input  logic [6:0]  default_class,
  input  logic [6:0]  malformed_class,

  input  logic                 clear_active,
  input  logic [7:0]           clear_index,

  input  logic                 hash_request,
  input  logic                 hash_way,
  input  logic [7:0]           hash_index,
  input  logic                 hash_write,
  input  logic [63:0]          hash_write_data,
  output logic                 hash_grant,
  output logic                 hash_done,
  output logic [63:0]          hash_read_data,

  input  logic [RULES*4-1:0]   rule_write_enable,
  input  logic [31:0]          rule_write_data,
  input  logic [4:0]           rule_read_rule,
  input  logic [1:0]           rule_read_word,
  output logic [31:0]          rule_read_data,

  output logic        issue_valid,
  output logic [6:0]  issue_class,
  output logic [42:0] issue_info
);

  function automatic logic [7:0] crc8(input logic [39:0] value, input logic [7:0] poly);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'd0;
    for (int position = 39; position >= 0; position--) begin
      feedback = crc[7] ^ value[position];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ poly;
      end
    end
    return crc;
  endfunction

  // The CRC is linear, so each index bit is the parity of a fixed set of key
  // bits. Spelling it that way gives balanced XOR trees instead of the
  // 40-step chain that the bit loop synthesizes to.
  function automatic logic [319:0] crc8_masks(input logic [7:0] poly);
    logic [319:0] masks;
    logic [7:0]   column;
    masks = '0;
    for (int position = 0; position < 40; position++) begin
      column = crc8(40'd1 << position, poly);
      for (int index_bit = 0; index_bit < 8; index_bit++) begin
        masks[40 * index_bit + position] = column[index_bit];
      end
    end
    return masks;
  endfunction

  localparam logic [319:0] MASKS_WAY0 = crc8_masks(8'h07);
  localparam logic [319:0] MASKS_WAY1 = crc8_masks(8'h1D);

  // Way access
  logic        way_enable [2];
  logic        way_write [2];
  logic [7:0]  way_address [2];
  logic [63:0] way_write_data [2];
  logic [63:0] way_read_data [2];
  logic [63:0] way_q [2];
  logic [7:0]  key_index [2];

  for (genvar index_bit = 0; index_bit < 8; index_bit++) begin : g_index
    assign key_index[0][index_bit] = ^(key & MASKS_WAY0[40 * index_bit +: 40]);
    assign key_index[1][index_bit] = ^(key & MASKS_WAY1[40 * index_bit +: 40]);
  end
  assign hash_grant = hash_request & ~key_valid & ~clear_active;

  for (genvar way = 0; way < 2; way++) begin : g_way
    always_comb begin
      way_enable[way] = 1'b0;
      way_write[way] = 1'b0;
      way_address[way] = key_index[way];
      way_write_data[way] = 64'd0;
      if (clear_active) begin
        way_enable[way] = 1'b1;
        way_write[way] = 1'b1;
        way_address[way] = clear_index;
      end else if (key_valid) begin
        way_enable[way] = 1'b1;
      end else if (hash_grant && hash_way == way) begin
        way_enable[way] = 1'b1;
        way_write[way] = hash_write;
        way_address[way] = hash_index;
        way_write_data[way] = hash_write_data;
      end
    end

    copp_sram_256x64 u_way (
      .clk        (clk),
      .enable     (way_enable[way]),
      .write      (way_write[way]),
      .address    (way_address[way]),
      .write_data (way_write_data[way]),
      .read_data  (way_read_data[way])
    );

    always_ff @(posedge clk) begin
      way_q[way] <= way_read_data[way];
    end
  end

  // Register access return
  logic hash_stage_q;
  logic hash_way_q;
  logic hash_way_stage_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      hash_stage_q <= 1'b0;
      hash_done <= 1'b0;
    end else begin
      hash_stage_q <= hash_grant;
      hash_done <= hash_stage_q;
    end
    hash_way_q <= hash_way;
    hash_way_stage_q <= hash_way_q;
  end

  assign hash_read_data = hash_way_stage_q ? way_q[1] : way_q[0];

  // Masked rules
  logic       rule_hit;
  logic [6:0] rule_class;

  copp_slice_rules #(
    .RULES (RULES)
  ) u_rules (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .key          (key),
    .write_enable (rule_write_enable),
    .write_data   (rule_write_data),
    .read_rule    (rule_read_rule),
    .read_word    (rule_read_word),
    .read_data    (rule_read_data),
    .rule_hit     (rule_hit),
    .rule_class   (rule_class)
  );

  // Key pipeline
  logic        valid_stage1_q;
  logic        valid_stage2_q;
  logic [39:0] key_stage1_q;
  logic [39:0] key_stage2_q;
  logic        malformed_stage1_q;
  logic        malformed_stage2_q;
  logic [31:0] meta_stage1_q;
  logic [31:0] meta_stage2_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage1_q <= 1'b0;
      valid_stage2_q <= 1'b0;
    end else begin
      valid_stage1_q <= key_valid;
      valid_stage2_q <= valid_stage1_q;
    end
    key_stage1_q <= key;
    key_stage2_q <= key_stage1_q;
    malformed_stage1_q <= key_malformed;
    malformed_stage2_q <= malformed_stage1_q;
    meta_stage1_q <= key_meta;
    meta_stage2_q <= meta_stage1_q;
  end

  // Compare and class
  logic       hit [2];
  logic [1:0] source;

  assign hit[0] = way_q[0][63] && way_q[0][39:0] == key_stage2_q;
  assign hit[1] = way_q[1][63] && way_q[1][39:0] == key_stage2_q;

  always_comb begin
    if (malformed_stage2_q) begin
      issue_class = malformed_class;
      source = 2'd3;
    end else if (hit[0]) begin
      issue_class = way_q[0][62:56];
      source = 2'd0;
    end else if (hit[1]) begin
      issue_class = way_q[1][62:56];
      source = 2'd1;
    end else if (rule_hit) begin
      issue_class = rule_class;
      source = 2'd2;
    end else begin
      issue_class = default_class;
      source = 2'd3;
    end
  end

  assign issue_valid = valid_stage2_q;
  assign issue_info = {meta_stage2_q, malformed_stage2_q, source,
                       malformed_stage2_q ? 8'd0 : key_stage2_q[39:32]};

endmodule
