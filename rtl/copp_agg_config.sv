// Register unit 4: address decode, holding registers and the access handshake.
// An access is held in gated registers until it completes. Class map writes,
// holding-register accesses and status reads complete at once. Bucket and drop
// counter accesses, and class map reads, wait for a free arbiter cycle and
// complete when the pipeline hands back their result.
module copp_agg_config (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [12:0] cfg_addr,
  input  logic [31:0] cfg_wdata,

  input  logic        clear_done,
  input  logic [6:0]  free_count,
  input  logic [31:0] verdicts,

  output logic        op_pending,
  output logic [1:0]  op_table,
  output logic        op_write,
  output logic [6:0]  op_address,
  output logic [63:0] write_entry,
  input  logic        op_issue,
  input  logic        op_done,
  input  logic [63:0] op_result,

  output logic        map_write_enable,
  output logic [6:0]  map_write_class,
  output logic [11:0] map_write_data,

  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  // Tables as seen by the pipeline
  localparam logic [1:0] TABLE_GROUP   = 2'd0;
  localparam logic [1:0] TABLE_QUEUE   = 2'd1;
  localparam logic [1:0] TABLE_COUNTER = 2'd2;
  localparam logic [1:0] TABLE_MAP     = 2'd3;

  logic        busy;
  logic        issued;
  logic        access_write;
  logic [12:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] write_hold;
  logic [31:0] read_hold;

  logic        capture_enable;
  logic        capture_clk;
  logic        write_hold_enable;
  logic        write_hold_clk;
  logic        read_hold_enable;
  logic        read_hold_clk;

  logic        is_map;
  logic        is_group;
  logic        is_queue;
  logic        is_counter;
  logic        is_table;
  logic        is_status;
  logic        is_verdicts;
  logic        low_word;
  logic        needs_pipeline;
  logic        active;
  logic        complete_now;
  logic [31:0] immediate_data;
  logic        finish;
  logic [31:0] finish_data;

  // Access capture
  assign capture_enable = reset | (cfg_valid & ~busy);

  copp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (reset) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  // Decode
  assign is_map = access_addr[12:7] == 6'b000000;
  assign is_group = access_addr[12:7] == 6'b000100;
  assign is_queue = access_addr[12:7] == 6'b000110;
  assign is_counter = access_addr[12:8] == 5'b00100;
  assign is_table = is_group | is_queue | is_counter;
  assign is_status = access_addr == 13'h0500;
  assign is_verdicts = access_addr == 13'h0501;
  assign low_word = ~access_addr[0];

  assign needs_pipeline = (is_table & (access_write ? ~low_word : low_word)) | (is_map & ~access_write);
  assign active = busy & clear_done & ~issued;
  assign complete_now = active & ~needs_pipeline;

  always_comb begin
    immediate_data = '0;
    if (is_table && !low_word && !access_write) begin
      immediate_data = read_hold;
    end else if (is_status && !access_write) begin
      immediate_data = {23'd0, clear_done, 1'b0, free_count};
    end else if (is_verdicts && !access_write) begin
      immediate_data = verdicts;
    end
  end

  // Pipeline operation
  assign op_pending = active & needs_pipeline;
  assign op_write = access_write;
  assign write_entry = {access_wdata, write_hold};

  always_comb begin
    if (is_map) begin
      op_table = TABLE_MAP;
      op_address = access_addr[6:0];
    end else if (is_group) begin
      op_table = TABLE_GROUP;
      op_address = {1'b0, access_addr[6:1]};
    end else if (is_queue) begin
      op_table = TABLE_QUEUE;
      op_address = {1'b0, access_addr[6:1]};
    end else begin
      op_table = TABLE_COUNTER;
      op_address = access_addr[7:1];
    end
  end

  // Class map write
  assign map_write_enable = complete_now & is_map & access_write;
  assign map_write_class = access_addr[6:0];
  assign map_write_data = {access_wdata[13:8], access_wdata[5:0]};

  // Holding registers
  assign write_hold_enable = reset | (complete_now & is_table & access_write & low_word);
  assign read_hold_enable = reset | (op_done & is_table & ~access_write);

  copp_clock_gate u_write_hold_gate (
    .clk         (clk),
    .enable      (write_hold_enable),
    .test_enable (scan_en),
    .gated_clk   (write_hold_clk)
  );

  copp_clock_gate u_read_hold_gate (
    .clk         (clk),
    .enable      (read_hold_enable),
    .test_enable (scan_en),
    .gated_clk   (read_hold_clk)
  );

  always_ff @(posedge write_hold_clk) begin
    if (reset) begin
      write_hold <= '0;
    end else begin
      write_hold <= access_wdata;
    end
  end

  always_ff @(posedge read_hold_clk) begin
    if (reset) begin
      read_hold <= '0;
    end else begin
      read_hold <= op_result[63:32];
    end
  end

  // Handshake
  assign finish = complete_now | op_done;

  always_comb begin
    if (op_done) begin
      finish_data = (access_write) ? 32'd0 : op_result[31:0];
    end else begin
      finish_data = immediate_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      issued <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (finish) begin
        busy <= 1'b0;
      end else if (cfg_valid) begin
        busy <= 1'b1;
      end
      if (op_done) begin
        issued <= 1'b0;
      end else if (op_issue) begin
        issued <= 1'b1;
      end
      cfg_ack <= finish;
      cfg_rdata <= finish ? finish_data : 32'd0;
    end
  end

endmodule
