// Slice register unit and table clear.
// One access is held at a time. Table entries go to the lookup or the meter
// pipeline and are acknowledged when those report done; everything else is
// answered in the cycle after the access starts. After reset every table
// entry is cleared first, and accesses wait until that is finished.
module copp_slice_config #(
  parameter int RULES = 16
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 cfg_valid,
  input  logic                 cfg_write,
  input  logic [12:0]          cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,

  output logic                 clear_active,
  output logic [7:0]           clear_index,
  output logic                 clear_done,

  output logic                 hash_request,
  output logic                 hash_way,
  output logic [7:0]           hash_index,
  output logic                 hash_write,
  output logic [63:0]          hash_write_data,
  input  logic                 hash_grant,
  input  logic                 hash_done,
  input  logic [63:0]          hash_read_data,

  output logic                 meter_request,
  output logic                 meter_table,
  output logic [6:0]           meter_class,
  output logic                 meter_write,
  output logic [63:0]          meter_write_data,
  input  logic                 meter_grant,
  input  logic                 meter_done,
  input  logic [63:0]          meter_read_data,

  output logic [RULES*4-1:0]   rule_write_enable,
  output logic [31:0]          rule_write_data,
  output logic [4:0]           rule_read_rule,
  output logic [1:0]           rule_read_word,
  input  logic [31:0]          rule_read_data,

  output logic [6:0]           default_class,
  output logic [6:0]           malformed_class,

  input  logic                 header_end,
  input  logic                 header_malformed
);

  // Port registers
  logic        valid_q;
  logic        write_q;
  logic [12:0] address_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cfg_valid;
    end
    write_q <= cfg_write;
    address_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // Access register
  logic        access_clk;
  logic        access_write;
  logic [12:0] access_address;
  logic [31:0] access_wdata;

  copp_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= write_q;
    access_address <= address_q;
    access_wdata <= wdata_q;
  end

  // Decode
  logic       high_word;
  logic       is_way;
  logic       is_meter_block;
  logic       is_rule;
  logic       is_register;
  logic       table_access;
  logic [6:0] register_offset;

  assign high_word = access_address[0];
  assign is_way = access_address[12:10] == 3'd0;
  assign is_meter_block = access_address[12:9] == 4'd2;
  assign is_rule = access_address[12:7] == 6'b0011_00;
  assign is_register = access_address[12:7] == 6'b0011_10;
  assign register_offset = access_address[6:0];
  assign table_access = (is_way | is_meter_block) & (access_write == high_word);

  // Table clear
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b1;
      clear_index <= 8'd0;
      clear_done <= 1'b0;
    end else if (clear_active) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'hFF) begin
        clear_active <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // Access sequencing
  logic busy_q;
  logic started_q;
  logic start;
  logic finish_local;
  logic finish_table;

  assign start = busy_q & ~started_q & clear_done;
  assign finish_local = start & ~table_access;
  assign finish_table = hash_done | meter_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      started_q <= 1'b0;
      hash_request <= 1'b0;
      meter_request <= 1'b0;
    end else begin
      if (valid_q) begin
        busy_q <= 1'b1;
        started_q <= 1'b0;
      end else if (finish_local || finish_table) begin
        busy_q <= 1'b0;
      end
      if (start) begin
        started_q <= 1'b1;
      end
      hash_request <= (hash_request & ~hash_grant) | (start & table_access & is_way);
      meter_request <= (meter_request & ~meter_grant) | (start & table_access & is_meter_block);
    end
  end

  // Holding registers
  logic [31:0] read_hold;
  logic [31:0] write_hold;
  logic        read_hold_clk;
  logic        write_hold_clk;
  logic        read_hold_enable;
  logic        write_hold_enable;
  logic [63:0] table_read_data;

  assign table_read_data = hash_done ? hash_read_data : meter_read_data;
  assign read_hold_enable = finish_table & ~access_write;
  assign write_hold_enable = start & (is_way | is_meter_block) & access_write & ~high_word;

  copp_clock_gate u_read_hold_gate (
    .clk         (clk),
    .enable      (read_hold_enable),
    .test_enable (scan_en),
    .gated_clk   (read_hold_clk)
  );

  copp_clock_gate u_write_hold_gate (
    .clk         (clk),
    .enable      (write_hold_enable),
    .test_enable (scan_en),
    .gated_clk   (write_hold_clk)
  );

  always_ff @(posedge read_hold_clk) begin
    read_hold <= table_read_data[63:32];
  end

  always_ff @(posedge write_hold_clk) begin
    write_hold <= access_wdata;
  end

  assign hash_way = access_address[9];
  assign hash_index = access_address[8:1];
  assign hash_write = access_write;
  assign hash_write_data = {access_wdata, write_hold};
  assign meter_table = access_address[8];
  assign meter_class = access_address[7:1];
  assign meter_write = access_write;
  assign meter_write_data = {access_wdata, write_hold};

  // Rules
  assign rule_read_rule = access_address[6:2];
  assign rule_read_word = access_address[1:0];
  assign rule_write_data = access_wdata;

  always_comb begin
    rule_write_enable = '0;
    for (int rule = 0; rule < RULES; rule++) begin
      for (int word = 0; word < 4; word++) begin
        rule_write_enable[4*rule+word] = start & is_rule & access_write
                                       & (access_address[6:2] == rule[4:0])
                                       & (access_address[1:0] == word[1:0]);
      end
    end
  end

  // SLICE_CTRL
  logic control_clk;
  logic control_enable;

  assign control_enable = reset | (start & is_register & access_write & (register_offset == 7'd0));

  copp_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      default_class <= 7'd0;
      malformed_class <= 7'd127;
    end else begin
      default_class <= access_wdata[6:0];
      malformed_class <= access_wdata[14:8];
    end
  end

  // HEADERS and MALFORMED
  logic [31:0] headers_q;
  logic [31:0] malformed_q;

  // Prefix form of +1, to keep synthesis from building a ripple carry
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [31:0] result;
    logic [31:0] below;
    for (int position = 0; position < 32; position++) begin
      below = (32'd1 << position) - 32'd1;
      result[position] = value[position] ^ ((value & below) == below);
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      headers_q <= 32'd0;
      malformed_q <= 32'd0;
    end else begin
      if (header_end) begin
        headers_q <= increment(headers_q);
      end
      if (header_malformed) begin
        malformed_q <= increment(malformed_q);
      end
    end
  end

  // Read data and acknowledge
  logic [31:0] local_data;
  logic [4:0]  rule_count;

  assign rule_count = 5'(RULES);

  always_comb begin
    local_data = 32'd0;
    if (!access_write) begin
      if ((is_way || is_meter_block) && high_word) begin
        local_data = read_hold;
      end else if (is_rule && access_address[6:2] < rule_count) begin
        local_data = rule_read_data;
      end else if (is_register) begin
        case (register_offset)
          7'd0: local_data = {17'd0, malformed_class, 1'b0, default_class};
          7'd1: local_data = {19'd0, rule_count, 7'd0, clear_done};
          7'd2: local_data = headers_q;
          7'd3: local_data = malformed_q;
          default: local_data = 32'd0;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= finish_local | finish_table;
    end
    if (finish_table) begin
      cfg_rdata <= access_write ? 32'd0 : table_read_data[31:0];
    end else if (finish_local) begin
      cfg_rdata <= local_data;
    end
  end

endmodule
