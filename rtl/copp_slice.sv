// Classifier slice: header capture, parse, lookup, meter and request.
// A header's first beat is taken at edge 0 and the parser's key register is
// loaded at edge 5. The ways are read at edge 6, the class addresses the
// meter at edge 8, the verdict is registered at edge 12 and the request
// output register is loaded at edge 13.
module copp_slice #(
  parameter int RULES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         hdr_valid,
  input  logic [255:0] hdr_data,
  input  logic [31:0]  hdr_meta,
  input  logic         hdr_last,
  output logic         hdr_ready,

  output logic         req_valid,
  output logic [49:0]  req_data,
  input  logic         req_credit,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [12:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         cfg_skip,

  input  logic [11:0]  ts
);

  // Reset and scan ends
  // The flow stitches each chain in front of its scan_out register.
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    scan_out <= scan_in;
  end

  // Capture
  logic [1023:0] parse_header;
  logic          launch;
  logic          launch_malformed;
  logic [31:0]   launch_meta;
  logic          header_end;
  logic          clear_done;
  logic          credit_return;
  logic          request_dropped;

  copp_slice_capture u_capture (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .hdr_valid            (hdr_valid),
    .hdr_data             (hdr_data),
    .hdr_meta             (hdr_meta),
    .hdr_last             (hdr_last),
    .hdr_ready            (hdr_ready),
    .cfg_skip             (cfg_skip),
    .clear_done           (clear_done),
    .credit_return        (credit_return),
    .request_dropped      (request_dropped),
    .parse_header         (parse_header),
    .launch               (launch),
    .launch_malformed     (launch_malformed),
    .launch_meta          (launch_meta),
    .header_end           (header_end)
  );

  // Parser
  logic        key_valid;
  logic [39:0] key;
  logic        key_malformed;
  logic [31:0] key_meta;

  copp_slice_parser u_parser (
    .clk              (clk),
    .reset            (reset),
    .header           (parse_header),
    .launch           (launch),
    .launch_malformed (launch_malformed),
    .launch_meta      (launch_meta),
    .key_valid        (key_valid),
    .key              (key),
    .key_malformed    (key_malformed),
    .key_meta         (key_meta)
  );

  // Malformed headers are counted once their key is known, so that the
  // parser's own malformed cases count as well as short headers.
  logic header_malformed;
  assign header_malformed = key_valid & key_malformed;

  // Lookup
  logic [6:0]         default_class;
  logic [6:0]         malformed_class;
  logic               clear_active;
  logic [7:0]         clear_index;
  logic               hash_request;
  logic               hash_way;
  logic [7:0]         hash_index;
  logic               hash_write;
  logic [63:0]        hash_write_data;
  logic               hash_grant;
  logic               hash_done;
  logic [63:0]        hash_read_data;
  logic [RULES*4-1:0] rule_write_enable;
  logic [31:0]        rule_write_data;
  logic [4:0]         rule_read_rule;
  logic [1:0]         rule_read_word;
  logic [31:0]        rule_read_data;
  logic               issue_valid;
  logic [6:0]         issue_class;
  logic [42:0]        issue_info;

  copp_slice_lookup #(
    .RULES (RULES)
  ) u_lookup (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .key_valid         (key_valid),
    .key               (key),
    .key_malformed     (key_malformed),
    .key_meta          (key_meta),
    .default_class     (default_class),
    .malformed_class   (malformed_class),
    .clear_active      (clear_active),
    .clear_index       (clear_index),
    .hash_request      (hash_request),
    .hash_way          (hash_way),
    .hash_index        (hash_index),
    .hash_write        (hash_write),
    .hash_write_data   (hash_write_data),
    .hash_grant        (hash_grant),
    .hash_done         (hash_done),
    .hash_read_data    (hash_read_data),
    .rule_write_enable (rule_write_enable),
    .rule_write_data   (rule_write_data),
    .rule_read_rule    (rule_read_rule),
    .rule_read_word    (rule_read_word),
    .rule_read_data    (rule_read_data),
    .issue_valid       (issue_valid),
    .issue_class       (issue_class),
    .issue_info        (issue_info)
  );

  // Meter and counters
  logic        meter_request;
  logic        meter_table;
  logic [6:0]  meter_class;
  logic        meter_write;
  logic [63:0] meter_write_data;
  logic        meter_grant;
  logic        meter_done;
  logic [63:0] meter_read_data;
  logic        verdict_valid;
  logic        verdict_conform;
  logic [49:0] verdict_data;

  copp_slice_meter u_meter (
    .clk              (clk),
    .reset            (reset),
    .ts               (ts),
    .issue_valid      (issue_valid),
    .issue_class      (issue_class),
    .issue_info       (issue_info),
    .clear_active     (clear_active),
    .clear_index      (clear_index[6:0]),
    .meter_request    (meter_request),
    .meter_table      (meter_table),
    .meter_class      (meter_class),
    .meter_write      (meter_write),
    .meter_write_data (meter_write_data),
    .meter_grant      (meter_grant),
    .meter_done       (meter_done),
    .meter_read_data  (meter_read_data),
    .verdict_valid    (verdict_valid),
    .verdict_conform  (verdict_conform),
    .verdict_data     (verdict_data)
  );

  // Requests
  copp_slice_request u_request (
    .clk             (clk),
    .reset           (reset),
    .verdict_valid   (verdict_valid),
    .verdict_conform (verdict_conform),
    .verdict_data    (verdict_data),
    .req_credit      (req_credit),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .credit_return   (credit_return),
    .request_dropped (request_dropped)
  );

  // Registers
  copp_slice_config #(
    .RULES (RULES)
  ) u_config (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .clear_active         (clear_active),
    .clear_index          (clear_index),
    .clear_done           (clear_done),
    .hash_request         (hash_request),
    .hash_way             (hash_way),
    .hash_index           (hash_index),
    .hash_write           (hash_write),
    .hash_write_data      (hash_write_data),
    .hash_grant           (hash_grant),
    .hash_done            (hash_done),
    .hash_read_data       (hash_read_data),
    .meter_request        (meter_request),
    .meter_table          (meter_table),
    .meter_class          (meter_class),
    .meter_write          (meter_write),
    .meter_write_data     (meter_write_data),
    .meter_grant          (meter_grant),
    .meter_done           (meter_done),
    .meter_read_data      (meter_read_data),
    .rule_write_enable    (rule_write_enable),
    .rule_write_data      (rule_write_data),
    .rule_read_rule       (rule_read_rule),
    .rule_read_word       (rule_read_word),
    .rule_read_data       (rule_read_data),
    .default_class        (default_class),
    .malformed_class      (malformed_class),
    .header_end           (header_end),
    .header_malformed     (header_malformed)
  );

endmodule
