// Descriptor FIFO between the aggregate partition and desc_*.
// The 64 entries live in the register file macro. Its read data passes one
// register with no logic in front and then a four-entry output queue whose
// head is the desc_* register. We read the macro only when the queue has room
// for everything already read, so the free-running read pipeline never has
// to stall, and the queue keeps one descriptor a cycle flowing.
module copp_top_desc_fifo (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [63:0] write_data,

  output logic        desc_valid,
  output logic [63:0] desc_data,
  input  logic        desc_ready,

  output logic        fifo_read,
  output logic [6:0]  level
);

  localparam int QUEUE_DEPTH = 4;

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic        memory_empty;
  logic [2:0]  in_flight;
  logic        read_issue;
  logic [63:0] memory_read_data;
  logic        memory_valid;
  logic        read_data_valid;
  logic [63:0] read_data;
  logic        depart;

  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_load;
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [63:0]            queue_data [QUEUE_DEPTH];
  logic [63:0]            queue_next [QUEUE_DEPTH];
  logic [63:0]            queue_above [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] valid_above;
  logic [QUEUE_DEPTH-1:0] valid_below;

  // Memory
  copp_rf_64x64 u_memory (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (memory_read_data),
    .write_enable  (write_valid),
    .write_address (write_pointer[5:0]),
    .write_data    (write_data)
  );

  // Pointers and counts
  // in_flight counts entries read from the memory and not yet taken at
  // desc_*, which bounds what the output queue must hold. fifo_read follows
  // a descriptor taken at desc_*, not a memory read, so the aggregate's 64
  // credits cover the output queue as well as the memory.
  assign memory_empty = (write_pointer == read_pointer);
  assign read_issue = ~memory_empty & (in_flight < 3'(QUEUE_DEPTH));
  assign depart = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      in_flight <= '0;
      level <= '0;
      fifo_read <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 7'd1;
      end
      in_flight <= in_flight + 3'(read_issue) - 3'(depart);
      level <= level + 7'(write_valid) - 7'(depart);
      fifo_read <= depart;
    end
  end

  // Read data register
  always_ff @(posedge clk) begin
    read_data <= memory_read_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      memory_valid <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      memory_valid <= read_issue;
      read_data_valid <= memory_valid;
    end
  end

  // Output queue
  // Entry 0 is the desc_* register. A departure shifts the queue down by one,
  // and new read data lands in the first free entry after the shift.
  assign valid_above = {1'b0, queue_valid[QUEUE_DEPTH-1:1]};
  assign valid_below = {queue_valid[QUEUE_DEPTH-2:0], 1'b1};

  // The data select uses only registered state, so desc_ready reaches no
  // more than the four clock gate enables and the valid bits.
  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      queue_next[k] = valid_above[k] ? queue_above[k] : read_data;
      if (depart) begin
        queue_load[k] = valid_above[k] | (read_data_valid & queue_valid[k]);
      end else begin
        queue_load[k] = read_data_valid & ~queue_valid[k] & valid_below[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= '0;
    end else begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (queue_load[k]) begin
          queue_valid[k] <= 1'b1;
        end else if (depart && !valid_above[k]) begin
          queue_valid[k] <= 1'b0;
        end
      end
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic [63:0] entry;

    copp_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[k]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[k])
    );

    if (k < QUEUE_DEPTH - 1) begin : g_above
      assign queue_above[k] = queue_data[k + 1];
    end else begin : g_last
      assign queue_above[k] = read_data;
    end

    always_ff @(posedge queue_clk[k]) begin
      entry <= queue_next[k];
    end

    assign queue_data[k] = entry;
  end

  assign desc_valid = queue_valid[0];
  assign desc_data = queue_data[0];

endmodule
