// Masked rules in flops, match on one edge and priority on the next
module copp_slice_rules #(
  parameter int RULES = 16
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic [39:0]          key,

  input  logic [RULES*4-1:0]   write_enable,
  input  logic [31:0]          write_data,
  input  logic [4:0]           read_rule,
  input  logic [1:0]           read_word,
  output logic [31:0]          read_data,

  output logic                 rule_hit,
  output logic [6:0]           rule_class
);

  logic [31:0] value_low [RULES];
  logic [7:0]  value_high [RULES];
  logic [31:0] mask_low [RULES];
  logic [7:0]  mask_high [RULES];
  logic        valid [RULES];
  logic [6:0]  class_of [RULES];

  // Rule storage, one clock gate per word
  for (genvar rule = 0; rule < RULES; rule++) begin : g_rule
    logic [3:0] word_clk;
    logic [3:0] word_enable;

    assign word_enable[2:0] = write_enable[4*rule+2 -: 3];
    assign word_enable[3] = write_enable[4*rule+3] | reset;

    for (genvar word = 0; word < 4; word++) begin : g_gate
      copp_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_enable[word]),
        .test_enable (scan_en),
        .gated_clk   (word_clk[word])
      );
    end

    logic [31:0] value_low_q;
    logic [7:0]  value_high_q;
    logic [31:0] mask_low_q;
    logic [7:0]  mask_high_q;
    logic        valid_q;
    logic [6:0]  class_q;

    always_ff @(posedge word_clk[0]) begin
      value_low_q <= write_data;
    end

    always_ff @(posedge word_clk[1]) begin
      mask_high_q <= write_data[15:8];
      value_high_q <= write_data[7:0];
    end

    always_ff @(posedge word_clk[2]) begin
      mask_low_q <= write_data;
    end

    always_ff @(posedge word_clk[3]) begin
      if (reset) begin
        valid_q <= 1'b0;
        class_q <= 7'd0;
      end else begin
        valid_q <= write_data[31];
        class_q <= write_data[6:0];
      end
    end

    assign value_low[rule] = value_low_q;
    assign value_high[rule] = value_high_q;
    assign mask_low[rule] = mask_low_q;
    assign mask_high[rule] = mask_high_q;
    assign valid[rule] = valid_q;
    assign class_of[rule] = class_q;
  end

  // Register read
  always_comb begin
    read_data = 32'd0;
    for (int rule = 0; rule < RULES; rule++) begin
      if (read_rule == rule[4:0]) begin
        case (read_word)
          2'd0: read_data = value_low[rule];
          2'd1: read_data = {16'd0, mask_high[rule], value_high[rule]};
          2'd2: read_data = mask_low[rule];
          default: read_data = {valid[rule], 24'd0, class_of[rule]};
        endcase
      end
    end
  end

  // Match
  logic [RULES-1:0] hit_q;

  always_ff @(posedge clk) begin
    for (int rule = 0; rule < RULES; rule++) begin
      hit_q[rule] <= valid[rule] && ((key ^ {value_high[rule], value_low[rule]})
                                    & {mask_high[rule], mask_low[rule]}) == 40'd0;
    end
  end

  // Lowest index wins
  logic       any_hit;
  logic [6:0] winner_class;

  always_comb begin
    any_hit = 1'b0;
    winner_class = 7'd0;
    for (int rule = RULES - 1; rule >= 0; rule--) begin
      if (hit_q[rule]) begin
        any_hit = 1'b1;
        winner_class = class_of[rule];
      end
    end
  end

  always_ff @(posedge clk) begin
    rule_hit <= any_hit;
    rule_class <= winner_class;
  end

endmodule
