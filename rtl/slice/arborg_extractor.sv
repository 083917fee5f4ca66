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

  // Take DSCP from bits 3:0 of byte 0 and 7:2 of byte 1
  function automatic logic [5:0] ip_dscp(logic [9:0] traffic, logic ipv6);
    return ipv6 ? traffic[9:4] : traffic[5:0];
  endfunction

  // Edge at which a condition's hash is first registered
  function automatic int hash_edge(int condition);
    case (condition)
      0, 1:    return 2;
      2:       return 3;
      3, 4:    return 4;
      5, 6:    return 5;
      default: return 6;
    endcase
  endfunction

  // Input register
  logic              in_valid_q;
  logic [0:127][7:0] in_data_q;
  logic [63:0]       in_meta_q;

  always_ff @(posedge clk_core) begin
    in_valid_q <= hdr_valid;
    in_data_q  <= hdr_data;
    in_meta_q  <= hdr_meta;
  end

  // Valid and metadata beside the header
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

  // Condition hashes at the edge where each is first registered
  logic [21:0] fresh_hash [NUM_CONDITIONS];

  //--------------------------------------------------------------------------
  // Stage 1: outer Ethernet and VLAN tags
  //--------------------------------------------------------------------------

  logic [7:0]        available;
  logic              tag_first;
  logic              tag_second;
  logic [1:0]        tag_count;
  logic [15:0]       outer_type;
  logic signed [8:0] outer_room;
  logic              eth_present;
  logic              outer_ipv4;
  logic              outer_ipv6;
  logic [3:0]        outer_extra;

  // Bytes 2 to 5 of the IP header go unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [0:113][7:0] outer_l3;
  /* verilator lint_on UNUSEDSIGNAL */

  // Limit the frame to the window
  assign available = (in_meta_q[15:0] > 16'd128) ? 8'd128 : in_meta_q[7:0];

  // Count the outer tags
  assign tag_first  = is_vlan(in_data_q[12:13]);
  assign tag_second = tag_first && is_vlan(in_data_q[16:17]);

  // Realign to the outer IP header
  always_comb begin
    if (tag_second) begin
      tag_count  = 2'd2;
      outer_type = in_data_q[20:21];
      outer_l3   = {in_data_q[22:127], 64'd0};
    end else if (tag_first) begin
      tag_count  = 2'd1;
      outer_type = in_data_q[16:17];
      outer_l3   = {in_data_q[18:127], 32'd0};
    end else begin
      tag_count  = 2'd0;
      outer_type = in_data_q[12:13];
      outer_l3   = in_data_q[14:127];
    end
  end

  // Check presence against the bytes left after the Ethernet header
  assign outer_room  = 9'(available) - 9'(14 + 4 * tag_count);
  assign eth_present = outer_room >= 9'sd0;

  assign outer_ipv4 = outer_type == TYPE_IPV4 && outer_l3[0][7:4] == 4'd4 &&
                      outer_l3[0][3:0] >= 4'd5 && outer_room >= 9'sd20;
  assign outer_ipv6 = outer_type == TYPE_IPV6 && outer_l3[0][7:4] == 4'd6 &&
                      outer_room >= 9'sd40;

  // Count the header words after the first 20 bytes
  assign outer_extra = outer_ipv6 ? 4'd5 : outer_l3[0][3:0] - 4'd5;

  logic [6:113][7:0] outer_ip_q1;
  logic              outer_ip_present_q1;
  logic              outer_ipv6_q1;
  logic [3:0]        outer_extra_q1;
  logic signed [8:0] outer_room_q1;
  logic [96:0]       key0_q1;
  logic [26:0]       key1_q1;

  always_ff @(posedge clk_core) begin
    outer_ip_q1         <= outer_l3[6:113];
    outer_ip_present_q1 <= outer_ipv4 || outer_ipv6;
    outer_ipv6_q1       <= outer_ipv6;
    outer_extra_q1      <= outer_extra;
    outer_room_q1       <= outer_room;
    key0_q1             <= eth_present ? {1'b1, in_data_q[0:11]} : 97'd0;
    key1_q1             <= eth_present ? {1'b1, tag_count,
                                          tag_first ? {in_data_q[14][3:0], in_data_q[15]} : 12'd0,
                                          tag_second ? {in_data_q[18][3:0], in_data_q[19]} : 12'd0}
                                       : 27'd0;
  end

  arborg_hash #(.WIDTH(97)) u_hash0 (.key(key0_q1), .hash(fresh_hash[0]));
  arborg_hash #(.WIDTH(27)) u_hash1 (.key(key1_q1), .hash(fresh_hash[1]));

  //--------------------------------------------------------------------------
  // Stage 2: outer IP
  //--------------------------------------------------------------------------

  ip_fields_t        outer_fields;
  logic signed [8:0] outer_l4_room;
  logic [7:0]        outer_protocol;
  logic              outer_udp;

  // Only the UDP port, the VXLAN flag and VNI and the inner frame are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [0:93][7:0]  outer_l4;
  /* verilator lint_on UNUSEDSIGNAL */

  // Realign to the outer UDP header
  assign outer_l4      = outer_ip_q1[20:113] << (32 * outer_extra_q1);
  assign outer_l4_room = outer_room_q1 - 9'(20 + 4 * outer_extra_q1);

  assign outer_fields   = ip_fields(outer_ip_q1[6:39], outer_ipv6_q1);
  assign outer_protocol = outer_ip_present_q1 ? outer_fields.protocol : 8'd0;
  assign outer_udp      = outer_protocol == PROTO_UDP && outer_fields.first_fragment &&
                          outer_l4_room >= 9'sd8;

  logic [257:0]      key2_q2;
  logic [7:0]        outer_protocol_q2;
  logic              outer_udp_q2;
  logic signed [8:0] outer_room_q2;
  logic [15:0]       udp_port_q2;
  logic              vxlan_flag_q2;
  logic [23:0]       vni_q2;
  logic [16:93][7:0] overlay_q2;

  always_ff @(posedge clk_core) begin
    key2_q2           <= outer_ip_present_q1 ? {1'b1, outer_ipv6_q1, outer_fields.addresses} : 258'd0;
    outer_protocol_q2 <= outer_protocol;
    outer_udp_q2      <= outer_udp;
    outer_room_q2     <= outer_l4_room;
    udp_port_q2       <= outer_l4[2:3];
    vxlan_flag_q2     <= outer_l4[8][3];
    vni_q2            <= outer_l4[12:14];
    overlay_q2        <= outer_l4[16:93];
  end

  arborg_hash #(.WIDTH(258)) u_hash2 (.key(key2_q2), .hash(fresh_hash[2]));

  //--------------------------------------------------------------------------
  // Stage 3: UDP, VXLAN and inner Ethernet
  //--------------------------------------------------------------------------

  logic              vxlan_present;
  logic              inner_tag;
  logic [15:0]       inner_type;
  logic signed [8:0] inner_room;
  logic              inner_eth_present;
  logic              inner_ipv4;
  logic              inner_ipv6;
  logic [3:0]        inner_extra;

  // Bytes 2 to 5 of the IP header go unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [0:63][7:0]  inner_l3;
  /* verilator lint_on UNUSEDSIGNAL */

  assign vxlan_present = outer_udp_q2 && udp_port_q2 == PORT_VXLAN && vxlan_flag_q2 &&
                         outer_room_q2 >= 9'sd16;

  // Realign to the inner IP header
  assign inner_tag = is_vlan(overlay_q2[28:29]);

  always_comb begin
    if (inner_tag) begin
      inner_type = overlay_q2[32:33];
      inner_l3   = {overlay_q2[34:93], 32'd0};
    end else begin
      inner_type = overlay_q2[28:29];
      inner_l3   = overlay_q2[30:93];
    end
  end

  // Check presence against the bytes left after the inner Ethernet header
  assign inner_room        = outer_room_q2 - (inner_tag ? 9'sd34 : 9'sd30);
  assign inner_eth_present = vxlan_present && inner_room >= 9'sd0;

  assign inner_ipv4 = vxlan_present && inner_type == TYPE_IPV4 && inner_l3[0][7:4] == 4'd4 &&
                      inner_l3[0][3:0] >= 4'd5 && inner_room >= 9'sd20;
  assign inner_ipv6 = vxlan_present && inner_type == TYPE_IPV6 && inner_l3[0][7:4] == 4'd6 &&
                      inner_room >= 9'sd40;

  assign inner_extra = inner_ipv6 ? 4'd5 : inner_l3[0][3:0] - 4'd5;

  logic [6:63][7:0]  inner_ip_q3;
  logic              inner_ip_present_q3;
  logic              inner_ipv6_q3;
  logic [3:0]        inner_extra_q3;
  logic signed [8:0] inner_room_q3;

  always_ff @(posedge clk_core) begin
    inner_ip_q3         <= inner_l3[6:63];
    inner_ip_present_q3 <= inner_ipv4 || inner_ipv6;
    inner_ipv6_q3       <= inner_ipv6;
    inner_extra_q3      <= inner_extra;
    inner_room_q3       <= inner_room;
  end

  // Condition 3: outer protocol, UDP port and VNI
  if (NUM_CONDITIONS > 3) begin : gen_condition3
    logic [50:0] key_q3;

    always_ff @(posedge clk_core) begin
      key_q3 <= {key2_q2[257], outer_protocol_q2,
                 outer_udp_q2, outer_udp_q2 ? udp_port_q2 : 16'd0,
                 vxlan_present, vxlan_present ? vni_q2 : 24'd0};
    end

    arborg_hash #(.WIDTH(51)) u_hash (.key(key_q3), .hash(fresh_hash[3]));
  end

  // Condition 4: inner MAC addresses and VLAN ID
  if (NUM_CONDITIONS > 4) begin : gen_condition4
    logic [109:0] key_q3;

    always_ff @(posedge clk_core) begin
      key_q3 <= inner_eth_present ? {1'b1, overlay_q2[16:27], inner_tag,
                                     inner_tag ? {overlay_q2[30][3:0], overlay_q2[31]} : 12'd0}
                                  : 110'd0;
    end

    arborg_hash #(.WIDTH(110)) u_hash (.key(key_q3), .hash(fresh_hash[4]));
  end

  //--------------------------------------------------------------------------
  // Stage 4: inner IP
  //--------------------------------------------------------------------------

  ip_fields_t        inner_fields;
  logic signed [8:0] inner_l4_room;
  logic [7:0]        inner_protocol;

  // Only the ports and the TCP flags are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [0:43][7:0]  inner_l4;
  /* verilator lint_on UNUSEDSIGNAL */

  // Realign to the inner TCP or UDP header
  assign inner_l4      = inner_ip_q3[20:63] << (32 * inner_extra_q3);
  assign inner_l4_room = inner_room_q3 - 9'(20 + 4 * inner_extra_q3);

  assign inner_fields   = ip_fields(inner_ip_q3[6:39], inner_ipv6_q3);
  assign inner_protocol = inner_ip_present_q3 ? inner_fields.protocol : 8'd0;

  logic [257:0] inner_key_q4;
  logic [7:0]   inner_protocol_q4;
  logic         inner_tcp_q4;
  logic         inner_udp_q4;
  logic [15:0]  inner_port_q4;

  always_ff @(posedge clk_core) begin
    inner_key_q4      <= inner_ip_present_q3 ? {1'b1, inner_ipv6_q3, inner_fields.addresses} : 258'd0;
    inner_protocol_q4 <= inner_protocol;
    inner_tcp_q4      <= inner_protocol == PROTO_TCP && inner_fields.first_fragment && inner_l4_room >= 9'sd20;
    inner_udp_q4      <= inner_protocol == PROTO_UDP && inner_fields.first_fragment && inner_l4_room >= 9'sd8;
    inner_port_q4     <= inner_l4[2:3];
  end

  // Condition 5: inner source IP
  if (NUM_CONDITIONS > 5) begin : gen_condition5
    arborg_hash #(.WIDTH(130)) u_hash (.key(inner_key_q4[257:128]), .hash(fresh_hash[5]));
  end

  // Condition 6: inner destination IP
  if (NUM_CONDITIONS > 6) begin : gen_condition6
    arborg_hash #(.WIDTH(130)) u_hash (.key({inner_key_q4[257:256], inner_key_q4[127:0]}),
                                       .hash(fresh_hash[6]));
  end

  //--------------------------------------------------------------------------
  // Stage 5: inner TCP or UDP
  //--------------------------------------------------------------------------

  logic inner_l4_present;

  assign inner_l4_present = inner_tcp_q4 || inner_udp_q4;

  // Condition 7: inner protocol and destination port
  if (NUM_CONDITIONS > 7) begin : gen_condition7
    logic [25:0] key_q5;

    always_ff @(posedge clk_core) begin
      key_q5 <= {inner_key_q4[257], inner_protocol_q4,
                 inner_l4_present, inner_l4_present ? inner_port_q4 : 16'd0};
    end

    arborg_hash #(.WIDTH(26)) u_hash (.key(key_q5), .hash(fresh_hash[7]));
  end

  // Condition 8: inner protocol and source port
  if (NUM_CONDITIONS > 8) begin : gen_condition8
    logic [15:0] port_q4;
    logic [25:0] key_q5;

    always_ff @(posedge clk_core) begin
      port_q4 <= inner_l4[0:1];
      key_q5  <= {inner_key_q4[257], inner_protocol_q4,
                  inner_l4_present, inner_l4_present ? port_q4 : 16'd0};
    end

    arborg_hash #(.WIDTH(26)) u_hash (.key(key_q5), .hash(fresh_hash[8]));
  end

  // Condition 9: outer and inner DSCP and TCP flags
  if (NUM_CONDITIONS > 9) begin : gen_condition9
    logic [6:0]  outer_q [1:4];
    logic [5:0]  inner_dscp_q [3:4];
    logic [7:0]  flags_q4;
    logic [22:0] key_q5;

    always_ff @(posedge clk_core) begin
      outer_q[1]      <= (outer_ipv4 || outer_ipv6) ? {1'b1, ip_dscp({outer_l3[0][3:0], outer_l3[1][7:2]}, outer_ipv6)} : 7'd0;
      outer_q[2]      <= outer_q[1];
      outer_q[3]      <= outer_q[2];
      outer_q[4]      <= outer_q[3];
      inner_dscp_q[3] <= (inner_ipv4 || inner_ipv6) ? ip_dscp({inner_l3[0][3:0], inner_l3[1][7:2]}, inner_ipv6) : 6'd0;
      inner_dscp_q[4] <= inner_dscp_q[3];
      flags_q4        <= inner_l4[13];
      key_q5          <= {outer_q[4], inner_key_q4[257], inner_dscp_q[4],
                          inner_tcp_q4, inner_tcp_q4 ? flags_q4 : 8'd0};
    end

    arborg_hash #(.WIDTH(23)) u_hash (.key(key_q5), .hash(fresh_hash[9]));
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
