// =============================================================================
// ddsfw_parser.sv  Frame parser and RTPS submessage walk
// =============================================================================

module ddsfw_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [7:0]  beat_keep,
  input  logic        beat_last,
  input  logic [11:0] beat_tag,
  input  logic        beat_cut,

  output logic        lk_valid,
  output logic [95:0] lk_prefix,
  output logic [2:0]  lk_seq,

  output logic        chk_valid,
  output logic [2:0]  chk_seq,
  output logic [31:0] chk_eid,
  output logic [95:0] chk_prefix,
  output logic [31:0] chk_src_ip,
  output logic [15:0] chk_src_port,
  output logic [11:0] chk_tag,
  output logic        chk_sedp,

  output logic        fe_valid,
  output logic [11:0] fe_tag,
  output logic        fe_drop,
  output logic        fe_await,

  output logic        dp_valid,
  output logic [63:0] dp_data,
  output logic [7:0]  dp_keep,
  output logic        dp_first,
  output logic        dp_last,
  output logic [1:0]  dp_kind,
  output logic [31:0] dp_src_ip,
  output logic [95:0] dp_src_prefix,
  output logic        dp_error,
  output logic        fd_valid,

  output logic        cf_valid,
  output logic [63:0] cf_data,
  output logic [7:0]  cf_keep,
  output logic        cf_first,
  output logic        cf_last,
  input  logic        cf_busy,

  input  logic        ex_malformed,
  output logic [31:0] cnt_event
);

  import ddsfw_pkg::*;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TPID_CTAG      = 16'h8100;
  localparam logic [15:0] TPID_STAG      = 16'h88A8;
  localparam logic [31:0] RTPS_MAGIC     = 32'h5254_5053;

  // ---------------------------------------------------------------------------
  // Beat position and view
  // ---------------------------------------------------------------------------

  // A view is two 4-byte words that start 2 bytes before the beat, so every
  // field from the IPv4 header on lies whole in one of its halves.

  logic        frame_start;
  logic [13:0] beat_count;
  logic [13:0] beat_index;
  logic [15:0] hold;
  logic        flush;
  logic [1:0]  flush_bytes;
  logic [63:0] view;
  logic [31:0] word_low;
  logic [31:0] word_high;
  logic        view_valid;
  logic        low_full;
  logic        high_full;
  logic        keep_bad;
  logic [3:0]  keep_ones;

  assign beat_index = frame_start ? 14'd0 : beat_count;
  assign view       = {beat_data[47:0], hold};
  assign word_low   = {view[7:0], view[15:8], view[23:16], view[31:24]};
  assign word_high  = {view[39:32], view[47:40], view[55:48], view[63:56]};
  assign view_valid = beat_valid & ~frame_start & ~beat_cut;
  assign low_full   = ~beat_last | beat_keep[1];
  assign high_full  = ~beat_last | beat_keep[5];

  always_comb begin
    keep_ones = 4'd0;
    for (int i = 0; i < 8; i++) begin
      keep_ones = keep_ones + {3'd0, beat_keep[i]};
    end
  end

  assign keep_bad = beat_last ? (~beat_keep[0] | ((beat_keep & (beat_keep + 8'd1)) != 8'd0))
                              : (beat_keep != 8'hFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b1;
      beat_count  <= 14'd0;
      flush       <= 1'b0;
      flush_bytes <= 2'd0;
    end else begin
      flush <= beat_valid & beat_last & ~beat_cut;
      if (beat_valid) begin
        frame_start <= beat_last;
        flush_bytes <= {1'b0, beat_keep[6]} + {1'b0, beat_keep[7]};
        if (beat_index != 14'h3FFF) begin
          beat_count <= beat_index + 14'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      hold <= beat_data[63:48];
    end
  end

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------

  logic [11:0] frame_tag;
  logic [16:0] frame_length;
  logic        stop;
  logic        malformed;
  logic        fragment;
  logic        config_frame;
  logic        frame_await;
  logic [1:0]  vlan_count;
  logic        ipv4;
  logic [2:0]  ip_base;
  logic        ip_header;
  logic        fragmented;
  logic        first_fragment;
  logic        later_fragment;
  logic        udp;
  logic [15:0] ip_payload;
  logic [16:0] ip_end;
  logic [4:0]  udp_port_position;
  logic [4:0]  udp_length_position;
  logic        config_port;
  logic        message_known;
  logic [15:0] message_length;
  logic [14:0] position_low;
  logic [14:0] position_high;
  logic        rtps_magic;
  logic        rtps_decided;
  logic        walk_on;
  logic        walk_done;
  logic [14:0] next_header;
  logic [31:0] src_ip;
  logic [15:0] src_port;
  logic [95:0] src_prefix;

  logic [7:0]  sub_id;
  logic [2:0]  sub_flags;
  logic [2:0]  sub_offset;
  logic [16:0] sub_end;
  logic [16:0] sub_last;

  logic        window_pending;
  logic        window_open;
  logic [14:0] window_start_word;
  logic [1:0]  window_start_byte;
  logic [14:0] window_last_word;
  logic [1:0]  window_last_byte;
  logic [2:0]  window_attr;
  logic        window_empty;

  // ---------------------------------------------------------------------------
  // Header fields by position
  // ---------------------------------------------------------------------------

  logic        header_view;
  logic [4:0]  low_position;
  logic [4:0]  high_position;

  assign header_view   = view_valid & ~stop & (beat_index < 14'd16);
  assign low_position  = {beat_index[3:0], 1'b0};
  assign high_position = {beat_index[3:0], 1'b1};

  // Ethernet and VLAN tags
  logic        type_low_ipv4;
  logic        type_low_tag;
  logic        type_high_ipv4;
  logic        type_high_tag;
  logic        e_not_dds;
  logic        e_ipv4;
  logic [2:0]  e_ip_base;
  logic [1:0]  e_vlan;

  assign type_low_ipv4  = (word_low[15:0] == ETHERTYPE_IPV4);
  assign type_low_tag   = (word_low[15:0] == TPID_CTAG) | (word_low[15:0] == TPID_STAG);
  assign type_high_ipv4 = (word_high[15:0] == ETHERTYPE_IPV4);
  assign type_high_tag  = (word_high[15:0] == TPID_CTAG) | (word_high[15:0] == TPID_STAG);

  always_comb begin
    e_not_dds = 1'b0;
    e_ipv4    = ipv4;
    e_ip_base = ip_base;
    e_vlan    = vlan_count;
    if (header_view & ~ipv4 & (beat_index == 14'd1) & high_full) begin
      if (type_high_ipv4) begin
        e_ipv4    = 1'b1;
        e_ip_base = 3'd4;
      end else if (type_high_tag) begin
        e_vlan = 2'd1;
      end else begin
        e_not_dds = 1'b1;
      end
    end
    if (header_view & ~ipv4 & (beat_index == 14'd2) & (vlan_count == 2'd1) & low_full) begin
      if (type_low_ipv4) begin
        e_ipv4    = 1'b1;
        e_ip_base = 3'd5;
      end else if (type_low_tag) begin
        e_vlan = 2'd2;
        if (high_full) begin
          if (type_high_ipv4) begin
            e_ipv4    = 1'b1;
            e_ip_base = 3'd6;
          end else begin
            e_not_dds = 1'b1;
          end
        end
      end else begin
        e_not_dds = 1'b1;
      end
    end
  end

  // Fixed IPv4 words by their place after the IPv4 start
  logic [4:0]  low_relative;
  logic [4:0]  high_relative;
  logic        ip_view;
  logic [1:0]  ip_first;
  logic [1:0]  ip_flags;
  logic [1:0]  ip_protocol;
  logic [1:0]  ip_source;
  logic [7:0]  first_header;
  logic [15:0] first_total;
  logic        first_bad;
  logic [15:0] first_payload;
  logic [16:0] first_end;
  logic [4:0]  first_udp;
  logic [14:0] first_position;

  assign ip_view       = header_view & e_ipv4 & ~e_not_dds;
  assign low_relative  = low_position - {2'b00, e_ip_base};
  assign high_relative = high_position - {2'b00, e_ip_base};
  assign ip_first[0]    = ip_view & low_full & (low_position >= {2'b00, e_ip_base}) & (low_relative == 5'd0);
  assign ip_first[1]    = ip_view & high_full & (high_position >= {2'b00, e_ip_base}) & (high_relative == 5'd0);
  assign ip_flags[0]    = ip_view & low_full & ip_header & (low_relative == 5'd1);
  assign ip_flags[1]    = ip_view & high_full & (ip_header | (ip_first[0] & ~first_bad)) & (high_relative == 5'd1);
  assign ip_protocol[0] = ip_view & low_full & ip_header & (low_relative == 5'd2);
  assign ip_protocol[1] = ip_view & high_full & ip_header & (high_relative == 5'd2);
  assign ip_source[0]   = ip_view & low_full & ip_header & (low_relative == 5'd3);
  assign ip_source[1]   = ip_view & high_full & ip_header & (high_relative == 5'd3);
  assign first_header   = ip_first[1] ? word_high[31:24] : word_low[31:24];
  assign first_total    = ip_first[1] ? word_high[15:0] : word_low[15:0];

  assign first_bad      = (first_header[7:4] != 4'd4) | (first_header[3:0] < 4'd5) |
                          (first_total < {10'd0, first_header[3:0], 2'b00});
  assign first_payload  = first_total - {10'd0, first_header[3:0], 2'b00};
  assign first_end      = {1'b0, first_total} + {12'd0, e_ip_base, 2'b00} - 17'd2;
  assign first_udp      = {2'b00, e_ip_base} + {1'b0, first_header[3:0]};
  assign first_position = {beat_index + 14'd1, 1'b0} - {10'd0, first_udp} - 15'd2;

  logic        flags_fragmented;
  logic        flags_first;
  logic        flags_later;
  logic [15:0] flags_word;
  logic        protocol_word_udp;
  logic        protocol_stop;
  logic        protocol_udp;
  logic        protocol_fragment;
  logic        protocol_later;
  logic        protocol_malformed;
  logic [7:0]  protocol_byte;
  logic        protocol_halt;

  // Fragment classes by offset
  assign flags_word = ip_flags[1] ? word_high[15:0] : word_low[15:0];

  always_comb begin
    flags_fragmented = fragmented;
    flags_first      = first_fragment;
    flags_later      = later_fragment;
    if (ip_flags != 2'b00) begin
      flags_fragmented = flags_word[13] | (flags_word[12:0] != 13'd0);
      flags_first      = flags_word[13] & (flags_word[12:0] == 13'd0);
      flags_later      = (flags_word[12:1] != 12'd0);
    end
  end

  // Offset 1 and a first fragment shorter than 12 bytes are dropped here,
  // because the RTPS magic at UDP bytes 8 to 11 must be seen whole in the
  // first fragment and must not be overwritten by a later one.
  assign protocol_byte      = ip_protocol[1] ? word_high[23:16] : word_low[23:16];
  assign protocol_word_udp  = (protocol_byte == 8'd17);
  assign protocol_stop      = (ip_protocol != 2'b00);
  assign protocol_udp       = protocol_stop & protocol_word_udp;
  assign protocol_fragment  = protocol_udp & flags_fragmented & ~flags_later &
                              (~flags_first | (ip_payload < 16'd12));
  assign protocol_later     = protocol_udp & flags_later;
  assign protocol_malformed = protocol_udp & ~flags_fragmented & (ip_payload < 16'd8);
  assign protocol_halt      = (protocol_stop & ~protocol_word_udp) | protocol_fragment | protocol_later |
                              protocol_malformed;

  // UDP header
  logic [1:0]  udp_ports;
  logic [1:0]  udp_length_word;
  logic [31:0] ports_word;
  logic        config_port_now;
  logic [15:0] udp_length;
  logic        udp_bad;
  logic        v_config_window;
  logic        v_config_low;
  logic        v_config_refused;
  logic [15:0] v_udp_length;
  logic        v_message_known;
  logic [15:0] v_message_length;

  assign udp_ports[0]       = header_view & udp & low_full & (low_position == udp_port_position);
  assign udp_ports[1]       = header_view & udp & high_full & (high_position == udp_port_position);
  assign udp_length_word[0] = header_view & udp & low_full & (low_position == udp_length_position);
  assign udp_length_word[1] = header_view & udp & high_full & (high_position == udp_length_position);
  assign ports_word         = udp_ports[1] ? word_high : word_low;
  assign config_port_now    = udp_ports[0] ? (word_low[15:0] == CONFIG_UDP_PORT) : config_port;
  assign udp_length         = udp_length_word[1] ? word_high[31:16] : word_low[31:16];
  assign udp_bad            = (udp_length < 16'd8) | (~first_fragment & (udp_length > ip_payload));

  always_comb begin
    v_config_window  = 1'b0;
    v_config_low     = 1'b0;
    v_config_refused = 1'b0;
    v_udp_length     = udp_length;
    v_message_known  = message_known;
    v_message_length = message_length;
    if ((udp_length_word != 2'b00) & ~udp_bad) begin
      v_message_known  = 1'b1;
      v_message_length = udp_length - 16'd8;
      if (config_port_now & ~first_fragment) begin
        if ((src_ip != HOST_IPV4) | cf_busy) begin
          v_config_refused = 1'b1;
        end else begin
          v_config_window = 1'b1;
          v_config_low    = udp_length_word[0];
        end
      end
    end
  end

  // RTPS header
  logic        v_stop;
  logic        v_malformed;
  logic        v_fragment;
  logic        v_rtps_magic;
  logic        v_rtps_decided;
  logic        v_walk_on;
  logic        v_walk_done;
  logic [1:0]  v_prefix_slot;
  logic [1:0]  v_prefix_index [2];
  logic        v_header_lookup;
  logic        header_stop;
  logic [31:0] slot_word;
  logic [14:0] slot_message;
  logic        slot_full;

  assign header_stop = e_not_dds | ((ip_first != 2'b00) & first_bad) | protocol_halt |
                       ((udp_length_word != 2'b00) & (udp_bad | config_port_now));

  always_comb begin
    v_stop            = stop | header_stop;
    v_malformed       = malformed | ((ip_first != 2'b00) & first_bad) | protocol_malformed |
                        ((udp_length_word != 2'b00) & udp_bad);
    v_fragment        = fragment | protocol_fragment |
                        ((udp_length_word != 2'b00) & ~udp_bad & config_port_now & first_fragment);
    v_rtps_magic      = rtps_magic;
    v_rtps_decided    = rtps_decided;
    v_walk_on         = walk_on;
    v_walk_done       = walk_done;
    v_prefix_slot     = 2'b00;
    v_prefix_index[0] = 2'd0;
    v_prefix_index[1] = 2'd0;
    v_header_lookup   = 1'b0;

    for (int s = 0; s < 2; s++) begin
      slot_word    = (s == 0) ? word_low : word_high;
      slot_full    = (s == 0) ? low_full : high_full;
      slot_message = (s == 0) ? position_low : position_high;

      if (view_valid & slot_full & ~v_stop & v_message_known) begin
        if (slot_message == 15'd0) begin
          v_rtps_magic = (slot_word == RTPS_MAGIC) & (v_message_length >= 16'd4);
          if (first_fragment) begin
            v_fragment     = v_fragment | v_rtps_magic;
            v_stop         = 1'b1;
            v_rtps_decided = 1'b1;
          end else if (~v_rtps_magic) begin
            v_stop         = 1'b1;
            v_rtps_decided = 1'b1;
          end
        end
        if (slot_message == 15'd1) begin
          v_rtps_decided = 1'b1;
          if ((v_message_length < 16'd20) | (slot_word[31:24] != 8'd2)) begin
            v_malformed = 1'b1;
            v_stop      = 1'b1;
          end else begin
            v_walk_on   = 1'b1;
            v_walk_done = (v_message_length < 16'd24);
          end
        end
        if (v_walk_on & (slot_message >= 15'd2) & (slot_message <= 15'd4)) begin
          v_prefix_slot[s]  = 1'b1;
          v_prefix_index[s] = 2'(slot_message - 15'd2);
          v_header_lookup   = v_header_lookup | (slot_message == 15'd4);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Submessage walk
  // ---------------------------------------------------------------------------

  logic        walk_valid;
  logic [14:0] message_words;
  logic [16:0] body_limit;

  assign walk_valid    = view_valid & walk_on & ~stop;
  assign body_limit    = {1'b0, message_length} - 17'd24;
  assign message_words = {1'b0, message_length[15:2]};

  // Header decode of each half
  logic [7:0]  low_id;
  logic [2:0]  low_flags;
  logic [15:0] low_length;
  logic        low_short;
  logic        low_zero;
  logic        low_to_end;
  logic [16:0] low_base;
  logic [16:0] low_end;
  logic [16:0] low_last;
  logic [16:0] low_end_sum;
  logic [16:0] low_last_sum;
  logic [14:0] low_next;
  logic        low_done;
  logic        low_needs_body;
  logic        low_error;
  logic        low_header;

  logic [7:0]  high_id;
  logic [2:0]  high_flags;
  logic [15:0] high_length;
  logic        high_short;
  logic        high_zero;
  logic        high_to_end;
  logic [16:0] high_base;
  logic [16:0] high_end;
  logic [16:0] high_last;
  logic [16:0] high_end_sum;
  logic [16:0] high_last_sum;
  logic [14:0] high_next;
  logic        high_done;
  logic        high_needs_body;
  logic        high_error;
  logic        high_header;
  logic        high_in_message;

  assign low_id         = word_low[31:24];
  assign low_flags      = word_low[18:16];
  assign low_length     = low_flags[0] ? {word_low[7:0], word_low[15:8]} : word_low[15:0];
  assign low_short      = (low_id == SUB_PAD) | (low_id == SUB_INFO_TS);
  assign low_zero       = (low_length == 16'd0);
  assign low_to_end     = low_zero & ~low_short;
  assign low_base       = {position_low, 2'b00};
  assign low_end_sum    = low_base + 17'd4 + {1'b0, low_length};
  assign low_last_sum   = low_base + 17'd3 + {1'b0, low_length};
  assign low_end        = low_to_end ? {1'b0, message_length} : low_end_sum;
  assign low_last       = low_to_end ? ({1'b0, message_length} - 17'd1) : low_last_sum;
  assign low_next       = position_low + 15'd1 + {1'b0, low_length[15:2]} + {14'd0, |low_length[1:0]};
  assign low_done       = low_to_end | (low_next >= message_words);
  assign low_needs_body = (low_id == SUB_DATA) | (low_id == SUB_DATA_FRAG) | (low_id == SUB_INFO_SRC);
  assign low_header     = walk_valid & low_full & ~walk_done & (next_header == position_low);
  assign low_error      = low_header &
                          ((~low_to_end & (low_end_sum > {1'b0, message_length})) |
                           (low_needs_body & (low_to_end ? (low_base > body_limit)
                                                         : (low_length < 16'd20))));

  assign high_id         = word_high[31:24];
  assign high_flags      = word_high[18:16];
  assign high_length     = high_flags[0] ? {word_high[7:0], word_high[15:8]} : word_high[15:0];
  assign high_short      = (high_id == SUB_PAD) | (high_id == SUB_INFO_TS);
  assign high_zero       = (high_length == 16'd0);
  assign high_to_end     = high_zero & ~high_short;
  assign high_base       = {position_high, 2'b00};
  assign high_end_sum    = high_base + 17'd4 + {1'b0, high_length};
  assign high_last_sum   = high_base + 17'd3 + {1'b0, high_length};
  assign high_end        = high_to_end ? {1'b0, message_length} : high_end_sum;
  assign high_last       = high_to_end ? ({1'b0, message_length} - 17'd1) : high_last_sum;
  assign high_next       = position_high + 15'd1 + {1'b0, high_length[15:2]} + {14'd0, |high_length[1:0]};
  assign high_done       = high_to_end | (high_next >= message_words);
  assign high_needs_body = (high_id == SUB_DATA) | (high_id == SUB_DATA_FRAG) | (high_id == SUB_INFO_SRC);
  assign high_in_message = (position_high < message_words);

  // A PAD or INFO_TS of length 0 in the low half puts the next header in the
  // high half of the same view.
  assign high_header = walk_valid & high_full & ~low_error &
                       ((~low_header & ~walk_done & (next_header == position_high)) |
                        (low_header & low_zero & low_short & high_in_message));
  assign high_error  = high_header &
                       ((~high_to_end & (high_end_sum > {1'b0, message_length})) |
                        (high_needs_body & (high_to_end ? (high_base > body_limit)
                                                        : (high_length < 16'd20))));

  // ---------------------------------------------------------------------------
  // Submessage fields
  // ---------------------------------------------------------------------------

  logic [7:0]  field_low_id;
  logic [2:0]  field_low_flags;
  logic [2:0]  field_low_offset;
  logic        field_low;
  logic [16:0] field_low_end;
  logic [16:0] field_low_last;

  logic [7:0]  field_high_id;
  logic [2:0]  field_high_flags;
  logic [3:0]  field_high_offset;
  logic        field_high;
  logic [16:0] field_high_end;
  logic [16:0] field_high_last;

  assign field_low        = walk_valid & low_full & ~low_header;
  assign field_low_id     = sub_id;
  assign field_low_flags  = sub_flags;
  assign field_low_offset = sub_offset;
  assign field_low_end    = sub_end;
  assign field_low_last   = sub_last;

  assign field_high        = walk_valid & high_full & ~high_header;
  assign field_high_id     = low_header ? low_id : sub_id;
  assign field_high_flags  = low_header ? low_flags : sub_flags;
  assign field_high_offset = low_header ? 4'd1 : ({1'b0, sub_offset} + 4'd1);
  assign field_high_end    = low_header ? low_end : sub_end;
  assign field_high_last   = low_header ? low_last : sub_last;

  logic [15:0] low_inline;
  logic [16:0] low_payload;
  logic [15:0] high_inline;
  logic [16:0] high_payload;

  assign low_inline   = field_low_flags[0] ? {word_low[7:0], word_low[15:8]} : word_low[15:0];
  assign low_payload  = low_base + 17'd4 + {1'b0, low_inline};
  assign high_inline  = field_high_flags[0] ? {word_high[7:0], word_high[15:8]} : word_high[15:0];
  assign high_payload = high_base + 17'd4 + {1'b0, high_inline};

  logic        low_is_data;
  logic        high_is_data;
  logic        low_is_source;
  logic        high_is_source;

  assign low_is_data    = (field_low_id == SUB_DATA) | (field_low_id == SUB_DATA_FRAG);
  assign high_is_data   = (field_high_id == SUB_DATA) | (field_high_id == SUB_DATA_FRAG);
  assign low_is_source  = (field_low_id == SUB_INFO_SRC);
  assign high_is_source = (field_high_id == SUB_INFO_SRC);

  // Offset of the inline QoS field
  logic        inline_low;
  logic        inline_high;
  logic        inline_error;
  logic [16:0] inline_payload;
  logic [16:0] inline_end;
  logic [16:0] inline_last;
  logic [1:0]  inline_flags;

  assign inline_low  = field_low & low_is_data & (field_low_offset == 3'd1);
  assign inline_high = field_high & high_is_data & (field_high_offset == 4'd1);

  always_comb begin
    if (inline_high) begin
      inline_payload = high_payload;
      inline_end     = field_high_end;
      inline_last    = field_high_last;
      inline_flags   = field_high_flags[1:0];
      inline_error   = (high_inline < 16'd16) | (high_payload > field_high_end);
    end else begin
      inline_payload = low_payload;
      inline_end     = field_low_end;
      inline_last    = field_low_last;
      inline_flags   = field_low_flags[1:0];
      inline_error   = inline_low & ((low_inline < 16'd16) | (low_payload > field_low_end));
    end
  end

  // Writer entity ID
  logic        writer_low;
  logic        writer_high;
  logic        writer_now;
  logic [31:0] writer_eid;
  logic [7:0]  writer_id;
  logic        writer_data_flag;
  logic        announce;
  logic [1:0]  announce_kind;

  assign writer_low   = field_low & low_is_data & (field_low_offset == 3'd3);
  assign writer_high  = field_high & high_is_data & (field_high_offset == 4'd3);
  assign writer_now   = (writer_low | writer_high) & ~inline_error;
  assign writer_eid   = writer_high ? word_high : word_low;
  assign writer_id    = writer_high ? field_high_id : field_low_id;
  assign writer_data_flag = writer_high ? field_high_flags[2] : field_low_flags[2];

  always_comb begin
    announce      = writer_now & (writer_id == SUB_DATA) & writer_data_flag;
    announce_kind = 2'd0;
    if (writer_eid == EID_SEDP_PUB) begin
      announce_kind = 2'd1;
    end else if (writer_eid == EID_SEDP_SUB) begin
      announce_kind = 2'd2;
    end else if (writer_eid != EID_SPDP_WRITER) begin
      announce = 1'b0;
    end
  end

  // Source prefix from INFO_SRC
  logic [1:0] source_slot;
  logic [1:0] source_index [2];
  logic       source_lookup;

  always_comb begin
    source_slot[0]  = field_low & low_is_source & (field_low_offset >= 3'd3) & (field_low_offset <= 3'd5);
    source_slot[1]  = field_high & high_is_source & (field_high_offset >= 4'd3) & (field_high_offset <= 4'd5);
    source_index[0] = 2'(field_low_offset - 3'd3);
    source_index[1] = 2'(field_high_offset - 4'd3);
    source_lookup   = (source_slot[0] & (field_low_offset == 3'd5)) |
                      (source_slot[1] & (field_high_offset == 4'd5));
  end

  // ---------------------------------------------------------------------------
  // Walk state update
  // ---------------------------------------------------------------------------

  logic        walk_error;
  logic [14:0] next_header_next;
  logic        walk_done_next;
  logic [2:0]  sub_offset_next;

  assign walk_error = low_error | high_error | inline_error;

  always_comb begin
    next_header_next = next_header;
    walk_done_next   = v_walk_done;
    if (v_walk_on & ~walk_on) begin
      next_header_next = 15'd5;
    end
    if (high_header) begin
      next_header_next = high_next;
      walk_done_next   = high_done;
    end else if (low_header) begin
      next_header_next = low_next;
      walk_done_next   = low_done;
    end

    if (high_header) begin
      sub_offset_next = 3'd1;
    end else if (low_header) begin
      sub_offset_next = 3'd2;
    end else if (sub_offset >= 3'd6) begin
      sub_offset_next = 3'd7;
    end else begin
      sub_offset_next = sub_offset + 3'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Payload window
  // ---------------------------------------------------------------------------

  // A configuration window opens in the view of the UDP length when that
  // length is in the low half, so this one case bypasses the registers.

  logic        config_empty;
  logic        config_start;
  logic        config_end;
  logic [3:0]  config_count;
  logic [16:0] config_last;
  logic        start_low;
  logic        start_high;
  logic        end_low;
  logic        end_high;
  logic [3:0]  end_count;
  logic [3:0]  view_bytes;
  logic        last_view;
  logic        arm_now;
  logic        window_view;
  logic        window_start;
  logic        window_end;
  logic        window_abort;
  logic        window_empty_now;

  assign config_empty = v_config_window & (v_udp_length == 16'd8);
  assign config_start = v_config_window & v_config_low & ~config_empty;
  assign config_end   = config_start & (v_udp_length <= 16'd12);
  assign config_count = v_udp_length[3:0] - 4'd4;
  assign config_last  = {1'b0, v_udp_length} - 17'd9;

  assign arm_now     = (announce & ~window_empty) | (v_config_window & ~config_empty & ~config_start);
  assign last_view   = flush | (view_valid & beat_last & ~beat_keep[6]);
  assign window_view = view_valid | flush;

  always_comb begin
    if (flush) begin
      view_bytes = {2'b00, flush_bytes};
    end else if (beat_last) begin
      view_bytes = (keep_ones >= 4'd6) ? 4'd8 : (keep_ones + 4'd2);
    end else begin
      view_bytes = 4'd8;
    end
  end

  assign start_low  = window_view & window_pending & (position_low == window_start_word);
  assign start_high = window_view & window_pending & (position_high == window_start_word);
  assign end_low    = window_view & (window_pending | window_open) & (position_low == window_last_word);
  assign end_high   = window_view & (window_pending | window_open) & (position_high == window_last_word);

  always_comb begin
    if (config_end) begin
      end_count = config_count;
    end else if (end_low) begin
      end_count = {2'b00, window_last_byte} + 4'd1;
    end else begin
      end_count = {2'b00, window_last_byte} + 4'd5;
    end
  end

  assign window_start     = start_low | start_high | config_start;
  assign window_end       = (end_low | end_high | config_end) & (end_count <= view_bytes);
  // A bad tkeep ends the window in its own view, as the end of the frame does
  assign window_abort     = (last_view | (view_valid & keep_bad)) &
                            (window_pending | window_open | arm_now | config_start) & ~window_end;
  assign window_empty_now = (announce & window_empty) | config_empty;

  logic        aligned_valid;
  logic [63:0] aligned_data;
  logic [7:0]  aligned_keep;
  logic        aligned_first;
  logic        aligned_last;
  logic        aligned_error;
  logic [2:0]  aligned_attr;
  logic        aligned_mark;

  logic        payload_valid;
  logic [63:0] payload_data;
  logic [7:0]  payload_keep;
  logic        payload_first;
  logic        payload_last;
  logic        payload_error;
  logic        payload_config;
  logic        payload_mark;
  logic        qos_malformed;

  ddsfw_realign u_realign (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (window_view),
    .in_data         (view),
    .in_arm          (arm_now),
    .in_start        (window_start),
    .in_start_offset (config_start ? 3'd4 : {start_high & ~start_low, window_start_byte}),
    .in_end          (window_end),
    .in_abort        (window_abort),
    .in_end_count    (window_end ? end_count : view_bytes),
    .in_empty        (window_empty_now),
    .in_attr         (v_config_window ? 3'b100 : window_attr),
    .in_mark         (flush & frame_await),
    .out_valid       (aligned_valid),
    .out_data        (aligned_data),
    .out_keep        (aligned_keep),
    .out_first       (aligned_first),
    .out_last        (aligned_last),
    .out_error       (aligned_error),
    .out_attr        (aligned_attr),
    .out_mark        (aligned_mark)
  );

  ddsfw_qos_skip u_qos_skip (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (aligned_valid),
    .in_data       (aligned_data),
    .in_keep       (aligned_keep),
    .in_first      (aligned_first),
    .in_last       (aligned_last),
    .in_error      (aligned_error),
    .in_skip       (aligned_attr[1] & ~aligned_attr[2]),
    .in_little     (aligned_attr[0]),
    .in_target     (aligned_attr[2]),
    .in_mark       (aligned_mark),
    .out_valid     (payload_valid),
    .out_data      (payload_data),
    .out_keep      (payload_keep),
    .out_first     (payload_first),
    .out_last      (payload_last),
    .out_error     (payload_error),
    .out_target    (payload_config),
    .out_mark      (payload_mark),
    .out_malformed (qos_malformed)
  );

  assign dp_valid = payload_valid & ~payload_config;
  assign dp_data  = payload_data;
  assign dp_keep  = payload_keep;
  assign dp_first = payload_first;
  assign dp_last  = payload_last;
  assign dp_error = payload_error;
  assign fd_valid = payload_mark;

  assign cf_valid = payload_valid & payload_config;
  assign cf_data  = payload_data;
  assign cf_keep  = payload_keep;
  assign cf_first = payload_first;
  assign cf_last  = payload_last;

  // ---------------------------------------------------------------------------
  // Frame state update
  // ---------------------------------------------------------------------------

  logic frame_error;
  logic stop_next;

  assign frame_error = walk_error | (view_valid & keep_bad);
  assign stop_next   = v_stop | frame_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop           <= 1'b0;
      malformed      <= 1'b0;
      fragment       <= 1'b0;
      config_frame   <= 1'b0;
      frame_await    <= 1'b0;
      vlan_count     <= 2'd0;
      ipv4           <= 1'b0;
      ip_header      <= 1'b0;
      fragmented     <= 1'b0;
      first_fragment <= 1'b0;
      later_fragment <= 1'b0;
      udp            <= 1'b0;
      message_known  <= 1'b0;
      rtps_magic     <= 1'b0;
      rtps_decided   <= 1'b0;
      walk_on        <= 1'b0;
      walk_done      <= 1'b0;
      window_pending <= 1'b0;
      window_open    <= 1'b0;
    end else if (beat_valid & frame_start) begin
      stop           <= beat_cut | keep_bad;
      malformed      <= ~beat_cut & keep_bad;
      fragment       <= 1'b0;
      config_frame   <= 1'b0;
      frame_await    <= 1'b0;
      vlan_count     <= 2'd0;
      ipv4           <= 1'b0;
      ip_header      <= 1'b0;
      fragmented     <= 1'b0;
      first_fragment <= 1'b0;
      later_fragment <= 1'b0;
      udp            <= 1'b0;
      message_known  <= 1'b0;
      rtps_magic     <= 1'b0;
      rtps_decided   <= 1'b0;
      walk_on        <= 1'b0;
      walk_done      <= 1'b0;
      window_pending <= 1'b0;
      window_open    <= 1'b0;
    end else begin
      if (view_valid) begin
        stop           <= stop_next;
        malformed      <= v_malformed | frame_error;
        fragment       <= v_fragment;
        config_frame   <= config_frame |
                          ((udp_length_word != 2'b00) & ~udp_bad & config_port_now & ~first_fragment);
        frame_await    <= frame_await | announce;
        vlan_count     <= e_vlan;
        ipv4           <= e_ipv4;
        ip_header      <= ip_header | (ip_first != 2'b00);
        fragmented     <= flags_fragmented;
        first_fragment <= flags_first;
        later_fragment <= flags_later;
        udp            <= udp | (protocol_stop & ~protocol_halt);
        message_known  <= v_message_known;
        rtps_magic     <= v_rtps_magic;
        rtps_decided   <= v_rtps_decided;
        walk_on        <= v_walk_on;
        walk_done      <= walk_done_next;
      end
      if (window_view) begin
        if (window_end | window_abort) begin
          window_pending <= 1'b0;
          window_open    <= 1'b0;
        end else if (window_start) begin
          window_pending <= 1'b0;
          window_open    <= 1'b1;
        end else if (arm_now) begin
          window_pending <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & frame_start) begin
      frame_tag <= beat_tag;
    end
    if (beat_valid & beat_last) begin
      frame_length <= {beat_index, 3'b000} + {13'd0, keep_ones};
    end
    if (view_valid) begin
      ip_base        <= e_ip_base;
      message_length <= v_message_length;
      next_header    <= next_header_next;
      if (ip_first != 2'b00) begin
        ip_payload          <= first_payload;
        ip_end              <= first_end;
        udp_port_position   <= first_udp;
        udp_length_position <= first_udp + 5'd1;
      end
      if (ip_first != 2'b00) begin
        position_low  <= first_position;
        position_high <= first_position + 15'd1;
      end else begin
        position_low  <= position_low + 15'd2;
        position_high <= position_high + 15'd2;
      end
      if (ip_source != 2'b00) begin
        src_ip <= ip_source[1] ? word_high : word_low;
      end
      if (udp_ports != 2'b00) begin
        src_port    <= ports_word[31:16];
        config_port <= (ports_word[15:0] == CONFIG_UDP_PORT);
      end
      sub_offset <= sub_offset_next;
      if (v_walk_on & ~walk_on) begin
        sub_id <= 8'h00;
      end
      if (high_header) begin
        sub_id    <= high_id;
        sub_flags <= high_flags;
        sub_end   <= high_end;
        sub_last  <= high_last;
      end else if (low_header) begin
        sub_id    <= low_id;
        sub_flags <= low_flags;
        sub_end   <= low_end;
        sub_last  <= low_last;
      end
      if (inline_low | inline_high) begin
        window_start_word <= inline_payload[16:2];
        window_start_byte <= inline_payload[1:0];
        window_last_word  <= inline_last[16:2];
        window_last_byte  <= inline_last[1:0];
        window_attr       <= {1'b0, inline_flags[1], inline_flags[0]};
        window_empty      <= (inline_payload == inline_end);
      end
      if (v_config_window) begin
        window_start_word <= 15'd0;
        window_start_byte <= 2'd0;
        window_last_word  <= config_last[16:2];
        window_last_byte  <= config_last[1:0];
        window_attr       <= 3'b100;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Source prefix
  // ---------------------------------------------------------------------------

  // Each prefix word has its own gated clock, because a prefix is written
  // only once or twice a message.

  logic [2:0]  prefix_load;
  logic [31:0] prefix_word [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      prefix_load[k] = 1'b0;
      prefix_word[k] = word_low;
      if ((v_prefix_slot[0] & (v_prefix_index[0] == 2'(k))) |
          (source_slot[0] & (source_index[0] == 2'(k)))) begin
        prefix_load[k] = view_valid;
      end
      if ((v_prefix_slot[1] & (v_prefix_index[1] == 2'(k))) |
          (source_slot[1] & (source_index[1] == 2'(k)))) begin
        prefix_load[k] = view_valid;
        prefix_word[k] = word_high;
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_prefix
    logic        prefix_clock;
    logic [31:0] prefix_part;

    ddsfw_clock_gate u_gate (
      .clk         (clk),
      .enable      (prefix_load[k]),
      .test_enable (scan_en),
      .gated_clk   (prefix_clock)
    );

    always_ff @(posedge prefix_clock) begin
      prefix_part <= prefix_word[k];
    end
  end

  assign src_prefix = {g_prefix[0].prefix_part, g_prefix[1].prefix_part, g_prefix[2].prefix_part};

  // ---------------------------------------------------------------------------
  // Lookup and check requests
  // ---------------------------------------------------------------------------

  logic lookup_now;

  assign lookup_now = view_valid & (v_header_lookup | (source_lookup & ~walk_error));

  // Reset on the clock edge, since these registers reach SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid  <= 1'b0;
      lk_seq    <= 3'd0;
      chk_valid <= 1'b0;
      chk_sedp  <= 1'b0;
    end else begin
      lk_valid  <= lookup_now;
      chk_valid <= view_valid & writer_now;
      if (lookup_now) begin
        lk_seq <= lk_seq + 3'd1;
      end
      if (view_valid & writer_now) begin
        chk_sedp <= announce & (announce_kind != 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (view_valid & writer_now) begin
      chk_eid <= writer_eid;
    end
  end

  assign lk_prefix    = src_prefix;
  assign chk_seq      = lk_seq;
  assign chk_prefix   = src_prefix;
  assign chk_src_ip   = src_ip;
  assign chk_src_port = src_port;
  assign chk_tag      = frame_tag;

  // ---------------------------------------------------------------------------
  // Announcement queue
  // ---------------------------------------------------------------------------

  // Two entries cover an announcement still leaving the payload pipeline
  // while the next one is requested.

  logic        queue_write;
  logic        queue_read;
  logic        queue_push;
  logic        queue_pop;

  logic [1:0]  push_kind;

  // The entry is written one cycle after the writer check, which keeps the
  // check decode off the clock gate enable.
  assign queue_pop = dp_valid & dp_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_push <= 1'b0;
    end else begin
      queue_push <= view_valid & announce;
    end
  end

  always_ff @(posedge clk) begin
    if (view_valid & announce) begin
      push_kind <= announce_kind;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= ~queue_write;
      end
      if (queue_pop) begin
        queue_read <= ~queue_read;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic        entry_clock;
    logic [95:0] entry_prefix;
    logic [31:0] entry_ip;
    logic [1:0]  entry_kind;

    ddsfw_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_write == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_prefix <= src_prefix;
      entry_ip     <= src_ip;
      entry_kind   <= push_kind;
    end
  end

  assign dp_src_prefix = queue_read ? g_queue[1].entry_prefix : g_queue[0].entry_prefix;
  assign dp_src_ip     = queue_read ? g_queue[1].entry_ip : g_queue[0].entry_ip;
  assign dp_kind       = queue_read ? g_queue[1].entry_kind : g_queue[0].entry_kind;

  // ---------------------------------------------------------------------------
  // Frame end
  // ---------------------------------------------------------------------------

  logic end_truncated;
  logic end_malformed;
  logic end_fragment;
  logic end_drop;

  // A fragment that is malformed or truncated counts as such, and a later
  // fragment or a first one without RTPS passes only when whole.
  //
  // Truncation is judged against the IPv4 total length as read, also when
  // the header was rejected or another fault stopped the parse, so that a
  // frame that is both malformed and cut counts in both counters. A frame
  // stopped before its total length was read counts as cut there.
  always_comb begin
    end_truncated = (ipv4 & ~ip_header) | (ip_header & (frame_length < ip_end));
    end_malformed = (malformed | (rtps_magic & ~rtps_decided & ~end_truncated));
    end_fragment  = fragment & ~malformed & ~end_truncated;
    end_drop      = end_malformed | end_fragment | end_truncated | config_frame;
  end

  // Reset on the clock edge, since these registers reach SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_valid <= 1'b0;
      fe_drop  <= 1'b0;
      fe_await <= 1'b0;
    end else begin
      fe_valid <= flush | (beat_valid & beat_last & beat_cut);
      if (flush) begin
        fe_drop  <= end_drop;
        fe_await <= frame_await;
      end else begin
        fe_drop  <= 1'b1;
        fe_await <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      fe_tag <= frame_tag;
    end else if (beat_valid & beat_last & beat_cut) begin
      fe_tag <= beat_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------

  // Two sources share the malformed counter, so coincident events are
  // queued and counted one per cycle.

  logic [1:0] malformed_backlog;
  logic       malformed_event;
  logic       truncated_event;
  logic       fragment_event;
  logic       refused_event;

  // Announcement frames count once
  logic       frame_fault;
  logic       announce_counted;
  logic       announce_malformed;
  logic       announce_clear;
  logic       announce_open;
  logic       await_delayed;
  logic       late_malformed;
  logic [2:0] total_quiet;
  logic [2:0] total_fault;
  logic [1:0] backlog_quiet;
  logic [1:0] backlog_fault;

  // The extractor and the inline QoS skip report a runaway list up to 8
  // cycles after the frame end, and the next frame's first announcement comes
  // no earlier than its tenth beat. Every event before that belongs to the
  // last announcement frame.
  //
  // The bit is cleared on the rise of frame_await, one cycle after the first
  // announcement, to keep the announcement decode out of its input. An event
  // in that cycle belongs to the new frame (one cut right behind the writer
  // ID), so it counts and sets the bit again.
  assign frame_fault        = flush & end_malformed;
  assign announce_malformed = (frame_fault & frame_await) | qos_malformed | ex_malformed;
  assign announce_clear     = frame_await & ~await_delayed;
  assign announce_open      = announce_clear | ~announce_counted;
  assign late_malformed     = (qos_malformed | ex_malformed) & announce_open;

  // The frame end fault arrives last from the length compare, so the next
  // backlog and event are formed for both of its values and it only selects.
  assign total_quiet = {1'b0, malformed_backlog} + {2'b00, late_malformed};
  assign total_fault = {1'b0, malformed_backlog} +
                       (frame_await ? {2'b00, announce_open} : 3'd1 + {2'b00, late_malformed});

  assign backlog_quiet = (total_quiet == 3'd0) ? 2'd0 : 2'(total_quiet - 3'd1);
  assign backlog_fault = (total_fault == 3'd0) ? 2'd0 : 2'(total_fault - 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      await_delayed    <= 1'b0;
      announce_counted <= 1'b0;
    end else begin
      await_delayed <= frame_await;
      if (announce_clear) begin
        announce_counted <= announce_malformed;
      end else if (announce_malformed) begin
        announce_counted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      malformed_backlog <= 2'd0;
      malformed_event   <= 1'b0;
      truncated_event   <= 1'b0;
      fragment_event    <= 1'b0;
      refused_event     <= 1'b0;
    end else begin
      malformed_event   <= frame_fault ? (total_fault != 3'd0) : (total_quiet != 3'd0);
      malformed_backlog <= frame_fault ? backlog_fault : backlog_quiet;
      truncated_event   <= flush & end_truncated;
      fragment_event    <= flush & end_fragment;
      refused_event     <= view_valid & v_config_refused;
    end
  end

  always_comb begin
    cnt_event = '0;
    cnt_event[CNT_MALFORMED]      = malformed_event;
    cnt_event[CNT_TRUNCATED]      = truncated_event;
    cnt_event[CNT_FRAGMENT]       = fragment_event;
    cnt_event[CNT_CONFIG_REFUSED] = refused_event;
  end

endmodule
