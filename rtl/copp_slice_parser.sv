// Header parser: slot bytes to the 40-bit key in three register stages.
// The first two stages run every cycle on the slot being parsed and only read
// bytes that have arrived by then (beat 0, then beats 0 to 2). The third stage
// selects the 32-bit transport word at one of 32 offsets and is loaded on
// launch, when all beats are in the slot.
module copp_slice_parser (
  input  logic          clk,
  input  logic          reset,

  input  logic [1023:0] header,
  input  logic          launch,
  input  logic          launch_malformed,
  input  logic [31:0]   launch_meta,

  output logic          key_valid,
  output logic [39:0]   key,
  output logic          key_malformed,
  output logic [31:0]   key_meta
);

  function automatic logic [7:0] header_byte(input logic [1023:0] bytes, input int index);
    return bytes[1023 - 8 * index -: 8];
  endfunction

  function automatic logic is_tag(input logic [15:0] ethertype);
    return ethertype == 16'h8100 || ethertype == 16'h88A8;
  endfunction

  // Stage 1: Ethernet, VLAN tags and network header bytes (beat 0)
  logic [15:0] type_outer;
  logic [15:0] type_first_tag;
  logic [15:0] type_second_tag;
  logic        one_tag;
  logic        two_tags;

  logic [1:0]  vlans_q;
  logic [15:0] ethertype_q;
  logic        mcast_q;
  logic [7:0]  l3_byte0_q;
  logic [7:0]  l3_byte6_q;
  logic [7:0]  l3_byte7_q;
  logic [7:0]  l3_byte8_q;
  logic [7:0]  l3_byte9_q;

  assign type_outer = {header_byte(header, 12), header_byte(header, 13)};
  assign type_first_tag = {header_byte(header, 16), header_byte(header, 17)};
  assign type_second_tag = {header_byte(header, 20), header_byte(header, 21)};
  assign one_tag = is_tag(type_outer);
  assign two_tags = one_tag & is_tag(type_first_tag);

  always_ff @(posedge clk) begin
    mcast_q <= header[1016];
    if (two_tags) begin
      vlans_q <= 2'd2;
      ethertype_q <= type_second_tag;
      l3_byte0_q <= header_byte(header, 22);
      l3_byte6_q <= header_byte(header, 28);
      l3_byte7_q <= header_byte(header, 29);
      l3_byte8_q <= header_byte(header, 30);
      l3_byte9_q <= header_byte(header, 31);
    end else if (one_tag) begin
      vlans_q <= 2'd1;
      ethertype_q <= type_first_tag;
      l3_byte0_q <= header_byte(header, 18);
      l3_byte6_q <= header_byte(header, 24);
      l3_byte7_q <= header_byte(header, 25);
      l3_byte8_q <= header_byte(header, 26);
      l3_byte9_q <= header_byte(header, 27);
    end else begin
      vlans_q <= 2'd0;
      ethertype_q <= type_outer;
      l3_byte0_q <= header_byte(header, 14);
      l3_byte6_q <= header_byte(header, 20);
      l3_byte7_q <= header_byte(header, 21);
      l3_byte8_q <= header_byte(header, 22);
      l3_byte9_q <= header_byte(header, 23);
    end
  end

  // Stage 2: protocol decode, one IPv6 extension header, transport offset
  // The first IPv6 extension header starts at byte 54, 58 or 62.
  logic [7:0] ext_byte [4];

  always_comb begin
    for (int offset = 0; offset < 4; offset++) begin
      case (vlans_q)
        2'd1:    ext_byte[offset] = header_byte(header, 58 + offset);
        2'd2:    ext_byte[offset] = header_byte(header, 62 + offset);
        default: ext_byte[offset] = header_byte(header, 54 + offset);
      endcase
    end
  end

  logic       is_arp;
  logic       is_ipv4;
  logic       is_ipv6;
  logic [3:0] ihl;
  logic       ipv4_bad;
  logic       ipv6_bad;
  logic       ipv4_later;
  logic       walk_length;
  logic       walk_fragment;
  logic       ipv6_later;
  logic [7:0] ipv6_next;
  logic [9:0] ipv6_word;
  logic [9:0] l4_word;
  logic [7:0] proto;
  logic       later;
  logic       tcp_or_udp;
  logic       icmp;
  logic       need_l4;

  assign is_arp = ethertype_q == 16'h0806;
  assign is_ipv4 = ethertype_q == 16'h0800;
  assign is_ipv6 = ethertype_q == 16'h86DD;
  assign ihl = l3_byte0_q[3:0];
  assign ipv4_bad = is_ipv4 & ((l3_byte0_q[7:4] != 4'd4) | (ihl < 4'd5));
  assign ipv6_bad = is_ipv6 & (l3_byte0_q[7:4] != 4'd6);
  assign ipv4_later = {l3_byte6_q[4:0], l3_byte7_q} != 13'd0;

  assign walk_length = (l3_byte6_q == 8'd0) | (l3_byte6_q == 8'd43) | (l3_byte6_q == 8'd60);
  assign walk_fragment = l3_byte6_q == 8'd44;
  assign ipv6_next = (walk_length | walk_fragment) ? ext_byte[0] : l3_byte6_q;
  assign ipv6_later = walk_fragment & ({ext_byte[2], ext_byte[3][7:3]} != 13'd0);

  // The transport header starts at byte 4 * l4_word + 2.
  always_comb begin
    ipv6_word = 10'd13 + {8'd0, vlans_q};
    if (walk_length) begin
      ipv6_word = ipv6_word + {1'b0, ext_byte[1], 1'b0} + 10'd2;
    end else if (walk_fragment) begin
      ipv6_word = ipv6_word + 10'd2;
    end
  end

  assign l4_word = is_ipv4 ? (10'd3 + {8'd0, vlans_q} + {6'd0, ihl}) : ipv6_word;

  always_comb begin
    if (is_arp) begin
      proto = l3_byte7_q;
    end else if (is_ipv4) begin
      proto = l3_byte9_q;
    end else if (is_ipv6) begin
      proto = ipv6_next;
    end else begin
      proto = 8'd0;
    end
  end

  assign later = (is_ipv4 & ipv4_later) | (is_ipv6 & ipv6_later);
  assign tcp_or_udp = (proto == 8'd6) | (proto == 8'd17);
  assign icmp = (is_ipv4 & (proto == 8'd1)) | (is_ipv6 & (proto == 8'd58));
  assign need_l4 = (is_ipv4 | is_ipv6) & ~later & (tcp_or_udp | icmp);

  logic [1:0]  kind_q;
  logic [1:0]  vlans_stage2_q;
  logic        ext_q;
  logic        frag_q;
  logic        ttl255_q;
  logic        mcast_stage2_q;
  logic [7:0]  proto_q;
  logic [15:0] ethertype_stage2_q;
  logic        need_l4_q;
  logic        icmp_q;
  logic [30:0] word_select_q;
  logic        parse_bad_q;

  always_ff @(posedge clk) begin
    vlans_stage2_q <= vlans_q;
    mcast_stage2_q <= mcast_q;
    ethertype_stage2_q <= ethertype_q;
    proto_q <= proto;
    need_l4_q <= need_l4;
    icmp_q <= icmp;
    parse_bad_q <= ipv4_bad | ipv6_bad | (need_l4 & (l4_word > 10'd30));

    for (int word = 0; word < 31; word++) begin
      word_select_q[word] <= l4_word == 10'(word);
    end

    if (is_ipv4) begin
      kind_q <= 2'd2;
      ext_q <= ihl > 4'd5;
      frag_q <= l3_byte6_q[5] | ipv4_later;
      ttl255_q <= l3_byte8_q == 8'hFF;
    end else if (is_ipv6) begin
      kind_q <= 2'd3;
      ext_q <= walk_length | walk_fragment;
      frag_q <= walk_fragment;
      ttl255_q <= l3_byte7_q == 8'hFF;
    end else begin
      kind_q <= {1'b0, is_arp};
      ext_q <= 1'b0;
      frag_q <= 1'b0;
      ttl255_q <= 1'b0;
    end
  end

  // Stage 3: transport word and key
  logic [31:0] l4_bytes;
  logic [15:0] l4_field;

  always_comb begin
    l4_bytes = 32'd0;
    for (int word = 0; word < 31; word++) begin
      l4_bytes = l4_bytes | ({32{word_select_q[word]}} & header[1023 - 32 * word - 16 -: 32]);
    end
  end

  always_comb begin
    if (need_l4_q) begin
      l4_field = icmp_q ? l4_bytes[31:16] : l4_bytes[15:0];
    end else if (kind_q == 2'd0) begin
      l4_field = ethertype_stage2_q;
    end else begin
      l4_field = 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      key <= {kind_q, vlans_stage2_q, ext_q, frag_q, ttl255_q, mcast_stage2_q,
              proto_q, l4_field, launch_meta[7:0]};
      key_malformed <= launch_malformed | parse_bad_q;
      key_meta <= launch_meta;
    end
  end

endmodule
