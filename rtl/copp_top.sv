// Consuegra-CoPP top level: register port, timestamp, stations and descriptor FIFO
module copp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  input  logic         hdr0_valid,
  input  logic [255:0] hdr0_data,
  input  logic [31:0]  hdr0_meta,
  input  logic         hdr0_last,
  output logic         hdr0_ready,
  input  logic         hdr1_valid,
  input  logic [255:0] hdr1_data,
  input  logic [31:0]  hdr1_meta,
  input  logic         hdr1_last,
  output logic         hdr1_ready,
  input  logic         hdr2_valid,
  input  logic [255:0] hdr2_data,
  input  logic [31:0]  hdr2_meta,
  input  logic         hdr2_last,
  output logic         hdr2_ready,
  input  logic         hdr3_valid,
  input  logic [255:0] hdr3_data,
  input  logic [31:0]  hdr3_meta,
  input  logic         hdr3_last,
  output logic         hdr3_ready,

  output logic         desc_valid,
  output logic [63:0]  desc_data,
  input  logic         desc_ready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  // Chains 15 and 16 are the top's own and are stitched by the flow.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0]  scan_out
);

  // Core reset and clock-domain signals
  logic         core_reset_sync_n;
  logic         core_reset_n;
  logic [11:0]  ts;
  logic [15:0]  prescale;
  logic         prescale_write;

  // Register crossing and configuration bus
  logic         request;
  logic         request_write;
  logic [15:0]  request_addr;
  logic [31:0]  request_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;
  logic [3:0]   cfg_valid_slice;
  logic         cfg_valid_agg;
  logic         cfg_write;
  logic [12:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_skip;
  logic [3:0]   slice_cfg_ack;
  logic [127:0] slice_cfg_rdata;
  logic         agg_cfg_ack;
  logic [31:0]  agg_cfg_rdata;

  // Slice stations, indexed by slice
  logic         middle_rst_n [4];
  logic [11:0]  middle_ts [4];
  logic         middle_cfg_valid [4];
  logic         middle_cfg_write [4];
  logic [12:0]  middle_cfg_addr [4];
  logic [31:0]  middle_cfg_wdata [4];
  logic         middle_cfg_skip [4];
  logic         middle_req_credit [4];
  logic         middle_req_valid [4];
  logic [49:0]  middle_req_data [4];
  logic         middle_cfg_ack [4];
  logic [31:0]  middle_cfg_rdata [4];
  logic         slice_rst_n [4];
  logic [11:0]  slice_ts [4];
  logic         slice_cfg_valid [4];
  logic         slice_cfg_write [4];
  logic [12:0]  slice_cfg_addr [4];
  logic [31:0]  slice_cfg_wdata [4];
  logic         slice_cfg_skip [4];
  logic         slice_req_credit [4];
  logic         slice_req_valid [4];
  logic [49:0]  slice_req_data [4];
  logic         slice_cfg_ack_out [4];
  logic [31:0]  slice_cfg_rdata_out [4];

  // Aggregate partition
  logic         agg_rst_n;
  logic [11:0]  agg_ts;
  logic         agg_cfg_valid;
  logic         agg_cfg_write;
  logic [12:0]  agg_cfg_addr;
  logic [31:0]  agg_cfg_wdata;
  logic         agg_cfg_ack_out;
  logic [31:0]  agg_cfg_rdata_out;
  logic [3:0]   agg_req_valid;
  logic [199:0] agg_req_data;
  logic [3:0]   agg_req_credit;
  logic         agg_desc_valid;
  logic [63:0]  agg_desc_data;
  logic         fifo_read;
  logic [6:0]   fifo_level;

  // Core reset
  // The synchronizer output feeds the stations directly and a local copy
  // for the top's own registers, which keeps its load small.
  copp_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_n <= core_reset_sync_n;
  end

  // Register port
  copp_top_reg_mgmt u_reg_mgmt (
    .mgmt_clk      (mgmt_clk),
    .mgmt_rst_n    (mgmt_rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  copp_top_reg_core u_reg_core (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .cfg_valid_slice (cfg_valid_slice),
    .cfg_valid_agg   (cfg_valid_agg),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_skip        (cfg_skip),
    .slice_cfg_ack   (slice_cfg_ack),
    .slice_cfg_rdata (slice_cfg_rdata),
    .agg_cfg_ack     (agg_cfg_ack),
    .agg_cfg_rdata   (agg_cfg_rdata),
    .prescale_write  (prescale_write),
    .prescale        (prescale),
    .ts              (ts),
    .fifo_level      (fifo_level)
  );

  // Timestamp
  copp_top_timestamp u_timestamp (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .prescale_write (prescale_write),
    .prescale_wdata (cfg_wdata[15:0]),
    .prescale       (prescale),
    .ts             (ts)
  );

  // Slice 0
  copp_top_slice_station u_station_s0_a (
    .clk            (clk),
    .rst_n_in       (core_reset_sync_n),
    .ts_in          (ts),
    .cfg_valid_in   (cfg_valid_slice[0]),
    .cfg_write_in   (cfg_write),
    .cfg_addr_in    (cfg_addr),
    .cfg_wdata_in   (cfg_wdata),
    .cfg_skip_in    (cfg_skip[0]),
    .req_credit_in  (agg_req_credit[0]),
    .rst_n_out      (middle_rst_n[0]),
    .ts_out         (middle_ts[0]),
    .cfg_valid_out  (middle_cfg_valid[0]),
    .cfg_write_out  (middle_cfg_write[0]),
    .cfg_addr_out   (middle_cfg_addr[0]),
    .cfg_wdata_out  (middle_cfg_wdata[0]),
    .cfg_skip_out   (middle_cfg_skip[0]),
    .req_credit_out (middle_req_credit[0]),
    .req_valid_in   (middle_req_valid[0]),
    .req_data_in    (middle_req_data[0]),
    .cfg_ack_in     (middle_cfg_ack[0]),
    .cfg_rdata_in   (middle_cfg_rdata[0]),
    .req_valid_out  (agg_req_valid[0]),
    .req_data_out   (agg_req_data[49:0]),
    .cfg_ack_out    (slice_cfg_ack[0]),
    .cfg_rdata_out  (slice_cfg_rdata[31:0])
  );

  copp_top_slice_station u_station_s0_b (
    .clk            (clk),
    .rst_n_in       (middle_rst_n[0]),
    .ts_in          (middle_ts[0]),
    .cfg_valid_in   (middle_cfg_valid[0]),
    .cfg_write_in   (middle_cfg_write[0]),
    .cfg_addr_in    (middle_cfg_addr[0]),
    .cfg_wdata_in   (middle_cfg_wdata[0]),
    .cfg_skip_in    (middle_cfg_skip[0]),
    .req_credit_in  (middle_req_credit[0]),
    .rst_n_out      (slice_rst_n[0]),
    .ts_out         (slice_ts[0]),
    .cfg_valid_out  (slice_cfg_valid[0]),
    .cfg_write_out  (slice_cfg_write[0]),
    .cfg_addr_out   (slice_cfg_addr[0]),
    .cfg_wdata_out  (slice_cfg_wdata[0]),
    .cfg_skip_out   (slice_cfg_skip[0]),
    .req_credit_out (slice_req_credit[0]),
    .req_valid_in   (slice_req_valid[0]),
    .req_data_in    (slice_req_data[0]),
    .cfg_ack_in     (slice_cfg_ack_out[0]),
    .cfg_rdata_in   (slice_cfg_rdata_out[0]),
    .req_valid_out  (middle_req_valid[0]),
    .req_data_out   (middle_req_data[0]),
    .cfg_ack_out    (middle_cfg_ack[0]),
    .cfg_rdata_out  (middle_cfg_rdata[0])
  );

  copp_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .hdr_valid  (hdr0_valid),
    .hdr_data   (hdr0_data),
    .hdr_meta   (hdr0_meta),
    .hdr_last   (hdr0_last),
    .hdr_ready  (hdr0_ready),
    .req_valid  (slice_req_valid[0]),
    .req_data   (slice_req_data[0]),
    .req_credit (slice_req_credit[0]),
    .cfg_valid  (slice_cfg_valid[0]),
    .cfg_write  (slice_cfg_write[0]),
    .cfg_addr   (slice_cfg_addr[0]),
    .cfg_wdata  (slice_cfg_wdata[0]),
    .cfg_ack    (slice_cfg_ack_out[0]),
    .cfg_rdata  (slice_cfg_rdata_out[0]),
    .cfg_skip   (slice_cfg_skip[0]),
    .ts         (slice_ts[0])
  );

  // Slice 1
  copp_top_slice_station u_station_s1_a (
    .clk            (clk),
    .rst_n_in       (core_reset_sync_n),
    .ts_in          (ts),
    .cfg_valid_in   (cfg_valid_slice[1]),
    .cfg_write_in   (cfg_write),
    .cfg_addr_in    (cfg_addr),
    .cfg_wdata_in   (cfg_wdata),
    .cfg_skip_in    (cfg_skip[1]),
    .req_credit_in  (agg_req_credit[1]),
    .rst_n_out      (middle_rst_n[1]),
    .ts_out         (middle_ts[1]),
    .cfg_valid_out  (middle_cfg_valid[1]),
    .cfg_write_out  (middle_cfg_write[1]),
    .cfg_addr_out   (middle_cfg_addr[1]),
    .cfg_wdata_out  (middle_cfg_wdata[1]),
    .cfg_skip_out   (middle_cfg_skip[1]),
    .req_credit_out (middle_req_credit[1]),
    .req_valid_in   (middle_req_valid[1]),
    .req_data_in    (middle_req_data[1]),
    .cfg_ack_in     (middle_cfg_ack[1]),
    .cfg_rdata_in   (middle_cfg_rdata[1]),
    .req_valid_out  (agg_req_valid[1]),
    .req_data_out   (agg_req_data[99:50]),
    .cfg_ack_out    (slice_cfg_ack[1]),
    .cfg_rdata_out  (slice_cfg_rdata[63:32])
  );

  copp_top_slice_station u_station_s1_b (
    .clk            (clk),
    .rst_n_in       (middle_rst_n[1]),
    .ts_in          (middle_ts[1]),
    .cfg_valid_in   (middle_cfg_valid[1]),
    .cfg_write_in   (middle_cfg_write[1]),
    .cfg_addr_in    (middle_cfg_addr[1]),
    .cfg_wdata_in   (middle_cfg_wdata[1]),
    .cfg_skip_in    (middle_cfg_skip[1]),
    .req_credit_in  (middle_req_credit[1]),
    .rst_n_out      (slice_rst_n[1]),
    .ts_out         (slice_ts[1]),
    .cfg_valid_out  (slice_cfg_valid[1]),
    .cfg_write_out  (slice_cfg_write[1]),
    .cfg_addr_out   (slice_cfg_addr[1]),
    .cfg_wdata_out  (slice_cfg_wdata[1]),
    .cfg_skip_out   (slice_cfg_skip[1]),
    .req_credit_out (slice_req_credit[1]),
    .req_valid_in   (slice_req_valid[1]),
    .req_data_in    (slice_req_data[1]),
    .cfg_ack_in     (slice_cfg_ack_out[1]),
    .cfg_rdata_in   (slice_cfg_rdata_out[1]),
    .req_valid_out  (middle_req_valid[1]),
    .req_data_out   (middle_req_data[1]),
    .cfg_ack_out    (middle_cfg_ack[1]),
    .cfg_rdata_out  (middle_cfg_rdata[1])
  );

  copp_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .hdr_valid  (hdr1_valid),
    .hdr_data   (hdr1_data),
    .hdr_meta   (hdr1_meta),
    .hdr_last   (hdr1_last),
    .hdr_ready  (hdr1_ready),
    .req_valid  (slice_req_valid[1]),
    .req_data   (slice_req_data[1]),
    .req_credit (slice_req_credit[1]),
    .cfg_valid  (slice_cfg_valid[1]),
    .cfg_write  (slice_cfg_write[1]),
    .cfg_addr   (slice_cfg_addr[1]),
    .cfg_wdata  (slice_cfg_wdata[1]),
    .cfg_ack    (slice_cfg_ack_out[1]),
    .cfg_rdata  (slice_cfg_rdata_out[1]),
    .cfg_skip   (slice_cfg_skip[1]),
    .ts         (slice_ts[1])
  );

  // Slice 2
  copp_top_slice_station u_station_s2_a (
    .clk            (clk),
    .rst_n_in       (core_reset_sync_n),
    .ts_in          (ts),
    .cfg_valid_in   (cfg_valid_slice[2]),
    .cfg_write_in   (cfg_write),
    .cfg_addr_in    (cfg_addr),
    .cfg_wdata_in   (cfg_wdata),
    .cfg_skip_in    (cfg_skip[2]),
    .req_credit_in  (agg_req_credit[2]),
    .rst_n_out      (middle_rst_n[2]),
    .ts_out         (middle_ts[2]),
    .cfg_valid_out  (middle_cfg_valid[2]),
    .cfg_write_out  (middle_cfg_write[2]),
    .cfg_addr_out   (middle_cfg_addr[2]),
    .cfg_wdata_out  (middle_cfg_wdata[2]),
    .cfg_skip_out   (middle_cfg_skip[2]),
    .req_credit_out (middle_req_credit[2]),
    .req_valid_in   (middle_req_valid[2]),
    .req_data_in    (middle_req_data[2]),
    .cfg_ack_in     (middle_cfg_ack[2]),
    .cfg_rdata_in   (middle_cfg_rdata[2]),
    .req_valid_out  (agg_req_valid[2]),
    .req_data_out   (agg_req_data[149:100]),
    .cfg_ack_out    (slice_cfg_ack[2]),
    .cfg_rdata_out  (slice_cfg_rdata[95:64])
  );

  copp_top_slice_station u_station_s2_b (
    .clk            (clk),
    .rst_n_in       (middle_rst_n[2]),
    .ts_in          (middle_ts[2]),
    .cfg_valid_in   (middle_cfg_valid[2]),
    .cfg_write_in   (middle_cfg_write[2]),
    .cfg_addr_in    (middle_cfg_addr[2]),
    .cfg_wdata_in   (middle_cfg_wdata[2]),
    .cfg_skip_in    (middle_cfg_skip[2]),
    .req_credit_in  (middle_req_credit[2]),
    .rst_n_out      (slice_rst_n[2]),
    .ts_out         (slice_ts[2]),
    .cfg_valid_out  (slice_cfg_valid[2]),
    .cfg_write_out  (slice_cfg_write[2]),
    .cfg_addr_out   (slice_cfg_addr[2]),
    .cfg_wdata_out  (slice_cfg_wdata[2]),
    .cfg_skip_out   (slice_cfg_skip[2]),
    .req_credit_out (slice_req_credit[2]),
    .req_valid_in   (slice_req_valid[2]),
    .req_data_in    (slice_req_data[2]),
    .cfg_ack_in     (slice_cfg_ack_out[2]),
    .cfg_rdata_in   (slice_cfg_rdata_out[2]),
    .req_valid_out  (middle_req_valid[2]),
    .req_data_out   (middle_req_data[2]),
    .cfg_ack_out    (middle_cfg_ack[2]),
    .cfg_rdata_out  (middle_cfg_rdata[2])
  );

  copp_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .hdr_valid  (hdr2_valid),
    .hdr_data   (hdr2_data),
    .hdr_meta   (hdr2_meta),
    .hdr_last   (hdr2_last),
    .hdr_ready  (hdr2_ready),
    .req_valid  (slice_req_valid[2]),
    .req_data   (slice_req_data[2]),
    .req_credit (slice_req_credit[2]),
    .cfg_valid  (slice_cfg_valid[2]),
    .cfg_write  (slice_cfg_write[2]),
    .cfg_addr   (slice_cfg_addr[2]),
    .cfg_wdata  (slice_cfg_wdata[2]),
    .cfg_ack    (slice_cfg_ack_out[2]),
    .cfg_rdata  (slice_cfg_rdata_out[2]),
    .cfg_skip   (slice_cfg_skip[2]),
    .ts         (slice_ts[2])
  );

  // Slice 3
  copp_top_slice_station u_station_s3_a (
    .clk            (clk),
    .rst_n_in       (core_reset_sync_n),
    .ts_in          (ts),
    .cfg_valid_in   (cfg_valid_slice[3]),
    .cfg_write_in   (cfg_write),
    .cfg_addr_in    (cfg_addr),
    .cfg_wdata_in   (cfg_wdata),
    .cfg_skip_in    (cfg_skip[3]),
    .req_credit_in  (agg_req_credit[3]),
    .rst_n_out      (middle_rst_n[3]),
    .ts_out         (middle_ts[3]),
    .cfg_valid_out  (middle_cfg_valid[3]),
    .cfg_write_out  (middle_cfg_write[3]),
    .cfg_addr_out   (middle_cfg_addr[3]),
    .cfg_wdata_out  (middle_cfg_wdata[3]),
    .cfg_skip_out   (middle_cfg_skip[3]),
    .req_credit_out (middle_req_credit[3]),
    .req_valid_in   (middle_req_valid[3]),
    .req_data_in    (middle_req_data[3]),
    .cfg_ack_in     (middle_cfg_ack[3]),
    .cfg_rdata_in   (middle_cfg_rdata[3]),
    .req_valid_out  (agg_req_valid[3]),
    .req_data_out   (agg_req_data[199:150]),
    .cfg_ack_out    (slice_cfg_ack[3]),
    .cfg_rdata_out  (slice_cfg_rdata[127:96])
  );

  copp_top_slice_station u_station_s3_b (
    .clk            (clk),
    .rst_n_in       (middle_rst_n[3]),
    .ts_in          (middle_ts[3]),
    .cfg_valid_in   (middle_cfg_valid[3]),
    .cfg_write_in   (middle_cfg_write[3]),
    .cfg_addr_in    (middle_cfg_addr[3]),
    .cfg_wdata_in   (middle_cfg_wdata[3]),
    .cfg_skip_in    (middle_cfg_skip[3]),
    .req_credit_in  (middle_req_credit[3]),
    .rst_n_out      (slice_rst_n[3]),
    .ts_out         (slice_ts[3]),
    .cfg_valid_out  (slice_cfg_valid[3]),
    .cfg_write_out  (slice_cfg_write[3]),
    .cfg_addr_out   (slice_cfg_addr[3]),
    .cfg_wdata_out  (slice_cfg_wdata[3]),
    .cfg_skip_out   (slice_cfg_skip[3]),
    .req_credit_out (slice_req_credit[3]),
    .req_valid_in   (slice_req_valid[3]),
    .req_data_in    (slice_req_data[3]),
    .cfg_ack_in     (slice_cfg_ack_out[3]),
    .cfg_rdata_in   (slice_cfg_rdata_out[3]),
    .req_valid_out  (middle_req_valid[3]),
    .req_data_out   (middle_req_data[3]),
    .cfg_ack_out    (middle_cfg_ack[3]),
    .cfg_rdata_out  (middle_cfg_rdata[3])
  );

  copp_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .hdr_valid  (hdr3_valid),
    .hdr_data   (hdr3_data),
    .hdr_meta   (hdr3_meta),
    .hdr_last   (hdr3_last),
    .hdr_ready  (hdr3_ready),
    .req_valid  (slice_req_valid[3]),
    .req_data   (slice_req_data[3]),
    .req_credit (slice_req_credit[3]),
    .cfg_valid  (slice_cfg_valid[3]),
    .cfg_write  (slice_cfg_write[3]),
    .cfg_addr   (slice_cfg_addr[3]),
    .cfg_wdata  (slice_cfg_wdata[3]),
    .cfg_ack    (slice_cfg_ack_out[3]),
    .cfg_rdata  (slice_cfg_rdata_out[3]),
    .cfg_skip   (slice_cfg_skip[3]),
    .ts         (slice_ts[3])
  );

  // Aggregate partition
  copp_top_agg_station u_station_agg (
    .clk           (clk),
    .rst_n_in      (core_reset_sync_n),
    .ts_in         (ts),
    .cfg_valid_in  (cfg_valid_agg),
    .cfg_write_in  (cfg_write),
    .cfg_addr_in   (cfg_addr),
    .cfg_wdata_in  (cfg_wdata),
    .rst_n_out     (agg_rst_n),
    .ts_out        (agg_ts),
    .cfg_valid_out (agg_cfg_valid),
    .cfg_write_out (agg_cfg_write),
    .cfg_addr_out  (agg_cfg_addr),
    .cfg_wdata_out (agg_cfg_wdata),
    .cfg_ack_in    (agg_cfg_ack_out),
    .cfg_rdata_in  (agg_cfg_rdata_out),
    .cfg_ack_out   (agg_cfg_ack),
    .cfg_rdata_out (agg_cfg_rdata)
  );

  copp_agg u_agg (
    .clk        (clk),
    .rst_n      (agg_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[18:16]),
    .scan_out   (scan_out[18:16]),
    .req_valid  (agg_req_valid),
    .req_data   (agg_req_data),
    .req_credit (agg_req_credit),
    .cfg_valid  (agg_cfg_valid),
    .cfg_write  (agg_cfg_write),
    .cfg_addr   (agg_cfg_addr),
    .cfg_wdata  (agg_cfg_wdata),
    .cfg_ack    (agg_cfg_ack_out),
    .cfg_rdata  (agg_cfg_rdata_out),
    .ts         (agg_ts),
    .desc_valid (agg_desc_valid),
    .desc_data  (agg_desc_data),
    .fifo_read  (fifo_read)
  );

  // Descriptor FIFO
  copp_top_desc_fifo u_desc_fifo (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .write_valid (agg_desc_valid),
    .write_data  (agg_desc_data),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .fifo_read   (fifo_read),
    .level       (fifo_level)
  );

  // The flow replaces these ties when it stitches chains 15 and 16.
  assign scan_out[20:19] = 2'b00;

endmodule
