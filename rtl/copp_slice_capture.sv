// Beat capture, header slots and hdr_ready for one slice.
// Beats are registered at the port and then written into one of two 128-byte
// slots, so one header can be parsed while the next one arrives. A header is
// launched into the parser once it is complete and four edges have passed
// since its first beat, which keeps launches at least four cycles apart even
// when beats come with gaps. hdr_ready is the only register that sees
// hdr_valid and hdr_last straight from the port.
module copp_slice_capture (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          hdr_valid,
  input  logic [255:0]  hdr_data,
  input  logic [31:0]   hdr_meta,
  input  logic          hdr_last,
  output logic          hdr_ready,

  input  logic          cfg_skip,
  input  logic          clear_done,
  input  logic          credit_return,
  input  logic          request_dropped,

  output logic [1023:0] parse_header,
  output logic          launch,
  output logic          launch_malformed,
  output logic [31:0]   launch_meta,
  output logic          header_end
);

  // Port registers
  logic         beat_valid_q;
  logic         beat_last_q;
  logic [255:0] beat_data_q;
  logic [31:0]  beat_meta_q;
  logic         skip_q;
  logic         ready_before_q;

  always_ff @(posedge clk) begin
    beat_data_q <= hdr_data;
    beat_meta_q <= hdr_meta;
    beat_last_q <= hdr_last;
    if (reset) begin
      beat_valid_q <= 1'b0;
      skip_q <= 1'b0;
      ready_before_q <= 1'b0;
    end else begin
      beat_valid_q <= hdr_valid;
      skip_q <= cfg_skip;
      ready_before_q <= hdr_ready;
    end
  end

  // Header tracking
  // The tracker registers lag one beat behind the port registers, so the
  // current state folds in the beat that sits in the port registers now.
  logic       take;
  logic       take_first;
  logic       in_header_q;
  logic [1:0] beat_index_q;
  logic [1:0] slot_age_q;
  logic       age_full_q;
  logic       write_slot_q;
  logic       skip_pending_q;
  logic [3:0] room_q;

  logic       current_in_header;
  logic [1:0] current_index;
  logic [1:0] current_age;
  logic       current_slot;
  logic [1:0] write_index;
  logic       beat_ends;
  logic       beat_malformed;
  logic [3:0] current_room;
  logic       boundary_ok;
  logic       end_ok;
  logic       phantom_start;
  logic       ready_if_idle;
  logic       ready_if_more;
  logic       ready_if_last;

  assign take = beat_valid_q & ready_before_q;
  assign take_first = take & ~in_header_q;
  assign write_index = take_first ? 2'd0 : beat_index_q;
  assign beat_ends = beat_last_q | (write_index == 2'd3);
  assign beat_malformed = (write_index != 2'd3) | ~beat_last_q;
  assign current_slot = take_first ? ~write_slot_q : write_slot_q;

  always_comb begin
    current_in_header = in_header_q;
    current_index = beat_index_q;
    current_age = slot_age_q;
    if (take) begin
      current_in_header = ~beat_ends;
      current_index = write_index + 2'd1;
    end
    if (take_first) begin
      current_age = 2'd0;
    end
  end

  assign current_room = room_q - {3'd0, take_first};
  assign boundary_ok = clear_done & ~skip_pending_q & (current_room != 4'd0) & ~reset;
  assign end_ok = (current_age == 2'd2) & boundary_ok;
  // A skipped slot starts no earlier than the cycle after the one in which the slot's age reached 2,
  // so that it follows the low window of the header before it (up to and including c+3) in full.
  assign phantom_start = ~current_in_header & (current_age == 2'd2) & age_full_q & skip_pending_q & ~hdr_ready;

  assign ready_if_idle = ~reset & (current_in_header | end_ok);

  always_comb begin
    ready_if_more = ready_if_idle;
    ready_if_last = ready_if_idle;
    if (hdr_ready) begin
      if (!current_in_header) begin
        ready_if_more = ~reset;
        ready_if_last = 1'b0;
      end else if (current_index == 2'd3) begin
        ready_if_more = end_ok;
        ready_if_last = end_ok;
      end else begin
        ready_if_more = ~reset;
        ready_if_last = end_ok;
      end
    end
  end

  // Only two mux levels sit between the port and this register.
  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      hdr_ready <= hdr_last ? ready_if_last : ready_if_more;
    end else begin
      hdr_ready <= ready_if_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_header_q <= 1'b0;
      beat_index_q <= 2'd0;
      slot_age_q <= 2'd2;
      age_full_q <= 1'b1;
      write_slot_q <= 1'b1;
      skip_pending_q <= 1'b0;
      room_q <= 4'd8;
    end else begin
      in_header_q <= current_in_header;
      beat_index_q <= current_index;
      write_slot_q <= current_slot;

      if (phantom_start) begin
        slot_age_q <= 2'd0;
      end else if (current_age != 2'd2) begin
        slot_age_q <= current_age + 2'd1;
      end else begin
        slot_age_q <= current_age;
      end

      age_full_q <= current_age == 2'd2;
      skip_pending_q <= skip_q | (skip_pending_q & ~phantom_start);
      room_q <= current_room + {3'd0, credit_return} + {3'd0, request_dropped};
    end
  end

  assign header_end = take & beat_ends;

  // Slot state
  logic [1:0] slot_busy_q;
  logic [1:0] slot_complete_q;
  logic [1:0] slot_malformed_q;
  logic [2:0] slot_launch_age_q [2];
  logic       parse_slot_q;

  assign launch = slot_busy_q[parse_slot_q] & slot_complete_q[parse_slot_q]
                & (slot_launch_age_q[parse_slot_q] == 3'd4);
  assign launch_malformed = slot_malformed_q[parse_slot_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy_q <= 2'b00;
      slot_complete_q <= 2'b00;
      slot_malformed_q <= 2'b00;
      slot_launch_age_q[0] <= 3'd0;
      slot_launch_age_q[1] <= 3'd0;
      parse_slot_q <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_launch_age_q[slot] != 3'd4) begin
          slot_launch_age_q[slot] <= slot_launch_age_q[slot] + 3'd1;
        end
        if (launch && parse_slot_q == slot[0]) begin
          slot_busy_q[slot] <= 1'b0;
        end
        if (take && current_slot == slot[0]) begin
          if (take_first) begin
            slot_busy_q[slot] <= 1'b1;
            slot_complete_q[slot] <= beat_ends;
            slot_malformed_q[slot] <= beat_ends & beat_malformed;
            slot_launch_age_q[slot] <= 3'd1;
          end else begin
            slot_complete_q[slot] <= slot_complete_q[slot] | beat_ends;
            slot_malformed_q[slot] <= slot_malformed_q[slot] | (beat_ends & beat_malformed);
          end
        end
      end
      if (launch) begin
        parse_slot_q <= ~parse_slot_q;
      end
    end
  end

  // Beat buffers
  logic [255:0] beat_store [2][4];
  logic [31:0]  meta_store [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      logic beat_enable;
      logic beat_clk;

      assign beat_enable = take && current_slot == slot && write_index == beat;

      copp_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_enable),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      logic [255:0] beat_q;

      always_ff @(posedge beat_clk) begin
        beat_q <= beat_data_q;
      end

      assign beat_store[slot][beat] = beat_q;

      if (beat == 0) begin : g_meta
        logic [31:0] meta_q;

        always_ff @(posedge beat_clk) begin
          meta_q <= beat_meta_q;
        end

        assign meta_store[slot] = meta_q;
      end
    end
  end

  assign parse_header = {beat_store[parse_slot_q][0], beat_store[parse_slot_q][1],
                         beat_store[parse_slot_q][2], beat_store[parse_slot_q][3]};
  assign launch_meta = meta_store[parse_slot_q];

endmodule
