// Aggregate partition: round-robin over the four slices' requests, class map,
// protocol-group and CPU-queue buckets, drop counters and descriptor build.
// A granted request reads both bucket memories and its drop counter at the
// next edge, refills in two stages and meets the loop, where both levels are
// compared and tokens leave both buckets or neither. The loop result goes
// straight into the descriptor register and the write-back registers, five
// edges after the request's input register when it is granted at once.
module copp_agg (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   scan_out,

  input  logic [3:0]   req_valid,
  input  logic [199:0] req_data,
  output logic [3:0]   req_credit,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [12:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic [11:0]  ts,

  output logic         desc_valid,
  output logic [63:0]  desc_data,
  input  logic         fifo_read
);

  localparam logic [1:0] TABLE_GROUP   = 2'd0;
  localparam logic [1:0] TABLE_QUEUE   = 2'd1;
  localparam logic [1:0] TABLE_COUNTER = 2'd2;
  localparam logic [1:0] TABLE_MAP     = 2'd3;

  localparam logic [6:0] FIFO_DEPTH = 7'd64;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Input registers
  logic         rst_q;
  logic         reset;
  logic [3:0]   req_valid_q;
  logic [199:0] req_data_q;
  logic         cfg_valid_q;
  logic         cfg_write_q;
  logic [12:0]  cfg_addr_q;
  logic [31:0]  cfg_wdata_q;
  logic [11:0]  ts_q;
  logic         fifo_read_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = ~rst_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid_q <= '0;
      cfg_valid_q <= 1'b0;
      fifo_read_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      cfg_valid_q <= cfg_valid;
      fifo_read_q <= fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    req_data_q <= req_data;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    ts_q <= ts;
  end

  // Timestamp seen by the pipeline, and the half-wrap step for the ages
  logic [11:0] ts_now;
  logic        half_wrap;

  always_ff @(posedge clk) begin
    ts_now <= ts_q;
  end

  assign half_wrap = ts_q[11] ^ ts_now[11];

  // Table clear after reset
  logic [6:0] clear_count;
  logic       clear_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_count <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 7'd1;
      if (clear_count == 7'd127) begin
        clear_done <= 1'b1;
      end
    end
  end

  // Request queues and arbiter
  logic [3:0]  waiting;
  logic [3:0]  grant;
  logic [49:0] candidates [4];
  logic        any_waiting;
  logic        granted;
  logic [49:0] request;
  logic [1:0]  request_slice;

  for (genvar i = 0; i < 4; i++) begin : g_slice
    copp_agg_queue u_queue (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (req_valid_q[i]),
      .in_data   (req_data_q[50*i +: 50]),
      .grant     (grant[i]),
      .waiting   (waiting[i]),
      .candidate (candidates[i])
    );
  end

  copp_agg_arbiter u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .enable  (clear_done),
    .waiting (waiting),
    .grant   (grant)
  );

  assign any_waiting = waiting != 4'd0;
  assign granted = grant != 4'd0;

  always_comb begin
    request = '0;
    for (int i = 0; i < 4; i++) begin
      if (grant[i]) begin
        request = request | candidates[i];
      end
    end
    request_slice = {grant[3] | grant[2], grant[3] | grant[1]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      req_credit <= '0;
    end else begin
      req_credit <= grant;
    end
  end

  // Configuration unit
  logic        op_pending;
  logic [1:0]  op_table;
  logic        op_write;
  logic [6:0]  op_address;
  logic [63:0] write_entry;
  logic        op_issue;
  logic        op_done;
  logic [63:0] op_result;
  logic        map_write_enable;
  logic [6:0]  map_write_class;
  logic [11:0] map_write_data;
  logic [6:0]  free_count;
  logic [31:0] verdicts;

  copp_agg_config u_config (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid_q),
    .cfg_write        (cfg_write_q),
    .cfg_addr         (cfg_addr_q),
    .cfg_wdata        (cfg_wdata_q),
    .clear_done       (clear_done),
    .free_count       (free_count),
    .verdicts         (verdicts),
    .op_pending       (op_pending),
    .op_table         (op_table),
    .op_write         (op_write),
    .op_address       (op_address),
    .write_entry      (write_entry),
    .op_issue         (op_issue),
    .op_done          (op_done),
    .op_result        (op_result),
    .map_write_enable (map_write_enable),
    .map_write_class  (map_write_class),
    .map_write_data   (map_write_data),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata)
  );

  // A configuration operation takes a cycle in which no request waits
  assign op_issue = op_pending & ~any_waiting;

  // Class map lookup
  logic [6:0] lookup_class;
  logic [5:0] map_group;
  logic [5:0] map_queue;

  assign lookup_class = granted ? request[17:11] : op_address;

  copp_agg_class_map u_class_map (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_enable (map_write_enable),
    .write_class  (map_write_class),
    .write_data   (map_write_data),
    .lookup_class (lookup_class),
    .lookup_group (map_group),
    .lookup_queue (map_queue)
  );

  // Memory reads at the issue edge
  logic       group_read;
  logic       queue_read;
  logic       counter_read;
  logic [5:0] group_address;
  logic [5:0] queue_address;
  logic [6:0] counter_address;

  assign group_read = granted | (op_issue & op_table == TABLE_GROUP);
  assign queue_read = granted | (op_issue & op_table == TABLE_QUEUE);
  assign counter_read = granted | (op_issue & op_table == TABLE_COUNTER);
  assign group_address = granted ? map_group : op_address[5:0];
  assign queue_address = granted ? map_queue : op_address[5:0];
  assign counter_address = granted ? request[17:11] : op_address;

  // Issue stage
  logic        i_request;
  logic        i_config;
  logic [1:0]  i_table;
  logic        i_write;
  logic [5:0]  i_group_address;
  logic [5:0]  i_queue_address;
  logic [6:0]  i_counter_address;
  logic [5:0]  i_map_group;
  logic [5:0]  i_map_queue;
  logic [51:0] i_descriptor;

  always_ff @(posedge clk) begin
    if (reset) begin
      i_request <= 1'b0;
      i_config <= 1'b0;
    end else begin
      i_request <= granted;
      i_config <= op_issue;
    end
  end

  always_ff @(posedge clk) begin
    i_table <= op_table;
    i_write <= op_write;
    i_group_address <= group_address;
    i_queue_address <= queue_address;
    i_counter_address <= counter_address;
    i_map_group <= map_group;
    i_map_queue <= map_queue;
    i_descriptor <= {request[49:18], request_slice, request[17:11], request[10:0]};
  end

  // Operations on each table
  logic group_op;
  logic group_write;
  logic queue_op;
  logic queue_write;
  logic counter_op;
  logic counter_write;

  assign group_op = i_request | (i_config & i_table == TABLE_GROUP);
  assign group_write = i_config & i_write & i_table == TABLE_GROUP;
  assign queue_op = i_request | (i_config & i_table == TABLE_QUEUE);
  assign queue_write = i_config & i_write & i_table == TABLE_QUEUE;
  assign counter_op = i_request | (i_config & i_table == TABLE_COUNTER);
  assign counter_write = i_config & i_write & i_table == TABLE_COUNTER;

  // Request and configuration pipeline, stages r, p and q
  logic        r_request;
  logic        p_request;
  logic        q_request;
  logic        r_config;
  logic        p_config;
  logic        q_config;
  logic [1:0]  r_table;
  logic [1:0]  p_table;
  logic [1:0]  q_table;
  logic [63:0] r_descriptor;
  logic [63:0] p_descriptor;
  logic [63:0] q_descriptor;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_request <= 1'b0;
      p_request <= 1'b0;
      q_request <= 1'b0;
      r_config <= 1'b0;
      p_config <= 1'b0;
      q_config <= 1'b0;
    end else begin
      r_request <= i_request;
      p_request <= r_request;
      q_request <= p_request;
      r_config <= i_config & i_table != TABLE_MAP;
      p_config <= r_config;
      q_config <= p_config;
    end
  end

  always_ff @(posedge clk) begin
    r_table <= i_table;
    p_table <= r_table;
    q_table <= p_table;
    r_descriptor <= {i_descriptor[51:11], i_map_group, i_map_queue, i_descriptor[10:0]};
    p_descriptor <= r_descriptor;
    q_descriptor <= p_descriptor;
  end

  // Bucket levels
  logic        previous_spend;
  logic        spend;
  logic        group_conform;
  logic        queue_conform;
  logic [63:0] group_result;
  logic [63:0] queue_result;

  copp_agg_bucket u_group_bucket (
    .clk            (clk),
    .reset          (reset),
    .clear_enable   (~clear_done & ~clear_count[6]),
    .clear_address  (clear_count[5:0]),
    .read_enable    (group_read),
    .read_address   (group_address),
    .op_valid       (group_op),
    .op_request     (i_request),
    .op_write       (group_write),
    .op_address     (i_group_address),
    .ts_now         (ts_now),
    .half_wrap      (half_wrap),
    .write_entry    (write_entry),
    .previous_spend (previous_spend),
    .spend          (spend),
    .conform        (group_conform),
    .result_entry   (group_result)
  );

  copp_agg_bucket u_queue_bucket (
    .clk            (clk),
    .reset          (reset),
    .clear_enable   (~clear_done & ~clear_count[6]),
    .clear_address  (clear_count[5:0]),
    .read_enable    (queue_read),
    .read_address   (queue_address),
    .op_valid       (queue_op),
    .op_request     (i_request),
    .op_write       (queue_write),
    .op_address     (i_queue_address),
    .ts_now         (ts_now),
    .half_wrap      (half_wrap),
    .write_entry    (write_entry),
    .previous_spend (previous_spend),
    .spend          (spend),
    .conform        (queue_conform),
    .result_entry   (queue_result)
  );

  // Loop: both levels must conform, and a pass needs a free FIFO entry
  logic       free_nonzero;
  logic       send;
  logic       bucket_drop;
  logic       queue_full;
  logic [6:0] free_plus;
  logic [6:0] free_minus;

  assign spend = q_request & group_conform & queue_conform;
  assign send = spend & free_nonzero;
  assign bucket_drop = q_request & ~spend;
  assign queue_full = spend & ~free_nonzero;
  assign free_plus = free_count + {6'd0, fifo_read_q};
  assign free_minus = free_plus - 7'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_spend <= 1'b0;
      free_count <= FIFO_DEPTH;
      free_nonzero <= 1'b1;
    end else begin
      previous_spend <= spend;
      free_count <= send ? free_minus : free_plus;
      free_nonzero <= send ? (free_minus != 7'd0) : (free_plus != 7'd0);
    end
  end

  // Drop counters
  logic [63:0] counter_result;

  copp_agg_drop_counter u_drop_counter (
    .clk           (clk),
    .reset         (reset),
    .clear_enable  (~clear_done),
    .clear_address (clear_count),
    .read_enable   (counter_read),
    .read_address  (counter_address),
    .op_valid      (counter_op),
    .op_request    (i_request),
    .op_write      (counter_write),
    .op_address    (i_counter_address),
    .write_entry   (write_entry),
    .bucket_drop   (bucket_drop),
    .queue_full    (queue_full),
    .result_entry  (counter_result)
  );

  // Descriptor output and verdict count
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_valid <= 1'b0;
      verdicts <= '0;
    end else begin
      desc_valid <= send;
      verdicts <= verdicts + {31'd0, desc_valid};
    end
  end

  always_ff @(posedge clk) begin
    desc_data <= q_descriptor;
  end

  // Configuration results
  logic       l_config;
  logic [1:0] l_table;

  always_ff @(posedge clk) begin
    if (reset) begin
      l_config <= 1'b0;
    end else begin
      l_config <= q_config;
    end
  end

  always_ff @(posedge clk) begin
    l_table <= q_table;
  end

  assign op_done = l_config | (i_config & i_table == TABLE_MAP);

  always_comb begin
    if (!l_config) begin
      op_result = {32'd0, 18'd0, i_map_group, 2'd0, i_map_queue};
    end else if (l_table == TABLE_GROUP) begin
      op_result = group_result;
    end else if (l_table == TABLE_QUEUE) begin
      op_result = queue_result;
    end else begin
      op_result = counter_result;
    end
  end

endmodule
