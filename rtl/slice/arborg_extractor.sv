// Header extractor

// Byte arrays count up from the first byte of the frame, so that index k is
// frame byte k and a multi-byte slice reads in network order.
/* verilator lint_off ASCRANGE */

module arborg_extractor #(
  parameter int NUM_CONDITIONS = 8
) (
  input  logic                         clk_core,
  input  logic                         rst_n,
  input  logic                         hdr_valid,
  input  logic [1023:0]                hdr_data,
  input  logic [63:0]                  hdr_meta,
  input  logic                         accept,
  output logic                         key_valid,
  output logic [63:0]                  key_meta,
  output logic [NUM_CONDITIONS*22-1:0] key_hash
);

  localparam logic [15:0] TYPE_VLAN  = 16'h8100;
  localparam logic [15:0] TYPE_QINQ  = 16'h88A8;
  localparam logic [15:0] TYPE_IPV4  = 16'h0800;
  localparam logic [15:0] TYPE_IPV6  = 16'h86DD;
  localparam logic [7:0]  PROTO_TCP  = 8'd6;
  localparam logic [7:0]  PROTO_UDP  = 8'd17;
  localparam logic [15:0] PORT_VXLAN = 16'd4789;

  function automatic logic is_vlan(logic [15:0] ethertype);
    return ethertype == TYPE_VLAN || ethertype == TYPE_QINQ;
  endfunction

  typedef struct packed {
    logic [7:0]   protocol;
    logic         first_fragment;
    logic [255:0] addresses;
  } ip_fields_t;

  // Read the IP fields from bytes 6 to 39 of the header
  function automatic ip_fields_t ip_fields(logic [6:39][7:0] header, logic ipv6);
    ip_fields_t fields;
    fields.protocol       = ipv6 ? header[6] : header[9];
    fields.first_fragment = ipv6 || {header[6][4:0], header[7]} == 13'd0;
    fields.addresses      = ipv6 ? header[8:39] : {96'd0, header[12:15], 96'd0, header[16:19]};
    return fields;
  endfunction

  // Give the edge that first registers each condition's hash
  function automatic int hash_edge(int condition);
    case (condition)
      0, 1:    return 1;
      2:       return 2;
      3, 4:    return 3;
      5, 6:    return 4;
      default: return 6;
    endcase
  endfunction

  // Register the header
  logic              in_valid_q;
  logic [0:127][7:0] in_data_q;
  logic [63:0]       in_meta_q;

  always_ff @(posedge clk_core) begin
    in_valid_q <= hdr_valid;
    in_data_q  <= hdr_data;
    in_meta_q  <= hdr_meta;
  end

  // Carry valid and metadata beside the header
  logic [6:1]  valid_q;
  logic [63:0] meta_q [1:6];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[5:1], in_valid_q && accept};
    end
  end

  always_ff @(posedge clk_core) begin
    meta_q[1] <= in_meta_q;
    for (int stage = 2; stage <= 6; stage++) begin
      meta_q[stage] <= meta_q[stage - 1];
    end
  end

  assign key_valid = valid_q[6];
  assign key_meta  = meta_q[6];

  // Each key is hashed in the stage that completes it. An absent key is all
  // zeros, and its hash is zero, so the presence bit gates the 22-bit result.
  logic [21:0] fresh_hash [NUM_CONDITIONS];

  //--------------------------------------------------------------------------
  // Stage 1: outer Ethernet and VLAN tags
  //--------------------------------------------------------------------------

  logic [15:0] frame_length;
  logic        tag_first;
  logic        tag_second;
  logic [1:0]  tag_count;
  logic [15:0] outer_type;
  logic [7:0]  outer_first_byte;
  logic        eth_present;
  logic        ipv4_fits;
  logic        ipv6_fits;
  logic        outer_ipv4;
  logic        outer_ipv6;
  logic [3:0]  outer_words;
  logic [21:0] key0_hash;
  logic [21:0] key1_hash;

  assign frame_length = in_meta_q[15:0];

  // Count the outer tags
  assign tag_first  = is_vlan(in_data_q[12:13]);
  assign tag_second = tag_first && is_vlan(in_data_q[16:17]);

  // Compare the frame length with each header end, tags included
  always_comb begin
    if (tag_second) begin
      tag_count        = 2'd2;
      outer_type       = in_data_q[20:21];
      outer_first_byte = in_data_q[22];
      eth_present      = frame_length >= 16'd22;
      ipv4_fits        = frame_length >= 16'd42;
      ipv6_fits        = frame_length >= 16'd62;
    end else if (tag_first) begin
      tag_count        = 2'd1;
      outer_type       = in_data_q[16:17];
      outer_first_byte = in_data_q[18];
      eth_present      = frame_length >= 16'd18;
      ipv4_fits        = frame_length >= 16'd38;
      ipv6_fits        = frame_length >= 16'd58;
    end else begin
      tag_count        = 2'd0;
      outer_type       = in_data_q[12:13];
      outer_first_byte = in_data_q[14];
      eth_present      = frame_length >= 16'd14;
      ipv4_fits        = frame_length >= 16'd34;
      ipv6_fits        = frame_length >= 16'd54;
    end
  end

  assign outer_ipv4 = outer_type == TYPE_IPV4 && outer_first_byte[7:4] == 4'd4 &&
                      outer_first_byte[3:0] >= 4'd5 && ipv4_fits;
  assign outer_ipv6 = outer_type == TYPE_IPV6 && outer_first_byte[7:4] == 4'd6 && ipv6_fits;

  // Size the IP header from the type alone, since a wrong size only
  // misplaces headers that are absent anyway.
  assign outer_words = (outer_type == TYPE_IPV6) ? 4'd10 : outer_first_byte[3:0];

  // Hash conditions 0 and 1
  arborg_hash #(.WIDTH(97)) u_hash0 (
    .key  ({1'b1, in_data_q[0:11]}),
    .hash (key0_hash)
  );

  arborg_hash #(.WIDTH(27)) u_hash1 (
    .key  ({1'b1, tag_count,
            tag_first ? {in_data_q[14][3:0], in_data_q[15]} : 12'd0,
            tag_second ? {in_data_q[18][3:0], in_data_q[19]} : 12'd0}),
    .hash (key1_hash)
  );

  assign fresh_hash[0] = eth_present ? key0_hash : 22'd0;
  assign fresh_hash[1] = eth_present ? key1_hash : 22'd0;

  logic [20:127][7:0] frame_q1;
  logic               tag_first_q1;
  logic               tag_second_q1;
  logic               outer_ip_present_q1;
  logic               outer_ipv6_q1;
  logic [7:0]         available_q1;
  logic [3:0]         outer_shift_q1;

  always_ff @(posedge clk_core) begin
    frame_q1            <= in_data_q[20:127];
    tag_first_q1        <= tag_first;
    tag_second_q1       <= tag_second;
    outer_ip_present_q1 <= outer_ipv4 || outer_ipv6;
    outer_ipv6_q1       <= outer_ipv6;
    available_q1        <= (frame_length > 16'd128) ? 8'd128 : frame_length[7:0];
    outer_shift_q1      <= 4'(tag_count) + outer_words - 4'd5;
  end

  //--------------------------------------------------------------------------
  // Stage 2: outer IP
  //--------------------------------------------------------------------------

  logic [6:39][7:0]  outer_header;
  ip_fields_t        outer_fields;
  logic [7:0]        outer_protocol;
  logic signed [8:0] outer_room;
  logic              outer_udp;
  logic [21:0]       key2_hash;

  // Only the UDP port, the VXLAN flag and VNI and the inner frame are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [0:93][7:0]  outer_l4;
  /* verilator lint_on UNUSEDSIGNAL */

  // Pick the IP header behind the tags
  always_comb begin
    if (tag_second_q1) begin
      outer_header = frame_q1[28:61];
    end else if (tag_first_q1) begin
      outer_header = frame_q1[24:57];
    end else begin
      outer_header = frame_q1[20:53];
    end
  end

  assign outer_fields   = ip_fields(outer_header, outer_ipv6_q1);
  assign outer_protocol = outer_ip_present_q1 ? outer_fields.protocol : 8'd0;

  // Realign to the outer UDP header, which starts at byte 34 or later
  assign outer_l4 = frame_q1[34:127] << (32 * outer_shift_q1);

  // Check UDP against the bytes left after the IP header
  assign outer_room = signed'(9'(available_q1)) - signed'(9'(34 + 4 * outer_shift_q1));
  assign outer_udp  = outer_protocol == PROTO_UDP && outer_fields.first_fragment &&
                      outer_room >= 9'sd8;

  // Hash condition 2
  arborg_hash #(.WIDTH(258)) u_hash2 (
    .key  ({1'b1, outer_ipv6_q1, outer_fields.addresses}),
    .hash (key2_hash)
  );

  assign fresh_hash[2] = outer_ip_present_q1 ? key2_hash : 22'd0;

  logic              outer_ip_present_q2;
  logic [7:0]        outer_protocol_q2;
  logic              outer_udp_q2;
  logic signed [8:0] outer_room_q2;
  logic [15:0]       udp_port_q2;
  logic              vxlan_flag_q2;
  logic [23:0]       vni_q2;

  // Byte 35 is read only for condition 9.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:93][7:0] overlay_q2;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_core) begin
    outer_ip_present_q2 <= outer_ip_present_q1;
    outer_protocol_q2   <= outer_protocol;
    outer_udp_q2        <= outer_udp;
    outer_room_q2       <= outer_room;
    udp_port_q2         <= outer_l4[2:3];
    vxlan_flag_q2       <= outer_l4[8][3];
    vni_q2              <= outer_l4[12:14];
    overlay_q2          <= outer_l4[16:93];
  end

  //--------------------------------------------------------------------------
  // Stage 3: UDP, VXLAN and inner Ethernet
  //--------------------------------------------------------------------------

  logic        vxlan_present;
  logic        inner_tag;
  logic [15:0] inner_type;
  logic [7:0]  inner_first_byte;
  logic        inner_eth_present;
  logic        inner_ipv4;
  logic        inner_ipv6;
  logic [3:0]  inner_words;

  assign vxlan_present = outer_udp_q2 && udp_port_q2 == PORT_VXLAN && vxlan_flag_q2 &&
                         outer_room_q2 >= 9'sd16;

  // Find the inner IP header behind the optional tag
  assign inner_tag        = is_vlan(overlay_q2[28:29]);
  assign inner_type       = inner_tag ? overlay_q2[32:33] : overlay_q2[28:29];
  assign inner_first_byte = inner_tag ? overlay_q2[34] : overlay_q2[30];

  // Check inner Ethernet and IP against the bytes from outer UDP on
  assign inner_eth_present = vxlan_present && outer_room_q2 >= (inner_tag ? 9'sd34 : 9'sd30);
  assign inner_ipv4        = vxlan_present && inner_type == TYPE_IPV4 && inner_first_byte[7:4] == 4'd4 &&
                             inner_first_byte[3:0] >= 4'd5 && outer_room_q2 >= (inner_tag ? 9'sd54 : 9'sd50);
  assign inner_ipv6        = vxlan_present && inner_type == TYPE_IPV6 && inner_first_byte[7:4] == 4'd6 &&
                             outer_room_q2 >= (inner_tag ? 9'sd74 : 9'sd70);

  assign inner_words = (inner_type == TYPE_IPV6) ? 4'd10 : inner_first_byte[3:0];

  // Hash condition 3: outer protocol, UDP port and VNI
  if (NUM_CONDITIONS > 3) begin : gen_condition3
    arborg_hash #(.WIDTH(51)) u_hash (
      .key  ({outer_ip_present_q2, outer_protocol_q2,
              outer_udp_q2, outer_udp_q2 ? udp_port_q2 : 16'd0,
              vxlan_present, vxlan_present ? vni_q2 : 24'd0}),
      .hash (fresh_hash[3])
    );
  end

  // Hash condition 4: inner MAC addresses and VLAN ID
  if (NUM_CONDITIONS > 4) begin : gen_condition4
    logic [21:0] raw_hash;

    arborg_hash #(.WIDTH(110)) u_hash (
      .key  ({1'b1, overlay_q2[16:27], inner_tag,
              inner_tag ? {overlay_q2[30][3:0], overlay_q2[31]} : 12'd0}),
      .hash (raw_hash)
    );

    assign fresh_hash[4] = inner_eth_present ? raw_hash : 22'd0;
  end

  logic [36:93][7:0] overlay_q3;
  logic              inner_tag_q3;
  logic              inner_ip_present_q3;
  logic              inner_ipv6_q3;
  logic [3:0]        inner_shift_q3;
  logic signed [8:0] outer_room_q3;

  always_ff @(posedge clk_core) begin
    overlay_q3          <= overlay_q2[36:93];
    inner_tag_q3        <= inner_tag;
    inner_ip_present_q3 <= inner_ipv4 || inner_ipv6;
    inner_ipv6_q3       <= inner_ipv6;
    inner_shift_q3      <= 4'(inner_tag) + inner_words - 4'd5;
    outer_room_q3       <= outer_room_q2;
  end

  //--------------------------------------------------------------------------
  // Stage 4: inner IP
  //--------------------------------------------------------------------------

  logic [6:39][7:0]  inner_header;
  ip_fields_t        inner_fields;

  // Only the ports and the TCP flags are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [0:43][7:0]  inner_l4;
  /* verilator lint_on UNUSEDSIGNAL */

  // Pick the inner IP header behind the tag
  assign inner_header = inner_tag_q3 ? overlay_q3[40:73] : overlay_q3[36:69];
  assign inner_fields = ip_fields(inner_header, inner_ipv6_q3);

  // Realign to the inner TCP or UDP header, which starts at byte 50 or later
  assign inner_l4 = overlay_q3[50:93] << (32 * inner_shift_q3);

  // Hash condition 5: inner source IP
  if (NUM_CONDITIONS > 5) begin : gen_condition5
    logic [21:0] raw_hash;

    arborg_hash #(.WIDTH(130)) u_hash (
      .key  ({1'b1, inner_ipv6_q3, inner_fields.addresses[255:128]}),
      .hash (raw_hash)
    );

    assign fresh_hash[5] = inner_ip_present_q3 ? raw_hash : 22'd0;
  end

  // Hash condition 6: inner destination IP
  if (NUM_CONDITIONS > 6) begin : gen_condition6
    logic [21:0] raw_hash;

    arborg_hash #(.WIDTH(130)) u_hash (
      .key  ({1'b1, inner_ipv6_q3, inner_fields.addresses[127:0]}),
      .hash (raw_hash)
    );

    assign fresh_hash[6] = inner_ip_present_q3 ? raw_hash : 22'd0;
  end

  //--------------------------------------------------------------------------
  // Stage 5: inner TCP or UDP
  //--------------------------------------------------------------------------

  // Conditions 7 to 9 read the inner transport header
  if (NUM_CONDITIONS > 7) begin : gen_transport
    logic [7:0]        inner_protocol;
    logic signed [8:0] inner_room;
    logic              inner_ip_present_q4;
    logic [7:0]        inner_protocol_q4;
    logic              inner_tcp_q4;
    logic              inner_udp_q4;
    logic [15:0]       destination_port_q4;
    logic              transport_present;
    logic [25:0]       key7_q5;

    // Check TCP and UDP against the bytes left after the inner IP header
    assign inner_protocol = inner_ip_present_q3 ? inner_fields.protocol : 8'd0;
    assign inner_room     = outer_room_q3 - signed'(9'(50 + 4 * inner_shift_q3));

    always_ff @(posedge clk_core) begin
      inner_ip_present_q4 <= inner_ip_present_q3;
      inner_protocol_q4   <= inner_protocol;
      inner_tcp_q4        <= inner_protocol == PROTO_TCP && inner_fields.first_fragment && inner_room >= 9'sd20;
      inner_udp_q4        <= inner_protocol == PROTO_UDP && inner_fields.first_fragment && inner_room >= 9'sd8;
      destination_port_q4 <= inner_l4[2:3];
    end

    assign transport_present = inner_tcp_q4 || inner_udp_q4;

    // Hash condition 7: inner protocol and destination port
    always_ff @(posedge clk_core) begin
      key7_q5 <= {inner_ip_present_q4, inner_protocol_q4,
                  transport_present, transport_present ? destination_port_q4 : 16'd0};
    end

    arborg_hash #(.WIDTH(26)) u_hash7 (.key(key7_q5), .hash(fresh_hash[7]));

    // Hash condition 8: inner protocol and source port
    if (NUM_CONDITIONS > 8) begin : gen_condition8
      logic [15:0] source_port_q4;
      logic [25:0] key_q5;

      always_ff @(posedge clk_core) begin
        source_port_q4 <= inner_l4[0:1];
        key_q5         <= {inner_ip_present_q4, inner_protocol_q4,
                           transport_present, transport_present ? source_port_q4 : 16'd0};
      end

      arborg_hash #(.WIDTH(26)) u_hash (.key(key_q5), .hash(fresh_hash[8]));
    end

    // Hash condition 9: outer and inner DSCP and TCP flags
    if (NUM_CONDITIONS > 9) begin : gen_condition9
      logic [5:0]  outer_dscp;
      logic [5:0]  inner_dscp;
      logic [6:0]  outer_q [1:4];
      logic [5:0]  inner_dscp_q [3:4];
      logic [7:0]  flags_q4;
      logic [22:0] key_q5;

      // Take DSCP from the IPv4 type of service or the IPv6 traffic class
      always_comb begin
        case (tag_count)
          2'd2:    outer_dscp = outer_ipv6 ? {in_data_q[22][3:0], in_data_q[23][7:6]} : in_data_q[23][7:2];
          2'd1:    outer_dscp = outer_ipv6 ? {in_data_q[18][3:0], in_data_q[19][7:6]} : in_data_q[19][7:2];
          default: outer_dscp = outer_ipv6 ? {in_data_q[14][3:0], in_data_q[15][7:6]} : in_data_q[15][7:2];
        endcase
      end

      always_comb begin
        if (inner_tag) begin
          inner_dscp = inner_ipv6 ? {overlay_q2[34][3:0], overlay_q2[35][7:6]} : overlay_q2[35][7:2];
        end else begin
          inner_dscp = inner_ipv6 ? {overlay_q2[30][3:0], overlay_q2[31][7:6]} : overlay_q2[31][7:2];
        end
      end

      always_ff @(posedge clk_core) begin
        outer_q[1]      <= (outer_ipv4 || outer_ipv6) ? {1'b1, outer_dscp} : 7'd0;
        outer_q[2]      <= outer_q[1];
        outer_q[3]      <= outer_q[2];
        outer_q[4]      <= outer_q[3];
        inner_dscp_q[3] <= (inner_ipv4 || inner_ipv6) ? inner_dscp : 6'd0;
        inner_dscp_q[4] <= inner_dscp_q[3];
        flags_q4        <= inner_l4[13];
        key_q5          <= {outer_q[4], inner_ip_present_q4, inner_dscp_q[4],
                            inner_tcp_q4, inner_tcp_q4 ? flags_q4 : 8'd0};
      end

      arborg_hash #(.WIDTH(23)) u_hash (.key(key_q5), .hash(fresh_hash[9]));
    end
  end

  //--------------------------------------------------------------------------
  // Stage 6: hashes
  //--------------------------------------------------------------------------

  // Delay each hash to edge 6
  for (genvar condition = 0; condition < NUM_CONDITIONS; condition++) begin : gen_hash_line
    localparam int FIRST = hash_edge(condition);

    logic [21:0] hash_q [FIRST:6];

    always_ff @(posedge clk_core) begin
      hash_q[FIRST] <= fresh_hash[condition];
      for (int stage = FIRST + 1; stage <= 6; stage++) begin
        hash_q[stage] <= hash_q[stage - 1];
      end
    end

    assign key_hash[22 * condition +: 22] = hash_q[6];
  end

endmodule
