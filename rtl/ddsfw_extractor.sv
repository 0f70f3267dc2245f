// =============================================================================
// ddsfw_extractor.sv  SPDP and SEDP parameter list extraction
// =============================================================================

module ddsfw_extractor (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  dp_valid,
  input  logic [63:0]                           dp_data,
  input  logic [7:0]                            dp_keep,
  input  logic                                  dp_first,
  input  logic                                  dp_last,
  input  logic [1:0]                            dp_kind,
  input  logic [31:0]                           dp_src_ip,
  input  logic [95:0]                           dp_src_prefix,
  input  logic                                  dp_error,
  input  logic                                  fd_valid,

  input  logic                                  dr_valid,
  input  logic                                  dr_known,
  input  logic [ddsfw_pkg::PART_INDEX_BITS-1:0] dr_pidx,
  input  logic [7:0]                            dr_gen,

  output logic                                  sp_valid,
  output logic [95:0]                           sp_prefix,
  output logic [31:0]                           sp_ip,
  output logic [15:0]                           sp_port,
  output logic [31:0]                           sp_lease_ms,

  output logic                                  ep_valid,
  output ddsfw_pkg::endpoint_t ep_record,
  input  logic        ep_ready,

  output logic        ex_done,
  output logic        ex_refused,
  output logic        ex_malformed,

  output logic [31:0] cnt_event
);

  import ddsfw_pkg::*;

  localparam logic [31:0] LEASE_SECONDS_MAX = 32'd1073741;

  // ---------------------------------------------------------------------------
  // Announcement state
  // ---------------------------------------------------------------------------

  logic        walking;
  logic        little;
  logic [1:0]  kind;
  logic [13:0] word_index;
  logic [14:0] next_parameter;
  logic [15:0] parameter_id;
  logic [15:0] parameter_length;
  logic [2:0]  value_offset;
  logic        sentinel_seen;
  logic        encoding_ok;
  logic        stream_error;
  logic        malformed;
  logic [31:0] frame_ip;

  logic        have_guid;
  logic [2:0]  prefix_match;
  logic [31:0] guid_eid;
  logic        locator_udp;
  logic [15:0] locator_port;
  logic        have_first;
  logic [31:0] first_ip;
  logic [15:0] first_port;
  logic        have_match;
  logic [15:0] match_port;
  logic        have_lease;
  logic [31:0] lease_seconds;
  logic [31:0] lease_fraction;
  logic        have_topic;
  logic        have_type;
  logic        bad_string;
  logic [31:0] topic_crc;
  logic [31:0] type_crc;
  logic        reliable;
  logic        reliable_set;
  logic [1:0]  durability;
  logic        exclusive;

  // ---------------------------------------------------------------------------
  // Parameter headers
  // ---------------------------------------------------------------------------

  logic        little_now;
  logic        walk_now;
  logic        encoding_now;
  logic [14:0] expected;
  logic [14:0] low_index;
  logic [14:0] high_index;
  logic [31:0] low_octets;
  logic [31:0] high_octets;
  logic [31:0] low_value;
  logic [31:0] high_value;
  logic [15:0] low_pid;
  logic [15:0] low_length;
  logic [15:0] high_pid;
  logic [15:0] high_length;
  logic        low_header;
  logic        high_header;
  logic        low_sentinel;
  logic        high_sentinel;
  logic [14:0] low_next;
  logic [14:0] high_next;

  assign encoding_now = (dp_data[7:0] == 8'h00) & ((dp_data[15:8] == 8'h02) | (dp_data[15:8] == 8'h03));
  assign little_now   = dp_first ? dp_data[8] : little;
  assign walk_now     = dp_valid & (dp_first ? (encoding_now & dp_keep[3]) : (walking & ~sentinel_seen));
  assign expected     = dp_first ? 15'd1 : next_parameter;
  assign low_index    = dp_first ? 15'd0 : {word_index, 1'b0};
  assign high_index   = dp_first ? 15'd1 : {word_index, 1'b1};

  assign low_octets  = {dp_data[7:0], dp_data[15:8], dp_data[23:16], dp_data[31:24]};
  assign high_octets = {dp_data[39:32], dp_data[47:40], dp_data[55:48], dp_data[63:56]};
  assign low_value   = little_now ? dp_data[31:0] : low_octets;
  assign high_value  = little_now ? dp_data[63:32] : high_octets;

  // Parameter header in the byte order of the encapsulation
  always_comb begin
    if (little_now) begin
      low_pid     = dp_data[15:0];
      low_length  = dp_data[31:16];
      high_pid    = dp_data[47:32];
      high_length = dp_data[63:48];
    end else begin
      low_pid     = low_octets[31:16];
      low_length  = low_octets[15:0];
      high_pid    = high_octets[31:16];
      high_length = high_octets[15:0];
    end
  end

  assign low_header    = walk_now & ~dp_first & dp_keep[3] & (expected == low_index);
  assign low_sentinel  = low_header & (low_pid == PID_SENTINEL);
  assign low_next      = low_index + 15'd1 + {1'b0, low_length[15:2]} + {14'd0, |low_length[1:0]};
  assign high_header   = walk_now & dp_keep[7] & ~low_sentinel &
                         ((~low_header & (expected == high_index)) | (low_header & (low_length == 16'd0)));
  assign high_sentinel = high_header & (high_pid == PID_SENTINEL);
  assign high_next     = high_index + 15'd1 + {1'b0, high_length[15:2]} + {14'd0, |high_length[1:0]};

  // ---------------------------------------------------------------------------
  // Parameter values
  // ---------------------------------------------------------------------------

  logic        low_field;
  logic        high_field;
  logic [15:0] low_field_pid;
  logic [15:0] low_field_length;
  logic [2:0]  low_field_offset;
  logic [15:0] high_field_pid;
  logic [15:0] high_field_length;
  logic [3:0]  high_field_offset;

  assign low_field         = walk_now & ~dp_first & ~low_header;
  assign low_field_pid     = parameter_id;
  assign low_field_length  = parameter_length;
  assign low_field_offset  = value_offset;
  assign high_field        = walk_now & ~high_header & ~low_sentinel & (low_header | ~dp_first);
  assign high_field_pid    = low_header ? low_pid : parameter_id;
  assign high_field_length = low_header ? low_length : parameter_length;
  assign high_field_offset = low_header ? 4'd0 : ({1'b0, value_offset} + 4'd1);

  logic participant;

  assign participant = (dp_first ? dp_kind : kind) == 2'd0;

  // Value words by parameter and offset
  logic        guid_load [4];
  logic [31:0] guid_word [4];
  logic        locator_kind_load;
  logic [31:0] locator_kind_value;
  logic        locator_port_load;
  logic [15:0] locator_port_value;
  logic        locator_address_load;
  logic [31:0] locator_address;
  logic        seconds_load;
  logic [31:0] seconds_value;
  logic        fraction_load;
  logic [31:0] fraction_value;
  logic        string_load;
  logic        string_type;
  logic        string_in_low;
  logic [31:0] string_length;
  logic [15:0] string_parameter_length;
  logic        reliability_load;
  logic        durability_load;
  logic        ownership_load;
  logic [31:0] qos_value;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      guid_load[g] = 1'b0;
      guid_word[g] = low_octets;
    end
    locator_kind_load       = 1'b0;
    locator_kind_value      = low_value;
    locator_port_load       = 1'b0;
    locator_port_value      = low_value[15:0];
    locator_address_load    = 1'b0;
    locator_address         = low_octets;
    seconds_load            = 1'b0;
    seconds_value           = low_value;
    fraction_load           = 1'b0;
    fraction_value          = low_value;
    string_load             = 1'b0;
    string_type             = 1'b0;
    string_in_low           = 1'b0;
    string_length           = low_value;
    string_parameter_length = low_field_length;
    reliability_load        = 1'b0;
    durability_load         = 1'b0;
    ownership_load          = 1'b0;
    qos_value               = low_value;

    for (int s = 0; s < 2; s++) begin
      logic        field;
      logic [15:0] pid;
      logic [15:0] length;
      logic [3:0]  offset;
      logic [31:0] octets;
      logic [31:0] value;

      field  = (s == 0) ? low_field : high_field;
      pid    = (s == 0) ? low_field_pid : high_field_pid;
      length = (s == 0) ? low_field_length : high_field_length;
      offset = (s == 0) ? {1'b0, low_field_offset} : high_field_offset;
      octets = (s == 0) ? low_octets : high_octets;
      value  = (s == 0) ? low_value : high_value;

      if (field & participant) begin
        if ((pid == PID_PART_GUID) & (length >= 16'd16) & (offset <= 4'd2)) begin
          guid_load[offset[1:0]] = 1'b1;
          guid_word[offset[1:0]] = octets;
        end
        if ((pid == PID_UNICAST_LOC) & (length >= 16'd24)) begin
          if (offset == 4'd0) begin
            locator_kind_load  = 1'b1;
            locator_kind_value = value;
          end
          if (offset == 4'd1) begin
            locator_port_load  = 1'b1;
            locator_port_value = value[15:0];
          end
          if (offset == 4'd5) begin
            locator_address_load = 1'b1;
            locator_address      = octets;
          end
        end
        if ((pid == PID_LEASE) & (length >= 16'd8)) begin
          if (offset == 4'd0) begin
            seconds_load  = 1'b1;
            seconds_value = value;
          end
          if (offset == 4'd1) begin
            fraction_load  = 1'b1;
            fraction_value = value;
          end
        end
      end

      if (field & ~participant) begin
        if ((pid == PID_ENDPOINT_GUID) & (length >= 16'd16) & (offset <= 4'd3)) begin
          guid_load[offset[1:0]] = 1'b1;
          guid_word[offset[1:0]] = octets;
        end
        if (((pid == PID_TOPIC_NAME) | (pid == PID_TYPE_NAME)) & (length >= 16'd4) & (offset == 4'd0)) begin
          string_load             = 1'b1;
          string_type             = (pid == PID_TYPE_NAME);
          string_in_low           = (s == 0);
          string_length           = value;
          string_parameter_length = length;
        end
        if ((length >= 16'd4) & (offset == 4'd0)) begin
          if (pid == PID_RELIABILITY) begin
            reliability_load = 1'b1;
            qos_value        = value;
          end
          if (pid == PID_DURABILITY) begin
            durability_load = 1'b1;
            qos_value       = value;
          end
          if (pid == PID_OWNERSHIP) begin
            ownership_load = 1'b1;
            qos_value      = value;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Walk state
  // ---------------------------------------------------------------------------

  logic [14:0] next_parameter_next;
  logic [15:0] parameter_id_next;
  logic [15:0] parameter_length_next;
  logic [2:0]  value_offset_next;
  logic [14:0] present_words;
  logic        end_now;
  logic        end_malformed;

  always_comb begin
    next_parameter_next   = expected;
    parameter_id_next     = parameter_id;
    parameter_length_next = parameter_length;
    if (high_header) begin
      next_parameter_next   = high_next;
      parameter_id_next     = high_pid;
      parameter_length_next = high_length;
    end else if (low_header) begin
      next_parameter_next   = low_next;
      parameter_id_next     = low_pid;
      parameter_length_next = low_length;
    end

    if (high_header) begin
      value_offset_next = 3'd0;
    end else if (low_header) begin
      value_offset_next = 3'd1;
    end else if (dp_first | (value_offset >= 3'd6)) begin
      value_offset_next = dp_first ? 3'd0 : 3'd7;
    end else begin
      value_offset_next = value_offset + 3'd2;
    end
  end

  // Words fully present in the stream at its last word
  assign present_words = (dp_first ? 15'd0 : {word_index, 1'b0}) + {14'd0, dp_keep[3]} + {14'd0, dp_keep[7]};
  assign end_now       = dp_valid & dp_last;
  assign end_malformed = walk_now & ~dp_error & ~low_sentinel & ~high_sentinel &
                         (next_parameter_next > present_words);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking       <= 1'b0;
      sentinel_seen <= 1'b0;
      encoding_ok   <= 1'b0;
      stream_error  <= 1'b0;
      malformed     <= 1'b0;
    end else if (dp_valid) begin
      if (dp_first) begin
        walking       <= encoding_now & dp_keep[3];
        encoding_ok   <= encoding_now & dp_keep[3];
        sentinel_seen <= low_sentinel | high_sentinel;
        stream_error  <= dp_error & dp_last;
        malformed     <= dp_last & end_malformed;
      end else begin
        sentinel_seen <= sentinel_seen | low_sentinel | high_sentinel;
        stream_error  <= stream_error | (dp_error & dp_last);
        malformed     <= malformed | (dp_last & end_malformed);
      end
      if (dp_last) begin
        walking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dp_valid) begin
      word_index       <= dp_first ? 14'd1 : word_index + 14'd1;
      next_parameter   <= next_parameter_next;
      parameter_id     <= parameter_id_next;
      parameter_length <= parameter_length_next;
      value_offset     <= value_offset_next;
    end
    if (dp_valid & dp_first) begin
      little   <= dp_data[8];
      kind     <= dp_kind;
      frame_ip <= dp_src_ip;
    end
  end

  // ---------------------------------------------------------------------------
  // Captured fields
  // ---------------------------------------------------------------------------

  logic start;

  assign start = dp_valid & dp_first;

  // GUID words on their own gated clocks
  for (genvar g = 0; g < 4; g++) begin : g_guid
    logic        guid_clock;
    logic [31:0] guid_part;

    ddsfw_clock_gate u_gate (
      .clk         (clk),
      .enable      (guid_load[g]),
      .test_enable (scan_en),
      .gated_clk   (guid_clock)
    );

    always_ff @(posedge guid_clock) begin
      guid_part <= guid_word[g];
    end
  end

  assign sp_prefix = {g_guid[0].guid_part, g_guid[1].guid_part, g_guid[2].guid_part};
  assign guid_eid  = g_guid[3].guid_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_guid    <= 1'b0;
      prefix_match <= 3'b000;
      have_first   <= 1'b0;
      have_match   <= 1'b0;
      have_lease   <= 1'b0;
      reliable_set <= 1'b0;
      durability   <= 2'd0;
      exclusive    <= 1'b0;
      bad_string   <= 1'b0;
    end else begin
      if (start) begin
        have_guid    <= 1'b0;
        have_first   <= 1'b0;
        have_match   <= 1'b0;
        have_lease   <= 1'b0;
        reliable_set <= 1'b0;
        durability   <= 2'd0;
        exclusive    <= 1'b0;
        bad_string   <= 1'b0;
      end
      for (int g = 0; g < 3; g++) begin
        if (guid_load[g]) begin
          prefix_match[g] <= (guid_word[g] == dp_src_prefix[95 - 32*g -: 32]);
        end
      end
      if (guid_load[participant ? 2 : 3]) begin
        have_guid <= 1'b1;
      end
      if (locator_address_load & locator_udp) begin
        if (~have_first | start) begin
          have_first <= 1'b1;
        end
        if ((~have_match | start) & (locator_address == dp_src_ip)) begin
          have_match <= 1'b1;
        end
      end
      if (fraction_load) begin
        have_lease <= 1'b1;
      end
      if (reliability_load) begin
        reliable_set <= 1'b1;
      end
      if (durability_load) begin
        durability <= (qos_value > 32'd3) ? 2'd3 : qos_value[1:0];
      end
      if (ownership_load) begin
        exclusive <= (qos_value == 32'd1);
      end
      if (string_load & ((string_length == 32'd0) | (string_length + 32'd4 > {16'd0, string_parameter_length}))) begin
        bad_string <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (locator_kind_load) begin
      locator_udp <= (locator_kind_value == 32'd1);
    end
    if (locator_port_load) begin
      locator_port <= locator_port_value;
    end
    if (locator_address_load & locator_udp & (~have_first | start)) begin
      first_ip   <= locator_address;
      first_port <= locator_port;
    end
    if (locator_address_load & locator_udp & (~have_match | start) & (locator_address == dp_src_ip)) begin
      match_port <= locator_port;
    end
    if (seconds_load) begin
      lease_seconds <= seconds_value;
    end
    if (fraction_load) begin
      lease_fraction <= fraction_value;
    end
    if (reliability_load) begin
      reliable <= (qos_value == 32'd2);
    end
  end

  // ---------------------------------------------------------------------------
  // Name hashes
  // ---------------------------------------------------------------------------

  // Hashing runs one word behind the walk, on a registered copy of the word,
  // because the string length must be known before its first bytes.

  logic        hash_on;
  logic        hash_type;
  logic        hash_skip;
  logic        hash_high;
  logic [15:0] hash_remaining;
  logic [31:0] hash_state;
  logic        delayed_valid;
  logic [63:0] delayed_data;
  logic [63:0] hash_data;
  logic [3:0]  hash_count;
  logic [31:0] hash_next;
  logic        hash_step;
  logic        hash_final;
  logic        string_start;
  logic        string_empty;

  logic [15:0] hash_remaining_next;
  logic [15:0] string_chars;
  logic        hash_last;

  // The byte count of the next step is kept in a register, so that the
  // count compare stays off the path into the CRC matrix.
  assign string_start        = string_load & (string_length != 32'd0) &
                               (string_length + 32'd4 <= {16'd0, string_parameter_length});
  assign string_empty        = string_start & (string_length == 32'd1);
  assign string_chars        = string_length[15:0] - 16'd1;
  assign hash_step           = delayed_valid & hash_on & ~hash_skip;
  assign hash_data           = hash_high ? {32'd0, delayed_data[63:32]} : delayed_data;
  assign hash_final          = hash_step & hash_last;
  assign hash_remaining_next = hash_remaining - {12'd0, hash_count};

  ddsfw_crc32 u_crc (
    .crc_in  (hash_state),
    .data    (hash_data),
    .count   (hash_count),
    .crc_out (hash_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_valid <= 1'b0;
      hash_on       <= 1'b0;
      hash_skip     <= 1'b0;
      have_topic    <= 1'b0;
      have_type     <= 1'b0;
    end else begin
      delayed_valid <= dp_valid;
      if (start) begin
        have_topic <= 1'b0;
        have_type  <= 1'b0;
      end
      if (delayed_valid & hash_skip) begin
        hash_skip <= 1'b0;
      end
      if (hash_final) begin
        hash_on <= 1'b0;
        if (hash_type) begin
          have_type <= 1'b1;
        end else begin
          have_topic <= 1'b1;
        end
      end
      if (start & ~string_start) begin
        hash_on <= 1'b0;
      end
      if (string_empty) begin
        if (string_type) begin
          have_type <= 1'b1;
        end else begin
          have_topic <= 1'b1;
        end
      end else if (string_start) begin
        hash_on   <= 1'b1;
        hash_skip <= ~string_in_low;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dp_valid) begin
      delayed_data <= dp_data;
    end
    if (hash_step) begin
      hash_state     <= hash_next;
      hash_remaining <= hash_remaining_next;
      hash_count     <= (hash_remaining_next < 16'd8) ? hash_remaining_next[3:0] : 4'd8;
      hash_last      <= (hash_remaining_next <= 16'd8);
      hash_high      <= 1'b0;
    end
    if (hash_final) begin
      if (hash_type) begin
        type_crc <= ~hash_next;
      end else begin
        topic_crc <= ~hash_next;
      end
    end
    if (string_empty) begin
      if (string_type) begin
        type_crc <= 32'd0;
      end else begin
        topic_crc <= 32'd0;
      end
    end else if (string_start) begin
      hash_state     <= 32'hFFFF_FFFF;
      hash_remaining <= string_chars;
      hash_type      <= string_type;
      hash_high      <= string_in_low;
      if (string_in_low) begin
        hash_count <= (string_chars < 16'd4) ? string_chars[3:0] : 4'd4;
        hash_last  <= (string_chars <= 16'd4);
      end else begin
        hash_count <= (string_chars < 16'd8) ? string_chars[3:0] : 4'd8;
        hash_last  <= (string_chars <= 16'd8);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Announcement end
  // ---------------------------------------------------------------------------

  logic        end_delay1;
  logic        end_delay2;
  logic        finish;
  logic        finish_participant;
  logic        finish_endpoint_valid;
  logic        finish_sedp;
  logic        finish_refused;
  logic [31:0] lease_ms;

  assign finish = end_delay2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_delay1 <= 1'b0;
      end_delay2 <= 1'b0;
    end else begin
      end_delay1 <= end_now;
      end_delay2 <= end_delay1;
    end
  end

  assign finish_participant    = (kind == 2'd0) & encoding_ok & sentinel_seen & ~malformed & ~stream_error &
                                 have_guid;
  assign finish_endpoint_valid = (kind != 2'd0) & encoding_ok & sentinel_seen & ~malformed & ~stream_error &
                                 have_guid & have_topic & have_type & ~bad_string & (&prefix_match);
  assign finish_sedp           = finish & (kind != 2'd0);
  assign finish_refused        = malformed | stream_error;

  // Lease in milliseconds, with each product by 1000 built from shifts and
  // registered one cycle before the record is formed
  logic [31:0] seconds_scaled;
  logic [41:0] fraction_scaled;
  logic [31:0] lease_whole;
  logic [9:0]  lease_part;
  logic        lease_clamp;

  assign seconds_scaled  = (lease_seconds << 10) - (lease_seconds << 4) - (lease_seconds << 3);
  assign fraction_scaled = ({10'd0, lease_fraction} << 10) - ({10'd0, lease_fraction} << 4) -
                           ({10'd0, lease_fraction} << 3);

  always_ff @(posedge clk) begin
    if (end_delay1) begin
      lease_whole <= seconds_scaled;
      lease_part  <= fraction_scaled[41:32];
      lease_clamp <= lease_seconds[31] | (lease_seconds >= LEASE_SECONDS_MAX);
    end
  end

  always_comb begin
    if (~have_lease) begin
      lease_ms = LEASE_DEFAULT_MS;
    end else if (lease_clamp) begin
      lease_ms = LEASE_MAX_MS;
    end else begin
      lease_ms = lease_whole + {22'd0, lease_part};
    end
  end

  // Participant record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_valid <= 1'b0;
    end else begin
      sp_valid <= finish & finish_participant;
    end
  end

  always_ff @(posedge clk) begin
    if (finish & finish_participant) begin
      sp_lease_ms <= lease_ms;
      if (have_match) begin
        sp_ip   <= frame_ip;
        sp_port <= match_port;
      end else if (have_first) begin
        sp_ip   <= first_ip;
        sp_port <= first_port;
      end else begin
        sp_ip   <= frame_ip;
        sp_port <= 16'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checker results
  // ---------------------------------------------------------------------------

  // Known flag, slot index and generation
  localparam int RESULT_BITS = 1 + PART_INDEX_BITS + 8;

  logic [RESULT_BITS-1:0] result_entry [2];
  logic                   result_write;
  logic                   result_read;
  logic [1:0]             result_count;
  logic                   result_pop;
  logic [RESULT_BITS-1:0] result_head;

  assign result_head = result_entry[result_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_write <= 1'b0;
      result_read  <= 1'b0;
      result_count <= 2'd0;
    end else begin
      if (dr_valid) begin
        result_write <= ~result_write;
      end
      if (result_pop) begin
        result_read <= ~result_read;
      end
      result_count <= result_count + {1'b0, dr_valid} - {1'b0, result_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (dr_valid) begin
      result_entry[result_write] <= {dr_known, dr_pidx, dr_gen};
    end
  end

  // ---------------------------------------------------------------------------
  // Endpoint record
  // ---------------------------------------------------------------------------

  // An endpoint waits here for its own check result. A second one that ends
  // while the first still waits is refused as an overflow.

  logic        waiting;
  logic        waiting_valid;
  endpoint_t   waiting_record;
  logic [1:0]  discard_count;
  logic        resolve;
  logic        resolve_valid;
  endpoint_t   resolve_record;
  logic        overflow;
  endpoint_t   finish_record;

  always_comb begin
    finish_record            = '0;
    finish_record.eid        = guid_eid;
    finish_record.is_writer  = (kind == 2'd1);
    finish_record.reliable   = reliable_set ? reliable : (kind == 2'd1);
    finish_record.durability = durability;
    finish_record.exclusive  = exclusive;
    finish_record.topic_crc  = topic_crc;
    finish_record.type_crc   = type_crc;
  end

  logic      discard;
  endpoint_t output_record;

  // Refused endpoints are younger than the waiting one, so their results are
  // discarded only once nothing waits.
  assign overflow       = finish_sedp & waiting & (result_count == 2'd0);
  assign resolve        = (result_count != 2'd0) & (waiting | (finish_sedp & (discard_count == 2'd0)));
  assign discard        = (result_count != 2'd0) & ~waiting & (discard_count != 2'd0);
  assign resolve_valid  = waiting ? waiting_valid : finish_endpoint_valid;
  assign resolve_record = waiting ? waiting_record : finish_record;
  assign result_pop     = resolve | discard;

  always_comb begin
    output_record      = resolve_record;
    output_record.pidx = result_head[8 +: PART_INDEX_BITS];
    output_record.gen  = result_head[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting       <= 1'b0;
      discard_count <= 2'd0;
      ep_valid      <= 1'b0;
    end else begin
      ep_valid <= resolve & resolve_valid & result_head[RESULT_BITS-1];
      if (discard) begin
        discard_count <= discard_count - 2'd1;
      end
      if (overflow) begin
        discard_count <= discard_count + 2'd1;
      end
      if (resolve & waiting) begin
        waiting <= finish_sedp & ~overflow;
      end else if (finish_sedp & ~resolve & ~overflow) begin
        waiting <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish_sedp & ~overflow & (waiting | ~resolve)) begin
      waiting_valid  <= finish_endpoint_valid;
      waiting_record <= finish_record;
    end
    if (resolve) begin
      ep_record <= output_record;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame results
  // ---------------------------------------------------------------------------

  logic [1:0] frame_pending;
  logic       frame_refused;
  logic       queue_refused;
  logic       frame_clear;

  assign queue_refused = ep_valid & ~ep_ready;
  assign frame_clear   = (frame_pending != 2'd0) & ~end_now & ~end_delay1 & ~end_delay2 & ~waiting & ~resolve &
                         ~ep_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= 2'd0;
      frame_refused <= 1'b0;
      ex_done       <= 1'b0;
      ex_refused    <= 1'b0;
      ex_malformed  <= 1'b0;
    end else begin
      ex_done      <= frame_clear;
      ex_malformed <= finish & malformed & ~stream_error;
      if (frame_clear) begin
        ex_refused <= frame_refused;
      end
      frame_pending <= frame_pending + {1'b0, fd_valid} - {1'b0, frame_clear};
      if (frame_clear) begin
        frame_refused <= 1'b0;
      end else if ((finish & finish_refused) | overflow | queue_refused) begin
        frame_refused <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------

  logic overflow_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= overflow;
    end
  end

  always_comb begin
    cnt_event = '0;
    cnt_event[CNT_EXTRACT_OVF] = overflow_event;
  end

endmodule
