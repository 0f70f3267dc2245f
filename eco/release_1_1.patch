Release 1.1: static permit for every writer of a participant, and counter 10 counted once

A valid static permit whose writer entity ID is 0 (ENTITYID_UNKNOWN) matches
a DATA or DATA_FRAG from every writer of its GUID prefix at its IPv4 source
address and UDP source port, ranked and counted as an exact static permit.

A malformed frame with an announcement increments counter 10 once, even when
a bad tkeep or another frame fault comes with a discovery parameter or inline
QoS list that runs past its DATA.

diff --git a/doc/interface.rst b/doc/interface.rst
index 9aafe85..2bad972 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -284,7 +284,9 @@ The serialized payload of a DATA starts at submessage byte
 8 + octetsToInlineQos. When flag bit 1 (Q) is set, an inline QoS parameter
 list comes first and is skipped up to its PID_SENTINEL. An octetsToInlineQos
 below 16, or one that points past the submessage, makes the frame malformed.
-Odd values of 16 or more are legal.
+Odd values of 16 or more are legal. In an announcement (section 6.1), an
+inline QoS list without PID_SENTINEL before the end of the DATA makes the
+frame malformed.
 
 4.3 Frame-Level Outcomes
 ------------------------
@@ -299,6 +301,9 @@ record. Announcements earlier in a frame reach the tables even when the frame
 is later found malformed or truncated. An announcement that is itself cut or
 malformed is ignored, and the frame's final record is a drop with reason 7. A
 fragment that is malformed or truncated is counted in counter 10 or 11 only.
+A malformed frame increments counter 10 once, however many of its faults are
+found (a bad tkeep and a discovery parameter that runs past its DATA, for
+example).
 
 .. list-table::
    :header-rows: 1
@@ -403,8 +408,8 @@ The reason codes are listed below.
    * - 4
      - 1
      - ``REASON_STATIC``
-     - a valid static permit matches GUID, IPv4 source address and UDP source
-       port
+     - a valid static permit matches the writer, IPv4 source address and UDP
+       source port (section 5.3)
    * - 5
      - 0
      - ``REASON_UNKNOWN``
