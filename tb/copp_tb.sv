// Self-checking top-level testbench for copp_top
`timescale 1ns/1ps

module copp_tb;

  localparam int BOOK_SIZE = 1 << 17;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int LATENCY_LIMIT = 30;
  localparam int WINDOW_CYCLES = 4000;
  localparam int VECTOR_SLOTS = 512;

  localparam logic [2:0] UNIT_AGG = 3'd4;
  localparam logic [2:0] UNIT_TOP = 3'd5;
  localparam logic [31:0] ID_VALUE = 32'h434F5050;
  localparam logic [31:0] CTRL_RESET = 32'h00007F00;
  localparam logic [15:0] PRESCALE_RESET = 16'd849;

  localparam int STANDARD_CLASSES [6] = '{0, 10, 11, 12, 20, 21};
  localparam logic [63:0] GENEROUS = {8'h00, 16'hFFFF, 12'hFFF, 12'h000, 16'hFFFF};

  typedef struct packed {
    logic [1023:0] bytes;
    logic [31:0]   meta;
    logic [2:0]    beats;
    logic          last_on_fourth;
    logic [40:0]   parsed;
    logic [1:0]    fate;
  } header_t;

  // Kinds of header that the factory builds
  typedef enum logic [1:0] {
    FROM_TEMPLATE,
    FROM_UDP_PORT,
    FROM_BYTES
  } build_kind_t;

  typedef struct packed {
    logic [1:0]    slice;
    build_kind_t   kind;
    logic [15:0]   arg;
    logic [1023:0] bytes;
    logic [7:0]    trap;
    logic [2:0]    beats;
    logic          last_on_fourth;
    logic          has_vector;
    logic [40:0]   vector;
    logic [1:0]    fate;
  } build_t;

  // Fate of one header: from fate_must, or fixed by the test
  localparam logic [1:0] FATE_RUN = 2'd0;
  localparam logic [1:0] FATE_PASS = 2'd1;
  localparam logic [1:0] FATE_DROP = 2'd2;

  typedef struct packed {
    logic        valid;
    logic        done;
    logic        must;
    logic        never;
    logic [1:0]  slice;
    logic [31:0] meta;
    logic [31:0] first_cycle;
    logic [31:0] seq;
    logic [31:0] epoch;
    logic [6:0]  klass;
    logic [5:0]  group;
    logic [5:0]  queue;
    logic        malformed;
    logic [1:0]  source;
    logic [7:0]  key_hi;
  } expect_t;

  // Clocks and resets
  real  clk_period_ns;
  real  mgmt_period_ns;
  logic clk;
  logic mgmt_clk;
  logic rst_n;
  logic mgmt_rst_n;

  // Ports
  logic [3:0]   hdr_valid;
  logic [255:0] hdr_data [4];
  logic [31:0]  hdr_meta [4];
  logic [3:0]   hdr_last;
  logic [3:0]   hdr_ready;
  logic         desc_valid;
  logic [63:0]  desc_data;
  logic         desc_ready;
  logic         desc_ready_next;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;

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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run state
  string test_name;
  int    errors;
  int    cycle;
  int    epoch;
  bit    checking;

  // Drivers
  header_t pending [4][$];
  bit      driver_enable [4];
  bit      driver_active [4];
  header_t driver_header [4];
  int      driver_beat [4];
  bit      flush_drivers;
  int      gap_percent;
  bit      junk_in_reset;
  int      junk_until;

  // Header monitor
  int last_first_beat [4];
  int first_beat_cycle [4];
  int ready_low_until [4];
  int stall_cycles [4];
  int spacing_late [4];
  bit backlog [4];
  int log_class;
  int first_beats_log [4][$];
  int taken [4];
  int taken_malformed [4];
  int taken_short [4];
  int taken_content [4];
  int taken_class [4][128];
  int slice_seq [4];
  int next_id;

  // Descriptor monitor
  expect_t book [BOOK_SIZE];
  int  outstanding_must;
  int  delivered;
  int  delivered_class [128];
  int  delivered_slice_class [4][128];
  int  last_seq_seen [4];
  int  max_latency;
  bit  latency_check;
  bit  fate_must;
  int  first_desc_cycle;
  int  window_count;
  int  desc_since;
  bit  desc_waiting;
  logic [63:0] desc_held;
  logic [3:0] rotation;
  int  last_desc_slice;
  int  quiet_from;
  int  quiet_until;
  int  reset_fall_cycle;
  int  reset_rise_cycle;
  int  ready_rise_seen [4];
  bit  ready_watch;

  // Shadow of the configuration
  logic [63:0] shadow_hash [4][2][256];
  logic [31:0] shadow_rule [4][32][4];
  logic [31:0] shadow_ctrl [4];
  logic [13:0] shadow_class_map [128];
  logic [15:0] shadow_prescale;
  logic [31:0] shadow_write_hold [8];
  int          rule_count;

  // Register host
  int  host_req_cycle;
  int  host_ack_cycle;
  realtime host_req_time;
  realtime host_ack_time;
  int  agg_accesses;
  int  reg_accesses;
  bit  host_busy;
  bit  host_saw_reset;
  int  reset_count;
  int  host_raises;

  // Register port monitor
  logic mgmt_prev_req;
  logic mgmt_prev_ack;
  logic [31:0] mgmt_prev_rdata;
  int   acks_this_request;
  int   mgmt_reset_edges;

  // Parse vectors
  logic [1123:0] vectors [VECTOR_SLOTS];

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // ------------------------------------------------------------------
  // Reference model: parser, hashes and class lookup

  function automatic logic [7:0] header_byte(logic [1023:0] h, int n);
    /*verilator no_inline_task*/
    if (n < 0 || n > 127) begin
      return 8'h00;
    end
    return h[1023 - 8 * n -: 8];
  endfunction

  function automatic logic [1023:0] set_byte(logic [1023:0] h, int n, logic [7:0] value);
    /*verilator no_inline_task*/
    logic [1023:0] result;
    result = h;
    if (n >= 0 && n <= 127) begin
      result[1023 - 8 * n -: 8] = value;
    end
    return result;
  endfunction

  function automatic logic [1023:0] set_word(logic [1023:0] h, int n, logic [15:0] value);
    /*verilator no_inline_task*/
    return set_byte(set_byte(h, n, value[15:8]), n + 1, value[7:0]);
  endfunction

  function automatic logic [15:0] header_word(logic [1023:0] h, int n);
    /*verilator no_inline_task*/
    return {header_byte(h, n), header_byte(h, n + 1)};
  endfunction

  // Returns {malformed, key}
  function automatic logic [40:0] parse_key(logic [1023:0] h, logic [7:0] trap, int beats,
                                             bit last_on_fourth);
    /*verilator no_inline_task*/
    logic [1:0]  kind;
    logic [1:0]  vlans;
    logic        ext;
    logic        frag;
    logic        ttl255;
    logic        mcast;
    logic [7:0]  proto;
    logic [15:0] l4_field;
    logic [15:0] ethertype;
    logic [7:0]  next_header;
    logic [12:0] offset;
    int          l3;
    int          l4;
    int          ihl;
    bit          later_fragment;
    bit          reads_ports;
    bit          reads_type;

    if (beats < 4 || !last_on_fourth) begin
      return {1'b1, 40'd0};
    end

    kind = 2'd0;
    vlans = 2'd0;
    ext = 1'b0;
    frag = 1'b0;
    ttl255 = 1'b0;
    mcast = header_byte(h, 0) & 8'h01;
    proto = 8'h00;
    l4_field = 16'h0000;
    later_fragment = 1'b0;

    // VLAN tags
    ethertype = header_word(h, 12);
    while ((ethertype == 16'h8100 || ethertype == 16'h88A8) && vlans < 2) begin
      vlans = vlans + 2'd1;
      ethertype = header_word(h, 12 + 4 * int'(vlans));
    end
    l3 = 14 + 4 * int'(vlans);

    // ARP
    if (ethertype == 16'h0806) begin
      kind = 2'd1;
      proto = header_byte(h, l3 + 7);
      return {1'b0, kind, vlans, ext, frag, ttl255, mcast, proto, l4_field, trap};
    end

    // IPv4 and IPv6
    if (ethertype == 16'h0800) begin
      kind = 2'd2;
      ihl = int'(header_byte(h, l3) & 8'h0F);
      if (header_byte(h, l3) >> 4 != 8'd4 || ihl < 5) begin
        return {1'b1, 40'd0};
      end
      proto = header_byte(h, l3 + 9);
      ext = (ihl > 5);
      ttl255 = (header_byte(h, l3 + 8) == 8'hFF);
      offset = {header_byte(h, l3 + 6) & 8'h1F, header_byte(h, l3 + 7)};
      frag = header_byte(h, l3 + 6) >> 5 & 8'h01 || offset != 13'd0;
      later_fragment = (offset != 13'd0);
      l4 = l3 + 4 * ihl;
      reads_type = (proto == 8'd1);
    end else if (ethertype == 16'h86DD) begin
      kind = 2'd3;
      if (header_byte(h, l3) >> 4 != 8'd6) begin
        return {1'b1, 40'd0};
      end
      ttl255 = (header_byte(h, l3 + 7) == 8'hFF);
      next_header = header_byte(h, l3 + 6);
      l4 = l3 + 40;
      if (next_header == 8'd0 || next_header == 8'd43 || next_header == 8'd60) begin
        ext = 1'b1;
        next_header = header_byte(h, l4);
        l4 = l4 + 8 * (int'(header_byte(h, l4 + 1)) + 1);
      end else if (next_header == 8'd44) begin
        ext = 1'b1;
        frag = 1'b1;
        offset = {header_byte(h, l4 + 2), header_byte(h, l4 + 3)[7:3]};
        later_fragment = (offset != 13'd0);
        next_header = header_byte(h, l4);
        l4 = l4 + 8;
      end
      proto = next_header;
      reads_type = (proto == 8'd58);
    end else begin
      l4_field = ethertype;
      return {1'b0, kind, vlans, ext, frag, ttl255, mcast, proto, l4_field, trap};
    end

    // Transport field
    reads_ports = (proto == 8'd6 || proto == 8'd17);
    if (!later_fragment && (reads_ports || reads_type)) begin
      if (l4 + 3 > 127) begin
        return {1'b1, 40'd0};
      end
      l4_field = reads_ports ? header_word(h, l4 + 2) : header_word(h, l4);
    end
    return {1'b0, kind, vlans, ext, frag, ttl255, mcast, proto, l4_field, trap};
  endfunction

  function automatic logic [7:0] crc8(logic [39:0] key, logic [7:0] poly);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int bit_index = 39; bit_index >= 0; bit_index--) begin
      feedback = crc[7] ^ key[bit_index];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ poly;
      end
    end
    return crc;
  endfunction

  // Returns {class, source}
  function automatic logic [8:0] classify(int s, logic [39:0] key, bit malformed);
    logic [63:0] entry;
    logic [39:0] value;
    logic [39:0] mask;
    if (malformed) begin
      return {shadow_ctrl[s][14:8], 2'd3};
    end
    entry = shadow_hash[s][0][crc8(key, 8'h07)];
    if (entry[63] && entry[39:0] == key) begin
      return {entry[62:56], 2'd0};
    end
    entry = shadow_hash[s][1][crc8(key, 8'h1D)];
    if (entry[63] && entry[39:0] == key) begin
      return {entry[62:56], 2'd1};
    end
    for (int r = 0; r < rule_count; r++) begin
      value = {shadow_rule[s][r][1][7:0], shadow_rule[s][r][0]};
      mask = {shadow_rule[s][r][1][15:8], shadow_rule[s][r][2]};
      if (shadow_rule[s][r][3][31] && ((key ^ value) & mask) == 40'd0) begin
        return {shadow_rule[s][r][3][6:0], 2'd2};
      end
    end
    return {shadow_ctrl[s][6:0], 2'd3};
  endfunction

  // ------------------------------------------------------------------
  // Shadow registers

  function automatic void shadow_reset();
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < 256; e++) begin
        shadow_hash[s][0][e] = 64'd0;
        shadow_hash[s][1][e] = 64'd0;
      end
      for (int r = 0; r < 32; r++) begin
        for (int w = 0; w < 4; w++) begin
          shadow_rule[s][r][w] = 32'd0;
        end
      end
      shadow_ctrl[s] = CTRL_RESET;
    end
    for (int c = 0; c < 128; c++) begin
      shadow_class_map[c] = 14'd0;
    end
    for (int u = 0; u < 8; u++) begin
      shadow_write_hold[u] = 32'd0;
    end
    shadow_prescale = PRESCALE_RESET;
  endfunction

  function automatic void shadow_write(logic [15:0] addr, logic [31:0] data);
    logic [2:0]  unit;
    logic [12:0] offset;
    unit = addr[15:13];
    offset = addr[12:0];
    if (unit < 3'd4) begin
      if (offset < 13'h0600) begin
        if (!offset[0]) begin
          shadow_write_hold[unit] = data;
        end else if (offset < 13'h0400) begin
          shadow_hash[unit][offset[9]][offset[8:1]] = {data, shadow_write_hold[unit]};
        end
      end else if (offset < 13'h0680) begin
        if (int'(offset[6:2]) < rule_count) begin
          shadow_rule[unit][offset[6:2]][offset[1:0]] = data;
        end
      end else if (offset == 13'h0700) begin
        shadow_ctrl[unit] = data & 32'h00007F7F;
      end
    end else if (unit == UNIT_AGG) begin
      if (offset < 13'h0080) begin
        shadow_class_map[offset[6:0]] = data[13:0] & 14'h3F3F;
      end else if (!offset[0]) begin
        shadow_write_hold[unit] = data;
      end
    end else if (unit == UNIT_TOP && offset == 13'h0000) begin
      shadow_prescale = data[15:0];
    end
  endfunction

  // ------------------------------------------------------------------
  // Addresses

  function automatic logic [15:0] slice_addr(int s, int offset);
    return {3'(s), 13'(offset)};
  endfunction

  function automatic logic [15:0] agg_addr(int offset);
    return {UNIT_AGG, 13'(offset)};
  endfunction

  function automatic logic [15:0] top_addr(int offset);
    return {UNIT_TOP, 13'(offset)};
  endfunction

  function automatic logic [63:0] bucket(int tokens, int rate, int burst);
    return {8'h00, 16'(burst), 12'(rate), 12'h000, 16'(tokens)};
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    clk_period_ns = 1.176;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.176;
    end
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;

      // The falling-edge scan check runs here because a process of its own
      // on negedge clk adds about a tenth to the run time.
      if (!clk) begin
        check_scan_out();
      end
    end
  end

  // The management clock starts at an odd offset so that its edges wander
  // across the core clock's.
  initial begin
    mgmt_period_ns = 5.0;
    mgmt_clk = 1'b0;
    #(1.337);
    forever begin
      #(mgmt_period_ns / 2.0);
      mgmt_clk = ~mgmt_clk;
    end
  end

  // ------------------------------------------------------------------
  // Header drivers, header monitor and descriptor monitor

  function automatic void header_complete(int s, header_t item);
    logic [40:0] parsed;
    logic [8:0]  lookup;
    logic [13:0] map;
    int          id;
    expect_t     entry;

    parsed = item.parsed;
    lookup = classify(s, parsed[39:0], parsed[40]);
    map = shadow_class_map[lookup[8:2]];
    id = int'(item.meta[31:8]) % BOOK_SIZE;

    slice_seq[s]++;
    taken[s]++;
    if (int'(lookup[8:2]) == log_class) begin
      first_beats_log[s].push_back(first_beat_cycle[s]);
    end
    taken_class[s][lookup[8:2]]++;
    if (parsed[40]) begin
      taken_malformed[s]++;
      if (item.beats < 3'd4 || !item.last_on_fourth) begin
        taken_short[s]++;
      end else begin
        taken_content[s]++;
      end
    end

    entry.valid = 1'b1;
    entry.done = 1'b0;
    entry.must = (item.fate == FATE_RUN) ? fate_must : (item.fate == FATE_PASS);
    entry.never = (item.fate == FATE_DROP);
    entry.slice = 2'(s);
    entry.meta = item.meta;
    entry.first_cycle = 32'(first_beat_cycle[s]);
    entry.seq = 32'(slice_seq[s]);
    entry.epoch = 32'(epoch);
    entry.klass = lookup[8:2];
    entry.group = map[13:8];
    entry.queue = map[5:0];
    entry.malformed = parsed[40];
    entry.source = lookup[1:0];
    entry.key_hi = parsed[40] ? 8'h00 : parsed[39:32];
    if (book[id].valid && !book[id].done) begin
      fail($sformatf("bench reused header id %0d", id));
    end
    book[id] = entry;
    if (entry.must) begin
      outstanding_must++;
    end
  endfunction

  // First slice of the set after the one granted last, as round-robin picks it
  function automatic int next_in_rotation(int last, logic [3:0] slices);
    for (int step = 1; step <= 4; step++) begin
      if (slices[(last + step) % 4]) begin
        return (last + step) % 4;
      end
    end
    return -1;
  endfunction

  function automatic void descriptor_taken(logic [63:0] data, int since);
    int      id;
    int      latency;
    expect_t entry;

    id = int'(data[63:40]) % BOOK_SIZE;
    entry = book[id];
    if (!entry.valid) begin
      fail($sformatf("descriptor %016h matches no header", data));
      return;
    end
    if (entry.done) begin
      fail($sformatf("descriptor %016h delivered twice", data));
      return;
    end
    if (entry.never) begin
      fail($sformatf("descriptor %016h for a header that must be dropped", data));
    end
    if (int'(entry.epoch) != epoch && cycle >= quiet_from) begin
      fail($sformatf("descriptor %016h from a header taken before the last core reset", data));
    end
    book[id].done = 1'b1;
    if (entry.must && int'(entry.epoch) == epoch) begin
      outstanding_must--;
    end
    delivered++;
    delivered_class[data[29:23]]++;
    delivered_slice_class[data[31:30]][data[29:23]]++;

    if (data[63:32] != entry.meta || data[31:30] != entry.slice || data[29:23] != entry.klass
        || data[22:17] != entry.group || data[16:11] != entry.queue
        || data[10] != entry.malformed || data[9:8] != entry.source
        || data[7:0] != entry.key_hi) begin
      // The message is built from two formatted halves because a concatenated
      // format string is read as a number
      fail({$sformatf("descriptor %016h: expected meta %08h slice %0d class %0d group %0d", data,
                      entry.meta, entry.slice, entry.klass, entry.group),
            $sformatf(" queue %0d malformed %0d source %0d key_hi %02h", entry.queue,
                      entry.malformed, entry.source, entry.key_hi)});
    end

    if (int'(entry.seq) <= last_seq_seen[entry.slice]) begin
      fail($sformatf("descriptor %016h out of order for slice %0d", data, entry.slice));
    end
    last_seq_seen[entry.slice] = int'(entry.seq);
    if (rotation != 4'd0 && last_desc_slice >= 0
        && int'(entry.slice) != next_in_rotation(last_desc_slice, rotation)) begin
      fail($sformatf("descriptor %016h: slice %0d granted after slice %0d, expected slice %0d",
                     data, entry.slice, last_desc_slice,
                     next_in_rotation(last_desc_slice, rotation)));
    end
    last_desc_slice = int'(entry.slice);

    // Latency counts edges from the first beat to the desc_* register load
    latency = since - 1 - int'(entry.first_cycle);
    if (latency > max_latency) begin
      max_latency = latency;
    end
    if (latency_check && latency > LATENCY_LIMIT) begin
      fail($sformatf("descriptor %016h latency %0d cycles", data, latency));
    end

    if (first_desc_cycle < 0) begin
      first_desc_cycle = cycle;
    end
    if (cycle < first_desc_cycle + WINDOW_CYCLES) begin
      window_count++;
    end
  endfunction

  function automatic logic [255:0] beat_of(header_t item, int beat);
    return item.bytes[1023 - 256 * beat -: 256];
  endfunction

  always @(posedge clk) begin
    bit      fire;
    bit      gap;
    bit      junk;
    header_t item;

    cycle <= cycle + 1;

    for (int s = 0; s < 4; s++) begin
      fire = hdr_valid[s] && hdr_ready[s];

      // Header port rules
      if (checking && rst_n) begin
        if (hdr_ready[s] && cycle <= ready_low_until[s]) begin
          fail($sformatf("hdr%0d_ready high within a short header's slot", s));
        end
        if (hdr_ready[s] && cycle >= quiet_from && cycle < quiet_until) begin
          fail($sformatf("hdr%0d_ready high during reset or table clear", s));
        end
        if (hdr_valid[s] && !hdr_ready[s] && cycle > ready_low_until[s]
            && !(cycle >= reset_fall_cycle && cycle < quiet_until + 400)) begin
          stall_cycles[s]++;
        end
      end
      if (ready_watch && hdr_ready[s] && ready_rise_seen[s] < 0 && cycle > reset_rise_cycle) begin
        ready_rise_seen[s] = cycle;
      end

      if (flush_drivers) begin
        driver_active[s] = 1'b0;
        pending[s].delete();
        driver_beat[s] = 0;
        fire = 1'b0;
      end

      if (fire && driver_active[s]) begin
        if (driver_beat[s] == 0) begin
          if (checking && cycle - last_first_beat[s] < 4) begin
            fail($sformatf("slice %0d took a first beat %0d cycles after the previous",
                           s, cycle - last_first_beat[s]));
          end
          if (checking && cycle - last_first_beat[s] > 4 && backlog[s]) begin
            spacing_late[s]++;
          end
          last_first_beat[s] = cycle;
          first_beat_cycle[s] = cycle;
        end
        if (driver_beat[s] == int'(driver_header[s].beats) - 1) begin
          header_complete(s, driver_header[s]);
          backlog[s] = driver_enable[s] && pending[s].size() > 0;
          if (driver_beat[s] < 3) begin
            ready_low_until[s] = first_beat_cycle[s] + 3;
          end
          driver_active[s] = 1'b0;
          driver_beat[s] = 0;
        end else begin
          driver_beat[s]++;
        end
      end

      if (!driver_active[s] && driver_enable[s] && pending[s].size() > 0) begin
        item = pending[s].pop_front();
        driver_header[s] = item;
        driver_active[s] = 1'b1;
        driver_beat[s] = 0;
      end

      // Gaps between beats, and junk offered while the slice must refuse it
      gap = driver_active[s] && gap_percent > 0 && $urandom_range(99, 0) < gap_percent;
      junk = junk_in_reset && !driver_active[s] && cycle >= reset_fall_cycle
             && cycle < junk_until;
      hdr_valid[s] <= (driver_active[s] && !gap) || junk;
      if (junk) begin
        hdr_data[s] <= {8{$urandom}};
        hdr_meta[s] <= $urandom;
        hdr_last[s] <= $urandom_range(1, 0) == 1;
      end else begin
        hdr_data[s] <= driver_active[s] ? beat_of(driver_header[s], driver_beat[s]) : 256'd0;
        hdr_meta[s] <= driver_active[s] ? driver_header[s].meta : 32'd0;
        hdr_last[s] <= driver_active[s]
                     && (driver_beat[s] == int'(driver_header[s].beats) - 1)
                     && (driver_header[s].beats < 3'd4 || driver_header[s].last_on_fourth);
      end
    end
    flush_drivers = 1'b0;

    // Descriptor port
    if (checking) begin
      if (desc_valid && cycle >= quiet_from && cycle < quiet_until) begin
        fail("desc_valid high during reset or table clear");
      end
      if (desc_waiting && rst_n && !(cycle >= reset_fall_cycle && cycle < quiet_until)) begin
        if (!desc_valid || desc_data != desc_held) begin
          fail($sformatf("descriptor %016h withdrawn before desc_ready", desc_held));
        end
      end
      if (desc_valid && !desc_waiting) begin
        desc_since = cycle;
      end
      if (desc_valid && desc_ready && rst_n) begin
        descriptor_taken(desc_data, desc_since);
      end
    end
    desc_waiting = desc_valid && !desc_ready;
    desc_held = desc_data;
    desc_ready <= desc_ready_next;
  end

  // ------------------------------------------------------------------
  // Register port monitor

  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      mgmt_reset_edges++;
    end else begin
      mgmt_reset_edges = 0;
    end

    if (checking) begin
      if (reg_req && !mgmt_prev_req) begin
        acks_this_request = 0;
      end
      if (reg_ack && !mgmt_prev_ack) begin
        acks_this_request++;
        if (acks_this_request > 1) begin
          fail("reg_ack rose twice for one request");
        end
        if (!mgmt_prev_req && mgmt_rst_n) begin
          fail("reg_ack rose with reg_req low");
        end
      end
      if (!reg_ack && mgmt_prev_ack && reg_req && mgmt_prev_req) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (reg_ack && mgmt_prev_ack && reg_rdata != mgmt_prev_rdata) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      if (!mgmt_rst_n && mgmt_reset_edges > 3 && reg_ack) begin
        fail("reg_ack high three edges into the management reset");
      end
    end
    mgmt_prev_req = reg_req;
    mgmt_prev_ack = reg_ack;
    mgmt_prev_rdata = reg_rdata;
  end

  // ------------------------------------------------------------------
  // Scan ends

  // Every run drives a 16-bit LFSR onto scan_in[15:0] and expects it back on
  // scan_out[15:0] one clk cycle later, checked at the falling edge. The
  // stitched slices still load their scan_out registers from scan_in through D
  // while scan_en is 0, so the check holds on every netlist. Bits 20:16 become
  // chain outputs after stitching and are not checked.
  logic [15:0] scan_pattern;
  logic [15:0] scan_sent;
  bit          scan_steady;
  int          scan_checks;

  initial begin
    scan_in = 21'd0;
    scan_pattern = 16'hACE1;
    scan_sent = 16'd0;
    scan_steady = 1'b0;
    scan_checks = 0;
    forever begin
      @(posedge clk);
      scan_sent = scan_in[15:0];
      #(0.05);
      scan_pattern = {scan_pattern[14:0], 1'b0} ^ (scan_pattern[15] ? 16'h002D : 16'h0000);
      scan_in = {5'd0, scan_pattern};
    end
  end

  always @(scan_en) begin
    if (scan_en !== 1'b0) begin
      scan_steady = 1'b0;
    end
  end

  function automatic void check_scan_out();
    if (scan_steady) begin
      scan_checks++;
      if (scan_out[15:0] !== scan_sent) begin
        fail($sformatf("scan_out[15:0] %04h, expected %04h from scan_in a cycle before",
                       scan_out[15:0], scan_sent));
      end
    end
    scan_steady = (scan_en === 1'b0);
  endfunction

  // ------------------------------------------------------------------
  // Register host

  // One process performs every handshake, so the handshake code exists once
  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
  } host_request_t;

  host_request_t host_queue [$];
  int            host_issued;
  int            host_completed;
  logic [31:0]   host_result;
  bit            host_acked;

  initial begin
    host_request_t request;
    host_issued = 0;
    host_completed = 0;
    host_result = 32'd0;
    host_acked = 1'b0;
    forever begin
      wait (host_queue.size() > 0);
      request = host_queue.pop_front();
      host_busy = 1'b1;
      host_saw_reset = 1'b0;
      host_acked = 1'b0;
      host_result = 32'd0;
      @(posedge mgmt_clk);
      #(0.05);
      while (!mgmt_rst_n || reg_ack) begin
        @(posedge mgmt_clk);
        #(0.05);
      end
      reg_req <= 1'b1;
      reg_write <= request.write;
      reg_addr <= request.addr;
      reg_wdata <= request.wdata;
      host_req_cycle = cycle;
      host_req_time = $realtime;
      host_raises++;
      reg_accesses++;
      if (request.addr[15:13] == UNIT_AGG) begin
        agg_accesses++;
      end
      forever begin
        @(posedge mgmt_clk);
        #(0.05);
        if (!mgmt_rst_n) begin
          break;
        end
        if (reg_ack) begin
          host_result = reg_rdata;
          host_acked = 1'b1;
          host_ack_cycle = cycle;
          host_ack_time = $realtime;
          break;
        end
      end
      reg_req <= 1'b0;
      if (host_acked && request.write) begin
        shadow_write(request.addr, request.wdata);
      end
      while (mgmt_rst_n && reg_ack) begin
        @(posedge mgmt_clk);
        #(0.05);
      end
      host_busy = 1'b0;
      host_completed++;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    int ticket;
    host_queue.push_back({write, addr, wdata});
    host_issued++;
    ticket = host_issued;
    wait (host_completed == ticket);
    rdata = host_result;
    acked = host_acked;
  endtask

  task automatic reg_wr(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          acked;
    reg_access(1'b1, addr, data, unused, acked);
    if (!acked) begin
      fail($sformatf("write to %04h not acknowledged", addr));
    end
  endtask

  task automatic reg_rd(input logic [15:0] addr, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, addr, 32'd0, data, acked);
    if (!acked) begin
      fail($sformatf("read of %04h not acknowledged", addr));
    end
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_rd(addr, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: read %04h gave %08h, expected %08h (mask %08h)",
                     what, addr, data, expected, mask));
    end
  endtask

  task automatic write64(input logic [15:0] addr, input logic [63:0] value);
    reg_wr(addr, value[31:0]);
    reg_wr(addr | 16'd1, value[63:32]);
  endtask

  task automatic read64(input logic [15:0] addr, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_rd(addr, low);
    reg_rd(addr | 16'd1, high);
    value = {high, low};
  endtask

  // ------------------------------------------------------------------
  // Configuration tasks

  task automatic set_meter(int s, int klass, logic [63:0] entry);
    write64(slice_addr(s, 'h400 + 2 * klass), entry);
  endtask

  task automatic set_group(int group, logic [63:0] entry);
    write64(agg_addr('h200 + 2 * group), entry);
  endtask

  task automatic set_queue(int queue, logic [63:0] entry);
    write64(agg_addr('h300 + 2 * queue), entry);
  endtask

  task automatic set_class_map(int klass, int group, int queue);
    reg_wr(agg_addr(klass), {18'd0, 6'(group), 2'd0, 6'(queue)});
  endtask

  task automatic set_hash(int s, int way, logic [7:0] index, bit valid, int klass, logic [39:0] key);
    write64(slice_addr(s, 'h200 * way + 2 * index), {valid, 7'(klass), 16'h5A00 | 16'(index), key});
  endtask

  task automatic set_rule(int s, int r, logic [39:0] value, logic [39:0] mask, int klass,
                          bit valid);
    reg_wr(slice_addr(s, 'h600 + 4 * r + 3), 32'd0);
    reg_wr(slice_addr(s, 'h600 + 4 * r), value[31:0]);
    reg_wr(slice_addr(s, 'h600 + 4 * r + 1), {16'd0, mask[39:32], value[39:32]});
    reg_wr(slice_addr(s, 'h600 + 4 * r + 2), mask[31:0]);
    reg_wr(slice_addr(s, 'h600 + 4 * r + 3), {valid, 24'd0, 7'(klass)});
  endtask

  task automatic set_ctrl(int s, int default_class, int malformed_class);
    reg_wr(slice_addr(s, 'h700), {17'd0, 7'(malformed_class), 1'b0, 7'(default_class)});
  endtask

  task automatic read_counter(input int s, input int klass, output logic [63:0] value);
    read64(slice_addr(s, 'h500 + 2 * klass), value);
  endtask

  task automatic read_drops(input int klass, output logic [63:0] value);
    read64(agg_addr('h400 + 2 * klass), value);
  endtask

  // ------------------------------------------------------------------
  // Headers

  function automatic logic [1023:0] random_bytes();
    /*verilator no_inline_task*/
    logic [1023:0] h;
    for (int w = 0; w < 32; w++) begin
      h[32 * w +: 32] = $urandom;
    end
    return h;
  endfunction

  function automatic logic [1023:0] ethernet(logic [1023:0] h, bit mcast, int tags,
                                             logic [15:0] last_tag, logic [15:0] ethertype);
    /*verilator no_inline_task*/
    logic [1023:0] result;
    result = set_byte(h, 0, (header_byte(h, 0) & 8'hFE) | 8'(mcast));
    for (int t = 0; t < tags; t++) begin
      result = set_word(result, 12 + 4 * t, (t == tags - 1) ? last_tag : 16'h8100);
    end
    result = set_word(result, 12 + 4 * tags, ethertype);
    return result;
  endfunction

  function automatic logic [1023:0] ipv4(logic [1023:0] h, int l3, int ihl, logic [7:0] flags,
                                         logic [7:0] offset_low, logic [7:0] ttl,
                                         logic [7:0] proto);
    /*verilator no_inline_task*/
    logic [1023:0] result;
    result = set_byte(h, l3, 8'h40 | 8'(ihl));
    result = set_byte(result, l3 + 6, flags);
    result = set_byte(result, l3 + 7, offset_low);
    result = set_byte(result, l3 + 8, ttl);
    result = set_byte(result, l3 + 9, proto);
    return result;
  endfunction

  function automatic logic [1023:0] ipv6(logic [1023:0] h, int l3, logic [7:0] next_header,
                                         logic [7:0] hop_limit);
    /*verilator no_inline_task*/
    logic [1023:0] result;
    result = set_byte(h, l3, 8'h60 | (header_byte(h, l3) & 8'h0F));
    result = set_byte(result, l3 + 6, next_header);
    result = set_byte(result, l3 + 7, hop_limit);
    return result;
  endfunction

  // Templates 0 to 13 are well formed, 14 to 16 are malformed by content
  function automatic logic [1023:0] template_bytes(int template_id);
    /*verilator no_inline_task*/
    logic [1023:0] h;
    h = random_bytes();
    case (template_id)
      0: begin
        h = ethernet(h, 1, 0, 0, 16'h0806);
        h = set_word(h, 14 + 6, 16'h0001);
      end
      1: begin
        h = ethernet(h, 0, 1, 16'h8100, 16'h0800);
        h = ipv4(h, 18, 5, 8'h40, 8'h00, 8'd64, 8'd17);
        h = set_word(h, 38 + 2, 16'd67);
      end
      2: begin
        h = ethernet(h, 1, 0, 0, 16'h86DD);
        h = ipv6(h, 14, 8'd58, 8'd255);
        h = set_byte(h, 54, 8'd135);
        h = set_byte(h, 55, 8'd0);
      end
      3: begin
        h = ethernet(h, 0, 0, 0, 16'h0800);
        h = ipv4(h, 14, 5, 8'h40, 8'h00, 8'd1, 8'd6);
        h = set_word(h, 34 + 2, 16'd179);
      end
      4: begin
        h = ethernet(h, 1, 0, 0, 16'h0800);
        h = ipv4(h, 14, 5, 8'h00, 8'h00, 8'd1, 8'd89);
      end
      5: begin
        h = ethernet(h, 1, 0, 0, 16'h86DD);
        h = ipv6(h, 14, 8'd0, 8'd255);
        h = set_byte(h, 54, 8'd58);
        h = set_byte(h, 55, 8'd0);
        h = set_byte(h, 62, 8'd134);
        h = set_byte(h, 63, 8'd0);
      end
      6: begin
        h = ethernet(h, 1, 0, 0, 16'h88CC);
      end
      7: begin
        h = ethernet(h, 0, 2, 16'h8100, 16'h0800);
        h = set_word(h, 12, 16'h88A8);
        h = ipv4(h, 22, 6, 8'h00, 8'h00, 8'd1, 8'd17);
        h = set_word(h, 46 + 2, 16'd520);
      end
      8: begin
        h = ethernet(h, 0, 0, 0, 16'h0800);
        h = ipv4(h, 14, 5, 8'h20, 8'h00, 8'd255, 8'd17);
        h = set_word(h, 34 + 2, 16'd53);
      end
      9: begin
        h = ethernet(h, 0, 0, 0, 16'h0800);
        h = ipv4(h, 14, 5, 8'h01, 8'h10, 8'd64, 8'd17);
      end
      10: begin
        h = ethernet(h, 1, 0, 0, 16'h86DD);
        h = ipv6(h, 14, 8'd44, 8'd64);
        h = set_byte(h, 54, 8'd17);
        h = set_byte(h, 56, 8'h00);
        h = set_byte(h, 57, 8'h01);
        h = set_word(h, 62 + 2, 16'd546);
      end
      11: begin
        h = ethernet(h, 0, 2, 16'h8100, 16'h8100);
      end
      12: begin
        h = ethernet(h, 0, 0, 0, 16'h0800);
        h = ipv4(h, 14, 5, 8'h00, 8'h00, 8'd64, 8'd1);
        h = set_byte(h, 34, 8'd8);
        h = set_byte(h, 35, 8'd0);
      end
      13: begin
        h = ethernet(h, 1, 0, 0, 16'h86DD);
        h = ipv6(h, 14, 8'd60, 8'd1);
        h = set_byte(h, 54, 8'd0);
        h = set_byte(h, 55, 8'd0);
      end
      14: begin
        h = ethernet(h, 0, 0, 0, 16'h0800);
        h = ipv4(h, 14, 5, 8'h00, 8'h00, 8'd64, 8'd17);
        h = set_byte(h, 14, 8'h55);
      end
      15: begin
        h = ethernet(h, 0, 0, 0, 16'h86DD);
        h = ipv6(h, 14, 8'd43, 8'd64);
        h = set_byte(h, 54, 8'd6);
        h = set_byte(h, 55, 8'd12);
      end
      default: begin
        h = ethernet(h, 0, 0, 0, 16'h0800);
        h = ipv4(h, 14, 4, 8'h00, 8'h00, 8'd64, 8'd17);
      end
    endcase
    return h;
  endfunction

  function automatic logic [7:0] template_trap(int template_id);
    /*verilator no_inline_task*/
    return 8'h40 + 8'(template_id);
  endfunction

  function automatic logic [39:0] template_key(int template_id);
    return template_keys[template_id];
  endfunction

  // Every header is built and parsed by one process. The functions that it
  // calls are not inlined, which keeps the generated code small.
  build_t build_queue [$];
  logic [1:0] build_fate;
  int     build_posted;
  int     build_done;
  logic [39:0] template_keys [17];

  initial begin
    build_t      request;
    header_t     item;
    logic [40:0] parsed;
    build_posted = 0;
    build_done = 0;
    for (int t = 0; t < 17; t++) begin
      parsed = parse_key(template_bytes(t), template_trap(t), 4, 1'b1);
      template_keys[t] = parsed[39:0];
    end
    forever begin
      wait (build_done != build_posted);
      request = build_queue.pop_front();
      case (request.kind)
        FROM_TEMPLATE: begin
          item.bytes = template_bytes(int'(request.arg));
          request.trap = template_trap(int'(request.arg));
        end
        FROM_UDP_PORT: begin
          item.bytes = udp_bytes(int'(request.arg));
        end
        default: begin
          item.bytes = request.bytes;
        end
      endcase
      next_id++;
      item.meta = {24'(next_id), request.trap};
      item.beats = request.beats;
      item.last_on_fourth = request.last_on_fourth;
      item.fate = request.fate;
      item.parsed = parse_key(item.bytes, request.trap, int'(request.beats),
                              request.last_on_fourth);
      if (request.has_vector && item.parsed != request.vector) begin
        fail($sformatf("bench parser gives %0d/%010h, the vector %0d/%010h", item.parsed[40],
                       item.parsed[39:0], request.vector[40], request.vector[39:0]));
      end
      pending[request.slice].push_back(item);
      build_done++;
    end
  end

  task automatic post_build(int s, build_kind_t kind, int arg, logic [1023:0] bytes,
                            logic [7:0] trap, int beats, bit last_on_fourth, bit has_vector,
                            logic [40:0] vector);
    build_queue.push_back({2'(s), kind, 16'(arg), bytes, trap, 3'(beats), last_on_fourth,
                           has_vector, vector, build_fate});
    build_posted++;
  endtask

  task automatic send_template(int s, int template_id);
    post_build(s, FROM_TEMPLATE, template_id, '0, 8'h00, 4, 1'b1, 1'b0, '0);
  endtask

  task automatic send_shaped(int s, int template_id, int beats, bit last_on_fourth);
    post_build(s, FROM_TEMPLATE, template_id, '0, 8'h00, beats, last_on_fourth, 1'b0, '0);
  endtask

  task automatic send_udp(int s, int port);
    post_build(s, FROM_UDP_PORT, port, '0, 8'h77, 4, 1'b1, 1'b0, '0);
  endtask

  // Keeps every slice's queue a few headers deep for the given number of cycles
  task automatic stream(int cycles, logic [3:0] slice_mask, int template_low, int template_high);
    for (int c = 0; c < cycles; c++) begin
      for (int s = 0; s < 4; s++) begin
        if (slice_mask[s] && pending[s].size() < 3) begin
          send_template(s, $urandom_range(template_high, template_low));
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_idle_drivers();
    int guard;
    guard = 0;
    while ((build_done != build_posted
            || pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() > 0
            || driver_active[0] || driver_active[1] || driver_active[2] || driver_active[3])
           && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
  endtask

  // Waits until every descriptor that must come has come
  task automatic wait_drained(int limit, string what);
    int waited;
    wait_idle_drivers();
    waited = 0;
    while (outstanding_must > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
    if (outstanding_must > 0) begin
      fail($sformatf("%s: %0d descriptors missing", what, outstanding_must));
      for (int id = 0, shown = 0; id < BOOK_SIZE && shown < 5; id++) begin
        if (book[id].valid && book[id].must && !book[id].done && int'(book[id].epoch) == epoch) begin
          $display("  missing meta %08h slice %0d class %0d", book[id].meta, book[id].slice,
                   book[id].klass);
          shown++;
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Resets

  // rst_n is dropped a quarter period after an edge, so the value of cycle
  // read after the delay is the first edge that sees it low.
  task automatic core_reset_pulse(int length);
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    epoch++;
    reset_count++;
    outstanding_must = 0;
    flush_drivers = 1'b1;
    reset_fall_cycle = cycle;
    quiet_from = cycle + 8;
    quiet_until = cycle + length + 256;
    junk_until = quiet_until - 16;
    if (host_busy) begin
      host_saw_reset = 1'b1;
    end
    repeat (length) @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    shadow_reset();
    for (int s = 0; s < 4; s++) begin
      ready_rise_seen[s] = -1;
    end
    ready_watch = 1'b1;
  endtask

  task automatic mgmt_reset_pulse(int length);
    @(posedge mgmt_clk);
    #(mgmt_period_ns / 4.0);
    mgmt_rst_n = 1'b0;
    reset_count++;
    if (host_busy) begin
      host_saw_reset = 1'b1;
    end
    repeat (length) @(posedge mgmt_clk);
    #(mgmt_period_ns / 4.0);
    mgmt_rst_n = 1'b1;
  endtask

  // Checks that every slice raised hdr_ready within 300 cycles of rst_n rising
  task automatic check_ready_return();
    while (cycle < reset_rise_cycle + 302) begin
      @(posedge clk);
    end
    ready_watch = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (ready_rise_seen[s] < 0 || ready_rise_seen[s] > reset_rise_cycle + 300) begin
        fail($sformatf("hdr%0d_ready still low 300 cycles after rst_n rose", s));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Standard configuration

  task automatic read_rule_count();
    logic [31:0] status;
    reg_rd(slice_addr(0, 'h701), status);
    rule_count = int'(status[12:8]);
    if (!status[0]) begin
      fail("SLICE_STATUS reports the table clear not done");
    end
    if (rule_count < 8 || rule_count > 24) begin
      fail($sformatf("SLICE_STATUS gives RULES = %0d", rule_count));
      rule_count = 8;
    end
  endtask

  // Classes 10 to 12 by hash, 20 and 21 by rule, everything else default class 0.
  task automatic config_standard(int prescale);
    logic [39:0] key;
    logic [39:0] rule_value;
    logic [39:0] rule_mask;

    reg_wr(top_addr(0), 32'(prescale));

    for (int s = 0; s < 4; s++) begin
      key = template_key(0);
      set_hash(s, 0, crc8(key, 8'h07), 1, 10, key);
      key = template_key(1);
      set_hash(s, 0, crc8(key, 8'h07), 1, 11, key);
      key = template_key(2);
      set_hash(s, 1, crc8(key, 8'h1D), 1, 12, key);

      rule_value = {2'd2, 6'd0, 8'd6, 16'd179, 8'd0};
      rule_mask = {2'b11, 6'd0, 8'hFF, 16'hFFFF, 8'd0};
      set_rule(s, 2, rule_value, rule_mask, 20, 1);
      rule_value = {2'd2, 6'd0, 8'd89, 16'd0, 8'd0};
      rule_mask = {2'b11, 6'd0, 8'hFF, 16'h0000, 8'd0};
      set_rule(s, 5, rule_value, rule_mask, 21, 1);

      set_meter(s, 0, GENEROUS);
      set_meter(s, 10, GENEROUS);
      set_meter(s, 11, GENEROUS);
      set_meter(s, 12, GENEROUS);
      set_meter(s, 20, GENEROUS);
      set_meter(s, 21, GENEROUS);
    end

    set_class_map(10, 1, 1);
    set_class_map(11, 1, 2);
    set_class_map(12, 2, 2);
    set_class_map(20, 3, 1);
    set_class_map(21, 35, 42);
    for (int b = 0; b < 4; b++) begin
      set_group(b, GENEROUS);
      set_queue(b, GENEROUS);
    end
    set_group(35, GENEROUS);
    set_queue(42, GENEROUS);
  endtask

  // Class 0 only, for the reset runs
  task automatic config_minimal();
    reg_wr(top_addr(0), 32'd15);
    for (int s = 0; s < 4; s++) begin
      set_meter(s, 0, GENEROUS);
    end
    set_group(0, GENEROUS);
    set_queue(0, GENEROUS);
  endtask

  task automatic start_all(logic [3:0] slice_mask);
    for (int s = 0; s < 4; s++) begin
      driver_enable[s] = slice_mask[s];
    end
  endtask

  // ------------------------------------------------------------------
  // Counter checks against the scoreboard

  task automatic check_slice_counts(int s, int klass, int conform, int drop, string what);
    logic [63:0] value;
    read_counter(s, klass, value);
    if (int'(value[31:0]) != conform || int'(value[63:32]) != drop) begin
      fail($sformatf("%s: slice %0d class %0d counters %0d/%0d, expected %0d/%0d", what, s,
                     klass, value[31:0], value[63:32], conform, drop));
    end
  endtask

  task automatic check_drop_counts(int klass, int bucket_drops, int queue_full, string what);
    logic [63:0] value;
    read_drops(klass, value);
    if (int'(value[31:0]) != bucket_drops || int'(value[63:32]) != queue_full) begin
      fail($sformatf("%s: class %0d drop counters %0d/%0d, expected %0d/%0d", what, klass,
                     value[31:0], value[63:32], bucket_drops, queue_full));
    end
  endtask

  // Every class of every slice conformed, so the drop halves stay zero
  task automatic check_all_conformed(string what);
    logic [31:0] data;
    int          total;
    total = 0;
    for (int s = 0; s < 4; s++) begin
      foreach (taken_class[s][c]) begin
        if (taken_class[s][c] > 0) begin
          check_slice_counts(s, c, taken_class[s][c], 0, what);
        end
      end
      reg_expect(slice_addr(s, 'h702), 32'(taken[s]), 32'hFFFFFFFF, {what, " HEADERS"});
      reg_expect(slice_addr(s, 'h703), 32'(taken_malformed[s]), 32'hFFFFFFFF,
                 {what, " MALFORMED"});
      total += taken[s];
    end
    for (int c = 0; c < 128; c++) begin
      if (delivered_class[c] > 0) begin
        check_drop_counts(c, 0, 0, what);
      end
    end
    reg_expect(agg_addr('h501), 32'(delivered), 32'hFFFFFFFF, {what, " VERDICTS"});
    reg_expect(agg_addr('h500), 32'h00000140, 32'h000001FF, {what, " AGG_STATUS"});
    reg_expect(top_addr(3), 32'd0, 32'h0000007F, {what, " FIFO_LEVEL"});
    if (total != delivered) begin
      fail($sformatf("%s: %0d headers but %0d descriptors", what, total, delivered));
    end
  endtask

  function automatic void clear_tallies();
    for (int s = 0; s < 4; s++) begin
      taken[s] = 0;
      taken_malformed[s] = 0;
      taken_short[s] = 0;
      taken_content[s] = 0;
      stall_cycles[s] = 0;
      spacing_late[s] = 0;
      for (int c = 0; c < 128; c++) begin
        taken_class[s][c] = 0;
        delivered_slice_class[s][c] = 0;
      end
    end
    for (int c = 0; c < 128; c++) begin
      delivered_class[c] = 0;
    end
    delivered = 0;
    agg_accesses = 0;
  endfunction

  // ------------------------------------------------------------------
  // workload: four slices at full rate, every header conforming

  task automatic test_workload();
    int verdicts_per_kcycle;

    config_standard(15);
    clear_tallies();
    fate_must = 1'b1;
    latency_check = 1'b1;
    first_desc_cycle = -1;
    window_count = 0;

    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 3; k++) begin
        send_template(s, $urandom_range(13, 0));
      end
    end
    start_all(4'hF);
    stream(WINDOW_CYCLES + 200, 4'hF, 0, 13);
    wait_drained(2000, "workload");

    verdicts_per_kcycle = window_count * 1000 / WINDOW_CYCLES;
    $display("FIGURE verdicts_per_kcycle %0d", verdicts_per_kcycle);
    $display("FIGURE max_latency_cycles %0d", max_latency);
    $display("workload: %0d headers, %0d descriptors, stalls %0d/%0d/%0d/%0d cycles",
             taken[0] + taken[1] + taken[2] + taken[3], delivered, stall_cycles[0],
             stall_cycles[1], stall_cycles[2], stall_cycles[3]);
    if (verdicts_per_kcycle < 1000) begin
      fail($sformatf("verdicts_per_kcycle %0d below 1000", verdicts_per_kcycle));
    end
    if (max_latency > LATENCY_LIMIT) begin
      fail($sformatf("max_latency_cycles %0d above %0d", max_latency, LATENCY_LIMIT));
    end
    check_all_conformed("workload");
  endtask

  // ------------------------------------------------------------------
  // parse: the model's vectors through the parser and the class lookup

  task automatic test_parse();
    int          count;
    int          hits;
    int          klass;
    int          s;
    logic [1023:0] bytes;
    logic [31:0] meta;
    int          beats;
    bit          last_on_fourth;
    logic [39:0] key;
    logic [7:0]  h0;
    logic [7:0]  h1;
    bit          malformed;

    for (int v = 0; v < VECTOR_SLOTS; v++) begin
      vectors[v] = '0;
    end
    $readmemh("tests/cases/parse_vectors.hex", vectors);
    count = 0;
    while (count < VECTOR_SLOTS && vectors[count][67:64] != 4'd0) begin
      count++;
    end
    if (count == 0) begin
      fail("no parse vectors read");
      return;
    end

    reg_wr(top_addr(0), 32'd15);
    for (int u = 0; u < 4; u++) begin
      for (int c = 0; c <= 8; c++) begin
        set_meter(u, c, GENEROUS);
      end
      set_meter(u, 127, GENEROUS);
    end
    set_group(0, GENEROUS);
    set_queue(0, GENEROUS);

    clear_tallies();
    fate_must = 1'b1;
    latency_check = 1'b1;
    start_all(4'hF);
    hits = 0;

    for (int v = 0; v < count; v++) begin
      bytes = vectors[v][1123:100];
      meta = vectors[v][99:68];
      beats = int'(vectors[v][67:64]);
      last_on_fourth = vectors[v][60];
      key = vectors[v][59:20];
      h0 = vectors[v][19:12];
      h1 = vectors[v][11:4];
      malformed = vectors[v][0];
      s = v % 4;

      if (!malformed && (crc8(key, 8'h07) != h0 || crc8(key, 8'h1D) != h1)) begin
        fail($sformatf("vector %0d: h0/h1 %02h/%02h disagree with the key", v, h0, h1));
      end

      if (!malformed) begin
        klass = 1 + (v / 4) % 8;
        if ((v / 4) % 2 == 0) begin
          set_hash(s, 0, h0, 1, klass, key);
        end else begin
          set_hash(s, 1, h1, 1, klass, key);
        end
        hits++;
      end

      post_build(s, FROM_BYTES, 0, bytes, meta[7:0], beats, last_on_fourth, 1'b1,
                 {malformed, key});
    end
    wait_drained(2000, "parse");
    $display("parse: %0d vectors (%0d malformed), %0d descriptors checked", count, count - hits,
             delivered);
    check_all_conformed("parse");
  endtask

  // ------------------------------------------------------------------
  // poll: full workload with register polling at full rate

  task automatic test_poll();
    logic [31:0] data;
    logic [31:0] previous_headers [4];
    logic [63:0] entry;
    int          earlier;
    int          reads;
    int          stalls;
    bit          stop;

    config_standard(15);
    clear_tallies();
    fate_must = 1'b1;
    latency_check = 1'b1;
    for (int s = 0; s < 4; s++) begin
      previous_headers[s] = 32'd0;
      send_template(s, 0);
    end
    start_all(4'hF);
    stop = 1'b0;
    reads = 0;

    fork
      begin
        stream(12000, 4'hF, 0, 13);
        stop = 1'b1;
      end
      begin
        while (!stop) begin
          // VERDICTS lies between the descriptors seen before and after the read
          earlier = delivered;
          reg_rd(agg_addr('h501), data);
          if (int'(data) < earlier || int'(data) > delivered + 80) begin
            fail($sformatf("poll: VERDICTS %0d outside %0d..%0d", data, earlier, delivered + 80));
          end
          reg_expect(agg_addr('h500), 32'h00000100, 32'h00000100, "poll AGG_STATUS");
          reg_expect(agg_addr(20), 32'h00000301, 32'h00003F3F, "poll class map");
          read64(agg_addr('h200 + 2 * 3), entry);
          if (entry[63:28] != GENEROUS[63:28] || entry[15:0] > entry[55:40]) begin
            fail($sformatf("poll: group bucket 3 reads %016h", entry));
          end
          read_drops(10, entry);
          if (entry != 64'd0) begin
            fail($sformatf("poll: drop counters of class 10 read %016h", entry));
          end
          for (int s = 0; s < 4; s++) begin
            earlier = taken[s];
            reg_rd(slice_addr(s, 'h702), data);
            if (int'(data) > taken[s] || int'(data) + 8 < earlier || data < previous_headers[s]) begin
              fail($sformatf("poll: slice %0d HEADERS %0d outside %0d..%0d", s, data, earlier - 8,
                             taken[s]));
            end
            previous_headers[s] = data;
            read_counter(s, 0, entry);
            if (int'(entry[31:0]) > taken_class[s][0] || entry[63:32] != 32'd0) begin
              fail($sformatf("poll: slice %0d class 0 counters %016h with %0d taken", s, entry,
                             taken_class[s][0]));
            end
          end
          reads += 14;
        end
      end
    join
    wait_drained(2000, "poll");
    stalls = stall_cycles[0] + stall_cycles[1] + stall_cycles[2] + stall_cycles[3];
    $display("poll: %0d register reads, %0d to the aggregate, %0d stalled header cycles",
             reads, agg_accesses, stalls);
    $display("poll: %0d descriptors, max latency %0d cycles", delivered, max_latency);
    if (stalls > 4 * agg_accesses) begin
      fail($sformatf("poll: %0d stalled cycles for %0d aggregate accesses", stalls,
                     agg_accesses));
    end
    if (max_latency > LATENCY_LIMIT) begin
      fail($sformatf("poll: max latency %0d cycles", max_latency));
    end
    check_all_conformed("poll");
  endtask

  // Slice 3 alone at full rate while the aggregate is polled, so that most
  // accesses reach the aggregate with that slice's request alone waiting
  task automatic test_poll_alone();
    logic [31:0] data;
    logic [63:0] entry;
    int          earlier;
    bit          stop;

    start_all(4'h8);
    stop = 1'b0;
    fork
      begin
        stream(2500, 4'h8, 0, 13);
        stop = 1'b1;
      end
      while (!stop) begin
        earlier = delivered;
        reg_rd(agg_addr('h501), data);
        if (int'(data) < earlier || int'(data) > delivered + 80) begin
          fail($sformatf("poll alone: VERDICTS %0d outside %0d..%0d", data, earlier,
                         delivered + 80));
        end
        read64(agg_addr('h200 + 2 * 1), entry);
        if (entry[63:28] != GENEROUS[63:28] || entry[15:0] > entry[55:40]) begin
          fail($sformatf("poll alone: group bucket 1 reads %016h", entry));
        end
        reg_expect(agg_addr(12), 32'h00000202, 32'h00003F3F, "poll alone class map");
        read_drops(11, entry);
        if (entry != 64'd0) begin
          fail($sformatf("poll alone: drop counters of class 11 read %016h", entry));
        end
      end
    join
    wait_drained(2000, "poll alone");
    $display("poll alone: %0d descriptors in all", delivered);
    start_all(4'hF);
    check_all_conformed("poll alone");
  endtask

  // ------------------------------------------------------------------
  // cfgload: counter clear and meter rewrite racing full-rate headers

  task automatic test_cfgload();
    int          clear_request;
    int          clear_ack;
    int          meter_request;
    int          meter_ack;
    int          passes;
    int          drops;
    int          total;
    int          before_low;
    int          before_high;
    int          meter_before_low;
    int          meter_before_high;
    int          klass;
    logic [63:0] counters;
    localparam int NEW_TOKENS = 20;
    localparam int SLACK = 24;

    config_standard(15);
    clear_tallies();
    fate_must = 1'b0;
    latency_check = 1'b0;
    klass = 10;
    log_class = klass;

    // Slice 1 sends class 10 only, the others keep the aggregate busy
    for (int round = 0; round < 2; round++) begin
      int s;
      s = (round == 0) ? 0 : 3;
      for (int c = 0; c < 128; c++) begin
        delivered_slice_class[s][c] = 0;
      end
      first_beats_log[s].delete();
      start_all(4'hF);
      fork
        begin
          for (int c = 0; c < 4000; c++) begin
            for (int u = 0; u < 4; u++) begin
              if (pending[u].size() < 3) begin
                send_template(u, (u == s) ? 0 : $urandom_range(13, 3));
              end
            end
            @(posedge clk);
          end
        end
        begin
          wait_cycles(800);
          write64(slice_addr(s, 'h500 + 2 * klass), 64'd0);
          clear_request = host_req_cycle;
          clear_ack = host_ack_cycle;
          wait_cycles(200);
          reg_wr(slice_addr(s, 'h400 + 2 * klass), NEW_TOKENS * 256);
          reg_wr(slice_addr(s, 'h401 + 2 * klass), {8'h00, 16'(NEW_TOKENS * 256), 8'h00});
          meter_request = host_req_cycle;
          meter_ack = host_ack_cycle;
        end
      join
      wait_idle_drivers();
      wait_cycles(200);

      passes = delivered_slice_class[s][klass];
      total = taken_class[s][klass];
      drops = total - passes;
      read_counter(s, klass, counters);

      // Headers certainly before or after each register write
      before_low = 0;
      before_high = 0;
      meter_before_low = 0;
      meter_before_high = 0;
      foreach (first_beats_log[s][n]) begin
        if (first_beats_log[s][n] < clear_request - SLACK) begin
          before_low++;
        end
        if (first_beats_log[s][n] < clear_ack) begin
          before_high++;
        end
        if (first_beats_log[s][n] < meter_request - SLACK) begin
          meter_before_low++;
        end
        if (first_beats_log[s][n] < meter_ack) begin
          meter_before_high++;
        end
      end

      $display("cfgload slice %0d: %0d headers, %0d passed, %0d dropped, counters %0d/%0d",
               s, total, passes, drops, counters[31:0], counters[63:32]);
      $display("cfgload slice %0d: clear at cycles %0d..%0d, meter write at %0d..%0d", s,
               clear_request, clear_ack, meter_request, meter_ack);

      // Exactly NEW_TOKENS pass after the meter write, then every header drops
      if (passes - NEW_TOKENS < meter_before_low || passes - NEW_TOKENS > meter_before_high) begin
        fail($sformatf("cfgload: %0d passed, expected %0d after %0d..%0d headers", passes,
                       NEW_TOKENS, meter_before_low, meter_before_high));
      end
      // The clear kept only updates that came after it
      if (int'(counters[63:32]) != drops) begin
        fail($sformatf("cfgload: drop count %0d, %0d headers dropped", counters[63:32], drops));
      end
      if (int'(counters[31:0]) + int'(counters[63:32]) > total - before_low
          || int'(counters[31:0]) + int'(counters[63:32]) < total - before_high) begin
        fail($sformatf("cfgload: counts %0d+%0d, expected %0d..%0d headers after the clear",
                       counters[31:0], counters[63:32], total - before_high,
                       total - before_low));
      end
      check_slice_counts(s, 0, taken_class[s][0], 0, "cfgload");
    end
  endtask

  // Register accesses to the meter of slice 2 while its class streams at
  // full rate. An access lands at every distance from a header's update.
  // The busy class has rate 0, so exactly its tokens pass whatever the
  // order, and a neighbouring entry must never take its data.
  task automatic test_meter_reads();
    localparam int BUSY = 95;
    localparam int NEIGHBOUR = 96;
    localparam int TOKENS = 200;
    localparam int REMAINDER = 77;
    logic [63:0] busy_entry;
    logic [63:0] neighbour_entry;
    logic [63:0] value;
    logic [31:0] data;
    int          last_tokens;
    int          last_conform;
    int          reads;
    int          passed;
    int          headers;
    bit          stop;

    set_ctrl(2, BUSY, 127);
    set_class_map(BUSY, 0, 0);
    busy_entry = {8'hA5, 16'hFFFF, 12'h000, 12'h000, 16'(TOKENS * 256 + REMAINDER)};
    neighbour_entry = {8'h3C, 16'd40000, 12'd7, 12'd1234, 16'd12345};
    set_meter(2, BUSY, busy_entry);
    set_meter(2, NEIGHBOUR, neighbour_entry);
    write64(slice_addr(2, 'h500 + 2 * BUSY), 64'd0);
    clear_tallies();
    fate_must = 1'b0;
    latency_check = 1'b0;
    last_tokens = TOKENS * 256 + REMAINDER;
    last_conform = 0;
    reads = 0;
    stop = 1'b0;
    start_all(4'h4);

    fork
      begin
        stream(2400, 4'h4, 6, 6);
        stop = 1'b1;
      end
      while (!stop) begin
        read64(slice_addr(2, 'h400 + 2 * BUSY), value);
        if (value[63:28] != busy_entry[63:28] || int'(value[15:0]) > last_tokens
            || value[15:0] % 256 != REMAINDER) begin
          fail($sformatf("meter reads: busy entry reads %016h after %0d tokens", value,
                         last_tokens));
        end
        last_tokens = int'(value[15:0]);
        reg_rd(slice_addr(2, 'h400 + 2 * NEIGHBOUR), data);
        if (data != neighbour_entry[31:0]) begin
          fail($sformatf("meter reads: neighbour low word reads %08h", data));
        end
        read64(slice_addr(2, 'h500 + 2 * BUSY), value);
        if (int'(value[31:0]) < last_conform || int'(value[31:0]) > TOKENS
            || int'(value[31:0]) + int'(value[63:32]) > taken_class[2][BUSY]) begin
          fail($sformatf("meter reads: counters %0d/%0d with %0d taken", value[31:0],
                         value[63:32], taken_class[2][BUSY]));
        end
        last_conform = int'(value[31:0]);
        read64(slice_addr(2, 'h400 + 2 * NEIGHBOUR), value);
        if (value != neighbour_entry) begin
          fail($sformatf("meter reads: neighbour entry reads %016h", value));
        end
        neighbour_entry = {8'($urandom), 16'hFFFF, 12'd0, 12'($urandom), 16'($urandom)};
        write64(slice_addr(2, 'h400 + 2 * NEIGHBOUR), neighbour_entry);
        reads += 7;
      end
    join
    wait_idle_drivers();
    wait_cycles(100);

    passed = delivered_slice_class[2][BUSY];
    headers = taken_class[2][BUSY];
    $display("meter reads: %0d headers, %0d passed, %0d register reads", headers, passed, reads);
    if (passed != TOKENS) begin
      fail($sformatf("meter reads: %0d passed, the meter held %0d", passed, TOKENS));
    end
    read64(slice_addr(2, 'h400 + 2 * BUSY), value);
    if (value[63:28] != busy_entry[63:28] || value[15:0] != 16'(REMAINDER)) begin
      fail($sformatf("meter reads: busy entry ends at %016h", value));
    end
    check_slice_counts(2, BUSY, TOKENS, headers - TOKENS, "meter reads");

    // Refills written while the class drops: each write must pass exactly
    // its own tokens, since the previous ones are spent long before it
    set_meter(2, BUSY, {busy_entry[63:16], 16'(REMAINDER)});
    write64(slice_addr(2, 'h500 + 2 * BUSY), 64'd0);
    clear_tallies();
    stop = 1'b0;
    fork
      begin
        while (!stop) begin
          if (pending[2].size() < 3) begin
            send_template(2, 6);
          end
          @(posedge clk);
        end
        stream(100, 4'h4, 6, 6);
      end
      begin
        for (int n = 0; n < 16; n++) begin
          write64(slice_addr(2, 'h400 + 2 * BUSY), {busy_entry[63:16], 16'(3 * 256 + REMAINDER)});
          wait_cycles($urandom_range(90, 60));
        end
        stop = 1'b1;
      end
    join
    wait_idle_drivers();
    wait_cycles(100);
    passed = delivered_slice_class[2][BUSY];
    headers = taken_class[2][BUSY];
    $display("meter reads: 16 refills of 3 tokens, %0d headers, %0d passed", headers, passed);
    if (passed != 48) begin
      fail($sformatf("meter reads: %0d passed after 16 refills of 3 tokens", passed));
    end
    read64(slice_addr(2, 'h400 + 2 * BUSY), value);
    if (value[63:28] != busy_entry[63:28] || value[15:0] != 16'(REMAINDER)) begin
      fail($sformatf("meter reads: busy entry ends at %016h after the refills", value));
    end
    check_slice_counts(2, BUSY, 48, headers - 48, "meter refills");
  endtask

  // ------------------------------------------------------------------
  // fifofull: desc_ready low for hundreds of cycles under full load

  task automatic test_fifofull();
    localparam int LIMITED = 200;
    int          sent;
    int          queue_full;
    int          bucket_drops;
    int          total;
    logic [63:0] value;

    config_standard(15);
    // Every class goes to queue 5, which holds LIMITED packets and never refills
    foreach (STANDARD_CLASSES[n]) begin
      set_class_map(STANDARD_CLASSES[n], 1, 5);
    end
    clear_tallies();
    fate_must = 1'b0;
    latency_check = 1'b0;
    for (int s = 0; s < 4; s++) begin
      send_template(s, 0);
    end

    // Phase 1: limited queue bucket, spent also by queue-full drops
    desc_ready_next = 1'b0;
    set_queue(5, bucket(LIMITED * 256, 0, LIMITED * 256));
    start_all(4'hF);
    stream(600, 4'hF, 0, 13);
    wait_cycles(20);
    desc_ready_next = 1'b1;
    wait_idle_drivers();
    wait_cycles(300);

    total = taken[0] + taken[1] + taken[2] + taken[3];
    sent = delivered;
    queue_full = 0;
    bucket_drops = 0;
    for (int c = 0; c < 128; c++) begin
      if (taken_class[0][c] + taken_class[1][c] + taken_class[2][c] + taken_class[3][c] > 0) begin
        read_drops(c, value);
        bucket_drops += int'(value[31:0]);
        queue_full += int'(value[63:32]);
      end
    end
    $display("fifofull phase 1: %0d headers, %0d sent, %0d queue-full, %0d bucket drops",
             total, sent, queue_full, bucket_drops);
    if (sent < 64) begin
      fail($sformatf("fifofull: only %0d descriptors held by a 64-entry FIFO", sent));
    end
    if (sent + queue_full != LIMITED) begin
      fail($sformatf("fifofull: %0d sent + %0d queue-full, the bucket held %0d", sent,
                     queue_full, LIMITED));
    end
    if (bucket_drops != total - LIMITED) begin
      fail($sformatf("fifofull: %0d bucket drops, expected %0d", bucket_drops, total - LIMITED));
    end
    reg_expect(agg_addr('h500), 32'h00000140, 32'h000001FF, "fifofull AGG_STATUS");
    reg_expect(top_addr(3), 32'd0, 32'h7F, "fifofull FIFO_LEVEL");

    // Phase 2: generous buckets, desc_ready low, released, then toggling
    set_queue(5, GENEROUS);
    foreach (STANDARD_CLASSES[n]) begin
      write64(agg_addr('h400 + 2 * STANDARD_CLASSES[n]), 64'd0);
    end
    clear_tallies();
    desc_ready_next = 1'b0;
    stream(500, 4'hF, 0, 13);
    desc_ready_next = 1'b1;
    stream(500, 4'hF, 0, 13);
    for (int c = 0; c < 1500; c++) begin
      desc_ready_next = ($urandom_range(3, 0) != 0);
      for (int s = 0; s < 4; s++) begin
        if (pending[s].size() < 3) begin
          send_template(s, $urandom_range(13, 0));
        end
      end
      @(posedge clk);
    end
    desc_ready_next = 1'b1;
    wait_idle_drivers();
    wait_cycles(300);

    total = taken[0] + taken[1] + taken[2] + taken[3];
    queue_full = 0;
    bucket_drops = 0;
    for (int c = 0; c < 128; c++) begin
      if (taken_class[0][c] + taken_class[1][c] + taken_class[2][c] + taken_class[3][c] > 0) begin
        read_drops(c, value);
        bucket_drops += int'(value[31:0]);
        queue_full += int'(value[63:32]);
        if (int'(value[63:32]) + delivered_class[c]
            != taken_class[0][c] + taken_class[1][c] + taken_class[2][c] + taken_class[3][c]
            || value[31:0] != 32'd0) begin
          fail($sformatf("fifofull: class %0d sent %0d, drops %016h, headers %0d", c,
                         delivered_class[c], value,
                         taken_class[0][c] + taken_class[1][c] + taken_class[2][c]
                         + taken_class[3][c]));
        end
      end
    end
    $display("fifofull phase 2: %0d headers, %0d sent, %0d queue-full, %0d bucket drops",
             total, delivered, queue_full, bucket_drops);
    if (queue_full == 0) begin
      fail("fifofull: phase 2 never filled the FIFO");
    end
    reg_expect(agg_addr('h500), 32'h00000140, 32'h000001FF, "fifofull AGG_STATUS");
    reg_expect(top_addr(3), 32'd0, 32'h7F, "fifofull FIFO_LEVEL");
  endtask

  // ------------------------------------------------------------------
  // malformed: short and unterminated headers back to back with good ones

  task automatic test_malformed();
    int choice;
    int late;

    reg_wr(top_addr(0), 32'd15);
    for (int s = 0; s < 4; s++) begin
      set_meter(s, 0, GENEROUS);
      set_meter(s, 127, GENEROUS);
    end
    set_ctrl(2, 0, 99);
    set_meter(2, 99, GENEROUS);
    set_group(0, GENEROUS);
    set_queue(0, GENEROUS);

    clear_tallies();
    fate_must = 1'b1;
    latency_check = 1'b1;

    // Every slice gets the same mix, queued ahead so that hdr_valid stays high
    for (int n = 0; n < 240; n++) begin
      for (int s = 0; s < 4; s++) begin
        choice = $urandom_range(9, 0);
        case (choice)
          0, 1, 2: send_shaped(s, 6, choice + 1, 1'b1);
          3:       send_shaped(s, 6, 4, 1'b0);
          4:       send_template(s, $urandom_range(16, 14));
          default: send_template(s, $urandom_range(13, 3));
        endcase
      end
    end
    start_all(4'hF);
    wait_drained(3000, "malformed");

    late = spacing_late[0] + spacing_late[1] + spacing_late[2] + spacing_late[3];
    for (int s = 0; s < 4; s++) begin
      $display("malformed: slice %0d, %0d ended early or unterminated, %0d malformed by content",
               s, taken_short[s], taken_content[s]);
    end
    $display("malformed: %0d headers, %0d/%0d/%0d/%0d malformed, %0d late first beats",
             taken[0] + taken[1] + taken[2] + taken[3], taken_malformed[0], taken_malformed[1],
             taken_malformed[2], taken_malformed[3], late);
    if (late != 0) begin
      fail($sformatf("malformed: %0d first beats later than four cycles with hdr_valid high",
                     late));
    end
    for (int s = 0; s < 4; s++) begin
      if (taken[s] != 240) begin
        fail($sformatf("malformed: slice %0d took %0d headers", s, taken[s]));
      end
    end
    check_all_conformed("malformed");

    // The same mix with gaps between beats, so that a short header's last
    // beat and the next first beat arrive at every distance
    latency_check = 1'b0;
    for (int round = 0; round < 2; round++) begin
      gap_percent = (round == 0) ? 30 : 60;
      for (int n = 0; n < 200; n++) begin
        for (int s = 0; s < 4; s++) begin
          choice = $urandom_range(9, 0);
          case (choice)
            0, 1, 2: send_shaped(s, $urandom_range(13, 3), choice + 1, 1'b1);
            3:       send_shaped(s, $urandom_range(13, 3), 4, 1'b0);
            4:       send_template(s, $urandom_range(16, 14));
            default: send_template(s, $urandom_range(13, 3));
          endcase
        end
      end
      wait_drained(6000, "malformed with gaps");
    end
    gap_percent = 0;
    $display("malformed: %0d headers with gaps, %0d/%0d/%0d/%0d malformed in all",
             taken[0] + taken[1] + taken[2] + taken[3] - 960, taken_malformed[0],
             taken_malformed[1], taken_malformed[2], taken_malformed[3]);
    for (int s = 0; s < 4; s++) begin
      if (taken[s] != 640) begin
        fail($sformatf("malformed with gaps: slice %0d took %0d headers", s, taken[s]));
      end
    end
    check_all_conformed("malformed with gaps");
  endtask

  // ------------------------------------------------------------------
  // lookup: hash ways, collisions, rule priority, default class, and
  // back-to-back requests for one aggregate bucket

  function automatic logic [1023:0] udp_bytes(int port);
    /*verilator no_inline_task*/
    logic [1023:0] h;
    h = random_bytes();
    h = ethernet(h, 0, 0, 0, 16'h0800);
    h = ipv4(h, 14, 5, 8'h00, 8'h00, 8'd64, 8'd17);
    return set_word(h, 36, 16'(port));
  endfunction

  // Unicast IPv4 UDP with TTL 64 and trap 0x77
  function automatic logic [39:0] udp_key(int port);
    return {2'd2, 2'd0, 1'b0, 1'b0, 1'b0, 1'b0, 8'd17, 16'(port), 8'h77};
  endfunction

  task automatic expect_class(int s, logic [39:0] key, int klass, int source, string what);
    logic [8:0] lookup;
    lookup = classify(s, key, 1'b0);
    if (int'(lookup[8:2]) != klass || int'(lookup[1:0]) != source) begin
      fail($sformatf("lookup setup: %s gives class %0d source %0d in the bench's model", what,
                     lookup[8:2], lookup[1:0]));
    end
  endtask

  task automatic test_lookup();
    int          port_a;
    int          port_b;
    int          port_c;
    int          port_e;
    int          port_f;
    logic [39:0] key_a;
    logic [39:0] key_b;
    logic [39:0] key_c;
    logic [39:0] key_e;
    logic [39:0] key_f;
    logic [39:0] key_any;
    logic [63:0] value;
    int          passed;
    int          granted_before;
    int          classes [10] = '{30, 31, 32, 33, 40, 41, 43, 44, 45, 0};

    reg_wr(top_addr(0), 32'd15);

    // Keys A and B share h0, C shares h1 with B but is never programmed
    port_a = 1000;
    key_a = udp_key(port_a);
    port_b = 1001;
    while (crc8(udp_key(port_b), 8'h07) != crc8(key_a, 8'h07)) begin
      port_b++;
    end
    key_b = udp_key(port_b);
    port_c = port_b + 1;
    while (crc8(udp_key(port_c), 8'h1D) != crc8(key_b, 8'h1D)
           || crc8(udp_key(port_c), 8'h07) == crc8(key_a, 8'h07)) begin
      port_c++;
    end
    key_c = udp_key(port_c);
    port_e = 3000;
    while (crc8(udp_key(port_e), 8'h07) == crc8(key_a, 8'h07)
           || crc8(udp_key(port_e), 8'h1D) == crc8(key_b, 8'h1D)) begin
      port_e++;
    end
    key_e = udp_key(port_e);
    port_f = port_e + 1;
    while (crc8(udp_key(port_f), 8'h07) == crc8(key_a, 8'h07)
           || crc8(udp_key(port_f), 8'h07) == crc8(key_e, 8'h07)) begin
      port_f++;
    end
    key_f = udp_key(port_f);
    $display("lookup: ports A %0d B %0d C %0d, h0 %02h, h1 %02h", port_a, port_b, port_c,
             crc8(key_a, 8'h07), crc8(key_b, 8'h1D));

    for (int s = 0; s < 4; s += 3) begin
      set_hash(s, 0, crc8(key_a, 8'h07), 1, 30, key_a);
      set_hash(s, 1, crc8(key_b, 8'h1D), 1, 31, key_b);
      set_hash(s, 0, crc8(key_e, 8'h07), 1, 32, key_e);
      set_hash(s, 1, crc8(key_e, 8'h1D), 1, 33, key_e);
      set_hash(s, 0, crc8(key_f, 8'h07), 0, 34, key_f);

      // Rule 0 is the narrowest, the last rule matches everything
      set_rule(s, 0, {2'd2, 6'd0, 8'd17, 16'd2000, 8'd0}, {2'b11, 6'd0, 8'hFF, 16'hFFFF, 8'd0},
               40, 1);
      set_rule(s, 1, {2'd2, 6'd0, 8'd17, 16'd0, 8'd0}, {2'b11, 6'd0, 8'hFF, 16'h0000, 8'd0},
               41, 1);
      set_rule(s, 3, 40'd0, 40'd0, 42, 0);
      set_rule(s, rule_count - 1, 40'd0, 40'd0, 43, 1);
      foreach (classes[n]) begin
        set_meter(s, classes[n], GENEROUS);
      end
    end
    set_group(0, GENEROUS);
    set_queue(0, GENEROUS);

    expect_class(0, key_a, 30, 0, "A");
    expect_class(0, key_b, 31, 1, "B");
    expect_class(0, key_e, 32, 0, "E");
    expect_class(0, key_c, 41, 2, "C");
    expect_class(0, key_f, 41, 2, "F");
    expect_class(0, udp_key(2000), 40, 2, "port 2000");
    expect_class(0, template_key(0), 43, 2, "ARP");

    clear_tallies();
    fate_must = 1'b1;
    latency_check = 1'b1;
    start_all(4'hF);
    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < 4; s += 3) begin
        send_udp(s, port_a);
        send_udp(s, port_b);
        send_udp(s, port_c);
        send_udp(s, port_e);
        send_udp(s, port_f);
        send_udp(s, 2000);
        send_template(s, 0);
      end
    end
    wait_drained(2000, "lookup rules");

    // Default and malformed classes once the catch-all rule is gone
    for (int s = 0; s < 4; s += 3) begin
      reg_wr(slice_addr(s, 'h600 + 4 * (rule_count - 1) + 3), 32'd0);
      set_ctrl(s, 44, 45);
    end
    expect_class(0, template_key(0), 44, 3, "ARP after the rule change");
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < 4; s += 3) begin
        send_template(s, 0);
        send_shaped(s, 6, 2, 1'b1);
        send_udp(s, port_a);
      end
    end
    wait_drained(2000, "lookup default");
    $display("lookup: %0d descriptors checked", delivered);
    check_all_conformed("lookup");

    // Four slices at once on group 7, which holds 10 packets and never refills
    for (int s = 0; s < 4; s++) begin
      set_ctrl(s, 50, 127);
      set_meter(s, 50, GENEROUS);
    end
    set_class_map(50, 7, 7);
    set_group(7, bucket(10 * 256 + 100, 0, 10 * 256 + 100));
    set_queue(7, GENEROUS);
    fate_must = 1'b0;
    start_all(4'h0);
    for (int n = 0; n < 5; n++) begin
      for (int s = 0; s < 4; s++) begin
        send_template(s, 6);
      end
    end
    wait (build_done == build_posted);
    granted_before = last_desc_slice;
    rotation = 4'hF;
    start_all(4'hF);
    wait_idle_drivers();
    wait_cycles(200);
    rotation = 4'd0;
    passed = delivered_class[50];
    read_drops(50, value);
    $display("lookup: group level, 20 requests from four slices, %0d passed, drops %0d/%0d",
             passed, value[31:0], value[63:32]);
    if (passed != 10 || value[31:0] != 32'd10 || value[63:32] != 32'd0) begin
      fail($sformatf("lookup: group bucket of 10 packets passed %0d of 20, drops %016h",
                     passed, value));
    end
    // The first two slices after the one granted last get three passes
    for (int s = 0; s < 4; s++) begin
      if (delivered_slice_class[s][50] != (((s - granted_before + 3) % 4 < 2) ? 3 : 2)) begin
        fail($sformatf("lookup: slice %0d got %0d of the 10 group passes after slice %0d", s,
                       delivered_slice_class[s][50], granted_before));
      end
    end

    // The same at the queue level
    for (int s = 0; s < 4; s++) begin
      set_ctrl(s, 51, 127);
      set_meter(s, 51, GENEROUS);
    end
    set_class_map(51, 8, 8);
    set_group(8, GENEROUS);
    set_queue(8, bucket(6 * 256 + 255, 0, 6 * 256 + 255));
    start_all(4'h0);
    for (int n = 0; n < 5; n++) begin
      for (int s = 0; s < 4; s++) begin
        send_template(s, 6);
      end
    end
    wait (build_done == build_posted);

    // Twenty grants in rotation ended on the slice granted before them
    last_desc_slice = granted_before;
    rotation = 4'hF;
    start_all(4'hF);
    wait_idle_drivers();
    wait_cycles(200);
    rotation = 4'd0;
    passed = delivered_class[51];
    read_drops(51, value);
    $display("lookup: queue level, 20 requests from four slices, %0d passed, drops %0d/%0d",
             passed, value[31:0], value[63:32]);
    if (passed != 6 || value[31:0] != 32'd14 || value[63:32] != 32'd0) begin
      fail($sformatf("lookup: queue bucket of 6 packets passed %0d of 20, drops %016h",
                     passed, value));
    end

    // Every class map entry holds its own value
    for (int c = 0; c < 128; c++) begin
      set_class_map(c, (c ^ 'h2A) % 64, (c * 7 + 3) % 64);
    end
    for (int c = 0; c < 128; c++) begin
      reg_expect(agg_addr(c), {18'd0, 6'((c ^ 'h2A) % 64), 2'd0, 6'((c * 7 + 3) % 64)},
                 32'hFFFFFFFF, $sformatf("class map entry %0d", c));
    end
    // The complement in every entry, so each stored bit holds both values
    for (int c = 0; c < 128; c++) begin
      set_class_map(c, 63 - (c ^ 'h2A) % 64, 63 - (c * 7 + 3) % 64);
    end
    for (int c = 0; c < 128; c++) begin
      reg_expect(agg_addr(c), {18'd0, 6'(63 - (c ^ 'h2A) % 64), 2'd0, 6'(63 - (c * 7 + 3) % 64)},
                 32'hFFFFFFFF, $sformatf("class map entry %0d, complement", c));
    end
    for (int c = 0; c < 128; c++) begin
      reg_expect(agg_addr(c), {18'd0, 6'(63 - (c ^ 'h2A) % 64), 2'd0, 6'(63 - (c * 7 + 3) % 64)},
                 32'hFFFFFFFF, $sformatf("class map entry %0d, read again", c));
    end
  endtask

  // Header bytes that parse to the given key. A kind 0 key must have proto 0
  // and an l4 that is no VLAN, ARP or IP EtherType. An IP key must have l4 0
  // unless proto is 1, 6, 17 or 58.
  function automatic logic [1023:0] key_bytes(logic [39:0] key);
    logic [1023:0] h;
    int          l3;
    int          l4;
    logic [7:0]  next_header;
    logic [7:0]  hop;
    h = random_bytes();
    l3 = 14 + 4 * int'(key[37:36]);
    hop = key[33] ? 8'd255 : 8'd64;
    case (key[39:38])
      2'd0: begin
        h = ethernet(h, key[32], int'(key[37:36]), 16'h8100, key[23:8]);
      end
      2'd1: begin
        h = ethernet(h, key[32], int'(key[37:36]), 16'h8100, 16'h0806);
        h = set_byte(h, l3 + 7, key[31:24]);
      end
      2'd2: begin
        h = ethernet(h, key[32], int'(key[37:36]), 16'h8100, 16'h0800);
        h = ipv4(h, l3, key[35] ? 6 : 5, key[34] ? 8'h20 : 8'h00, 8'h00, hop, key[31:24]);
        l4 = l3 + (key[35] ? 24 : 20);
        if (key[31:24] == 8'd1) begin
          h = set_word(h, l4, key[23:8]);
        end else begin
          h = set_word(h, l4 + 2, key[23:8]);
        end
      end
      default: begin
        h = ethernet(h, key[32], int'(key[37:36]), 16'h8100, 16'h86DD);
        next_header = key[35] ? (key[34] ? 8'd44 : 8'd0) : key[31:24];
        h = ipv6(h, l3, next_header, hop);
        l4 = l3 + 40;
        if (key[35]) begin
          h = set_byte(h, l4, key[31:24]);
          h = set_byte(h, l4 + 1, 8'd0);
          h = set_byte(h, l4 + 2, 8'd0);
          h = set_byte(h, l4 + 3, 8'd0);
          l4 = l4 + 8;
        end
        if (key[31:24] == 8'd58) begin
          h = set_word(h, l4, key[23:8]);
        end else begin
          h = set_word(h, l4 + 2, key[23:8]);
        end
      end
    endcase
    return h;
  endfunction

  task automatic send_key(int s, logic [39:0] key);
    post_build(s, FROM_BYTES, 0, key_bytes(key), key[7:0], 4, 1'b1, 1'b1, {1'b0, key});
  endtask

  function automatic logic [7:0] even_parity_byte(int n);
    int count;
    count = 0;
    for (int v = 0; v < 256; v++) begin
      if (^8'(v) == 1'b0) begin
        if (count == n) begin
          return 8'(v);
        end
        count++;
      end
    end
    return 8'h00;
  endfunction

  task automatic write_rule_words(int s, int r, logic [39:0] value, logic [39:0] mask, int klass);
    if (shadow_rule[s][r][3][31]) begin
      reg_wr(slice_addr(s, 'h600 + 4 * r + 3), 32'd0);
    end
    reg_wr(slice_addr(s, 'h600 + 4 * r), value[31:0]);
    reg_wr(slice_addr(s, 'h600 + 4 * r + 1), {16'd0, mask[39:32], value[39:32]});
    reg_wr(slice_addr(s, 'h600 + 4 * r + 2), mask[31:0]);
    reg_wr(slice_addr(s, 'h600 + 4 * r + 3), {1'b1, 24'd0, 7'(klass)});
  endtask

  // rule bits: every rule of every slice compares every key bit but bit 39
  task automatic test_rule_bits();
    localparam int MISS_CLASS = 79;
    localparam int RULE_CLASS = 80;
    logic [39:0] value;
    logic [63:0] entry;
    logic [15:0] address;
    logic [31:0] masks [4] = '{32'hFFFFFFFF, 32'h0000FFFF, 32'hFFFFFFFF, 32'h8000007F};
    logic [15:0] unmapped [6] = '{16'h0704, 16'h2800, 16'h8502, 16'hA004, 16'hC000, 16'hE123};
    logic [3:0]  slice_sets [18] = '{4'h1, 4'hF, 4'h2, 4'hF, 4'h4, 4'hF, 4'h8, 4'hF, 4'h3, 4'h5,
                                     4'h6, 4'h7, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE};

    // Way 0 and way 1 of slice 0 at index 0, every power of two and 255
    for (int way = 0; way < 2; way++) begin
      for (int n = 0; n < 10; n++) begin
        set_hash(0, way, (n == 0) ? 8'd0 : (n == 9) ? 8'd255 : 8'(1 << (n - 1)), 1, 10 * way + n,
                 {8'h0C, 8'(way), 8'(n), 16'h00C3});
      end
    end
    for (int way = 0; way < 2; way++) begin
      for (int n = 0; n < 10; n++) begin
        address = slice_addr(0, 'h200 * way + 2 * ((n == 0) ? 0 : (n == 9) ? 255 : 1 << (n - 1)));
        read64(address, entry);
        if (entry != shadow_hash[0][way][address[8:1]]) begin
          fail($sformatf("hash way %0d entry %0d reads %016h, wrote %016h", way, address[8:1],
                         entry, shadow_hash[0][way][address[8:1]]));
        end
      end
    end

    // Generous meters, group 0 and queue 0 for the rule classes
    for (int s = 0; s < 4; s++) begin
      set_ctrl(s, MISS_CLASS, 127);
      reg_wr(slice_addr(s, 'h400), GENEROUS[31:0]);
      for (int c = MISS_CLASS; c < RULE_CLASS + rule_count; c++) begin
        reg_wr(slice_addr(s, 'h401 + 2 * c), GENEROUS[63:32]);
      end
    end
    for (int c = MISS_CLASS; c < RULE_CLASS + rule_count; c++) begin
      set_class_map(c, 0, 0);
    end

    // Rule r takes IPv4 UDP port 0 with its own even-parity trap
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < rule_count; r++) begin
        value = {2'd2, 6'd0, 8'd17, 16'd0, even_parity_byte(r + 4 * s)};
        write_rule_words(s, r, value, {40{1'b1}}, RULE_CLASS + r);
      end
    end
    for (int r = 0; r < rule_count; r++) begin
      for (int w = 0; w < 4; w++) begin
        reg_expect(slice_addr(0, 'h600 + 4 * r + w), shadow_rule[0][r][w], masks[w],
                   $sformatf("rule %0d word %0d", r, w));
      end
    end

    // Its own key hits, and one bit away misses every rule
    clear_tallies();
    fate_must = 1'b1;
    latency_check = 1'b0;
    gap_percent = 25;
    start_all(4'hF);
    for (int r = 0; r < rule_count; r++) begin
      for (int s = 0; s < 4; s++) begin
        value = {2'd2, 6'd0, 8'd17, 16'd0, even_parity_byte(r + 4 * s)};
        send_key(s, value);
        for (int b = 0; b < 39; b++) begin
          send_key(s, value ^ (40'd1 << b));
        end
      end
      wait_drained(3000, "rule bits");
    end
    gap_percent = 0;
    for (int s = 0; s < 4; s++) begin
      if (delivered_slice_class[s][MISS_CLASS] != 39 * rule_count) begin
        fail($sformatf("rule bits: slice %0d missed %0d times, expected %0d", s,
                       delivered_slice_class[s][MISS_CLASS], 39 * rule_count));
      end
    end
    $display("rule bits: %0d rules, %0d descriptors checked", rule_count, delivered);

    // Addresses that name no register read 0 and ignore writes
    foreach (unmapped[n]) begin
      reg_wr(unmapped[n], 32'hFFFFFFFF);
      reg_expect(unmapped[n], 32'd0, 32'hFFFFFFFF,
                 $sformatf("unmapped address %04h", unmapped[n]));
    end
    reg_expect(slice_addr(0, 'h700), shadow_ctrl[0], 32'h00007F7F,
               "SLICE_CTRL after unmapped writes");

    // Slices with headers in the same cycles are granted in strict rotation
    // from the slice granted last. A single slice first puts every slice in
    // that place before all four compete.
    foreach (slice_sets[n]) begin
      start_all(4'h0);
      for (int k = 0; k < 6; k++) begin
        for (int s = 0; s < 4; s++) begin
          if (slice_sets[n][s]) begin
            send_template(s, 6);
          end
        end
      end
      wait (build_done == build_posted);
      rotation = slice_sets[n];
      start_all(slice_sets[n]);
      wait_drained(1000, "round-robin");
      rotation = 4'd0;
    end
  endtask

  // ------------------------------------------------------------------
  // buckets: exhaustion and refill at each level, combined spend, idle age

  // Sends count headers of the default class on one slice and returns how many passed
  task automatic burst_on(input int s, input int klass, input int count, output int passed);
    int earlier;
    earlier = delivered_class[klass];
    for (int n = 0; n < count; n++) begin
      send_template(s, 6);
    end
    wait_idle_drivers();
    wait_cycles(100);
    passed = delivered_class[klass] - earlier;
  endtask

  task automatic expect_passes(string what, int passed, int expected);
    $display("buckets: %s: %0d passed, expected %0d", what, passed, expected);
    if (passed != expected) begin
      fail($sformatf("buckets: %s passed %0d, expected %0d", what, passed, expected));
    end
  endtask

  task automatic test_buckets();
    int passed;
    int last_first;

    clear_tallies();
    fate_must = 1'b0;
    latency_check = 1'b0;
    start_all(4'hF);
    for (int s = 0; s < 4; s++) begin
      set_ctrl(s, 60 + s, 127);
    end

    // Slice meter, no refill: 5 packets of tokens
    set_meter(2, 62, bucket(5 * 256, 0, 5 * 256));
    set_class_map(62, 10, 10);
    set_group(10, GENEROUS);
    set_queue(10, GENEROUS);
    burst_on(2, 62, 8, passed);
    expect_passes("slice meter, 5 tokens", passed, 5);
    check_slice_counts(2, 62, 5, 3, "buckets");

    // From here ts ticks every 4 cycles
    reg_wr(top_addr(0), 32'd3);

    // Slice meter refill: burst 3 packets, 8 tokens a tick
    set_meter(1, 61, bucket(768, 8, 768));
    set_class_map(61, 11, 11);
    set_group(11, GENEROUS);
    set_queue(11, GENEROUS);
    burst_on(1, 61, 10, passed);
    expect_passes("slice meter, burst of 3", passed, 3);
    wait_cycles(400);
    burst_on(1, 61, 10, passed);
    expect_passes("slice meter after refill", passed, 3);
    check_slice_counts(1, 61, 6, 14, "buckets");

    // Group level refill, then queue level refill
    set_meter(0, 60, GENEROUS);
    set_class_map(60, 12, 12);
    set_group(12, bucket(768, 8, 768));
    set_queue(12, GENEROUS);
    burst_on(0, 60, 10, passed);
    expect_passes("group bucket, burst of 3", passed, 3);
    wait_cycles(400);
    burst_on(0, 60, 10, passed);
    expect_passes("group bucket after refill", passed, 3);
    check_drop_counts(60, 14, 0, "buckets");

    set_meter(3, 63, GENEROUS);
    set_class_map(63, 13, 13);
    set_group(13, GENEROUS);
    set_queue(13, bucket(768, 8, 768));
    burst_on(3, 63, 10, passed);
    expect_passes("queue bucket, burst of 3", passed, 3);
    wait_cycles(400);
    burst_on(3, 63, 10, passed);
    expect_passes("queue bucket after refill", passed, 3);
    check_drop_counts(63, 14, 0, "buckets");

    // Tokens leave both levels or neither: class 64 fails at group 15 and
    // must leave queue 15 untouched for class 65
    set_ctrl(0, 64, 127);
    set_meter(0, 64, GENEROUS);
    set_meter(0, 65, GENEROUS);
    set_class_map(64, 15, 15);
    set_class_map(65, 16, 15);
    set_group(15, bucket(3 * 256, 0, 3 * 256));
    set_group(16, GENEROUS);
    set_queue(15, bucket(8 * 256, 0, 8 * 256));
    burst_on(0, 64, 6, passed);
    expect_passes("group 3 of queue 8", passed, 3);
    set_ctrl(0, 65, 127);
    burst_on(0, 65, 10, passed);
    expect_passes("queue after group drops", passed, 5);
    check_drop_counts(64, 3, 0, "buckets");
    check_drop_counts(65, 5, 0, "buckets");

    // Idle age: ts ticks every cycle, so W is 4096 cycles. After a gap of
    // W + 9 cycles the elapsed time modulo W is 9 ticks and only the age
    // can refill the bucket.
    reg_wr(top_addr(0), 32'd0);
    for (int level = 0; level < 2; level++) begin
      int s;
      int klass;
      s = (level == 0) ? 1 : 2;
      klass = (level == 0) ? 66 : 67;
      set_ctrl(s, klass, 127);
      set_meter(s, klass, (level == 0) ? bucket(1024, 1, 1024) : GENEROUS);
      set_class_map(klass, 20 + level, 20 + level);
      set_group(20 + level, (level == 0) ? GENEROUS : bucket(1024, 1, 1024));
      set_queue(20 + level, GENEROUS);
      log_class = klass;
      first_beats_log[s].delete();
      burst_on(s, klass, 6, passed);
      expect_passes((level == 0) ? "meter before idle" : "group before idle", passed, 4);
      last_first = first_beats_log[s][$];
      while (cycle < last_first + 4096 + 8) begin
        @(posedge clk);
      end
      burst_on(s, klass, 6, passed);
      expect_passes((level == 0) ? "meter after W + 9 idle" : "group after W + 9 idle", passed,
                    4);
      $display("buckets: gap %0d cycles", first_beats_log[s][6] - last_first);
    end
    check_slice_counts(1, 66, 8, 4, "buckets");
    check_drop_counts(67, 4, 0, "buckets");
  endtask

  // ------------------------------------------------------------------
  // refill: random entries at all three levels, read back after one header

  typedef struct packed {
    logic [63:0] entry;
    logic        conform;
  } update_t;

  // One update by the bucket rule, with the age 0 that a register write leaves
  function automatic update_t bucket_update(logic [63:0] entry, int ts, bit spend_on_conform,
                                            bit spend);
    update_t result;
    longint  refilled;
    int      elapsed;
    elapsed = (ts - int'(entry[27:16])) & 4095;
    refilled = longint'(entry[15:0]) + longint'(elapsed) * longint'(entry[39:28]);
    if (refilled > longint'(entry[55:40])) begin
      refilled = longint'(entry[55:40]);
    end
    result.conform = (refilled >= 256);
    if (result.conform && (spend_on_conform || spend)) begin
      refilled = refilled - 256;
    end
    result.entry = {entry[63:28], 12'(ts), 16'(refilled)};
    return result;
  endfunction

  // Tokens, rate and elapsed time picked so that the sum stays under the
  // burst in most trials, where every bit of the product and the sum shows.
  function automatic logic [63:0] random_entry(int ts);
    int rate;
    int elapsed;
    int tokens;
    int burst;
    case ($urandom_range(6, 0))
      5: begin
        // Product above 16384 with the sum within two tokens of the burst
        elapsed = $urandom_range(4095, 8);
        rate = $urandom_range((65535 / elapsed > 4095) ? 4095 : 65535 / elapsed,
                              16384 / elapsed + 1);
        if (rate * elapsed > 65535) begin
          rate = 65535 / elapsed;
        end
        tokens = $urandom_range(65535 - rate * elapsed, 0);
        burst = tokens + rate * elapsed + $urandom_range(4, 0) - 2;
        if (burst > 65535) begin
          burst = 65535;
        end
        return {8'($urandom), 16'(burst), 12'(rate), 12'(ts - elapsed), 16'(tokens)};
      end
      6: begin
        // Products near the top of 24 bits, which the burst always caps
        rate = $urandom_range(4095, 4064);
        elapsed = $urandom_range(4095, 4064);
        tokens = $urandom_range(65535, 0);
        burst = $urandom_range(65535, 0);
        return {8'($urandom), 16'(burst), 12'(rate), 12'(ts - elapsed), 16'(tokens)};
      end
      4: begin
        elapsed = $urandom_range((1 << $urandom_range(12, 3)) - 1, 1);
        rate = $urandom_range(32767 / elapsed, 0);
        if (rate > 4095) begin
          rate = 4095;
        end
      end
      0: begin
        rate = $urandom_range(4095, 0);
        elapsed = $urandom_range(15, 0);
      end
      1: begin
        rate = $urandom_range(15, 0);
        elapsed = $urandom_range(4095, 0);
      end
      2: begin
        rate = $urandom_range(255, 0);
        elapsed = $urandom_range(255, 0);
      end
      default: begin
        rate = $urandom_range(4095, 0);
        elapsed = $urandom_range(4095, 0);
      end
    endcase
    tokens = $urandom_range(65535, 0);
    burst = $urandom_range(65535, 0);
    if ($urandom_range(3, 0) != 0) begin
      burst = 65535;
      tokens = $urandom_range(32767, 0);
    end
    if ($urandom_range(3, 0) == 0) begin
      rate = 0;
      tokens = (1 << $urandom_range(15, 7)) + $urandom_range(255, 0);
    end
    return {8'($urandom), 16'(burst), 12'(rate), 12'(ts - elapsed), 16'(tokens)};
  endfunction

  task automatic test_refill(int trials);
    localparam int KLASS = 90;
    logic [63:0] written [3];
    logic [63:0] seen [3];
    logic [15:0] address [3];
    update_t     meter;
    update_t     group;
    update_t     queue;
    int          ts_before;
    int          ts_after;
    int          s;
    int          earlier;
    bit          matched;
    bit          passed;

    // ts ticks every 1024 cycles, so most headers see one known value
    reg_wr(top_addr(0), 32'd1023);
    clear_tallies();
    fate_must = 1'b0;
    latency_check = 1'b0;
    start_all(4'hF);
    for (int n = 0; n < trials; n++) begin
      s = n % 4;
      set_ctrl(s, KLASS, 127);
      set_class_map(KLASS, n % 64, (n % 2 == 0) ? n % 64 : 63 - n % 64);
      address[0] = slice_addr(s, 'h400 + 2 * KLASS);
      address[1] = agg_addr('h200 + 2 * (n % 64));
      address[2] = agg_addr('h300 + 2 * ((n % 2 == 0) ? n % 64 : 63 - n % 64));
      read_ts(ts_before);
      for (int level = 0; level < 3; level++) begin
        written[level] = random_entry(ts_before + 1);
        write64(address[level], written[level]);
      end
      read_ts(ts_before);
      earlier = delivered_class[KLASS];
      send_template(s, 6);
      wait_idle_drivers();
      wait_cycles(40);
      read_ts(ts_after);
      passed = delivered_class[KLASS] != earlier;
      for (int level = 0; level < 3; level++) begin
        read64(address[level], seen[level]);
      end

      // Either ts value may have reached each partition
      matched = 1'b0;
      for (int ts_meter = ts_before; ts_meter <= ts_after && ts_after - ts_before < 2;
           ts_meter++) begin
        for (int ts_agg = ts_before; ts_agg <= ts_after; ts_agg++) begin
          meter = bucket_update(written[0], ts_meter, 1'b1, 1'b0);
          group = bucket_update(written[1], ts_agg, 1'b0, 1'b0);
          queue = bucket_update(written[2], ts_agg, 1'b0, 1'b0);
          if (meter.conform) begin
            group = bucket_update(written[1], ts_agg, 1'b0, group.conform && queue.conform);
            queue = bucket_update(written[2], ts_agg, 1'b0, group.conform && queue.conform);
          end else begin
            group.entry = written[1];
            queue.entry = written[2];
          end
          if (seen[0] == meter.entry && seen[1] == group.entry && seen[2] == queue.entry
              && passed == (meter.conform && group.conform && queue.conform)) begin
            matched = 1'b1;
          end
        end
      end
      if (ts_after - ts_before >= 2) begin
        fail($sformatf("refill: ts moved from %0d to %0d around one header", ts_before,
                       ts_after));
      end else if (!matched) begin
        meter = bucket_update(written[0], ts_before, 1'b1, 1'b0);
        fail({$sformatf("refill trial %0d: meter %016h to %016h, group %016h to %016h,", n,
                        written[0], seen[0], written[1], seen[1]),
              $sformatf(" queue %016h to %016h at ts %0d..%0d, passed %0d, meter model %016h",
                        written[2], seen[2], ts_before, ts_after, passed, meter.entry)});
      end
    end
    $display("refill: %0d trials", trials);
  endtask

  // Products from the top of the 24-bit range, where the burst caps every
  // sum. Half the entries start empty and half full, so the largest sums
  // exceed 24 bits. Either way the group bucket must pass and keep the burst
  // less one packet. ts ticks once in 65,536 cycles and is read before each
  // elapsed time, which the last_ts of the write then sets.
  task automatic test_top_products();
    localparam int KLASS = 94;
    localparam int GROUP = 44;
    logic [31:0] data;
    logic [15:0] tokens;
    int          ts_now;
    int          elapsed;
    int          earlier;
    int          trials;

    reg_wr(top_addr(0), 32'hFFFF);
    set_ctrl(0, KLASS, 127);
    set_meter(0, KLASS, GENEROUS);
    set_class_map(KLASS, GROUP, GROUP);
    set_queue(GROUP, GENEROUS);
    clear_tallies();
    fate_must = 1'b0;
    latency_check = 1'b0;
    start_all(4'hF);
    trials = 0;

    // Rates from 4064 to 4095, elapsed times up to 4094 so that one tick
    // still leaves them under 4096
    for (int step = 0; step < 2; step++) begin
      elapsed = 4074 + 20 * step;
      read_ts(ts_now);
      for (int nibble = 0; nibble < 16; nibble++) begin
        tokens = (nibble % 2 == 0) ? 16'h0000 : 16'hFFFF;
        reg_wr(agg_addr('h200 + 2 * GROUP), {4'(nibble), 12'(ts_now - elapsed), tokens});
        for (int high = 'hFE; high <= 'hFF; high++) begin
          reg_wr(agg_addr('h201 + 2 * GROUP), {8'h00, 16'hFFFF, 8'(high)});
          earlier = delivered_class[KLASS];
          send_template(0, 6);
          wait_idle_drivers();
          wait_cycles(30);
          reg_rd(agg_addr('h200 + 2 * GROUP), data);
          trials++;
          if (data[15:0] != 16'hFFFF - 16'd256 || delivered_class[KLASS] != earlier + 1
              || ((int'(data[27:16]) - ts_now) & 4095) > 1) begin
            fail($sformatf("top products: rate %0d, elapsed %0d, tokens %0d, passed %0d, reads %08h",
                           high * 16 + nibble, elapsed, tokens,
                           delivered_class[KLASS] - earlier, data));
          end
        end
      end
    end
    $display("top products: %0d trials at the group level", trials);
  endtask

  // Requests for one bucket at random distances, with rate 0 at one level:
  // exactly its tokens pass, whatever the order.
  task automatic test_distances();
    localparam int KLASS = 91;
    localparam int TOKENS = 40;
    logic [63:0] value;
    logic [63:0] drop_start;
    int          passed;

    for (int level = 0; level < 2; level++) begin
      for (int s = 0; s < 4; s++) begin
        set_ctrl(s, KLASS, 127);
        set_meter(s, KLASS, GENEROUS);
      end
      set_class_map(KLASS, 30 + level, 30 + level);
      if (level == 0) begin
        set_group(30, bucket(TOKENS * 256 + 99, 0, 65535));
        set_queue(30, GENEROUS);
      end else begin
        set_group(31, GENEROUS);
        set_queue(31, bucket(TOKENS * 256 + 99, 0, 65535));
      end
      drop_start = {$urandom, $urandom};
      write64(agg_addr('h400 + 2 * KLASS), drop_start);
      clear_tallies();
      fate_must = 1'b0;
      start_all(4'hF);
      for (int c = 0; c < 600; c++) begin
        for (int s = 0; s < 4; s++) begin
          if (pending[s].size() == 0 && $urandom_range(2, 0) == 0) begin
            send_template(s, 6);
          end
        end
        if (c % 150 == 75) begin
          read64(agg_addr((level == 0) ? 'h200 + 2 * 30 : 'h300 + 2 * 31), value);
        end
        @(posedge clk);
      end
      wait_idle_drivers();
      wait_cycles(100);
      passed = delivered_class[KLASS];
      read64(agg_addr((level == 0) ? 'h200 + 2 * 30 : 'h300 + 2 * 31), value);
      $display("distances: level %0d, %0d requests, %0d passed, %0d tokens left", level,
               taken[0] + taken[1] + taken[2] + taken[3], passed, value[15:0]);
      if (passed != TOKENS || value[15:0] != 16'd99) begin
        fail($sformatf("distances: level %0d passed %0d of %0d tokens, %0d left", level, passed,
                       TOKENS, value[15:0]));
      end
      read_drops(KLASS, value);
      if (value != {drop_start[63:32], drop_start[31:0] + 32'(taken[0] + taken[1] + taken[2]
                                                              + taken[3] - TOKENS)}) begin
        fail($sformatf("distances: drop counters %016h from %016h after %0d drops", value,
                       drop_start, taken[0] + taken[1] + taken[2] + taken[3] - TOKENS));
      end
    end
  endtask

  // A bucket rewritten while one slice sends to it at full rate. Requests
  // before the write pass on the old tokens, exactly RACE_TOKENS pass after
  // it, and the rest drop.
  task automatic test_bucket_race();
    localparam int KLASS = 92;
    localparam int RACE_TOKENS = 20;
    localparam int SLACK = 30;
    logic [15:0] address;
    logic [63:0] value;
    int          write_request;
    int          write_ack;
    int          before_low;
    int          before_high;
    int          passed;

    reg_wr(top_addr(0), 32'd15);
    set_ctrl(1, KLASS, 127);
    set_meter(1, KLASS, GENEROUS);
    for (int level = 0; level < 2; level++) begin
      address = agg_addr((level == 0) ? 'h200 + 2 * 40 : 'h300 + 2 * 40);
      set_class_map(KLASS, (level == 0) ? 40 : 41, (level == 0) ? 41 : 40);
      set_group(41, GENEROUS);
      set_queue(41, GENEROUS);
      write64(address, bucket(255 * 256, 0, 65535));
      clear_tallies();
      fate_must = 1'b0;
      log_class = KLASS;
      first_beats_log[1].delete();
      start_all(4'h2);
      fork
        stream(1400, 4'h2, 6, 6);
        begin
          wait_cycles(300);
          read64(address, value);
          if (value[63:16] != {8'h00, 16'hFFFF, 12'h000, 12'(value[27:16])}
              || value[15:0] % 256 != 0) begin
            fail($sformatf("bucket race: level %0d reads %016h under traffic", level, value));
          end
          reg_wr(address, {12'h000, 4'h0, 16'(RACE_TOKENS * 256 + 7)});
          reg_wr(address | 16'd1, {8'h00, 16'hFFFF, 8'h00});
          write_request = host_req_cycle;
          write_ack = host_ack_cycle;
        end
      join
      wait_idle_drivers();
      wait_cycles(100);
      before_low = 0;
      before_high = 0;
      foreach (first_beats_log[1][n]) begin
        if (first_beats_log[1][n] < write_request - SLACK) begin
          before_low++;
        end
        if (first_beats_log[1][n] < write_ack) begin
          before_high++;
        end
      end
      passed = delivered_class[KLASS];
      read64(address, value);
      $display("bucket race: level %0d, %0d headers, %0d passed, %0d..%0d before the write",
               level, taken[1], passed, before_low, before_high);
      if (passed < before_low + RACE_TOKENS || passed > before_high + RACE_TOKENS
          || value[15:0] != 16'd7) begin
        fail($sformatf("bucket race: level %0d passed %0d with %0d..%0d before the write, %0d left",
                       level, passed, before_low, before_high, value[15:0]));
      end
      check_drop_counts(KLASS, taken[1] - passed, 0, "bucket race");
      write64(agg_addr('h400 + 2 * KLASS), 64'd0);
    end
  endtask

  // Back-to-back requests for one bucket pair with ts running a tick a
  // cycle. Nothing caps and everything conforms, so the final tokens are
  // tokens + (last_ts - written last_ts) * rate - 256 per pass, whatever ts
  // each update saw.
  task automatic test_chain(int trials);
    localparam int KLASS = 93;
    localparam int PER_SLICE = 3;
    logic [63:0] written [3];
    logic [63:0] seen [3];
    logic [15:0] address [3];
    int          ts_now;
    int          earlier;
    int          passes;
    int          meter_slice;
    longint      expected;

    reg_wr(top_addr(0), 32'd0);
    for (int s = 0; s < 4; s++) begin
      set_ctrl(s, KLASS, 127);
      set_meter(s, KLASS, GENEROUS);
    end
    clear_tallies();
    latency_check = 1'b0;
    for (int n = 0; n < trials; n++) begin
      meter_slice = n % 4;
      set_class_map(KLASS, 1 + 2 * n, 2 + 2 * n);
      address[0] = slice_addr(meter_slice, 'h400 + 2 * KLASS);
      address[1] = agg_addr('h200 + 2 * (1 + 2 * n));
      address[2] = agg_addr('h300 + 2 * (2 + 2 * n));
      read_ts(ts_now);
      for (int level = 0; level < 3; level++) begin
        written[level] = {8'($urandom), 16'hFFFF, 12'($urandom_range(120, 1)), 12'(ts_now),
                          16'($urandom_range(4095, 3328))};
        write64(address[level], written[level]);
      end
      start_all(4'h0);
      earlier = delivered_class[KLASS];
      for (int k = 0; k < PER_SLICE; k++) begin
        for (int s = 0; s < 4; s++) begin
          send_fate(s, 6, 4, FATE_PASS);
        end
      end
      wait (build_done == build_posted);
      start_all(4'hF);
      wait_drained(1000, "chain");
      passes = delivered_class[KLASS] - earlier;
      for (int level = 0; level < 3; level++) begin
        read64(address[level], seen[level]);
        expected = longint'(written[level][15:0])
                   + longint'((int'(seen[level][27:16]) - int'(written[level][27:16])) & 4095)
                   * longint'(written[level][39:28])
                   - 256 * ((level == 0) ? PER_SLICE : passes);
        if (seen[level][63:28] != written[level][63:28]
            || longint'(seen[level][15:0]) != expected) begin
          fail($sformatf("chain trial %0d level %0d: wrote %016h, reads %016h, expected tokens %0d",
                         n, level, written[level], seen[level], expected));
        end
      end
    end
    $display("chain: %0d trials of %0d back-to-back requests", trials, 4 * PER_SLICE);
  endtask

  // ------------------------------------------------------------------
  // flood: one class at full rate across several half-wraps of ts

  task automatic test_flood();
    localparam int BURST = 4096;
    localparam int RATE = 32;
    localparam int FLOOD_CYCLES = 18000;
    int          passed;
    int          headers;
    int          span;
    int          low;
    int          high;
    int          ts_before_low;
    int          ts_before_high;
    logic [31:0] ts_first;
    logic [31:0] ts_second;
    int          ticks_low;
    int          ticks_high;
    int          ticks;
    logic [63:0] value;

    reg_wr(top_addr(0), 32'd1);
    set_ctrl(1, 70, 127);
    set_meter(1, 70, bucket(BURST, RATE, BURST));
    set_class_map(70, 20, 20);
    set_group(20, GENEROUS);
    set_queue(20, GENEROUS);

    clear_tallies();
    fate_must = 1'b0;
    latency_check = 1'b1;
    log_class = 70;
    first_beats_log[1].delete();
    start_all(4'h2);

    reg_rd(top_addr(1), ts_first);
    ts_before_low = host_req_cycle;
    ts_before_high = host_ack_cycle;
    stream(FLOOD_CYCLES, 4'h2, 6, 6);
    reg_rd(top_addr(1), ts_second);
    wait_idle_drivers();
    wait_cycles(100);

    // ts advanced once every two cycles between the two reads
    ticks = int'((ts_second - ts_first) & 32'hFFF);
    ticks_low = (host_req_cycle - ts_before_high) / 2 - 2;
    ticks_high = (host_ack_cycle - ts_before_low) / 2 + 2;
    if (((ticks - ticks_low) & 4095) > ticks_high - ticks_low) begin
      fail($sformatf("flood: TIMESTAMP moved %0d ticks, expected %0d..%0d", ticks, ticks_low,
                     ticks_high));
    end

    passed = delivered_class[70];
    headers = taken_class[1][70];
    span = first_beats_log[1][$] - first_beats_log[1][0];
    low = (BURST + RATE * (span / 2 - 1) - 384) / 256;
    high = (BURST + RATE * (span / 2 + 1)) / 256;
    $display("flood: %0d headers over %0d cycles (%0d half-wraps), %0d passed, bounds %0d..%0d",
             headers, span, span / 4096, passed, low, high);
    if (passed < low || passed > high) begin
      fail($sformatf("flood: %0d passed, the bucket allows %0d..%0d", passed, low, high));
    end
    read_counter(1, 70, value);
    if (int'(value[31:0]) != passed || int'(value[63:32]) != headers - passed) begin
      fail($sformatf("flood: counters %0d/%0d for %0d passed of %0d", value[31:0],
                     value[63:32], passed, headers));
    end
  endtask

  // ------------------------------------------------------------------
  // ages: every meter entry of slices 0 and 1, and buckets 1 to 62 at both
  // aggregate levels, through an update, one half-wrap and two half-wraps

  task automatic send_fate(int s, int template_id, int beats, logic [1:0] fate);
    build_fate = fate;
    post_build(s, FROM_TEMPLATE, template_id, '0, 8'h00, beats, 1'b1, 1'b0, '0);
    build_fate = FATE_RUN;
  endtask

  task automatic read_ts(output int value);
    logic [31:0] data;
    reg_rd(top_addr(1), data);
    value = int'(data[11:0]);
  endtask

  // Runs ts at a tick a cycle up to low..high, then slows it to a tick in
  // 1024 cycles. The write is timed from the read, since both reach the
  // core about equally far into their transfers.
  task automatic park_ts(int low, int high);
    int now;
    int start;
    int ticks;
    reg_wr(top_addr(0), 32'd0);
    read_ts(now);
    start = host_req_cycle;
    ticks = ((low + high) / 2 - now) & 4095;
    while (cycle < start + ticks) begin
      @(posedge clk);
    end
    reg_wr(top_addr(0), 32'd1023);
    read_ts(now);
    $display("ages: ts parked at %0d, wanted %0d..%0d", now, low, high);
    if (now < low || now > high) begin
      fail($sformatf("ages: ts parked at %0d, wanted %0d..%0d", now, low, high));
    end
  endtask

  function automatic logic [31:0] age_burst_word(int index, int spread);
    return {8'(index), 16'(384 + (index * spread) % 120), 8'h00};
  endfunction

  task automatic test_ages();
    localparam int AGE_TOKENS = 333;
    localparam int CLASS_A = 126;
    localparam int CLASS_B = 127;
    logic [31:0] low_word;

    clear_tallies();
    fate_must = 1'b0;
    latency_check = 1'b0;
    start_all(4'hF);
    for (int s = 0; s < 4; s++) begin
      pending[s].delete();
    end

    // Sinks and partners, with tokens for every pass of one sweep
    set_class_map(70, 0, 0);
    set_group(0, GENEROUS);
    set_queue(0, GENEROUS);
    set_group(63, GENEROUS);
    set_queue(63, GENEROUS);
    set_ctrl(2, CLASS_A, 127);
    set_ctrl(3, CLASS_B, 127);
    set_meter(2, CLASS_A, GENEROUS);
    set_meter(3, CLASS_B, GENEROUS);

    park_ts(1940, 1990);

    // One low word for every entry: AGE_TOKENS tokens, last_ts 0, rate 0
    low_word = 32'(AGE_TOKENS);
    for (int s = 0; s < 2; s++) begin
      reg_wr(slice_addr(s, 'h400), low_word);
      for (int c = 0; c < 128; c++) begin
        reg_wr(slice_addr(s, 'h401 + 2 * c), age_burst_word(c, 37 + 4 * s));
      end
    end
    reg_wr(agg_addr('h200), low_word);
    for (int b = 1; b < 63; b++) begin
      reg_wr(agg_addr('h201 + 2 * b), age_burst_word(b, 53));
    end
    reg_wr(agg_addr('h300), low_word);
    for (int b = 1; b < 63; b++) begin
      reg_wr(agg_addr('h301 + 2 * b), age_burst_word(b, 29));
    end

    // Sweep 0 right after the writes: one pass, then a drop.
    // Sweep 1 after one half-wrap: age 1 keeps the remainder, a drop.
    // Sweep 2 after two more: age 2 refills to burst, one pass, then a drop.
    for (int sweep = 0; sweep < 3; sweep++) begin
      if (sweep > 0) begin
        park_ts(2100, 2250);
      end
      for (int k = 0; k < 64; k++) begin
        set_ctrl(0, 2 * k, 2 * k + 1);
        set_ctrl(1, 2 * k + 1, 2 * k);
        // Sweep 2 takes the buckets in reverse, so every bucket is checked
        // after others have been updated since its own last update
        if (k < 62) begin
          set_class_map(CLASS_A, (sweep == 2) ? 62 - k : k + 1, 63);
          set_class_map(CLASS_B, 63, (sweep == 2) ? 62 - k : k + 1);
        end else if (k == 63) begin
          set_class_map(CLASS_A, 63, 63);
          set_class_map(CLASS_B, 63, 63);
        end
        for (int s = 0; s < 4; s++) begin
          if (s < 2 || k < 62) begin
            send_fate(s, 6, 4, (sweep == 1) ? FATE_DROP : FATE_PASS);
            if (sweep != 1) begin
              send_fate(s, 6, 4, FATE_DROP);
            end
          end
          if (s < 2) begin
            send_fate(s, 6, 1, (sweep == 1) ? FATE_DROP : FATE_PASS);
            if (sweep != 1) begin
              send_fate(s, 6, 1, FATE_DROP);
            end
          end
        end
        wait_idle_drivers();
        wait_cycles(40);
      end
      wait_drained(500, $sformatf("ages sweep %0d", sweep));
      $display("ages: sweep %0d done at cycle %0d, %0d descriptors", sweep, cycle, delivered);
    end
  endtask

  // ------------------------------------------------------------------
  // Reset runs

  // Tables read back as zero after a core reset
  task automatic check_tables_cleared(string what);
    reg_expect(top_addr(0), 32'(PRESCALE_RESET), 32'h0000FFFF, {what, " PRESCALE"});
    reg_expect(top_addr(2), ID_VALUE, 32'hFFFFFFFF, {what, " ID"});
    for (int s = 0; s < 4; s++) begin
      reg_expect(slice_addr(s, 'h400), 32'd0, 32'hFFFFFFFF, {what, " meter low"});
      reg_expect(slice_addr(s, 'h401), 32'd0, 32'hFFFFFFFF, {what, " meter high"});
      reg_expect(slice_addr(s, 'h700), CTRL_RESET, 32'h00007F7F, {what, " SLICE_CTRL"});
    end
    reg_expect(slice_addr(1, 'h500), 32'd0, 32'hFFFFFFFF, {what, " counters"});
    reg_expect(slice_addr(2, 2 * 37 + 1), 32'd0, 32'hFFFFFFFF, {what, " hash way 0"});
    reg_expect(slice_addr(3, 'h600 + 4 * 2 + 3), 32'd0, 32'hFFFFFFFF, {what, " rule"});
    reg_expect(agg_addr(7), 32'd0, 32'h00003F3F, {what, " class map"});
    reg_expect(agg_addr('h201), 32'd0, 32'hFFFFFFFF, {what, " group bucket"});
    reg_expect(agg_addr('h301), 32'd0, 32'hFFFFFFFF, {what, " queue bucket"});
    reg_expect(agg_addr('h400), 32'd0, 32'hFFFFFFFF, {what, " drop counters"});
    reg_expect(agg_addr('h500), 32'h00000140, 32'h000001FF, {what, " AGG_STATUS"});
    reg_expect(top_addr(3), 32'd0, 32'h7F, {what, " FIFO_LEVEL"});
  endtask

  // Entries that check_tables_cleared looks at
  task automatic dirty_tables();
    set_hash(2, 0, 37, 1, 9, 40'h12_3456_789A);
    set_rule(3, 2, 40'h11, 40'hFF, 9, 1);
    set_class_map(7, 3, 4);
    set_ctrl(1, 0, 100);
    set_meter(1, 0, GENEROUS);
  endtask

  // Measures one access from the raise of reg_req to the fall of reg_ack
  task automatic transfer_length(output int core_cycles, output int mgmt_cycles);
    int start;
    logic [31:0] data;
    reg_rd(top_addr(2), data);
    start = host_req_cycle;
    core_cycles = cycle - start;
    mgmt_cycles = int'(real'(core_cycles) * clk_period_ns / mgmt_period_ns) + 1;
  endtask

  // Traffic until stop is set, on every slice
  bit traffic_stop;

  task automatic background_traffic(int template_low, int template_high);
    while (!traffic_stop) begin
      for (int s = 0; s < 4; s++) begin
        if (driver_enable[s] && pending[s].size() < 3) begin
          send_template(s, $urandom_range(template_high, template_low));
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic test_reset_core();
    int          core_cycles;
    int          mgmt_cycles;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    bit          acked;
    int          raised;
    int          ack_at;
    int          pre_ack;
    int          redone;

    // Mid-traffic resets
    for (int round = 0; round < 2; round++) begin
      config_minimal();
      dirty_tables();
      clear_tallies();
      fate_must = 1'b1;
      latency_check = 1'b1;
      traffic_stop = 1'b0;
      start_all(4'hF);
      fork
        background_traffic(0, 13);
        begin
          wait_cycles($urandom_range(700, 300));
          traffic_stop = 1'b1;
          start_all(4'h0);
          core_reset_pulse(32);
        end
      join
      check_ready_return();
      $display("reset_core: mid-traffic reset %0d after %0d headers and %0d descriptors", round,
               taken[0] + taken[1] + taken[2] + taken[3], delivered);
      check_tables_cleared("after a core reset");
    end

    // Traffic after the last reset
    config_minimal();
    clear_tallies();
    fate_must = 1'b1;
    start_all(4'hF);
    stream(600, 4'hF, 0, 13);
    wait_drained(2000, "reset_core traffic");
    check_all_conformed("reset_core");

    // Sweep over every cycle of a transfer
    transfer_length(core_cycles, mgmt_cycles);
    $display("reset_core: a transfer takes %0d clk cycles", core_cycles);
    pre_ack = 0;
    redone = 0;
    for (int offset = 0; offset <= core_cycles + 4; offset++) begin
      bit write_case;
      write_case = (offset % 2 == 0);
      expected = write_case ? 32'(200 + offset) : 32'(((offset % 100) + 1) << 8 | 3);
      if (!write_case) begin
        reg_wr(slice_addr(1, 'h700), expected);
      end
      raised = host_raises;
      fork
        begin
          reg_access(write_case, write_case ? top_addr(0) : slice_addr(1, 'h700), expected,
                     data, acked);
          ack_at = host_ack_cycle;
        end
        begin
          wait (host_raises != raised);
          wait_cycles(offset);
          core_reset_pulse(32);
        end
      join
      if (!acked) begin
        fail($sformatf("reset_core offset %0d: access not acknowledged", offset));
      end

      // An acknowledge before the end of the reset belongs to the first try
      if (ack_at < reset_rise_cycle + 64) begin
        pre_ack++;
        if (write_case) begin
          reg_expect(top_addr(0), 32'(PRESCALE_RESET), 32'hFFFF,
                     $sformatf("offset %0d: write acknowledged before the reset was repeated",
                               offset));
        end else if (data != expected) begin
          fail($sformatf("offset %0d: read acknowledged before the reset gave %08h, not %08h",
                         offset, data, expected));
        end
      end else begin
        redone++;
        if (write_case) begin
          reg_expect(top_addr(0), expected, 32'hFFFF,
                     $sformatf("offset %0d: write done after the reset", offset));
        end else if (data != CTRL_RESET) begin
          fail($sformatf("offset %0d: read done after the reset gave %08h, not %08h", offset,
                         data, CTRL_RESET));
        end
      end
    end
    $display("reset_core: swept offsets 0..%0d, %0d acknowledged before the reset, %0d redone",
             core_cycles + 4, pre_ack, redone);

    // The same sweep on a class map entry of the aggregate
    pre_ack = 0;
    redone = 0;
    for (int offset = 0; offset <= core_cycles + 4; offset++) begin
      bit write_case;
      write_case = (offset % 2 == 0);
      expected = {18'd0, 6'(offset % 63 + 1), 2'd0, 6'(62 - offset % 63)};
      if (!write_case) begin
        reg_wr(agg_addr(5), expected);
      end
      raised = host_raises;
      fork
        begin
          reg_access(write_case, agg_addr(5), expected, data, acked);
          ack_at = host_ack_cycle;
        end
        begin
          wait (host_raises != raised);
          wait_cycles(offset);
          core_reset_pulse(32);
        end
      join
      if (!acked) begin
        fail($sformatf("reset_core aggregate offset %0d: access not acknowledged", offset));
      end
      reg_rd(agg_addr(5), value);
      if (ack_at < reset_rise_cycle + 64) begin
        pre_ack++;
        if (write_case && value != 32'd0) begin
          fail($sformatf("aggregate offset %0d: write acknowledged before the reset left %08h",
                         offset, value));
        end else if (!write_case && data != expected) begin
          fail($sformatf("aggregate offset %0d: read acknowledged before the reset gave %08h",
                         offset, data));
        end
      end else begin
        redone++;
        if (write_case && value != expected) begin
          fail($sformatf("aggregate offset %0d: write done after the reset left %08h, not %08h",
                         offset, value, expected));
        end else if (!write_case && data != 32'd0) begin
          fail($sformatf("aggregate offset %0d: read done after the reset gave %08h", offset,
                         data));
        end
      end
    end
    $display("reset_core: aggregate offsets 0..%0d, %0d acknowledged before the reset, %0d redone",
             core_cycles + 4, pre_ack, redone);

    // A request raised during the reset waits for it
    fork
      core_reset_pulse(32);
      begin
        wait_cycles(10);
        reg_expect(top_addr(2), ID_VALUE, 32'hFFFFFFFF, "read raised during a core reset");
        if (host_ack_cycle < reset_rise_cycle) begin
          fail("access raised during a core reset completed inside it");
        end
      end
    join
  endtask

  task automatic test_reset_mgmt();
    int          core_cycles;
    int          mgmt_cycles;
    logic [31:0] data;
    logic [31:0] ctrl;
    logic [31:0] expected;
    bit          acked;
    int          raised;
    int          finished;
    int          cut;

    config_minimal();
    clear_tallies();
    fate_must = 1'b1;
    latency_check = 1'b1;
    transfer_length(core_cycles, mgmt_cycles);
    $display("reset_mgmt: a transfer takes %0d mgmt_clk cycles", mgmt_cycles);
    traffic_stop = 1'b0;
    start_all(4'hF);
    ctrl = CTRL_RESET;
    finished = 0;
    cut = 0;

    fork
      background_traffic(0, 13);
      begin
        for (int offset = 0; offset <= mgmt_cycles + 3; offset++) begin
          bit write_case;
          write_case = (offset % 2 == 0);
          expected = 32'(((offset % 100) + 1) << 8);
          raised = host_raises;
          fork
            reg_access(write_case, write_case ? slice_addr(2, 'h700) : top_addr(0), expected,
                       data, acked);
            begin
              wait (host_raises != raised);
              repeat (offset) @(posedge mgmt_clk);
              mgmt_reset_pulse(8);
            end
          join
          if (acked) begin
            finished++;
            if (write_case) begin
              ctrl = expected;
            end else if (data != 32'd15) begin
              fail($sformatf("reset_mgmt offset %0d: PRESCALE read gave %08h", offset, data));
            end
          end else begin
            cut++;
          end

          // First cycle after the reset: a different register must answer
          reg_expect(top_addr(2), ID_VALUE, 32'hFFFFFFFF,
                     $sformatf("offset %0d: first access after a management reset", offset));
          reg_rd(slice_addr(2, 'h700), data);
          if (data != ctrl && !(write_case && !acked && data == expected)) begin
            fail($sformatf("offset %0d: SLICE_CTRL reads %08h, expected %08h or %08h", offset,
                           data, ctrl, expected));
          end
          ctrl = data;

          // An acknowledged write is not repeated later
          reg_wr(slice_addr(2, 'h700), 32'h0000_7F00);
          ctrl = 32'h0000_7F00;
          wait_cycles(40);
          reg_expect(slice_addr(2, 'h700), ctrl, 32'h7F7F,
                     $sformatf("offset %0d: SLICE_CTRL after a later write", offset));
        end
        traffic_stop = 1'b1;
      end
    join
    wait_drained(2000, "reset_mgmt");
    $display("reset_mgmt: %0d offsets, %0d accesses finished, %0d cut short", mgmt_cycles + 4,
             finished, cut);
    $display("reset_mgmt: %0d descriptors during the resets, max latency %0d, stalls %0d",
             delivered, max_latency, stall_cycles[0] + stall_cycles[1] + stall_cycles[2]
             + stall_cycles[3]);
    if (stall_cycles[0] + stall_cycles[1] + stall_cycles[2] + stall_cycles[3] != 0) begin
      fail("reset_mgmt: header traffic stalled during management resets");
    end
    check_all_conformed("reset_mgmt");
  endtask

  // Random register activity with the expected value where one is known
  bit activity_stop;

  task automatic random_registers();
    logic [31:0] data;
    logic [31:0] value;
    bit          acked;
    bit          clean;
    int          choice;
    int          word;
    int          resets_before;
    logic [31:0] scratch [3];
    bit          scratch_known [3];
    for (int w = 0; w < 3; w++) begin
      scratch[w] = 32'd0;
      scratch_known[w] = 1'b0;
    end
    while (!activity_stop) begin
      choice = $urandom_range(5, 0);
      word = $urandom_range(2, 0);
      value = $urandom;
      resets_before = reset_count;
      case (choice)
        0: begin
          reg_access(1'b0, top_addr(2), 32'd0, data, acked);
          if (acked && data != ID_VALUE) begin
            fail($sformatf("random reads: ID gave %08h", data));
          end
        end
        1: begin
          reg_access(1'b1, slice_addr(3, 'h600 + 4 * (rule_count - 1) + word), value, data,
                     acked);
          scratch[word] = value;
          scratch_known[word] = acked && reset_count == resets_before;
        end
        2: begin
          reg_access(1'b0, slice_addr(3, 'h600 + 4 * (rule_count - 1) + word), 32'd0, data,
                     acked);
          clean = acked && reset_count == resets_before;
          if (clean && scratch_known[word]
              && (data ^ scratch[word]) & ((word == 1) ? 32'h0000FFFF : 32'hFFFFFFFF)) begin
            fail($sformatf("random reads: rule word %0d gave %08h, wrote %08h", word, data,
                           scratch[word]));
          end
        end
        3: begin
          reg_access(1'b0, agg_addr('h501), 32'd0, data, acked);
        end
        4: begin
          reg_access(1'b0, slice_addr(word, 'h702), 32'd0, data, acked);
        end
        default: begin
          reg_access(1'b0, top_addr(0), 32'd0, data, acked);
          clean = acked && reset_count == resets_before;
          if (clean && data != 32'(shadow_prescale)) begin
            fail($sformatf("random reads: PRESCALE gave %08h", data));
          end
        end
      endcase
      if (reset_count != resets_before) begin
        for (int w = 0; w < 3; w++) begin
          scratch_known[w] = 1'b0;
        end
      end
    end
  endtask

  task automatic test_resets();
    int mode;
    int core_first;

    config_minimal();
    for (int iteration = 0; iteration < 6; iteration++) begin
      mode = iteration % 3;
      clear_tallies();
      fate_must = 1'b0;
      latency_check = 1'b0;
      traffic_stop = 1'b0;
      activity_stop = 1'b0;
      start_all(4'hF);

      // Random state, cut off at a random cycle
      fork
        background_traffic(0, 16);
        random_registers();
        begin
          for (int c = $urandom_range(1500, 300); c > 0; c--) begin
            desc_ready_next = ($urandom_range(3, 0) != 0);
            @(posedge clk);
          end
          desc_ready_next = 1'b1;
          traffic_stop = 1'b1;
          if (mode != 1) begin
            start_all(4'h0);
          end
          core_first = $urandom_range(1, 0);

          // Beats offered all through a core reset must be refused
          junk_in_reset = (mode != 1) && (iteration >= 3);
          case (mode)
            0: core_reset_pulse(32);
            1: mgmt_reset_pulse(8);
            default: begin
              fork
                begin
                  if (!core_first) begin
                    wait_cycles($urandom_range(20, 0));
                  end
                  core_reset_pulse(32);
                end
                begin
                  if (core_first) begin
                    wait_cycles($urandom_range(20, 0));
                  end
                  mgmt_reset_pulse(8);
                end
              join
            end
          endcase
          activity_stop = 1'b1;
        end
      join

      $display("resets: iteration %0d, %s, after %0d headers and %0d descriptors", iteration,
               (mode == 0) ? "core" : (mode == 1) ? "management" : "both", taken[0] + taken[1]
               + taken[2] + taken[3], delivered);

      // An access right after the reset, then the state it must leave
      reg_expect(top_addr(2), ID_VALUE, 32'hFFFFFFFF, "first access after the reset");
      while (junk_in_reset && cycle < junk_until) begin
        @(posedge clk);
      end
      junk_in_reset = 1'b0;
      if (mode != 1) begin
        check_ready_return();
        check_tables_cleared("resets");
        config_minimal();
      end else begin
        reg_expect(top_addr(0), 32'd15, 32'hFFFF, "PRESCALE kept over a management reset");
      end

      // Clean traffic must pass in full
      start_all(4'hF);
      wait_idle_drivers();
      wait_cycles(300);
      clear_tallies();
      fate_must = 1'b1;
      latency_check = 1'b1;
      stream(300, 4'hF, 0, 13);
      wait_drained(2000, "resets");
      $display("resets: iteration %0d, %0d clean descriptors after the reset", iteration,
               delivered);
    end
  endtask

  // ------------------------------------------------------------------
  // skip_slots: aggregate accesses under full load, and the read holding registers

  // Skipped slot monitor. Only skip_slots turns it on, because a full request
  // queue also refuses a first beat at a slot boundary.
  bit slot_watch;
  int slot_beats [4];
  int slot_first [4];
  int skip_until [4];
  int skipped_slots;
  int last_skip_slice;

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (slot_watch && rst_n) begin
        if (hdr_ready[s] && cycle <= skip_until[s]) begin
          fail($sformatf("hdr%0d_ready high in cycle c+%0d of a skipped slot (first beat before it in c)",
                         s, cycle - slot_first[s]));
          skip_until[s] = -1;
        end

        // A slot boundary with a beat offered and refused starts a skipped slot
        if (cycle == slot_first[s] + 4 && hdr_valid[s] && !hdr_ready[s]) begin
          skip_until[s] = cycle + 3;
          skipped_slots++;
          if (last_skip_slice >= 0 && s != (last_skip_slice + 1) % 4) begin
            fail($sformatf("slice %0d skipped a slot after slice %0d, expected slice %0d", s,
                           last_skip_slice, (last_skip_slice + 1) % 4));
          end
          last_skip_slice = s;
        end

        if (hdr_valid[s] && hdr_ready[s]) begin
          if (slot_beats[s] == 0) begin
            slot_first[s] = cycle;
          end
          slot_beats[s]++;
          if (hdr_last[s] || slot_beats[s] == 4) begin
            slot_beats[s] = 0;
          end
        end
      end else begin
        slot_beats[s] = 0;
        slot_first[s] = -100;
        skip_until[s] = -1;
      end
    end
  end

  // Write, read, write elsewhere, then read a high word of a third table
  task automatic check_read_holding(int unit, int first, int second, int third, string what);
    logic [15:0] base;
    base = {3'(unit), 13'd0};
    write64(base | 16'(first), 64'h1111222233334444);
    reg_expect(base | 16'(first), 32'h33334444, 32'hFFFFFFFF, {what, " low word"});
    write64(base | 16'(second), 64'h5555666677778888);
    reg_expect(base | 16'(third + 1), 32'h11112222, 32'hFFFFFFFF,
               {what, " high word after a write elsewhere"});
  endtask

  task automatic timed_read(input logic [15:0] addr, input real bound_ns,
                            output logic [31:0] data, inout real longest_ns);
    real taken_ns;
    reg_rd(addr, data);
    taken_ns = host_ack_time - host_req_time;
    if (taken_ns > longest_ns) begin
      longest_ns = taken_ns;
    end
    if (taken_ns > bound_ns) begin
      fail($sformatf("skip_slots: read of %04h acknowledged after %0.1f ns, bound %0.1f ns",
                     addr, taken_ns, bound_ns));
    end
  endtask

  // One run of back-to-back headers of the given length in all four slices
  task automatic skip_phase(int beats, real bound_ns);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    real         longest_ns;
    int          reads;
    int          end_cycle;
    bit          reads_done;

    expected = bucket(65535, 4095, 65535);
    for (int s = 0; s < 4; s++) begin
      repeat (3) send_shaped(s, 0, beats, 1'b0);
    end
    wait (build_done == build_posted);
    skipped_slots = 0;
    last_skip_slice = -1;
    slot_watch = 1'b1;
    start_all(4'hF);
    wait_cycles(100);

    // Traffic runs until the reads are done, or a while past their end
    longest_ns = 0.0;
    reads = 0;
    reads_done = 1'b0;
    end_cycle = cycle + 1500;
    fork
      while (!reads_done && cycle < end_cycle + 1000) begin
        for (int s = 0; s < 4; s++) begin
          if (pending[s].size() < 3) begin
            send_shaped(s, 0, beats, 1'b0);
          end
        end
        @(posedge clk);
      end
      begin
        while (cycle < end_cycle) begin
          timed_read(agg_addr('h200 + 2 * 45), bound_ns, low, longest_ns);
          if (low != 32'd0) begin
            fail($sformatf("skip_slots: group bucket 45 low word %08h", low));
          end
          timed_read(agg_addr('h200 + 2 * 3), bound_ns, low, longest_ns);
          timed_read(agg_addr('h200 + 2 * 3 + 1), bound_ns, high, longest_ns);
          if (({high, low} & 64'hFFFFFFFF_F0000000) != (expected & 64'hFFFFFFFF_F0000000)
              || low[15:0] > high[23:8]) begin
            fail($sformatf("skip_slots: group bucket 3 reads %08h%08h", high, low));
          end
          timed_read(agg_addr('h300 + 2 * 4), bound_ns, low, longest_ns);
          timed_read(agg_addr('h300 + 2 * 4 + 1), bound_ns, high, longest_ns);
          if (({high, low} & 64'hFFFFFFFF_F0000000) != (expected & 64'hFFFFFFFF_F0000000)
              || low[15:0] > high[23:8]) begin
            fail($sformatf("skip_slots: queue bucket 4 reads %08h%08h", high, low));
          end
          timed_read(agg_addr('h400 + 2 * 120), bound_ns, low, longest_ns);
          timed_read(agg_addr('h400 + 2 * 120 + 1), bound_ns, high, longest_ns);
          if ({high, low} != 64'd0) begin
            fail($sformatf("skip_slots: drop counters of class 120 read %08h%08h", high, low));
          end
          timed_read(agg_addr(120), bound_ns, low, longest_ns);
          if ((low & 32'h00003F3F) != 32'h00000304) begin
            fail($sformatf("skip_slots: class map 120 reads %08h", low));
          end
          reads += 8;
        end
        reads_done = 1'b1;
      end
    join

    wait_drained(2000, "skip_slots");
    start_all(4'h0);
    slot_watch = 1'b0;
    $display("skip_slots: %0d-beat headers, %0d aggregate reads, longest %0.1f ns, %0d skipped slots",
             beats, reads, longest_ns, skipped_slots);
    if (skipped_slots != reads) begin
      fail($sformatf("skip_slots: %0d skipped slots for %0d aggregate accesses", skipped_slots,
                     reads));
    end
  endtask

  task automatic test_skip_slots();
    real bound_ns;

    // Access bound at the aggregate partition
    bound_ns = 75.0;

    // Read holding registers
    check_read_holding(4, 'h200 + 2 * 5, 'h300 + 2 * 7, 'h400 + 2 * 9, "aggregate holding");
    for (int s = 0; s < 4; s++) begin
      check_read_holding(s, 'h400 + 2 * 5, 'h500 + 2 * 7, 'h200 + 2 * 9,
                         $sformatf("slice %0d holding", s));
    end

    // Class 120 for every malformed header, with room for one a cycle at every level
    reg_wr(top_addr(0), 32'd3);
    for (int s = 0; s < 4; s++) begin
      set_ctrl(s, 0, 120);
      set_meter(s, 120, bucket(65535, 4095, 65535));
    end
    set_class_map(120, 3, 4);
    set_group(3, bucket(65535, 4095, 65535));
    set_queue(4, bucket(65535, 4095, 65535));
    wait_idle_drivers();
    start_all(4'h0);
    wait_cycles(200);
    clear_tallies();
    fate_must = 1'b1;
    latency_check = 1'b1;

    for (int beats = 1; beats <= 3; beats++) begin
      skip_phase(beats, bound_ns);
    end
    for (int s = 0; s < 4; s++) begin
      check_slice_counts(s, 120, taken_class[s][120], 0, "skip_slots");
    end
    check_drop_counts(120, 0, 0, "skip_slots");
    if (delivered != taken[0] + taken[1] + taken[2] + taken[3]) begin
      fail($sformatf("skip_slots: %0d descriptors for %0d headers", delivered,
                     taken[0] + taken[1] + taken[2] + taken[3]));
    end
  endtask

  // ------------------------------------------------------------------
  // One process per run keeps each generated coroutine small

  bit test_go;
  bit test_done;

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "parse") begin
      test_parse();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "poll") begin
      test_poll();
      test_poll_alone();
      test_skip_slots();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "skip_slots") begin
      test_skip_slots();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "cfgload") begin
      test_cfgload();
      test_meter_reads();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "fifofull") begin
      test_fifofull();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "malformed") begin
      test_malformed();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "lookup") begin
      test_lookup();
      test_rule_bits();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "buckets") begin
      test_buckets();
      test_distances();
      test_bucket_race();
      test_chain(20);
      test_refill(64);
      test_top_products();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "flood") begin
      test_flood();
      test_ages();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_mgmt") begin
      test_reset_mgmt();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (!(test_name inside {"workload", "parse", "poll", "cfgload", "fifofull", "malformed", "lookup", "buckets", "flood", "reset_core", "reset_mgmt", "resets", "skip_slots"})) begin
      fail($sformatf("unknown test '%s'", test_name));
      test_done = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Main sequence

  initial begin
    errors = 0;
    test_go = 1'b0;
    test_done = 1'b0;
    cycle = 0;
    epoch = 0;
    checking = 1'b0;
    next_id = 0;
    outstanding_must = 0;
    max_latency = 0;
    latency_check = 1'b0;
    fate_must = 1'b1;
    first_desc_cycle = -1;
    window_count = 0;
    desc_since = 0;
    desc_waiting = 1'b0;
    desc_held = 64'd0;
    quiet_from = 0;
    quiet_until = 0;
    reset_fall_cycle = -1000;
    reset_rise_cycle = 0;
    ready_watch = 1'b0;
    flush_drivers = 1'b0;
    rotation = 4'd0;
    last_desc_slice = -1;
    gap_percent = 0;
    junk_in_reset = 1'b0;
    junk_until = 0;
    build_fate = FATE_RUN;
    host_busy = 1'b0;
    host_saw_reset = 1'b0;
    reset_count = 0;
    host_raises = 0;
    log_class = -1;
    host_req_cycle = 0;
    host_ack_cycle = 0;
    reg_accesses = 0;
    mgmt_prev_req = 1'b0;
    mgmt_prev_ack = 1'b0;
    mgmt_prev_rdata = 32'd0;
    acks_this_request = 0;
    mgmt_reset_edges = 0;
    rule_count = 8;
    for (int id = 0; id < BOOK_SIZE; id++) begin
      book[id] = '0;
    end
    for (int s = 0; s < 4; s++) begin
      driver_enable[s] = 1'b0;
      driver_active[s] = 1'b0;
      driver_beat[s] = 0;
      driver_header[s] = '0;
      last_first_beat[s] = -100;
      backlog[s] = 1'b0;
      first_beat_cycle[s] = 0;
      ready_low_until[s] = -1;
      last_seq_seen[s] = 0;
      slice_seq[s] = 0;
      ready_rise_seen[s] = -1;
      hdr_valid[s] = 1'b0;
      hdr_data[s] = 256'd0;
      hdr_meta[s] = 32'd0;
      hdr_last[s] = 1'b0;
    end
    slot_watch = 1'b0;
    clear_tallies();
    shadow_reset();

    desc_ready = 1'b1;
    desc_ready_next = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("copp_tb: test %s, clk period %0.3f ns", test_name, clk_period_ns);

    fork
      begin
        wait (cycle >= WATCHDOG_CYCLES);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Power-up reset, both held for 40 clk cycles (over 8 mgmt_clk cycles)
    repeat (40) @(posedge clk);
    #(clk_period_ns / 4.0);
    mgmt_rst_n = 1'b1;
    rst_n = 1'b1;
    reset_fall_cycle = 0;
    quiet_from = 8;
    reset_rise_cycle = cycle;
    quiet_until = cycle + 256;
    ready_watch = 1'b1;
    checking = 1'b1;
    check_ready_return();
    read_rule_count();

    test_go = 1'b1;
    wait (test_done);

    wait_cycles(20);
    $display("copp_tb: %0d headers taken, %0d descriptors, %0d register accesses, %0d cycles",
             taken[0] + taken[1] + taken[2] + taken[3], delivered, reg_accesses, cycle);
    $display("copp_tb: scan_out[15:0] checked in %0d cycles", scan_checks);
    if (scan_checks == 0) begin
      fail("scan_out was never checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("copp_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
