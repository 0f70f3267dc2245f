// =============================================================================
// ddsfw_frames.sv  Frame builders for the filter testbench
// =============================================================================

package ddsfw_frames;

  import ddsfw_pkg::*;

  typedef logic [7:0] octets_t[$];

  // ---------------------------------------------------------------------------
  // Descriptions
  // ---------------------------------------------------------------------------

  typedef struct {
    int          vlans;
    logic [15:0] outer_tpid;
    logic [15:0] ethertype;
    int          ip_version;
    int          ip_option_words;
    int          ihl_override;
    bit          more_fragments;
    int          fragment_offset;
    logic [7:0]  protocol;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    int          udp_length_delta;
    int          ip_length_delta;
    int          cut;
    int          trailer;
  } net_t;

  typedef struct {
    bit          little;
    bit          data_flag;
    bit          key_flag;
    bit          inline_qos;
    int          inline_extra;
    int          inline_gap;
    bit          length_zero;
    int          otiq_override;
    int          length_override;
  } data_opts_t;

  typedef struct {
    logic [31:0] kind;
    logic [31:0] port;
    logic [31:0] ip;
  } locator_t;

  typedef struct {
    logic [95:0] prefix;
    logic [31:0] eid;
    string       topic;
    string       type_name;
    int          reliability;
    int          durability;
    int          ownership;
    bit          omit_topic;
    bit          omit_type;
  } endpoint_desc_t;

  class frames;

    // ---------------------------------------------------------------------------
    // Octet packing
    // ---------------------------------------------------------------------------

    static function void put16(ref octets_t q, input logic [15:0] value, input bit little);
      if (little) begin
        q.push_back(value[7:0]);
        q.push_back(value[15:8]);
      end else begin
        q.push_back(value[15:8]);
        q.push_back(value[7:0]);
      end
    endfunction

    static function void put32(ref octets_t q, input logic [31:0] value, input bit little);
      if (little) begin
        put16(q, value[15:0], 1'b1);
        put16(q, value[31:16], 1'b1);
      end else begin
        put16(q, value[31:16], 1'b0);
        put16(q, value[15:0], 1'b0);
      end
    endfunction

    static function void put_prefix(ref octets_t q, input logic [95:0] prefix);
      for (int i = 0; i < 12; i++) begin
        q.push_back(prefix[95 - 8*i -: 8]);
      end
    endfunction

    static function void put_octets(ref octets_t q, input octets_t more);
      foreach (more[i]) begin
        q.push_back(more[i]);
      end
    endfunction

    static function void pad4(ref octets_t q);
      while (q.size() % 4 != 0) begin
        q.push_back(8'h00);
      end
    endfunction

    // CRC-32 of IEEE 802.3, reflected
    static function logic [31:0] crc32_string(input string text);
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < text.len(); i++) begin
        crc = crc ^ {24'h0, text[i]};
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
        end
      end
      return ~crc;
    endfunction

    // ---------------------------------------------------------------------------
    // Parameter lists
    // ---------------------------------------------------------------------------

    static function void put_param(ref octets_t q, input logic [15:0] pid, input octets_t value,
                                      input bit little);
      octets_t padded;
      padded = value;
      pad4(padded);
      put16(q, pid, little);
      put16(q, padded.size(), little);
      put_octets(q, padded);
    endfunction

    static function void put_sentinel(ref octets_t q, input bit little);
      put16(q, PID_SENTINEL, little);
      put16(q, 16'h0000, little);
    endfunction

    static function octets_t cdr_string(input string text, input bit little);
      octets_t q;
      put32(q, text.len() + 1, little);
      for (int i = 0; i < text.len(); i++) begin
        q.push_back(text[i]);
      end
      q.push_back(8'h00);
      pad4(q);
      return q;
    endfunction

    static function octets_t locator_value(input locator_t locator, input bit little);
      octets_t q;
      put32(q, locator.kind, little);
      put32(q, locator.port, little);
      repeat (12) q.push_back(8'h00);
      put32(q, locator.ip, 1'b0);
      return q;
    endfunction

    static function octets_t guid_value(input logic [95:0] prefix, input logic [31:0] eid);
      octets_t q;
      put_prefix(q, prefix);
      put32(q, eid, 1'b0);
      return q;
    endfunction

    static function octets_t word_value(input logic [31:0] value, input bit little);
      octets_t q;
      put32(q, value, little);
      return q;
    endfunction

    static function void put_encapsulation(ref octets_t q, input bit little);
      q.push_back(8'h00);
      q.push_back(little ? 8'h03 : 8'h02);
      q.push_back(8'h00);
      q.push_back(8'h00);
    endfunction

    // SPDP participant data
    static function octets_t spdp_payload(input logic [95:0] prefix, input bit little,
                                             input locator_t locators[$], input bit lease_present,
                                             input logic [31:0] lease_seconds,
                                             input logic [31:0] lease_fraction);
      octets_t q;
      octets_t value;
      locator_t meta;
      put_encapsulation(q, little);
      value = '{8'h02, 8'h03, 8'h00, 8'h00};
      put_param(q, 16'h0015, value, little);
      value = '{8'h01, 8'h0F, 8'h00, 8'h00};
      put_param(q, 16'h0016, value, little);
      put_param(q, PID_PART_GUID, guid_value(prefix, 32'h0000_01C1), little);
      if (locators.size() > 0) begin
        meta = locators[locators.size() - 1];
        meta.port = 32'd7410;
        put_param(q, 16'h0032, locator_value(meta, little), little);
      end
      foreach (locators[i]) begin
        put_param(q, PID_UNICAST_LOC, locator_value(locators[i], little), little);
      end
      if (lease_present) begin
        value.delete();
        put32(value, lease_seconds, little);
        put32(value, lease_fraction, little);
        put_param(q, PID_LEASE, value, little);
      end
      put_param(q, 16'h0058, word_value(32'h0000_0C3F, little), little);
      put_sentinel(q, little);
      return q;
    endfunction

    // SEDP publication or subscription data
    static function octets_t sedp_payload(input endpoint_desc_t endpoint, input bit little);
      octets_t q;
      octets_t value;
      put_encapsulation(q, little);
      put_param(q, PID_ENDPOINT_GUID, guid_value(endpoint.prefix, endpoint.eid), little);
      put_param(q, PID_PART_GUID, guid_value(endpoint.prefix, 32'h0000_01C1), little);
      if (!endpoint.omit_topic) begin
        put_param(q, PID_TOPIC_NAME, cdr_string(endpoint.topic, little), little);
      end
      if (!endpoint.omit_type) begin
        put_param(q, PID_TYPE_NAME, cdr_string(endpoint.type_name, little), little);
      end
      if (endpoint.reliability >= 0) begin
        value.delete();
        put32(value, endpoint.reliability, little);
        put32(value, 32'd0, little);
        put32(value, 32'd100_000_000, little);
        put_param(q, PID_RELIABILITY, value, little);
      end
      if (endpoint.durability >= 0) begin
        put_param(q, PID_DURABILITY, word_value(endpoint.durability, little), little);
      end
      if (endpoint.ownership >= 0) begin
        put_param(q, PID_OWNERSHIP, word_value(endpoint.ownership, little), little);
      end
      put_sentinel(q, little);
      return q;
    endfunction

    // ---------------------------------------------------------------------------
    // Submessages
    // ---------------------------------------------------------------------------

    static function data_opts_t default_data();
      data_opts_t o;
      o.little          = 1'b1;
      o.data_flag       = 1'b1;
      o.key_flag        = 1'b0;
      o.inline_qos      = 1'b0;
      o.inline_extra    = 0;
      o.inline_gap      = 0;
      o.length_zero     = 1'b0;
      o.otiq_override   = -1;
      o.length_override = -1;
      return o;
    endfunction

    static function octets_t sub_header(input logic [7:0] id, input logic [7:0] flags,
                                           input int length);
      octets_t q;
      q.push_back(id);
      q.push_back(flags);
      put16(q, length, flags[0]);
      return q;
    endfunction

    static function octets_t inline_qos_list(input bit little, input int extra);
      octets_t q;
      octets_t value;
      for (int i = 0; i < 16; i++) begin
        value.push_back(8'hA0 + i);
      end
      put_param(q, 16'h0070, value, little);
      put_param(q, 16'h0071, word_value(32'h0000_0001, little), little);
      if (extra > 0) begin
        value.delete();
        for (int i = 0; i < extra; i++) begin
          value.push_back(8'h60 + i[7:0]);
        end
        put_param(q, 16'h8001, value, little);
      end
      put_sentinel(q, little);
      return q;
    endfunction

    // DATA (0x15) or DATA_FRAG (0x16) with its serialized payload
    static function octets_t sub_data_common(input bit fragment, input data_opts_t o,
                                                input logic [31:0] reader, input logic [31:0] writer,
                                                input logic [63:0] sn, input octets_t payload);
      octets_t body;
      octets_t q;
      logic [7:0] flags;
      int otiq;
      int fixed;
      fixed = fragment ? 28 : 16;
      otiq = (o.otiq_override >= 0) ? o.otiq_override : fixed + o.inline_gap;
      body.push_back(8'h00);
      body.push_back(8'h00);
      put16(body, otiq, o.little);
      put32(body, reader, 1'b0);
      put32(body, writer, 1'b0);
      put32(body, sn[63:32], o.little);
      put32(body, sn[31:0], o.little);
      if (fragment) begin
        put32(body, 32'd1, o.little);
        put16(body, 16'd1, o.little);
        put16(body, payload.size(), o.little);
        put32(body, payload.size(), o.little);
      end
      for (int i = 0; i < o.inline_gap; i++) begin
        body.push_back(8'hEE);
      end
      if (o.inline_qos) begin
        put_octets(body, inline_qos_list(o.little, o.inline_extra));
      end
      put_octets(body, payload);
      pad4(body);
      flags = {4'h0, o.key_flag, o.data_flag, o.inline_qos, o.little};
      if (fragment) begin
        flags = {5'h00, o.key_flag, o.inline_qos, o.little};
      end
      if (o.length_override >= 0) begin
        q = sub_header(fragment ? SUB_DATA_FRAG : SUB_DATA, flags, o.length_override);
      end else begin
        q = sub_header(fragment ? SUB_DATA_FRAG : SUB_DATA, flags, o.length_zero ? 0 : body.size());
      end
      put_octets(q, body);
      return q;
    endfunction

    static function octets_t sub_data(input data_opts_t o, input logic [31:0] reader,
                                         input logic [31:0] writer, input logic [63:0] sn,
                                         input octets_t payload);
      return sub_data_common(1'b0, o, reader, writer, sn, payload);
    endfunction

    static function octets_t sub_data_frag(input data_opts_t o, input logic [31:0] reader,
                                              input logic [31:0] writer, input logic [63:0] sn,
                                              input octets_t payload);
      return sub_data_common(1'b1, o, reader, writer, sn, payload);
    endfunction

    // Inline QoS list of vendor parameters whose lengths need not be a
    // multiple of 4. Each value is padded to 4 octets, and the length field
    // holds the bare length.
    static function octets_t odd_inline_list(input int lengths[$], input bit little);
      octets_t q;
      foreach (lengths[i]) begin
        put16(q, 16'h8001 + 16'(i), little);
        put16(q, 16'(lengths[i]), little);
        for (int k = 0; k < lengths[i]; k++) begin
          q.push_back(8'hA0 + 8'(k));
        end
        pad4(q);
      end
      put_sentinel(q, little);
      return q;
    endfunction

    // DATA whose serialized payload follows the given inline QoS list
    static function octets_t sub_data_inline(input data_opts_t o, input logic [31:0] reader,
                                                input logic [31:0] writer, input logic [63:0] sn,
                                                input octets_t list, input octets_t payload);
      octets_t body;
      octets_t q;
      o.inline_qos = 1'b0;
      body = list;
      put_octets(body, payload);
      q = sub_data(o, reader, writer, sn, body);
      q[1] = q[1] | 8'h02;
      return q;
    endfunction

    // The parameter list of a discovery payload with a vendor parameter of
    // odd_length octets first and every string parameter cut to the bare
    // length of its string, so that lengths are not multiples of 4
    static function octets_t unpadded_list(input octets_t payload, input int odd_length);
      octets_t q;
      bit little;
      int pos;
      logic [15:0] pid;
      logic [15:0] length;
      logic [31:0] text_length;
      little = (payload[1] == 8'h03);
      q = payload[0:3];
      put16(q, 16'h8010, little);
      put16(q, 16'(odd_length), little);
      for (int k = 0; k < odd_length; k++) begin
        q.push_back(8'h50 + 8'(k));
      end
      pad4(q);
      pos = 4;
      while (pos + 4 <= payload.size()) begin
        pid = little ? {payload[pos + 1], payload[pos]} : {payload[pos], payload[pos + 1]};
        length = little ? {payload[pos + 3], payload[pos + 2]} : {payload[pos + 2], payload[pos + 3]};
        if (pid == PID_TOPIC_NAME || pid == PID_TYPE_NAME) begin
          text_length = little ? {payload[pos + 7], payload[pos + 6], payload[pos + 5], payload[pos + 4]}
                               : {payload[pos + 4], payload[pos + 5], payload[pos + 6], payload[pos + 7]};
          put16(q, pid, little);
          put16(q, 16'(text_length + 4), little);
        end else begin
          put16(q, pid, little);
          put16(q, length, little);
        end
        for (int k = 0; k < length; k++) begin
          q.push_back(payload[pos + 4 + k]);
        end
        pos += 4 + length;
        if (pid == PID_SENTINEL) begin
          break;
        end
      end
      return q;
    endfunction

    // The sentinel of a discovery payload becomes a topic name of 64 octets,
    // which runs past the end of the DATA
    static function octets_t run_past(input octets_t payload);
      bit little;
      little = (payload[1] == 8'h03);
      payload = payload[0:payload.size() - 5];
      put16(payload, PID_TOPIC_NAME, little);
      put16(payload, 16'd64, little);
      return payload;
    endfunction

    // DATA with a 20-octet body and no payload, the shortest checked submessage
    static function octets_t sub_data_short(input bit little, input logic [31:0] writer,
                                               input logic [63:0] sn);
      data_opts_t o;
      octets_t empty;
      o = default_data();
      o.little = little;
      o.data_flag = 1'b0;
      return sub_data(o, 32'h0000_0000, writer, sn, empty);
    endfunction

    static function octets_t sub_info_src(input logic [95:0] prefix, input bit little);
      octets_t q;
      q = sub_header(SUB_INFO_SRC, {7'h00, little}, 20);
      repeat (4) q.push_back(8'h00);
      q.push_back(8'h02);
      q.push_back(8'h03);
      q.push_back(8'h01);
      q.push_back(8'h0F);
      put_prefix(q, prefix);
      return q;
    endfunction

    static function octets_t sub_info_ts(input bit little, input bit invalidate);
      octets_t q;
      q = sub_header(SUB_INFO_TS, {6'h00, invalidate, little}, invalidate ? 0 : 8);
      if (!invalidate) begin
        put32(q, 32'h6000_0000, little);
        put32(q, 32'h8000_0000, little);
      end
      return q;
    endfunction

    static function octets_t sub_pad(input bit little, input int length);
      octets_t q;
      q = sub_header(SUB_PAD, {7'h00, little}, length);
      repeat (length) q.push_back(8'h00);
      return q;
    endfunction

    static function octets_t sub_heartbeat(input bit little, input logic [31:0] writer,
                                              input int count);
      octets_t q;
      q = sub_header(8'h07, {7'h00, little}, 28);
      put32(q, 32'h0000_0000, 1'b0);
      put32(q, writer, 1'b0);
      put32(q, 32'd0, little);
      put32(q, 32'd1, little);
      put32(q, 32'd0, little);
      put32(q, count, little);
      put32(q, count, little);
      return q;
    endfunction

    // Submessage with an arbitrary id and body
    static function octets_t sub_raw(input logic [7:0] id, input bit little, input int length,
                                        input int body_octets);
      octets_t q;
      q = sub_header(id, {7'h00, little}, length);
      for (int i = 0; i < body_octets; i++) begin
        q.push_back(8'h30 + i[7:0]);
      end
      return q;
    endfunction

    static function octets_t rtps_message(input logic [95:0] prefix, input octets_t submessages);
      octets_t q;
      q = '{8'h52, 8'h54, 8'h50, 8'h53, 8'h02, 8'h03, 8'h01, 8'h0F};
      put_prefix(q, prefix);
      put_octets(q, submessages);
      return q;
    endfunction

    // ---------------------------------------------------------------------------
    // Configuration commands
    // ---------------------------------------------------------------------------

    static function void put_write_permit(ref octets_t q, input logic [7:0] index, input bit valid,
                                             input logic [95:0] prefix, input logic [31:0] eid,
                                             input logic [31:0] ip, input logic [15:0] port);
      q.push_back(CMD_WRITE_PERMIT);
      q.push_back(index);
      q.push_back({7'h00, valid});
      q.push_back(8'h00);
      put_prefix(q, prefix);
      put32(q, eid, 1'b0);
      put32(q, ip, 1'b0);
      put16(q, port, 1'b0);
      q.push_back(8'h00);
      q.push_back(8'h00);
    endfunction

    static function void put_read_counter(ref octets_t q, input logic [7:0] index);
      q.push_back(CMD_READ_COUNTER);
      q.push_back(index);
      q.push_back(8'h00);
      q.push_back(8'h00);
    endfunction

    // ---------------------------------------------------------------------------
    // Ethernet, IPv4 and UDP
    // ---------------------------------------------------------------------------

    static function net_t default_net(input logic [31:0] src_ip, input logic [15:0] src_port,
                                         input logic [31:0] dst_ip, input logic [15:0] dst_port);
      net_t n;
      n.vlans            = 0;
      n.outer_tpid       = 16'h8100;
      n.ethertype        = 16'h0800;
      n.ip_version       = 4;
      n.ip_option_words  = 0;
      n.ihl_override     = -1;
      n.more_fragments   = 1'b0;
      n.fragment_offset  = 0;
      n.protocol         = 8'd17;
      n.src_ip           = src_ip;
      n.dst_ip           = dst_ip;
      n.src_port         = src_port;
      n.dst_port         = dst_port;
      n.udp_length_delta = 0;
      n.ip_length_delta  = 0;
      n.cut              = 0;
      n.trailer          = 0;
      return n;
    endfunction

    static function void put_ethernet(ref octets_t q, input net_t n);
      q = '{8'h01, 8'h00, 8'h5E, 8'h7F, 8'h00, 8'h01};
      q.push_back(8'h02);
      q.push_back(8'h00);
      put32(q, n.src_ip, 1'b0);
      for (int i = 0; i < n.vlans; i++) begin
        put16(q, (i == 0) ? n.outer_tpid : 16'h8100, 1'b0);
        put16(q, 16'h0000 + 16'd100 + i, 1'b0);
      end
      put16(q, n.ethertype, 1'b0);
    endfunction

    static function octets_t ip_frame(input net_t n, input octets_t ip_payload);
      octets_t q;
      octets_t header;
      logic [31:0] sum;
      int ihl;
      int total;
      put_ethernet(q, n);
      ihl = (n.ihl_override >= 0) ? n.ihl_override : 5 + n.ip_option_words;
      total = 20 + 4*n.ip_option_words + ip_payload.size() + n.ip_length_delta;
      if (total > 16'hFFFF) begin
        $error("bench: IPv4 total length %0d does not fit 16 bits", total);
      end
      header.push_back({n.ip_version[3:0], ihl[3:0]});
      header.push_back(8'h00);
      put16(header, total, 1'b0);
      put16(header, 16'h1C46, 1'b0);
      put16(header, {1'b0, 1'b0, n.more_fragments, n.fragment_offset[12:0]}, 1'b0);
      header.push_back(8'd64);
      header.push_back(n.protocol);
      put16(header, 16'h0000, 1'b0);
      put32(header, n.src_ip, 1'b0);
      put32(header, n.dst_ip, 1'b0);
      for (int i = 0; i < n.ip_option_words; i++) begin
        if (i == 0) begin
          header.push_back(8'h94);
          header.push_back(8'h04);
          header.push_back(8'h00);
          header.push_back(8'h00);
        end else begin
          repeat (4) header.push_back(8'h01);
        end
      end
      sum = 0;
      for (int i = 0; i < header.size(); i += 2) begin
        sum = sum + {header[i], header[i + 1]};
      end
      sum = (sum & 32'hFFFF) + (sum >> 16);
      sum = (sum & 32'hFFFF) + (sum >> 16);
      header[10] = ~sum[15:8];
      header[11] = ~sum[7:0];
      put_octets(q, header);
      put_octets(q, ip_payload);
      while (q.size() < 60) begin
        q.push_back(8'h00);
      end
      for (int i = 0; i < n.trailer; i++) begin
        q.push_back(8'hC5 ^ i[7:0]);
      end
      repeat (n.cut) void'(q.pop_back());
      return q;
    endfunction

    // UDP header and payload, also the IPv4 payload that fragments divide
    static function octets_t udp_datagram(input net_t n, input octets_t payload);
      octets_t datagram;
      put16(datagram, n.src_port, 1'b0);
      put16(datagram, n.dst_port, 1'b0);
      put16(datagram, 8 + payload.size() + n.udp_length_delta, 1'b0);
      put16(datagram, 16'h0000, 1'b0);
      put_octets(datagram, payload);
      return datagram;
    endfunction

    static function octets_t udp_frame(input net_t n, input octets_t payload);
      return ip_frame(n, udp_datagram(n, payload));
    endfunction

    static function octets_t raw_frame(input logic [15:0] ethertype, input int length);
      octets_t q;
      net_t n;
      n = default_net(32'h0A00_0063, 16'd0, 32'h0A00_0064, 16'd0);
      n.ethertype = ethertype;
      put_ethernet(q, n);
      for (int i = 0; q.size() < length; i++) begin
        q.push_back(i[7:0]);
      end
      return q;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  class xorshift;
    logic [31:0] state;

    function new(logic [31:0] seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Test traffic
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [95:0] prefix;
    logic [31:0] ip;
    logic [15:0] port;
    bit          little;
  } part_t;

  localparam logic [31:0] EID_SPDP_READER = 32'h0001_00C7;
  localparam logic [31:0] EID_PUB_READER  = 32'h0000_03C7;
  localparam logic [31:0] EID_SUB_READER  = 32'h0000_04C7;
  localparam logic [31:0] EID_MESSAGE_W   = 32'h0002_00C2;

  class stimulus;
    xorshift rng;
    int      discovery_vlans;

    function new(logic [31:0] seed);
      rng = new(seed);
      discovery_vlans = 0;
    endfunction

    function part_t make_part(int zone, int host);
      part_t p;
      p.prefix = {8'h01, 8'h0F, rng.next()[15:0], rng.next(), rng.next()};
      p.ip     = {8'd10, zone[7:0], 8'd0, host[7:0]};
      p.port   = 16'd7411 + 16'(2 * host);
      p.little = host[0];
      return p;
    endfunction

    static function logic [31:0] writer(logic [23:0] key);
      return {key, 8'h02};
    endfunction

    static function logic [31:0] reader(logic [23:0] key);
      return {key, 8'h07};
    endfunction

    static function endpoint_desc_t endpoint(part_t p, logic [31:0] eid, string topic,
                                             int reliability, int durability, int ownership);
      endpoint_desc_t e;
      e.prefix      = p.prefix;
      e.eid         = eid;
      e.topic       = topic;
      e.type_name   = (topic.len() > 0) ? {topic, "_Type"} : "";
      e.reliability = reliability;
      e.durability  = durability;
      e.ownership   = ownership;
      e.omit_topic  = (topic.len() == 0);
      e.omit_type   = (topic.len() == 0);
      return e;
    endfunction

    static function locator_t locator(logic [31:0] kind, logic [31:0] ip, logic [31:0] port);
      locator_t l;
      l.kind = kind;
      l.ip   = ip;
      l.port = port;
      return l;
    endfunction

    static function net_t net_from(part_t p, logic [31:0] ip, logic [15:0] port);
      return frames::default_net(ip, port, 32'h0A63_0001, 16'd7411);
    endfunction

    // SPDP with the given locators and lease
    function octets_t spdp_full(part_t p, locator_t locators[$], bit lease_present,
                                logic [31:0] seconds, logic [31:0] fraction, data_opts_t o);
      octets_t subs;
      octets_t payload;
      net_t n;
      payload = frames::spdp_payload(p.prefix, p.little, locators, lease_present, seconds,
                                     fraction);
      subs = frames::sub_info_ts(o.little, 1'b0);
      frames::put_octets(subs, frames::sub_data(o, EID_SPDP_READER, EID_SPDP_WRITER, 64'd1,
                                                payload));
      n = frames::default_net(p.ip, 16'd7410, 32'hEFFF_0001, 16'd7400);
      n.vlans = discovery_vlans;
      return frames::udp_frame(n, frames::rtps_message(p.prefix, subs));
    endfunction

    function octets_t spdp(part_t p);
      locator_t locators[$];
      locators.push_back(locator(32'd1, p.ip, p.port));
      return spdp_full(p, locators, 1'b1, 32'd100, 32'd0, frames::default_data());
    endfunction

    function octets_t spdp_lease(part_t p, logic [31:0] seconds, logic [31:0] fraction);
      locator_t locators[$];
      locators.push_back(locator(32'd1, p.ip, p.port));
      return spdp_full(p, locators, 1'b1, seconds, fraction, frames::default_data());
    endfunction

    // Any discovery writer with a prepared serialized payload
    function octets_t discovery(part_t p, logic [31:0] writer, octets_t payload, data_opts_t o);
      octets_t subs;
      net_t n;
      subs = frames::sub_data(o, 32'h0000_0000, writer, 64'd1, payload);
      n = frames::default_net(p.ip, 16'd7410, 32'hEFFF_0001, 16'd7400);
      n.vlans = discovery_vlans;
      return frames::udp_frame(n, frames::rtps_message(p.prefix, subs));
    endfunction

    function octets_t sedp_payload_frame(part_t p, bit is_writer, octets_t payload,
                                         data_opts_t o);
      octets_t subs;
      net_t n;
      subs = frames::sub_info_ts(o.little, 1'b0);
      frames::put_octets(subs, frames::sub_data(o, is_writer ? EID_PUB_READER : EID_SUB_READER,
                                                is_writer ? EID_SEDP_PUB : EID_SEDP_SUB, 64'd3,
                                                payload));
      n = frames::default_net(p.ip, 16'd7410, 32'hEFFF_0001, 16'd7400);
      n.vlans = discovery_vlans;
      return frames::udp_frame(n, frames::rtps_message(p.prefix, subs));
    endfunction

    function octets_t sedp_opts(part_t p, endpoint_desc_t e, bit is_writer, data_opts_t o);
      return sedp_payload_frame(p, is_writer, frames::sedp_payload(e, p.little), o);
    endfunction

    function octets_t sedp(part_t p, endpoint_desc_t e, bit is_writer);
      return sedp_opts(p, e, is_writer, frames::default_data());
    endfunction

    function octets_t small_payload(int length);
      octets_t q;
      q = '{8'h00, 8'h01, 8'h00, 8'h00};
      for (int i = 0; i < length; i++) begin
        q.push_back(rng.next()[7:0]);
      end
      return q;
    endfunction

    // User DATA submessage with a short random payload
    function octets_t data_sub(logic [31:0] writer, int sn);
      data_opts_t o;
      o = frames::default_data();
      o.little = rng.next()[0];
      return frames::sub_data(o, 32'h0000_0000, writer, 64'(sn), small_payload(rng.below(24)));
    endfunction

    function octets_t user_from(part_t p, logic [31:0] writers[$], logic [31:0] ip,
                                logic [15:0] port);
      octets_t subs;
      foreach (writers[i]) begin
        frames::put_octets(subs, data_sub(writers[i], i + 1));
      end
      return frames::udp_frame(net_from(p, ip, port), frames::rtps_message(p.prefix, subs));
    endfunction

    function octets_t user(part_t p, logic [31:0] writers[$]);
      return user_from(p, writers, p.ip, p.port);
    endfunction

    function octets_t one(part_t p, logic [31:0] writer);
      logic [31:0] writers[$];
      writers.push_back(writer);
      return user_from(p, writers, p.ip, p.port);
    endfunction

    function octets_t one_from(part_t p, logic [31:0] writer, logic [31:0] ip, logic [15:0] port);
      logic [31:0] writers[$];
      writers.push_back(writer);
      return user_from(p, writers, ip, port);
    endfunction

    // RTPS message of the given submessages from the participant's locator
    function octets_t message(part_t p, octets_t subs);
      return frames::udp_frame(net_from(p, p.ip, p.port), frames::rtps_message(p.prefix, subs));
    endfunction

    // Back-to-back shortest DATA submessages
    function octets_t dense(part_t p, logic [31:0] writers[$], int count);
      octets_t subs;
      for (int i = 0; i < count; i++) begin
        frames::put_octets(subs, frames::sub_data_short(i[0], writers[i % writers.size()],
                                                        64'(i + 1)));
      end
      return message(p, subs);
    endfunction

    static function octets_t config_frame_from(logic [31:0] ip, octets_t commands);
      net_t n;
      n = frames::default_net(ip, 16'd50_000, 32'h0A63_00FE, CONFIG_UDP_PORT);
      return frames::udp_frame(n, commands);
    endfunction

    static function octets_t config_frame(octets_t commands);
      return config_frame_from(HOST_IPV4, commands);
    endfunction

    static function octets_t read_commands(int first, int count);
      octets_t q;
      for (int i = 0; i < count; i++) begin
        frames::put_read_counter(q, 8'(first + i));
      end
      return q;
    endfunction
  endclass

endpackage