@@ -427,8 +432,8 @@ W, current source prefix P, IPv4 source address A and UDP source port U. The
 first rule that applies decides the record:
 
 1. W is the SPDP writer (``32'h000100C2``): pass, reason 1.
-2. A valid static permit holds GUID {P, W}, address A and port U: pass,
-   reason 4.
+2. A valid static permit holds prefix P, address A, port U and either writer
+   entity ID W or ``32'h00000000``: pass, reason 4.
 3. W is a built-in writer (kind ``0xC2`` or ``0xC3``): pass with reason 2 when
    P is known and its stored address equals A, else drop with reason 5.
 4. W is a user writer (any other kind). Drop with reason 5 when P is unknown
@@ -440,6 +445,18 @@ first rule that applies decides the record:
 P is known when the participant lookup for P found a slot (section 7.3). The
 lookup result is held for the rest of the message or until the next INFO_SRC.
 
+A static permit whose writer entity ID is ``32'h00000000`` (``EID_UNKNOWN``)
+is a wildcard permit. It matches a DATA or DATA_FRAG from every writer of its
+GUID prefix that arrives from its IPv4 address and UDP port, while any other
+static permit matches its one writer only. A wildcard permit takes the place
+of an exact permit in the order above. The SPDP writer therefore still passes
+by rule 1 with reason 1, and every other writer of the prefix, built-in
+writers included, passes by rule 2 with reason 4. Rule 2 needs no participant
+hit, and a participant that is unknown or was refused a slot is admitted this
+way. A DATA whose own writer entity ID is ``32'h00000000`` is one of these
+writers. Every record with reason 4, from an exact or a wildcard permit,
+increments counter 4 (``CNT_REASON_BASE`` + 4, section 9).
+
 5.4 Final Record and Ordering
 -----------------------------
 
@@ -576,8 +593,8 @@ The endpoint belongs to the source participant of the message. The
 announcement is ignored, and not counted, unless the prefix of
 PID_ENDPOINT_GUID equals the source prefix and the check of the SEDP DATA
 itself found the participant (a hit) with either the stored address equal to
-the IPv4 source or a matching static permit. The endpoint record takes the
-slot index and generation from that check.
+the IPv4 source or a matching static permit, exact or wildcard (section 5.3).
+The endpoint record takes the slot index and generation from that check.
 
 The record then goes to the match queue, with these outcomes:
 
@@ -872,7 +889,7 @@ bytes, laid out as follows.
    * - 4 to 15
      - GUID prefix
    * - 16 to 19
-     - writer entity ID
+     - writer entity ID, ``32'h00000000`` for every writer of the prefix
    * - 20 to 23
      - IPv4 address
    * - 24 to 25
@@ -898,6 +915,12 @@ The READ_COUNTER command is 4 bytes, laid out as follows.
 A WRITE_PERMIT replaces static permit k whole. A permit written with valid 0
 matches nothing. All static permits are invalid after a core reset.
 
+A permit written with writer entity ID ``32'h00000000`` is a wildcard permit
+(section 5.3). A later WRITE_PERMIT of the same index with a nonzero writer
+entity ID makes it an exact permit for that writer alone, and one with 0 makes
+it a wildcard permit again. Each form holds from the write on, as section 10
+states for every WRITE_PERMIT.
+
 Counter reads run one per cycle and can lag their command by up to 8 cycles.
 A READ_COUNTER returns the counter's value in the cycle of the read, and an
 increment in that same cycle is not included.
diff --git a/model/ddsfw_model.sv b/model/ddsfw_model.sv
index c6f056e..f4c92e5 100644
--- a/model/ddsfw_model.sv
+++ b/model/ddsfw_model.sv
@@ -72,6 +72,9 @@ package ddsfw_model_pkg;
   // keep no more endpoints than this between two settles.
   localparam int SAFE_QUEUE_DEPTH = 4;
 
+  // Writer entity ID of a static permit for every writer of its prefix
+  localparam logic [31:0] WILDCARD_EID = 32'h0000_0000;
+
   // ---------------------------------------------------------------------------
   // Model
   // ---------------------------------------------------------------------------
@@ -412,7 +415,8 @@ package ddsfw_model_pkg;
       known_port = v.hit ? part_port[v.pidx] : 16'h0;
       static_hit = 1'b0;
       for (int i = 0; i < STATIC_PERMITS; i++) begin
-        if (static_valid[i] && static_prefix[i] == prefix && static_eid[i] == writer &&
+        if (static_valid[i] && static_prefix[i] == prefix &&
+            (static_eid[i] == writer || static_eid[i] == WILDCARD_EID) &&
             static_ip[i] == ip && static_port[i] == port) begin
           static_hit = 1'b1;
         end
@@ -956,7 +960,9 @@ package ddsfw_model_pkg;
                 for (int i = payload_at; i < sub_end; i++) begin
                   payload.push_back(f[i]);
                 end
-                if (writer == EID_SPDP_WRITER) begin
+                if (payload_at > sub_end) begin
+                  status = EXTRACT_MALFORMED;
+                end else if (writer == EID_SPDP_WRITER) begin
                   status = extract_spdp(payload, src_ip, effect);
                 end else begin
                   status = extract_sedp(payload, writer == EID_SEDP_PUB, effect);
@@ -1032,6 +1038,7 @@ package ddsfw_model_pkg;
       return records;
     endfunction
 
+    // An inline QoS list without PID_SENTINEL before limit gives limit + 1
     static function int skip_inline_qos(bytes_t f, int at, int limit, bit little);
       int pos;
       logic [15:0] pid;
@@ -1043,7 +1050,7 @@ package ddsfw_model_pkg;
         end
         pos = pos + 4 + get16(f, pos + 2, little);
       end
-      return limit;
+      return limit + 1;
     endfunction
 
     function void uncount_record(logic [15:0] data, logic last);
diff --git a/rtl/ddsfw_checker.sv b/rtl/ddsfw_checker.sv
index 07f344a..c25bb60 100644
--- a/rtl/ddsfw_checker.sv
+++ b/rtl/ddsfw_checker.sv
@@ -130,16 +130,20 @@ module ddsfw_checker
   // Static permit compare
   // ---------------------------------------------------------------------------
 
+  // A permit whose writer entity ID is unknown takes every writer of its
+  // GUID prefix
   logic [STATIC_PERMITS-1:0] static_match;
+  logic [STATIC_PERMITS-1:0] static_any_writer;
   logic                      static_hit;
 
   always_comb begin
     for (int i = 0; i < STATIC_PERMITS; i++) begin
-      static_match[i] = static_valid[i]
-                      & (static_prefix[i] == chk_prefix)
-                      & (static_eid[i] == chk_eid)
-                      & (static_ip[i] == chk_src_ip)
-                      & (static_port[i] == chk_src_port);
+      static_any_writer[i] = (static_eid[i] == EID_UNKNOWN);
+      static_match[i]      = static_valid[i]
+                           & (static_prefix[i] == chk_prefix)
+                           & ((static_eid[i] == chk_eid) | static_any_writer[i])
+                           & (static_ip[i] == chk_src_ip)
+                           & (static_port[i] == chk_src_port);
     end
   end
 
diff --git a/rtl/ddsfw_parser.sv b/rtl/ddsfw_parser.sv
index afc5543..d15d90b 100644
--- a/rtl/ddsfw_parser.sv
+++ b/rtl/ddsfw_parser.sv
@@ -1189,20 +1189,65 @@ module ddsfw_parser (
   // Counter events
   // ---------------------------------------------------------------------------
 
-  // Three sources share the malformed counter, so coincident events are
+  // Two sources share the malformed counter, so coincident events are
   // queued and counted one per cycle.
 
   logic [1:0] malformed_backlog;
-  logic [2:0] malformed_total;
   logic       malformed_event;
   logic       truncated_event;
   logic       fragment_event;
   logic       refused_event;
 
-  assign malformed_total = {1'b0, malformed_backlog} +
-                           {2'b00, flush & end_malformed} +
-                           {2'b00, qos_malformed} +
-                           {2'b00, ex_malformed};
+  // Announcement frames count once
+  logic       frame_fault;
+  logic       announce_counted;
+  logic       announce_malformed;
+  logic       announce_clear;
+  logic       announce_open;
+  logic       await_delayed;
+  logic       late_malformed;
+  logic [2:0] total_quiet;
+  logic [2:0] total_fault;
+  logic [1:0] backlog_quiet;
+  logic [1:0] backlog_fault;
+
+  // The extractor and the inline QoS skip report a runaway list up to 8
+  // cycles after the frame end, and the next frame's first announcement comes
+  // no earlier than its tenth beat. Every event before that belongs to the
+  // last announcement frame.
+  //
+  // The bit is cleared on the rise of frame_await, one cycle after the first
+  // announcement, to keep the announcement decode out of its input. An event
+  // in that cycle belongs to the new frame (one cut right behind the writer
+  // ID), so it counts and sets the bit again.
+  assign frame_fault        = flush & end_malformed;
+  assign announce_malformed = (frame_fault & frame_await) | qos_malformed | ex_malformed;
+  assign announce_clear     = frame_await & ~await_delayed;
+  assign announce_open      = announce_clear | ~announce_counted;
+  assign late_malformed     = (qos_malformed | ex_malformed) & announce_open;
+
+  // The frame end fault arrives last from the length compare, so the next
+  // backlog and event are formed for both of its values and it only selects.
+  assign total_quiet = {1'b0, malformed_backlog} + {2'b00, late_malformed};
+  assign total_fault = {1'b0, malformed_backlog} +
+                       (frame_await ? {2'b00, announce_open} : 3'd1 + {2'b00, late_malformed});
+
+  assign backlog_quiet = (total_quiet == 3'd0) ? 2'd0 : 2'(total_quiet - 3'd1);
+  assign backlog_fault = (total_fault == 3'd0) ? 2'd0 : 2'(total_fault - 3'd1);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      await_delayed    <= 1'b0;
+      announce_counted <= 1'b0;
+    end else begin
+      await_delayed <= frame_await;
+      if (announce_clear) begin
+        announce_counted <= announce_malformed;
+      end else if (announce_malformed) begin
+        announce_counted <= 1'b1;
+      end
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -1212,8 +1257,8 @@ module ddsfw_parser (
       fragment_event    <= 1'b0;
       refused_event     <= 1'b0;
     end else begin
-      malformed_event   <= (malformed_total != 3'd0);
-      malformed_backlog <= (malformed_total == 3'd0) ? 2'd0 : 2'(malformed_total - 3'd1);
+      malformed_event   <= frame_fault ? (total_fault != 3'd0) : (total_quiet != 3'd0);
+      malformed_backlog <= frame_fault ? backlog_fault : backlog_quiet;
       truncated_event   <= flush & end_truncated;
       fragment_event    <= flush & end_fragment;
       refused_event     <= view_valid & v_config_refused;
diff --git a/rtl/ddsfw_pkg.sv b/rtl/ddsfw_pkg.sv
index a6ebc72..ce05e4a 100644
--- a/rtl/ddsfw_pkg.sv
+++ b/rtl/ddsfw_pkg.sv
@@ -24,6 +24,7 @@ package ddsfw_pkg;
   // RTPS constants
   // ---------------------------------------------------------------------------
 
+  localparam logic [31:0] EID_UNKNOWN      = 32'h0000_0000;
   localparam logic [31:0] EID_SPDP_WRITER  = 32'h0001_00C2;
   localparam logic [31:0] EID_SEDP_PUB     = 32'h0000_03C2;
   localparam logic [31:0] EID_SEDP_SUB     = 32'h0000_04C2;
diff --git a/tb/ddsfw_tb.sv b/tb/ddsfw_tb.sv
index d73af5f..af90991 100644
--- a/tb/ddsfw_tb.sv
+++ b/tb/ddsfw_tb.sv
@@ -125,6 +125,7 @@ module ddsfw_tb;
     bit          stated;
     bit          stated_bare;
     logic [3:0]  stated_code;
+    string       name;
     bit          permit_either;
     bit          permit_seen;
     bit          permit_taken;
@@ -202,6 +203,13 @@ module ddsfw_tb;
                      last ? " final" : "");
   endfunction
 
+  function automatic string frame_text(int frame);
+    if (frames_by_id.exists(frame) && frames_by_id[frame].name.len() > 0) begin
+      return $sformatf("frame %0d (%s)", frame, frames_by_id[frame].name);
+    end
+    return $sformatf("frame %0d", frame);
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Clocks and tick
   // ---------------------------------------------------------------------------
@@ -386,7 +394,7 @@ module ddsfw_tb;
         void'(expected.pop_front());
         continue;
       end
-      fail($sformatf("frame %0d: expected %s%s, seen %s", e.frame, record_text(e.data, e.last),
+      fail($sformatf("%s: expected %s%s, seen %s", frame_text(e.frame), record_text(e.data, e.last),
                      e.has_alt ? {" or ", record_text(e.alt, e.last)} : "",
                      record_text(data, last)));
       void'(expected.pop_front());
@@ -418,8 +426,8 @@ module ddsfw_tb;
           latency_best = latency;
         end
         if (latency > LATENCY_LIMIT) begin
-          fail($sformatf("frame %0d: check record %s came %0d cycles after its writer beat",
-                         e.frame, record_text(data, last), latency));
+          fail($sformatf("%s: check record %s came %0d cycles after its writer beat",
+                         frame_text(e.frame), record_text(data, last), latency));
         end
       end
     end
@@ -437,12 +445,12 @@ module ddsfw_tb;
     end
     item = frames_by_id[frame];
     if (item.stated_bare && !last) begin
-      fail($sformatf("frame %0d: check record %s, where the frame gives none", frame,
+      fail($sformatf("%s: check record %s, where the frame gives none", frame_text(frame),
                      record_text(data, last)));
     end
     if (item.stated && last) begin
       if (data[3:0] != item.stated_code) begin
-        fail($sformatf("frame %0d: final record %s, stated pass %0d reason %0d", frame,
+        fail($sformatf("%s: final record %s, stated pass %0d reason %0d", frame_text(frame),
                        record_text(data, last), item.stated_code[3], item.stated_code[2:0]));
       end
     end
@@ -451,7 +459,7 @@ module ddsfw_tb;
         item.permit_seen = 1'b1;
         item.permit_taken = data[3];
       end else if (item.permit_seen && data[3] != item.permit_taken) begin
-        fail($sformatf("frame %0d: final record %s disagrees with its check record", frame,
+        fail($sformatf("%s: final record %s disagrees with its check record", frame_text(frame),
                        record_text(data, last)));
       end
     end
@@ -684,6 +692,7 @@ module ddsfw_tb;
     item.stated = 1'b0;
     item.stated_bare = 1'b0;
     item.stated_code = 4'h0;
+    item.name = "";
     item.permit_either = 1'b0;
     item.permit_seen = 1'b0;
     item.permit_taken = 1'b0;
@@ -703,6 +712,12 @@ module ddsfw_tb;
     tx_queue[tx_queue.size() - 1].stated_bare = 1'b1;
   endfunction
 
+  // The same, with a name that every failure of the frame reports
+  function automatic void state_named(string name, bit pass, logic [2:0] reason);
+    state_final(pass, reason);
+    tx_queue[tx_queue.size() - 1].name = name;
+  endfunction
+
   function automatic void send_bad_keep(octets_t bytes, int beat, logic [7:0] keep);
     send(bytes);
     tx_queue[tx_queue.size() - 1].bad_keep_beat = beat;
@@ -1282,6 +1297,33 @@ module ddsfw_tb;
   // parse: encapsulations, submessages, malformed, truncated, fragments
   // ---------------------------------------------------------------------------
 
+  // SEDP announcement whose last parameter runs past its DATA, then a PAD of
+  // pad_length octets unless 0. An inline QoS list comes first for qos 1,
+  // without its sentinel so that the list runs past the DATA, and for qos 2,
+  // whole with its sentinel in a low word so that the payload is shifted.
+  function automatic octets_t runaway_sedp(part_t a, int qos, int pad_length);
+    octets_t payload;
+    octets_t subs;
+    data_opts_t o;
+    o = frames::default_data();
+    o.inline_qos = (qos != 0);
+    o.inline_extra = (qos == 2) ? 8 : 0;
+    payload = frames::sedp_payload(stimulus::endpoint(a, stimulus::writer(24'h0A_0779), "Lamp",
+                                                      -1, -1, -1), 1'b1);
+    payload = payload[0:payload.size() - 5];
+    frames::put_octets(payload, '{8'h05, 8'h00, 8'h40, 8'h00});
+    subs = frames::sub_data(o, EID_PUB_READER, EID_SEDP_PUB, 64'd3, payload);
+    if (qos == 1) begin
+      subs[52] = 8'h00;
+      subs[53] = 8'h00;
+    end
+    if (pad_length > 0) begin
+      frames::put_octets(subs, frames::sub_pad(1'b0, pad_length));
+    end
+    return frames::udp_frame(frames::default_net(a.ip, 16'd7410, 32'hEFFF_0001, 16'd7400),
+                             frames::rtps_message(a.prefix, subs));
+  endfunction
+
   task automatic test_parse();
     part_t a;
     part_t b;
@@ -1299,6 +1341,10 @@ module ddsfw_tb;
     data_opts_t o;
     endpoint_desc_t e;
     logic [31:0] malformed_start;
+    int pad_lengths[4] = '{0, 40, 64, 96};
+    string keep_cases[3] = '{"whole", "bad tkeep in the DATA", "ragged last beat"};
+    string runaway_cases[3] = '{"SEDP parameter", "inline QoS", "SEDP parameter behind inline QoS"};
+    int writer_end = 14 + 20 + 8 + 20 + 16;  // headers and DATA up to the writer ID
 
     a = s.make_part(1, 20);
     b = s.make_part(2, 21);
@@ -1578,6 +1624,81 @@ module ddsfw_tb;
     read_some('{CNT_MALFORMED});
     check_count("malformed with a bad tkeep", CNT_MALFORMED, malformed_start, 2);
 
+    // An SEDP parameter or an inline QoS list that runs past its DATA, alone,
+    // with a bad tkeep inside the DATA and with a ragged last beat behind a PAD
+    for (int qos = 0; qos < 2; qos++) begin
+      bytes = runaway_sedp(a, qos, 40);
+      for (int keep = 0; keep < 3; keep++) begin
+        malformed_start = seen_counter[CNT_MALFORMED];
+        if (keep == 0) begin
+          send(bytes);
+        end else if (keep == 1) begin
+          send_bad_keep(bytes, 11, 8'h0F);
+        end else begin
+          send_bad_keep(bytes, (bytes.size() - 1) / 8, 8'h05);
+        end
+        state_final(1'b0, REASON_FRAME);
+        read_some('{CNT_MALFORMED});
+        check_count($sformatf("%s past its DATA, %s", runaway_cases[qos], keep_cases[keep]),
+                    CNT_MALFORMED, malformed_start, 1);
+      end
+    end
+
+    // The same with a bad tkeep, back to back with a second runaway
+    // announcement and a DATA. The PADs put the runaway count from 7 cycles
+    // after the frame end to 6 cycles before it.
+    gap_percent = 0;
+    verdict_ready_percent = 100;
+    foreach (pad_lengths[p]) begin
+      for (int qos = 0; qos < 3; qos++) begin
+        for (int keep = 1; keep < 3; keep++) begin
+          bytes = runaway_sedp(a, qos, pad_lengths[p]);
+          malformed_start = seen_counter[CNT_MALFORMED];
+          if (keep == 1) begin
+            send_bad_keep(bytes, 11, 8'h0F);
+          end else begin
+            send_bad_keep(bytes, (bytes.size() - 1) / 8, 8'h05);
+          end
+          state_final(1'b0, REASON_FRAME);
+          send(runaway_sedp(a, 0, 0));
+          state_final(1'b0, REASON_FRAME);
+          send(s.message(a, s.data_sub(wa, 1)));
+          read_some('{CNT_MALFORMED});
+          check_count($sformatf("%s past its DATA, %s, PAD %0d, back to back", runaway_cases[qos],
+                                keep_cases[keep], pad_lengths[p]),
+                      CNT_MALFORMED, malformed_start, 2);
+        end
+      end
+    end
+
+    // A counted runaway announcement, whole or with a bad tkeep, then a frame
+    // that ends right behind the writer ID of its first announcement with a
+    // bad tkeep on that beat. The second frame counts in the same cycle that
+    // clears the counted bit of the first.
+    foreach (pad_lengths[p]) begin
+      for (int keep = 0; keep < 2; keep++) begin
+        malformed_start = seen_counter[CNT_MALFORMED];
+        bytes = runaway_sedp(a, 0, pad_lengths[p]);
+        if (keep == 0) begin
+          send(bytes);
+        end else begin
+          send_bad_keep(bytes, 11, 8'h0F);
+        end
+        state_final(1'b0, REASON_FRAME);
+        bytes = runaway_sedp(a, 0, 0);
+        send_bad_keep(bytes[0:writer_end - 1], (writer_end - 1) / 8, 8'h2F);
+        state_final(1'b0, REASON_FRAME);
+        send(s.message(a, s.data_sub(wa, 1)));
+        read_some('{CNT_MALFORMED});
+        check_count($sformatf("announcement cut behind its writer ID after a runaway one, %s, PAD %0d",
+                              keep_cases[keep], pad_lengths[p]),
+                    CNT_MALFORMED, malformed_start, 2);
+      end
+    end
+
+    gap_percent = 25;
+    verdict_ready_percent = 70;
+
     // Fragments, trailer octets, and a configuration frame from another host
     subs = s.data_sub(wa, 1);
     n = stimulus::net_from(a, a.ip, a.port);
@@ -2459,6 +2580,104 @@ module ddsfw_tb;
     config_mode = CONFIG_ACCEPT;
     drain();
     reply_ready_percent = 100;
+    config_wildcard(a);
+  endtask
+
+  // Wildcard static permits, writer entity ID 0, for a participant that is
+  // unknown and for the known one. Each frame states its final record, and
+  // the reason-4 records are counted here as well as by the model.
+  task automatic config_wildcard(part_t a);
+    localparam logic [31:0] EID_C3_WRITER = 32'h0003_00C3;
+    part_t u;
+    part_t other;
+    part_t moved;
+    logic [31:0] wx;
+    logic [31:0] wy;
+    logic [31:0] wz;
+    logic [31:0] reason4_start;
+    octets_t subs;
+
+    // Two prefixes at one address and port
+    u = s.make_part(3, 102);
+    other = s.make_part(3, 102);
+    wx = stimulus::writer(24'h0D_0001);
+    wy = stimulus::writer(24'h0D_0002);
+    wz = stimulus::writer(24'h0D_0003);
+    read_some('{CNT_REASON_BASE + REASON_STATIC});
+    reason4_start = seen_counter[CNT_REASON_BASE + REASON_STATIC];
+
+    // Every writer of the prefix at the permit's address and port
+    write_static(4, 1'b1, u.prefix, WILDCARD_EID, u.ip, u.port);
+    send(s.one(u, wx));
+    state_named("wildcard permit, first user writer", 1'b1, REASON_STATIC);
+    send(s.one(u, wy));
+    state_named("wildcard permit, second user writer", 1'b1, REASON_STATIC);
+    send(s.user(u, '{wy, wx}));
+    state_named("wildcard permit, both writers in one message", 1'b1, REASON_STATIC);
+    subs = frames::sub_data_frag(frames::default_data(), 32'h0, wy, 64'd3, s.small_payload(5));
+    send(s.message(u, subs));
+    state_named("wildcard permit, DATA_FRAG", 1'b1, REASON_STATIC);
+    send(earliest(u, EID_SEDP_PUB));
+    state_named("wildcard permit, SEDP writer", 1'b1, REASON_STATIC);
+    send(earliest(u, EID_C3_WRITER));
+    state_named("wildcard permit, built-in writer of kind C3", 1'b1, REASON_STATIC);
+    send(earliest(u, WILDCARD_EID));
+    state_named("wildcard permit, writer entity ID 0", 1'b1, REASON_STATIC);
+    send(earliest(u, EID_SPDP_WRITER));
+    state_named("wildcard permit, SPDP writer", 1'b1, REASON_SPDP);
+
+    // Another port, address or prefix
+    send(s.one_from(u, wx, u.ip, u.port + 16'd1));
+    state_named("wildcard permit, wrong UDP port", 1'b0, REASON_UNKNOWN);
+    send(s.one_from(u, wx, u.ip ^ 32'h0000_0100, u.port));
+    state_named("wildcard permit, wrong IPv4 address", 1'b0, REASON_UNKNOWN);
+    send(s.one(other, wx));
+    state_named("wildcard permit, another prefix", 1'b0, REASON_UNKNOWN);
+    drain();
+
+    // Exact again for one writer, then a wildcard again, then invalid
+    write_static(4, 1'b1, u.prefix, wx, u.ip, u.port);
+    send(s.one(u, wx));
+    state_named("wildcard permit rewritten exact, its writer", 1'b1, REASON_STATIC);
+    send(s.one(u, wy));
+    state_named("wildcard permit rewritten exact, other writer", 1'b0, REASON_UNKNOWN);
+    send(earliest(u, EID_SEDP_PUB));
+    state_named("wildcard permit rewritten exact, SEDP writer", 1'b0, REASON_UNKNOWN);
+    write_static(4, 1'b1, u.prefix, WILDCARD_EID, u.ip, u.port);
+    send(s.one(u, wy));
+    state_named("wildcard permit written again, other writer", 1'b1, REASON_STATIC);
+    write_static(4, 1'b0, u.prefix, WILDCARD_EID, u.ip, u.port);
+    send(s.one(u, wx));
+    state_named("wildcard permit with valid 0, user writer", 1'b0, REASON_UNKNOWN);
+    send(earliest(u, EID_SEDP_PUB));
+    state_named("wildcard permit with valid 0, SEDP writer", 1'b0, REASON_UNKNOWN);
+    drain();
+
+    // An SEDP announcement from an address other than the stored one is
+    // taken on a wildcard permit, and its writer meets a reader
+    moved = a;
+    moved.ip = a.ip ^ 32'h0000_0080;
+    write_static(6, 1'b1, a.prefix, WILDCARD_EID, moved.ip, 16'd7410);
+    announce(moved, stimulus::endpoint(a, wz, "Wild", -1, -1, -1), 1'b1);
+    state_named("wildcard permit, SEDP announcement from another address", 1'b1,
+                REASON_STATIC);
+    announce(a, stimulus::endpoint(a, stimulus::reader(24'h0D_0004), "Wild", -1, -1, -1),
+             1'b0);
+    settle();
+    send(s.one(a, wz));
+    state_named("wildcard permit, writer announced from another address", 1'b1,
+                REASON_PERMIT);
+
+    // A wildcard permit of a known participant ranks above rules 3 and 4
+    write_static(5, 1'b1, a.prefix, WILDCARD_EID, a.ip, a.port);
+    send(earliest(a, EID_SEDP_SUB));
+    state_named("wildcard permit of a known participant, SEDP writer", 1'b1, REASON_STATIC);
+    send(s.one(a, stimulus::writer(24'h0D_0005)));
+    state_named("wildcard permit of a known participant, writer without a permit", 1'b1,
+                REASON_STATIC);
+    read_some('{CNT_REASON_BASE + REASON_STATIC});
+    check_count("wildcard permit, reason 4 records", CNT_REASON_BASE + REASON_STATIC,
+                reason4_start, 25);
   endtask
 
   // ---------------------------------------------------------------------------
