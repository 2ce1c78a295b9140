// Four-state reset check of copp_top under Icarus
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF = 0.588;
  localparam real MGMT_HALF = 2.5;
  localparam int RESET_CYCLES = 32;
  localparam int MGMT_RESET_CYCLES = 8;
  localparam int CLEAR_LIMIT = 300;
  localparam int HEADERS_PER_SLICE = 6;
  localparam int SHORT_HEADER = 3;
  localparam int TAIL_CYCLES = 300;

  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;

  logic         hdr_valid [4];
  logic [255:0] hdr_data [4];
  logic [31:0]  hdr_meta [4];
  logic         hdr_last [4];
  wire  [3:0]   hdr_ready;

  logic         desc_valid;
  logic [63:0]  desc_data;
  logic         desc_ready = 1'b1;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic [20:0]  scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(MGMT_HALF) mgmt_clk = ~mgmt_clk;

  copp_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .hdr0_valid (hdr_valid[0]),
    .hdr0_data  (hdr_data[0]),
    .hdr0_meta  (hdr_meta[0]),
    .hdr0_last  (hdr_last[0]),
    .hdr0_ready (hdr_ready[0]),
    .hdr1_valid (hdr_valid[1]),
    .hdr1_data  (hdr_data[1]),
    .hdr1_meta  (hdr_meta[1]),
    .hdr1_last  (hdr_last[1]),
    .hdr1_ready (hdr_ready[1]),
    .hdr2_valid (hdr_valid[2]),
    .hdr2_data  (hdr_data[2]),
    .hdr2_meta  (hdr_meta[2]),
    .hdr2_last  (hdr_last[2]),
    .hdr2_ready (hdr_ready[2]),
    .hdr3_valid (hdr_valid[3]),
    .hdr3_data  (hdr_data[3]),
    .hdr3_meta  (hdr_meta[3]),
    .hdr3_last  (hdr_last[3]),
    .hdr3_ready (hdr_ready[3]),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (21'd0),
    .scan_out   (scan_out)
  );

  // Checker state
  int clk_edges = 0;
  int mgmt_edges = 0;
  int checks = 0;
  int unknowns = 0;
  int errors = 0;
  int descriptors = 0;
  bit cleared = 1'b0;
  bit traffic = 1'b0;

  // Core-clock outputs must be known after the eighth edge of the reset
  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges > 8) begin
      checks++;
      if ($isunknown(hdr_ready) || $isunknown(desc_valid) || (mgmt_edges > 3 && $isunknown(reg_ack))) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("XCHECK unknown at clk edge %0d (%s, %0t): hdr_ready %b desc_valid %b reg_ack %b",
                   clk_edges, cleared ? "after clear" : "in reset or clear", $realtime, hdr_ready,
                   desc_valid, reg_ack);
        end
      end
      if (!cleared && desc_valid === 1'b1) begin
        errors++;
        $display("XCHECK desc_valid high before the table clear at %0t", $realtime);
      end
      if (desc_valid === 1'b1 && desc_ready && $isunknown(desc_data)) begin
        errors++;
        $display("XCHECK desc_data unknown at %0t: %h", $realtime, desc_data);
      end
      if (desc_valid === 1'b1 && desc_ready) begin
        descriptors++;
      end
    end
  end

  // reg_ack must be known after the third management edge
  always @(posedge mgmt_clk) begin
    mgmt_edges++;
    if (mgmt_edges > 3) begin
      checks++;
      if ($isunknown(reg_ack) || (clk_edges > 8 && ($isunknown(hdr_ready) || $isunknown(desc_valid)))) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("XCHECK unknown at mgmt_clk edge %0d (%s, %0t): hdr_ready %b desc_valid %b reg_ack %b",
                   mgmt_edges, cleared ? "after clear" : "in reset or clear", $realtime, hdr_ready,
                   desc_valid, reg_ack);
        end
      end
    end
  end

  // Header drivers
  function automatic logic [1023:0] dhcp_header();
    logic [7:0] bytes [128];
    logic [1023:0] header;
    for (int n = 0; n < 128; n++) begin
      bytes[n] = 8'(n * 37 + 11);
    end
    bytes[0] = 8'hFF;
    bytes[12] = 8'h08;
    bytes[13] = 8'h00;
    bytes[14] = 8'h45;
    bytes[20] = 8'h00;
    bytes[21] = 8'h00;
    bytes[22] = 8'd64;
    bytes[23] = 8'd17;
    bytes[36] = 8'h00;
    bytes[37] = 8'h43;
    for (int n = 0; n < 128; n++) begin
      header[1023 - 8 * n -: 8] = bytes[n];
    end
    return header;
  endfunction

  for (genvar i = 0; i < 4; i++) begin : g_pipe
    initial begin
      logic [1023:0] header;
      int last_beat;

      hdr_valid[i] = 1'b0;
      hdr_data[i] = '0;
      hdr_meta[i] = '0;
      hdr_last[i] = 1'b0;
      header = dhcp_header();
      wait (traffic);
      @(posedge clk);

      for (int n = 0; n < HEADERS_PER_SLICE; n++) begin
        // One short header per slice goes to the malformed class
        last_beat = (n == SHORT_HEADER) ? 1 : 3;
        for (int beat = 0; beat <= last_beat; beat++) begin
          hdr_valid[i] <= 1'b1;
          hdr_data[i] <= header[1023 - 256 * beat -: 256];
          hdr_meta[i] <= {8'(i), 16'(n), 8'h21};
          hdr_last[i] <= (beat == last_beat);
          @(posedge clk);
          while (hdr_ready[i] !== 1'b1) begin
            @(posedge clk);
          end
        end
      end
      hdr_valid[i] <= 1'b0;
      hdr_last[i] <= 1'b0;
    end
  end

  // Register port
  task automatic access(input logic write, input logic [15:0] address,
                        input logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge mgmt_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    @(posedge mgmt_clk);
    while (reg_ack !== 1'b1) begin
      @(posedge mgmt_clk);
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    @(posedge mgmt_clk);
    while (reg_ack !== 1'b0) begin
      @(posedge mgmt_clk);
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask,
                             input logic [31:0] expected);
    logic [31:0] rdata;
    access(1'b0, address, '0, rdata);
    if ((rdata & mask) !== expected) begin
      errors++;
      $display("XCHECK read %h gave %h, expected %h under mask %h", address, rdata,
               expected, mask);
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, address, wdata, unused);
  endtask

  // Reset, table clear, then configuration and traffic
  localparam logic [31:0] OPEN_BUCKET_LOW = 32'hF000_FFFF;
  localparam logic [31:0] OPEN_BUCKET_HIGH = 32'h00FF_FFFF;
  localparam int EXPECTED_DESCRIPTORS = 4 * (HEADERS_PER_SLICE - 1);

  initial begin
    int wait_cycles;

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.3 rst_n = 1'b1;
      end
      begin
        repeat (MGMT_RESET_CYCLES) @(posedge mgmt_clk);
        #1.1 mgmt_rst_n = 1'b1;
      end
    join

    wait_cycles = 0;
    while (hdr_ready !== 4'b1111 && wait_cycles <= CLEAR_LIMIT) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (wait_cycles > CLEAR_LIMIT) begin
      errors++;
      $display("XCHECK hdr_ready not high %0d cycles after rst_n rose", CLEAR_LIMIT);
    end
    cleared = 1'b1;
    $display("XCHECK table clear done %0d cycles after rst_n rose", wait_cycles);

    expect_read({3'd5, 13'h0002}, 32'hFFFF_FFFF, 32'h434F_5050);
    expect_read({3'd0, 13'h0701}, 32'h0000_0001, 32'h0000_0001);
    expect_read({3'd4, 13'h0500}, 32'h0000_017F, 32'h0000_0140);

    // Open class 0 in every slice and group 0 and queue 0
    for (int unit = 0; unit < 4; unit++) begin
      write({3'(unit), 13'h0400}, OPEN_BUCKET_LOW);
      write({3'(unit), 13'h0401}, OPEN_BUCKET_HIGH);
    end
    write({3'd4, 13'h0200}, OPEN_BUCKET_LOW);
    write({3'd4, 13'h0201}, OPEN_BUCKET_HIGH);
    write({3'd4, 13'h0300}, OPEN_BUCKET_LOW);
    write({3'd4, 13'h0301}, OPEN_BUCKET_HIGH);

    traffic = 1'b1;

    // Accesses to the aggregate and a slice while headers flow
    expect_read({3'd4, 13'h0500}, 32'h0000_0100, 32'h0000_0100);
    expect_read({3'd2, 13'h0700}, 32'hFFFF_FFFF, 32'h0000_7F00);

    fork
      begin
        repeat (40) @(posedge clk);
        desc_ready <= 1'b0;
        repeat (25) @(posedge clk);
        desc_ready <= 1'b1;
      end
    join_none

    wait_cycles = 0;
    while (descriptors < EXPECTED_DESCRIPTORS && wait_cycles < 2000) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (TAIL_CYCLES) @(posedge clk);
    expect_read({3'd4, 13'h0501}, 32'hFFFF_FFFF, 32'(EXPECTED_DESCRIPTORS));

    if (descriptors != EXPECTED_DESCRIPTORS) begin
      errors++;
      $display("XCHECK %0d descriptors, expected %0d", descriptors, EXPECTED_DESCRIPTORS);
    end
    $display("XCHECK END clk edges %0d, mgmt_clk edges %0d, checks %0d, unknown %0d, errors %0d, descriptors %0d",
             clk_edges, mgmt_edges, checks, unknowns, errors, descriptors);
    if (unknowns == 0 && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #40000;
    $display("XCHECK watchdog at %0t", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
