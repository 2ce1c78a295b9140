// Core-clock side of the register port crossing and the configuration bus.
// A request seen through the synchronizer is captured once and sent as a
// cfg_valid pulse to the unit that reg_addr[15:13] names, or served here for
// the top's own registers. The result goes to a holding register without
// reset, and the acknowledge is raised only if the request stayed high for
// the whole access, so an access cut short by a management reset ends quietly.
module copp_top_reg_core (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // from the management side
  input  logic         request,
  input  logic         request_write,
  input  logic [15:0]  request_addr,
  input  logic [31:0]  request_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,

  // configuration bus
  output logic [3:0]   cfg_valid_slice,
  output logic         cfg_valid_agg,
  output logic         cfg_write,
  output logic [12:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  output logic [3:0]   cfg_skip,
  input  logic [3:0]   slice_cfg_ack,
  input  logic [127:0] slice_cfg_rdata,
  input  logic         agg_cfg_ack,
  input  logic [31:0]  agg_cfg_rdata,

  // top registers
  output logic         prescale_write,
  input  logic [15:0]  prescale,
  input  logic [11:0]  ts,
  input  logic [6:0]   fifo_level
);

  // The partitions clear their tables for 256 cycles after their own reset,
  // which reaches them a few cycles after ours. hdr{i}_ready is back within
  // 300 cycles of rst_n rising, so we start no access before that.
  localparam logic [8:0]  SETTLE_CYCLES = 9'd300;
  localparam logic [31:0] ID_VALUE = 32'h434F5050;
  localparam logic [2:0]  UNIT_AGG = 3'd4;
  localparam logic [2:0]  UNIT_TOP = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    ACKED
  } state_t;

  state_t      state;
  logic        request_seen;
  logic [8:0]  settle_count;
  logic        settled;
  logic        capture;
  logic        access_clk;
  logic        access_write;
  logic [2:0]  access_unit;
  logic [12:0] access_offset;
  logic [31:0] access_wdata;
  logic        dropped;
  logic        skip_pending;
  logic [1:0]  skip_slice;
  logic        local_unit;
  logic [31:0] local_rdata;
  logic        remote_ack;
  logic [31:0] remote_rdata;
  logic        complete;
  logic [31:0] result;

  copp_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  // Table clear wait
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 9'd1;
    end
  end

  assign settled = (settle_count == SETTLE_CYCLES);

  // Access fields
  // The management side holds these stable while its request is high, and
  // we load them only after the request has passed the synchronizer.
  assign capture = (state == IDLE) & settled & request_seen;

  copp_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    access_unit <= request_addr[15:13];
    access_offset <= request_addr[12:0];
    access_wdata <= request_wdata;
  end

  assign cfg_write = access_write;
  assign cfg_addr = access_offset;
  assign cfg_wdata = access_wdata;

  // Top registers and empty units
  assign local_unit = (access_unit >= UNIT_TOP);

  always_comb begin
    local_rdata = '0;
    if (access_unit == UNIT_TOP && !access_write) begin
      case (access_offset)
        13'h0000: local_rdata = {16'd0, prescale};
        13'h0001: local_rdata = {20'd0, ts};
        13'h0002: local_rdata = ID_VALUE;
        13'h0003: local_rdata = {25'd0, fifo_level};
        default:  local_rdata = '0;
      endcase
    end
  end

  assign prescale_write = (state == ISSUE) & (access_unit == UNIT_TOP)
                        & access_write & (access_offset == 13'h0000);

  // Partition answers
  always_comb begin
    remote_ack = agg_cfg_ack;
    remote_rdata = agg_cfg_rdata;
    if (!access_unit[2]) begin
      remote_ack = slice_cfg_ack[access_unit[1:0]];
      remote_rdata = slice_cfg_rdata[32 * access_unit[1:0] +: 32];
    end
  end

  assign complete = ((state == ISSUE) & local_unit) | ((state == WAIT) & remote_ack);
  assign result = (state == ISSUE) ? local_rdata : remote_rdata;

  // Access sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
      dropped <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= ISSUE;
            dropped <= 1'b0;
          end
        end
        ISSUE, WAIT: begin
          if (!request_seen) begin
            dropped <= 1'b1;
          end
          if (state == ISSUE && !local_unit) begin
            state <= WAIT;
          end else if (complete) begin
            if (dropped || !request_seen) begin
              state <= IDLE;
            end else begin
              state <= ACKED;
              core_ack <= 1'b1;
            end
          end
        end
        ACKED: begin
          if (!request_seen) begin
            state <= IDLE;
            core_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data holding register
  // No reset, so data that the host was already acknowledged for survives a
  // core reset. It is written only at the end of an access, while core_ack is low.
  always_ff @(posedge clk) begin
    if (complete) begin
      core_rdata <= result;
    end
  end

  // Partition strobes and the skip rotation
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid_slice <= '0;
      cfg_valid_agg <= 1'b0;
      cfg_skip <= '0;
      skip_pending <= 1'b0;
      skip_slice <= '0;
    end else begin
      cfg_valid_slice <= '0;
      cfg_valid_agg <= 1'b0;
      cfg_skip <= '0;

      if (state == ISSUE && !access_unit[2]) begin
        cfg_valid_slice[access_unit[1:0]] <= 1'b1;
      end

      if (state == ISSUE && access_unit == UNIT_AGG) begin
        cfg_valid_agg <= 1'b1;
        skip_pending <= 1'b1;
      end

      if (skip_pending) begin
        cfg_skip[skip_slice] <= 1'b1;
        skip_slice <= skip_slice + 2'd1;
        skip_pending <= 1'b0;
      end
    end
  end

endmodule
