// =============================================================================
// ddsfw_model.sv  Transaction-level reference model of the filter
// =============================================================================

package ddsfw_model_pkg;

  import ddsfw_pkg::*;

  typedef logic [7:0] bytes_t[$];

  // ---------------------------------------------------------------------------
  // Table indices
  // ---------------------------------------------------------------------------

  typedef logic [PART_INDEX_BITS-1:0]   slot_t;
  typedef logic [PERMIT_SET_BITS-1:0]   set_t;
  typedef logic [PART_INDEX_BITS+39:0]  permit_key_t;

  // The tables are sized by their index widths, so that every index that a
  // hash gives lies inside them
  localparam int SLOT_SPACE = 1 << PART_INDEX_BITS;
  localparam int SET_SPACE  = 1 << PERMIT_SET_BITS;

  // Endpoint record with the slot index of the package's size
  typedef struct packed {
    slot_t       pidx;
    logic [7:0]  gen;
    logic [31:0] eid;
    logic        is_writer;
    logic        reliable;
    logic [1:0]  durability;
    logic        exclusive;
    logic [31:0] topic_crc;
    logic [31:0] type_crc;
  } entry_t;

  // ---------------------------------------------------------------------------
  // Hashes of both table sizes
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] rotate_octet(logic [7:0] value, int amount);
    logic [15:0] twice;
    twice = {value, value} << (amount % 8);
    return twice[15:8];
  endfunction

  // {f2, f1, f0} of a GUID prefix
  function automatic logic [23:0] prefix_folds(logic [95:0] prefix);
    logic [7:0] fold0;
    logic [7:0] fold1;
    logic [7:0] fold2;
    fold0 = 8'h00;
    fold1 = 8'h00;
    fold2 = 8'h00;
    for (int i = 0; i < 12; i++) begin
      fold0 ^= prefix[95 - 8*i -: 8];
      fold1 ^= rotate_octet(prefix[95 - 8*i -: 8], i + 1);
      fold2 ^= rotate_octet(prefix[95 - 8*i -: 8], 3*i + 5);
    end
    return {fold2, fold1, fold0};
  endfunction

  // {c2, c1, c0} of 256 slots
  function automatic logic [23:0] base_candidates(logic [95:0] prefix);
    logic [23:0] folds;
    logic [7:0]  first;
    folds = prefix_folds(prefix);
    first = folds[7:0];
    return {first ^ {1'b1, folds[22:16]}, first ^ {1'b0, folds[14:9], 1'b1}, first};
  endfunction

  // {c2, c1, c0} of 512 slots
  function automatic logic [26:0] large_candidates(logic [95:0] prefix);
    logic [23:0] folds;
    logic [8:0]  first;
    folds = prefix_folds(prefix);
    first = {folds[23], folds[7:0]};
    return {first ^ {1'b1, folds[22:16], folds[8]}, first ^ {1'b0, folds[15:9], 1'b1}, first};
  endfunction

  function automatic logic [8:0] base_permit_set(logic [7:0] pidx, logic [31:0] eid);
    return eid[16:8] ^ eid[25:17] ^ {3'b000, eid[31:26]} ^ {pidx, 1'b0} ^ {8'h00, pidx[7]};
  endfunction

  function automatic logic [9:0] large_permit_set(logic [8:0] pidx, logic [31:0] eid);
    return eid[17:8] ^ eid[27:18] ^ {6'b000000, eid[31:28]} ^ {pidx, 1'b0} ^ {9'h000, pidx[8]};
  endfunction

  // The three candidate slots of the package's size, c0 lowest
  function automatic logic [3*PART_INDEX_BITS-1:0] candidate_slots(logic [95:0] prefix);
    if (PART_INDEX_BITS == 9) begin
      return (3*PART_INDEX_BITS)'(large_candidates(prefix));
    end
    return (3*PART_INDEX_BITS)'(base_candidates(prefix));
  endfunction

  function automatic slot_t candidate(logic [95:0] prefix, int k);
    logic [3*PART_INDEX_BITS-1:0] slots;
    slots = candidate_slots(prefix);
    return slots[PART_INDEX_BITS*k +: PART_INDEX_BITS];
  endfunction

  function automatic set_t set_of(slot_t pidx, logic [31:0] eid);
    if (PART_INDEX_BITS == 9) begin
      return PERMIT_SET_BITS'(large_permit_set(9'(pidx), eid));
    end
    return PERMIT_SET_BITS'(base_permit_set(8'(pidx), eid));
  endfunction

  // ---------------------------------------------------------------------------
  // Expected outputs
  // ---------------------------------------------------------------------------

  // A record with an alternative is accepted in either form, and an optional
  // record may be absent. Both serve outcomes that the block may settle by
  // timing, and the scoreboard reports the form it saw.
  typedef struct {
    logic [15:0] data;
    logic        last;
    bit          optional;
    bit          has_alt;
    logic [15:0] alt;
    int          eid_offset;
    int          frame;
  } exp_record_t;

  typedef exp_record_t exp_records_t[$];

  // A counter may read one above its value (plus_one), or up to extra above it
  typedef struct {
    logic [31:0] value;
    bit          care;
    bit          plus_one;
    int          extra;
  } exp_word_t;

  class exp_reply;
    exp_word_t words[$];
    bit        optional;
    int        frame;
  endclass

  // Effects held until the scoreboard says how a frame ended
  class pending_effect;
    int          kind;
    entry_t      endpoint;
    logic [95:0] prefix;
    logic [31:0] ip;
    logic [15:0] port;
    logic [31:0] lease_ms;
  endclass

  localparam int EFFECT_SPDP = 1;
  localparam int EFFECT_SEDP = 2;

  typedef struct {
    bit          pass;
    logic [2:0]  reason;
    bit          hit;
    slot_t       pidx;
    logic [7:0]  gen;
  } verdict_t;

  localparam int EXTRACT_IGNORED   = 0;
  localparam int EXTRACT_OK        = 1;
  localparam int EXTRACT_MALFORMED = 2;

  localparam int CONFIG_ACCEPT = 0;
  localparam int CONFIG_REFUSE = 1;
  localparam int CONFIG_EITHER = 2;

  // Match queue depth of the top's default. Tests that need exact outcomes
  // keep no more endpoints than this between two settles.
  localparam int SAFE_QUEUE_DEPTH = MATCH_QUEUE_DEPTH_DEFAULT;

  // Writer entity ID of a static permit for every writer of its prefix
  localparam logic [31:0] WILDCARD_EID = 32'h0000_0000;

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  class ddsfw_model;

    // participant table
    bit          part_valid    [SLOT_SPACE];
    logic [7:0]  part_gen      [SLOT_SPACE];
    logic [95:0] part_prefix   [SLOT_SPACE];
    logic [31:0] part_ip       [SLOT_SPACE];
    logic [15:0] part_port     [SLOT_SPACE];
    logic [31:0] part_deadline [SLOT_SPACE];

    // endpoint and permit tables
    entry_t      endpoints[$];
    bit          way_valid [SET_SPACE][PERMIT_WAYS];
    permit_key_t way_key   [SET_SPACE][PERMIT_WAYS];

    // static permits
    bit          static_valid  [STATIC_PERMITS];
    logic [95:0] static_prefix [STATIC_PERMITS];
    logic [31:0] static_eid    [STATIC_PERMITS];
    logic [31:0] static_ip     [STATIC_PERMITS];
    logic [15:0] static_port   [STATIC_PERMITS];

    // counters
    logic [31:0] cnt   [COUNTERS];
    bit          loose [COUNTERS];
    int          extra [COUNTERS];
    int          refused_total;
    int          sedp_accepted_total;

    // match queue since the last settle
    entry_t      batch[$];

    // state
    logic [31:0] now_ms;
    bit          cut_pending;
    bit          tolerant;
    int          config_mode;
    int          frame_count;
    pending_effect pending[int];
    exp_reply    reply;

    // First octet of the beat with a tkeep fault in the next frame, or -1
    int          keep_fault_at;

    // last frame, for a tkeep fault found after it was processed
    int          frame_size;
    int          frame_ip_at;
    bit          frame_ether_ipv4;
    int          frame_ip_end;
    bit          frame_malformed;
    bit          frame_truncated;
    bit          frame_fragment;
    int          applied_ends[$];
    bit          verbose;

    function new();
      verbose = 1'b0;
      keep_fault_at = -1;
      power_up();
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    function void power_up();
      for (int i = 0; i < SLOT_SPACE; i++) begin
        part_valid[i]    = 1'b0;
        part_gen[i]      = 8'h00;
        part_prefix[i]   = '0;
        part_ip[i]       = '0;
        part_port[i]     = '0;
        part_deadline[i] = '0;
      end
      endpoints.delete();
      for (int s = 0; s < SET_SPACE; s++) begin
        for (int w = 0; w < PERMIT_WAYS; w++) begin
          way_valid[s][w] = 1'b0;
          way_key[s][w]   = '0;
        end
      end
      frame_count = 0;
      core_reset();
    endfunction

    // Tables stay; everything else restarts and the deadlines get the grace
    function void core_reset();
      for (int i = 0; i < STATIC_PERMITS; i++) begin
        static_valid[i]  = 1'b0;
        static_prefix[i] = '0;
        static_eid[i]    = '0;
        static_ip[i]     = '0;
        static_port[i]   = '0;
      end
      for (int i = 0; i < COUNTERS; i++) begin
        cnt[i]   = '0;
        loose[i] = 1'b0;
        extra[i] = 0;
      end
      refused_total = 0;
      sedp_accepted_total = 0;
      batch.delete();
      pending.delete();
      now_ms = '0;
      for (int i = 0; i < SLOT_SPACE; i++) begin
        if (part_valid[i]) begin
          part_deadline[i] = WARM_GRACE_MS;
        end
      end
      cut_pending = 1'b1;
      tolerant = 1'b0;
      config_mode = CONFIG_ACCEPT;
    endfunction

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    function void count(int index);
      cnt[index] = cnt[index] + 1;
    endfunction

    function void count_record(logic [15:0] data, logic last);
      count(CNT_REASON_BASE + data[2:0]);
      if (last) begin
        count(data[3] ? CNT_FRAME_PASS : CNT_FRAME_DROP);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Participant table
    // -------------------------------------------------------------------------

    function int find_participant(logic [95:0] prefix);
      slot_t slot;
      for (int k = 0; k < 3; k++) begin
        slot = candidate(prefix, k);
        if (part_valid[slot] && part_prefix[slot] == prefix) begin
          return slot;
        end
      end
      return -1;
    endfunction

    // Slot that an SPDP of this prefix would take now, or -1
    function int slot_for(logic [95:0] prefix);
      int found;
      found = find_participant(prefix);
      if (found >= 0) begin
        return found;
      end
      for (int k = 0; k < 3; k++) begin
        if (!part_valid[candidate(prefix, k)]) begin
          return candidate(prefix, k);
        end
      end
      return -1;
    endfunction

    function void spdp_learn(logic [95:0] prefix, logic [31:0] ip, logic [15:0] port,
                             logic [31:0] lease_ms);
      int slot;
      bit known;
      known = (find_participant(prefix) >= 0);
      slot = slot_for(prefix);
      if (slot < 0) begin
        count(CNT_PART_REFUSED);
        return;
      end
      part_valid[slot]    = 1'b1;
      part_prefix[slot]   = prefix;
      part_ip[slot]       = ip;
      part_port[slot]     = port;
      part_deadline[slot] = now_ms + lease_ms;
      count(known ? CNT_PART_REFRESHED : CNT_PART_LEARNED);
      if (verbose) begin
        $display("model: participant %h in slot %0d gen %0d at %h:%0d", prefix, slot,
                 part_gen[slot], ip, port);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Permits
    // -------------------------------------------------------------------------

    function bit permit_present(slot_t pidx, logic [7:0] gen, logic [31:0] eid);
      set_t set;
      set = set_of(pidx, eid);
      for (int w = 0; w < PERMIT_WAYS; w++) begin
        if (way_valid[set][w] && way_key[set][w] == {pidx, gen, eid}) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void install(slot_t pidx, logic [7:0] gen, logic [31:0] eid, bit together = 1'b0);
      set_t set;
      set = set_of(pidx, eid);
      if (permit_present(pidx, gen, eid)) begin
        return;
      end
      for (int w = 0; w < PERMIT_WAYS; w++) begin
        if (!way_valid[set][w]) begin
          way_valid[set][w] = 1'b1;
          way_key[set][w]   = {pidx, gen, eid};
          count(CNT_PERMIT_INSTALL);
          if (verbose) begin
            $display("model: permit %0d/%0d/%h in set %0d way %0d", pidx, gen, eid, set, w);
          end
          return;
        end
      end
      count(CNT_PERMIT_FULL);
      if (together) begin
        extra[CNT_PERMIT_FULL]++;
      end
    endfunction

    function int ways_used(set_t set);
      int used;
      used = 0;
      for (int w = 0; w < PERMIT_WAYS; w++) begin
        used += way_valid[set][w];
      end
      return used;
    endfunction

    // -------------------------------------------------------------------------
    // Match engine
    // -------------------------------------------------------------------------

    function bit compatible(entry_t writer, entry_t reader);
      return writer.is_writer && !reader.is_writer &&
             writer.topic_crc == reader.topic_crc && writer.type_crc == reader.type_crc &&
             writer.reliable >= reader.reliable && writer.durability >= reader.durability &&
             writer.exclusive == reader.exclusive;
    endfunction

    function void pair(entry_t a, entry_t b, bit together);
      if (compatible(a, b)) begin
        install(a.pidx, a.gen, a.eid, together);
      end
      if (compatible(b, a)) begin
        install(b.pidx, b.gen, b.eid, together);
      end
    endfunction

    function bit same_guid(entry_t a, entry_t b);
      return a.pidx == b.pidx && a.gen == b.gen && a.eid == b.eid;
    endfunction

    function void enqueue(entry_t endpoint, bit exact);
      foreach (batch[i]) begin
        if (same_guid(batch[i], endpoint)) begin
          count(CNT_QUEUE_DUP);
          return;
        end
      end
      if (batch.size() >= SAFE_QUEUE_DEPTH && exact) begin
        $error("model: more than %0d endpoints queued between settles", SAFE_QUEUE_DEPTH);
      end
      batch.push_back(endpoint);
    endfunction

    // Resolve the queue as the block has done after a full wrap of every entry.
    // A record meets a partner queued with it when the partner is written, and
    // again when its own scan reaches that entry if it has not passed it yet,
    // so a refused install of such a pair may be counted twice.
    function void settle();
      entry_t endpoint;
      entry_t written[$];
      int updated;
      bit together;
      while (batch.size() > 0) begin
        endpoint = batch.pop_front();
        updated = -1;
        foreach (endpoints[i]) begin
          together = 1'b0;
          foreach (written[k]) begin
            together |= same_guid(written[k], endpoints[i]);
          end
          pair(endpoint, endpoints[i], together);
          if (same_guid(endpoints[i], endpoint)) begin
            updated = i;
          end
        end
        if (updated >= 0) begin
          endpoints[updated] = endpoint;
          written.push_back(endpoint);
          count(CNT_EP_UPDATED);
        end else if (endpoints.size() < EP_ENTRIES) begin
          endpoints.push_back(endpoint);
          written.push_back(endpoint);
          count(CNT_EP_STORED);
        end else begin
          count(CNT_EP_TABLE_FULL);
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Sweeper and scrub
    // -------------------------------------------------------------------------

    // One tick: entries left stale by earlier retirements are scrubbed first,
    // then expired slots retire. Counter 27 is exact once a full pass has run
    // after the tick that retired a slot.
    function void tick();
      scrub();
      now_ms = now_ms + 1;
      for (int i = 0; i < SLOT_SPACE; i++) begin
        if (part_valid[i] && $signed(now_ms - part_deadline[i]) > 0) begin
          part_valid[i] = 1'b0;
          part_gen[i]   = part_gen[i] + 8'd1;
          count(CNT_PART_RETIRED);
          if (verbose) begin
            $display("model: participant slot %0d retired at %0d ms", i, now_ms);
          end
        end
      end
    endfunction

    function bit stale(slot_t pidx, logic [7:0] gen);
      return !part_valid[pidx] || part_gen[pidx] != gen;
    endfunction

    function void scrub();
      for (int i = endpoints.size() - 1; i >= 0; i--) begin
        if (stale(endpoints[i].pidx, endpoints[i].gen)) begin
          endpoints.delete(i);
          count(CNT_SCRUB_CLEARED);
        end
      end
      for (int s = 0; s < SET_SPACE; s++) begin
        for (int w = 0; w < PERMIT_WAYS; w++) begin
          if (way_valid[s][w] &&
              stale(way_key[s][w][PART_INDEX_BITS+39:40], way_key[s][w][39:32])) begin
            way_valid[s][w] = 1'b0;
            count(CNT_SCRUB_CLEARED);
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Check
    // -------------------------------------------------------------------------

    function verdict_t check(logic [95:0] prefix, logic [31:0] writer, logic [31:0] ip,
                             logic [15:0] port);
      verdict_t v;
      int slot;
      bit static_hit;
      logic [31:0] known_ip;
      logic [15:0] known_port;
      slot = find_participant(prefix);
      v.hit  = (slot >= 0);
      v.pidx = v.hit ? slot_t'(slot) : '0;
      v.gen  = v.hit ? part_gen[v.pidx] : 8'h00;
      known_ip = v.hit ? part_ip[v.pidx] : 32'h0;
      known_port = v.hit ? part_port[v.pidx] : 16'h0;
      static_hit = 1'b0;
      for (int i = 0; i < STATIC_PERMITS; i++) begin
        if (static_valid[i] && static_prefix[i] == prefix &&
            (static_eid[i] == writer || static_eid[i] == WILDCARD_EID) &&
            static_ip[i] == ip && static_port[i] == port) begin
          static_hit = 1'b1;
        end
      end
      if (writer == EID_SPDP_WRITER) begin
        v.pass = 1'b1;
        v.reason = REASON_SPDP;
      end else if (static_hit) begin
        v.pass = 1'b1;
        v.reason = REASON_STATIC;
      end else if (writer[7:0] == 8'hC2 || writer[7:0] == 8'hC3) begin
        v.pass = v.hit && known_ip == ip;
        v.reason = v.pass ? REASON_BUILTIN : REASON_UNKNOWN;
      end else if (!v.hit || known_ip != ip) begin
        v.pass = 1'b0;
        v.reason = REASON_UNKNOWN;
      end else if (known_port != port) begin
        v.pass = 1'b0;
        v.reason = REASON_NO_PERMIT;
      end else if (permit_present(v.pidx, v.gen, writer)) begin
        v.pass = 1'b1;
        v.reason = REASON_PERMIT;
      end else begin
        v.pass = 1'b0;
        v.reason = REASON_NO_PERMIT;
      end
      return v;
    endfunction

    // -------------------------------------------------------------------------
    // Discovery payloads
    // -------------------------------------------------------------------------

    static function logic [15:0] get16(bytes_t b, int at, bit little);
      return little ? {b[at + 1], b[at]} : {b[at], b[at + 1]};
    endfunction

    static function logic [31:0] get32(bytes_t b, int at, bit little);
      return little ? {b[at + 3], b[at + 2], b[at + 1], b[at]} :
                      {b[at], b[at + 1], b[at + 2], b[at + 3]};
    endfunction

    static function logic [95:0] get_prefix(bytes_t b, int at);
      logic [95:0] prefix;
      for (int i = 0; i < 12; i++) begin
        prefix[95 - 8*i -: 8] = b[at + i];
      end
      return prefix;
    endfunction

    static function logic [31:0] crc32(bytes_t b, int at, int length);
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < length; i++) begin
        crc = crc ^ {24'h0, b[at + i]};
        for (int k = 0; k < 8; k++) begin
          crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
        end
      end
      return ~crc;
    endfunction

    // Walk a parameter list. Returns the status and, in found_at, the offset of
    // the value of each pid of interest (the first occurrence).
    static function int walk(bytes_t b, output bit little, ref int found_at[int],
                             ref int locators[$]);
      int pos;
      logic [15:0] pid;
      logic [15:0] length;
      found_at.delete();
      locators.delete();
      little = 1'b0;
      if (b.size() < 4) begin
        return EXTRACT_IGNORED;
      end
      if ({b[0], b[1]} == 16'h0002) begin
        little = 1'b0;
      end else if ({b[0], b[1]} == 16'h0003) begin
        little = 1'b1;
      end else begin
        return EXTRACT_IGNORED;
      end
      // A list that ends with the DATA without PID_SENTINEL is ignored. The
      // end is counted in whole words of the payload.
      pos = 4;
      forever begin
        if (pos + 4 > b.size()) begin
          return (pos > (b.size() & ~3)) ? EXTRACT_MALFORMED : EXTRACT_IGNORED;
        end
        pid = get16(b, pos, little);
        length = get16(b, pos + 2, little);
        if (pid == PID_SENTINEL) begin
          return EXTRACT_OK;
        end
        if (pos + 4 + length > b.size()) begin
          return EXTRACT_MALFORMED;
        end
        if (pid == PID_UNICAST_LOC) begin
          locators.push_back(pos + 4);
        end else if (!found_at.exists(pid)) begin
          found_at[pid] = pos + 4;
        end
        pos = (pos + 4 + length + 3) & ~3;
      end
    endfunction

    // SPDP: returns the status and the learned fields
    function int extract_spdp(bytes_t b, logic [31:0] src_ip, output pending_effect effect);
      bit little;
      int found_at[int];
      int locators[$];
      int status;
      int chosen;
      logic signed [31:0] seconds;
      logic [63:0] fraction_ms;
      effect = new();
      effect.kind = EFFECT_SPDP;
      status = walk(b, little, found_at, locators);
      if (status != EXTRACT_OK) begin
        return status;
      end
      if (!found_at.exists(PID_PART_GUID)) begin
        return EXTRACT_IGNORED;
      end
      effect.prefix = get_prefix(b, found_at[PID_PART_GUID]);
      chosen = -1;
      foreach (locators[i]) begin
        if (chosen < 0 && get32(b, locators[i], little) == 32'd1 &&
            get32(b, locators[i] + 20, 1'b0) == src_ip) begin
          chosen = locators[i];
        end
      end
      foreach (locators[i]) begin
        if (chosen < 0 && get32(b, locators[i], little) == 32'd1) begin
          chosen = locators[i];
        end
      end
      if (chosen >= 0) begin
        effect.ip   = get32(b, chosen + 20, 1'b0);
        effect.port = get32(b, chosen + 4, little);
      end else begin
        effect.ip   = src_ip;
        effect.port = 16'd0;
      end
      if (found_at.exists(PID_LEASE)) begin
        seconds = get32(b, found_at[PID_LEASE], little);
        fraction_ms = (64'(get32(b, found_at[PID_LEASE] + 4, little)) * 64'd1000) >> 32;
        if (seconds < 0 || seconds >= 1073741) begin
          effect.lease_ms = LEASE_MAX_MS;
        end else begin
          effect.lease_ms = seconds * 1000 + fraction_ms[31:0];
        end
      end else begin
        effect.lease_ms = LEASE_DEFAULT_MS;
      end
      return EXTRACT_OK;
    endfunction

    function logic [31:0] string_crc(bytes_t b, int at, bit little);
      logic [31:0] length;
      length = get32(b, at, little);
      return crc32(b, at + 4, (length > 0) ? length - 1 : 0);
    endfunction

    // SEDP: returns the status and the endpoint GUID prefix
    function int extract_sedp(bytes_t b, bit is_writer, output pending_effect effect);
      bit little;
      int found_at[int];
      int locators[$];
      int status;
      effect = new();
      effect.kind = EFFECT_SEDP;
      status = walk(b, little, found_at, locators);
      if (status != EXTRACT_OK) begin
        return status;
      end
      if (!found_at.exists(PID_ENDPOINT_GUID) || !found_at.exists(PID_TOPIC_NAME) ||
          !found_at.exists(PID_TYPE_NAME)) begin
        return EXTRACT_IGNORED;
      end
      effect.prefix              = get_prefix(b, found_at[PID_ENDPOINT_GUID]);
      effect.endpoint.eid        = get32(b, found_at[PID_ENDPOINT_GUID] + 12, 1'b0);
      effect.endpoint.is_writer  = is_writer;
      effect.endpoint.topic_crc  = string_crc(b, found_at[PID_TOPIC_NAME], little);
      effect.endpoint.type_crc   = string_crc(b, found_at[PID_TYPE_NAME], little);
      effect.endpoint.reliable   = is_writer;
      effect.endpoint.durability = 2'd0;
      effect.endpoint.exclusive  = 1'b0;
      if (found_at.exists(PID_RELIABILITY)) begin
        effect.endpoint.reliable = (get32(b, found_at[PID_RELIABILITY], little) == 32'd2);
      end
      if (found_at.exists(PID_DURABILITY)) begin
        effect.endpoint.durability = get32(b, found_at[PID_DURABILITY], little);
      end
      if (found_at.exists(PID_OWNERSHIP)) begin
        effect.endpoint.exclusive = (get32(b, found_at[PID_OWNERSHIP], little) == 32'd1);
      end
      return EXTRACT_OK;
    endfunction

    function void apply_effect(pending_effect effect, bit exact);
      if (effect.kind == EFFECT_SPDP) begin
        spdp_learn(effect.prefix, effect.ip, effect.port, effect.lease_ms);
      end else begin
        sedp_accepted_total++;
        enqueue(effect.endpoint, exact);
      end
    endfunction

    // The scoreboard saw the final record of a frame that had two outcomes.
    // Which counter a refusal or an accepted repeat lands in depends on
    // timing, so those counters are compared as sums.
    function void resolve(int frame, bit refused);
      if (!pending.exists(frame)) begin
        return;
      end
      if (refused) begin
        refused_total++;
        count(CNT_QUEUE_FULL);
      end else begin
        apply_effect(pending[frame], 1'b0);
      end
      loose[CNT_QUEUE_FULL]  = 1'b1;
      loose[CNT_EXTRACT_OVF] = 1'b1;
      loose[CNT_EP_UPDATED]  = 1'b1;
      loose[CNT_QUEUE_DUP]   = 1'b1;
      pending.delete(frame);
    endfunction

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------

    function void add_word(logic [31:0] value, bit plus_one);
      exp_word_t w;
      w.value = value;
      w.care = 1'b1;
      w.plus_one = plus_one;
      w.extra = 0;
      reply.words.push_back(w);
    endfunction

    function void configure(bytes_t b, int at, int length);
      int pos;
      int replies;
      bit bad;
      logic [7:0] opcode;
      logic [7:0] index;
      exp_word_t w;
      reply = new();
      reply.optional = (config_mode == CONFIG_EITHER);
      reply.frame = frame_count;
      add_word(32'h0, 1'b0);
      pos = at;
      replies = 0;
      bad = 1'b0;
      while (pos < at + length && !bad) begin
        opcode = b[pos];
        index = (pos + 1 < at + length) ? b[pos + 1] : 8'h00;
        if (replies == CMD_PER_FRAME) begin
          bad = 1'b1;
        end else if (opcode == CMD_WRITE_PERMIT) begin
          if (pos + CMD_WRITE_BYTES > at + length || index >= STATIC_PERMITS) begin
            bad = 1'b1;
          end else begin
            static_valid[index]  = b[pos + 2][0];
            static_prefix[index] = get_prefix(b, pos + 4);
            static_eid[index]    = get32(b, pos + 16, 1'b0);
            static_ip[index]     = get32(b, pos + 20, 1'b0);
            static_port[index]   = get16(b, pos + 24, 1'b0);
            add_word({CMD_WRITE_PERMIT, index, 16'h0000}, 1'b0);
            pos += CMD_WRITE_BYTES;
          end
        end else if (opcode == CMD_READ_COUNTER) begin
          if (pos + CMD_READ_BYTES > at + length || index >= COUNTERS) begin
            bad = 1'b1;
          end else begin
            add_word({CMD_READ_COUNTER, index, 16'h0000}, 1'b0);
            w.value = cnt[index];
            w.care = !loose[index];
            w.plus_one = (index == CNT_REASON_BASE + REASON_FRAME || index == CNT_FRAME_DROP ||
                          index == CNT_CONFIG_OK);
            w.extra = extra[index];
            reply.words.push_back(w);
            pos += CMD_READ_BYTES;
          end
        end else begin
          bad = 1'b1;
        end
        if (bad) begin
          add_word({opcode, index, 8'h01, 8'h00}, 1'b0);
        end
        replies++;
      end
      if (bad) begin
        count(CNT_CONFIG_BAD);
      end
      reply.words[0].value = {REPLY_MAGIC, replies[7:0], 8'h00};
    endfunction

    // A reply that was optional arrived, or was found missing
    function void resolve_config(exp_reply r, bit accepted);
      if (accepted) begin
        count(CNT_CONFIG_OK);
      end else begin
        count(CNT_CONFIG_REFUSED);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Frame
    // -------------------------------------------------------------------------

    function exp_record_t make_record(logic [11:0] tag, bit pass, logic [2:0] reason,
                                      logic last, int eid_offset);
      exp_record_t r;
      r.data       = {tag, pass, reason};
      r.last       = last;
      r.optional   = 1'b0;
      r.has_alt    = 1'b0;
      r.alt        = '0;
      r.eid_offset = eid_offset;
      r.frame      = frame_count;
      return r;
    endfunction

    // The frame in flight when the core reset gets only a drop record
    function exp_records_t cut_frame(logic [11:0] tag);
      exp_records_t records;
      frame_count++;
      cut_pending = 1'b0;
      count(CNT_RESET_CUT);
      records.push_back(make_record(tag, 1'b0, REASON_FRAME, 1'b1, -1));
      count_record(records[0].data, 1'b1);
      return records;
    endfunction

    function exp_records_t process_frame(bytes_t f, logic [11:0] tag);
      exp_records_t records;
      exp_record_t r;
      verdict_t v;
      int pos;
      int ethertype;
      int vlans;
      int ip_at;
      int ihl;
      int total;
      int ip_end;
      int udp_at;
      int udp_length;
      int msg_at;
      int msg_end;
      int sub_at;
      int sub_end;
      int sub_length;
      int payload_at;
      int seen;
      bit ether_ipv4;
      bit ip_read;
      bit malformed;
      bit truncated;
      bit fragment_drop;
      bit config_drop;
      bit frame_drop;
      bit not_dds;
      bit await_effect;
      bit malformed_sub;
      logic [7:0] id;
      logic [7:0] flags;
      logic [15:0] otiq;
      logic [31:0] writer;
      logic [31:0] src_ip;
      logic [15:0] src_port;
      logic [15:0] dst_port;
      logic [95:0] prefix;
      logic [15:0] fragment;
      bit fragmented;
      bit first_drop_found;
      logic [2:0] first_drop_reason;
      bit any_check;
      logic [2:0] first_reason;
      pending_effect effect;
      pending_effect effects[$];
      int status;
      int payload_length;
      int keep_stop;
      bytes_t payload;

      reply = null;
      if (cut_pending) begin
        return cut_frame(tag);
      end
      frame_count++;

      malformed = 1'b0;
      fragment_drop = 1'b0;
      config_drop = 1'b0;
      not_dds = 1'b0;
      fragmented = 1'b0;
      any_check = 1'b0;
      first_drop_found = 1'b0;
      first_reason = REASON_NOT_DDS;
      first_drop_reason = REASON_NOT_DDS;
      ihl = 0;
      total = 0;
      ip_end = 0;

      seen = f.size();
      applied_ends.delete();
      keep_stop = (keep_fault_at >= 0) ? keep_fault_at + 6 : -1;

      // Ethernet. A frame that ends before its EtherType is not DDS.
      pos = 12;
      vlans = 0;
      ethertype = (pos + 2 <= seen) ? int'({f[pos], f[pos + 1]}) : -1;
      while ((ethertype == 16'h8100 || ethertype == 16'h88A8) && vlans < 2) begin
        pos += 4;
        vlans++;
        ethertype = (pos + 2 <= seen) ? int'({f[pos], f[pos + 1]}) : -1;
      end
      ip_at = pos + 2;
      ether_ipv4 = (ethertype == 16'h0800);
      not_dds = !ether_ipv4;
      ip_read = ether_ipv4 && (ip_at + 4 <= seen);

      // IPv4. The total length counts once its first word is read, also for
      // a header that is then rejected.
      if (ip_read) begin
        ihl = f[ip_at][3:0];
        total = {f[ip_at + 2], f[ip_at + 3]};
        ip_end = ip_at + total;
        if (f[ip_at][7:4] != 4'd4 || ihl < 5 || total < 4 * ihl) begin
          malformed = 1'b1;
        end else if (ip_at + 12 <= seen) begin
          fragment = {f[ip_at + 6], f[ip_at + 7]};
          if (f[ip_at + 9] != 8'd17) begin
            not_dds = 1'b1;
          end else if (fragment[13] || fragment[12:0] != 0) begin
            fragmented = 1'b1;
          end
        end
      end

      // UDP fragment. Truncation decides first. A later fragment passes, and
      // a first fragment passes unless it is short, to the configuration
      // port or RTPS.
      if (fragmented) begin
        udp_at = ip_at + 4 * ihl;
        if (seen < ip_end) begin
        end else if (fragment[12:0] >= 2) begin
          not_dds = 1'b1;
        end else if (fragment[12:0] == 1 || total - 4 * ihl < 12) begin
          fragment_drop = 1'b1;
        end else if (get16(f, udp_at + 4, 1'b0) < 8) begin
          malformed = 1'b1;
        end else if (get16(f, udp_at + 2, 1'b0) == CONFIG_UDP_PORT ||
                     (get16(f, udp_at + 4, 1'b0) >= 12 && get32(f, udp_at + 8, 1'b0) == 32'h5254_5053)) begin
          fragment_drop = 1'b1;
        end else begin
          not_dds = 1'b1;
        end
      end

      if (ip_read && !malformed && !not_dds && !fragmented && ip_at + 12 <= seen) begin
        src_ip = {f[ip_at + 12], f[ip_at + 13], f[ip_at + 14], f[ip_at + 15]};
        udp_at = ip_at + 4 * ihl;
        if (udp_at + 8 <= seen) begin
          udp_length = {f[udp_at + 4], f[udp_at + 5]};
          src_port = {f[udp_at], f[udp_at + 1]};
          dst_port = {f[udp_at + 2], f[udp_at + 3]};
          msg_at = udp_at + 8;
          msg_end = udp_at + udp_length;
          if (udp_length < 8 || udp_length > total - 4 * ihl) begin
            malformed = 1'b1;
          end else if (dst_port == CONFIG_UDP_PORT) begin
            config_drop = 1'b1;
            if (seen < ip_end) begin
            end else if (src_ip != HOST_IPV4) begin
              count(CNT_CONFIG_REFUSED);
            end else if (config_mode == CONFIG_REFUSE) begin
              count(CNT_CONFIG_REFUSED);
            end else begin
              // A tkeep fault ends the commands behind its beat
              payload_length = udp_length - 8;
              if (keep_stop >= 0 && keep_stop - msg_at < payload_length) begin
                payload_length = (keep_stop > msg_at) ? keep_stop - msg_at : 0;
              end
              configure(f, msg_at, payload_length);
              if (config_mode == CONFIG_ACCEPT) begin
                count(CNT_CONFIG_OK);
              end
            end
          end else if (msg_at + 4 > seen) begin
          end else if (msg_end - msg_at < 4 ||
                       {f[msg_at], f[msg_at + 1], f[msg_at + 2], f[msg_at + 3]} != 32'h5254_5053) begin
            not_dds = 1'b1;
          end else if (msg_at + 8 > seen) begin
            malformed = (seen >= ip_end);
          end else if (msg_end - msg_at < 20 || f[msg_at + 4] != 8'd2) begin
            malformed = 1'b1;
          end else begin

            // RTPS submessages. A parser fault ends the walk, while a list
            // that runs past its DATA does not.
            prefix = get_prefix(f, msg_at + 8);
            sub_at = msg_at + 20;
            while (sub_at < msg_end) begin
              if (sub_at + 4 > msg_end) begin
                malformed = 1'b1;
                break;
              end
              if (sub_at + 4 > seen) begin
                break;
              end
              id = f[sub_at];
              flags = f[sub_at + 1];
              sub_length = get16(f, sub_at + 2, flags[0]);
              if (sub_length == 0 && id != SUB_PAD && id != SUB_INFO_TS) begin
                sub_length = msg_end - sub_at - 4;
              end
              sub_end = sub_at + 4 + sub_length;
              malformed_sub = (sub_end > msg_end);
              if (!malformed_sub && (id == SUB_DATA || id == SUB_DATA_FRAG || id == SUB_INFO_SRC)) begin
                malformed_sub = (sub_length < 20);
              end
              if (!malformed_sub && (id == SUB_DATA || id == SUB_DATA_FRAG) && sub_at + 8 <= seen) begin
                otiq = get16(f, sub_at + 6, flags[0]);
                malformed_sub = (otiq < 16) || (sub_at + 8 + otiq > sub_end);
              end
              if (id == SUB_INFO_SRC && !malformed_sub) begin
                if (sub_at + 24 <= seen) begin
                  prefix = get_prefix(f, sub_at + 12);
                end
              end else if ((id == SUB_DATA || id == SUB_DATA_FRAG) && sub_at + 16 <= seen) begin
                writer = get32(f, sub_at + 12, 1'b0);
                v = check(prefix, writer, src_ip, src_port);
                r = make_record(tag, v.pass, v.reason, 1'b0, sub_at + 15);
                r.optional = malformed_sub;
                records.push_back(r);
                if (!r.optional) begin
                  count_record(r.data, 1'b0);
                  if (!any_check) begin
                    first_reason = v.reason;
                  end
                  any_check = 1'b1;
                  if (!v.pass && !first_drop_found) begin
                    first_drop_found = 1'b1;
                    first_drop_reason = v.reason;
                  end
                end

                // Discovery payload of a DATA that arrived whole, ahead of
                // any tkeep fault
                if (!malformed_sub && id == SUB_DATA && flags[2] && sub_end <= f.size() &&
                    (keep_stop < 0 || sub_end <= keep_stop) &&
                    (writer == EID_SPDP_WRITER || writer == EID_SEDP_PUB ||
                     writer == EID_SEDP_SUB)) begin
                  payload_at = sub_at + 8 + get16(f, sub_at + 6, flags[0]);
                  if (flags[1]) begin
                    payload_at = skip_inline_qos(f, payload_at, sub_end, flags[0]);
                  end
                  payload.delete();
                  for (int i = payload_at; i < sub_end; i++) begin
                    payload.push_back(f[i]);
                  end
                  if (payload_at > sub_end) begin
                    status = EXTRACT_MALFORMED;
                  end else if (writer == EID_SPDP_WRITER) begin
                    status = extract_spdp(payload, src_ip, effect);
                  end else begin
                    status = extract_sedp(payload, writer == EID_SEDP_PUB, effect);
                    if (status == EXTRACT_OK) begin
                      if (!(v.pass && v.hit && (v.reason == REASON_BUILTIN ||
                                                v.reason == REASON_STATIC)) ||
                          effect.prefix != prefix) begin
                        status = EXTRACT_IGNORED;
                      end
                      effect.endpoint.pidx = v.pidx;
                      effect.endpoint.gen  = v.gen;
                    end
                  end
                  if (verbose) begin
                    $display("model: frame %0d discovery writer %h status %0d", frame_count, writer,
                             status);
                  end
                  if (status == EXTRACT_MALFORMED) begin
                    malformed = 1'b1;
                  end else if (status == EXTRACT_OK) begin
                    effects.push_back(effect);
                    applied_ends.push_back(sub_end);
                  end
                end
              end
              if (malformed_sub) begin
                malformed = 1'b1;
                break;
              end
              sub_at = msg_at + ((sub_end - msg_at + 3) & ~3);
            end
          end
        end
      end

      // Frame-level outcome. Counters 10 and 11 count apart, so a frame that
      // is malformed and ends before its IPv4 total length counts in both,
      // and a frame that is not DDS is truncated all the same.
      truncated = (ether_ipv4 && !ip_read) || (ip_read && seen < ip_end);
      frame_drop = malformed || truncated || fragment_drop || config_drop;
      if (malformed) begin
        count(CNT_MALFORMED);
      end
      if (truncated) begin
        count(CNT_TRUNCATED);
      end
      if (fragment_drop && !malformed && !truncated) begin
        count(CNT_FRAGMENT);
      end
      frame_size       = f.size();
      frame_ip_at      = ip_at;
      frame_ether_ipv4 = ether_ipv4;
      frame_ip_end     = ip_read ? ip_end : -1;
      frame_malformed  = malformed;
      frame_truncated  = truncated;
      frame_fragment   = fragment_drop && !malformed && !truncated;

      // Discovery effects, also of a dropped frame
      await_effect = 1'b0;
      foreach (effects[i]) begin
        if (tolerant && !frame_drop) begin
          pending[frame_count] = effects[i];
          await_effect = 1'b1;
        end else begin
          apply_effect(effects[i], !tolerant);
        end
      end

      // Final record
      if (frame_drop) begin
        r = make_record(tag, 1'b0, REASON_FRAME, 1'b1, -1);
      end else if (not_dds) begin
        r = make_record(tag, 1'b1, REASON_NOT_DDS, 1'b1, -1);
      end else if (first_drop_found) begin
        r = make_record(tag, 1'b0, first_drop_reason, 1'b1, -1);
      end else begin
        r = make_record(tag, 1'b1, any_check ? first_reason : REASON_NOT_DDS, 1'b1, -1);
      end
      if (await_effect) begin
        r.has_alt = 1'b1;
        r.alt = {tag, 1'b0, REASON_FRAME};
      end else begin
        count_record(r.data, 1'b1);
      end
      records.push_back(r);
      return records;
    endfunction

    // Each parameter length is rounded up to 4 octets, counted from the start
    // of the list. A list without PID_SENTINEL before limit gives limit + 1.
    static function int skip_inline_qos(bytes_t f, int at, int limit, bit little);
      int pos;
      logic [15:0] pid;
      logic [15:0] length;
      pos = at;
      while (pos + 4 <= limit) begin
        pid = get16(f, pos, little);
        if (pid == PID_SENTINEL) begin
          return pos + 4;
        end
        length = get16(f, pos + 2, little);
        pos = pos + 4 + ((int'(length) + 3) & ~3);
      end
      return limit + 1;
    endfunction

    function void uncount_record(logic [15:0] data, logic last);
      cnt[CNT_REASON_BASE + data[2:0]] = cnt[CNT_REASON_BASE + data[2:0]] - 1;
      if (last) begin
        cnt[data[3] ? CNT_FRAME_PASS : CNT_FRAME_DROP] =
          cnt[data[3] ? CNT_FRAME_PASS : CNT_FRAME_DROP] - 1;
      end
    endfunction

    // The last frame carried a tkeep other than all ones before its last
    // beat, or a ragged last one, on the beat at from_offset. The parse stops
    // behind that beat, so checks from it on may be missing, and the frame is
    // malformed. It is still truncated when its EtherType showed IPv4 and the
    // fault came before the IPv4 first word, or when the total length that
    // was read exceeds the frame. The kept lanes of a ragged last beat must
    // count the octets sent. An announcement that runs on past the faulty
    // beat was ignored by process_frame, and none that was applied may end
    // in that beat.
    function void spoil_keep(ref exp_records_t records, input int from_offset);
      int last;
      int seen;
      bit ip_read;
      bit truncated;
      seen = from_offset + 6;
      ip_read = frame_ether_ipv4 && frame_ip_at + 4 <= seen && frame_ip_end >= 0;
      truncated = (frame_ether_ipv4 && frame_ip_at <= seen && !ip_read) ||
                  (ip_read && frame_size < frame_ip_end);
      foreach (applied_ends[i]) begin
        if (applied_ends[i] > from_offset) begin
          $error("model: a tkeep fault at octet %0d falls in an applied announcement", from_offset);
        end
      end
      if (frame_truncated) begin
        cnt[CNT_TRUNCATED] = cnt[CNT_TRUNCATED] - 1;
      end
      if (frame_fragment) begin
        cnt[CNT_FRAGMENT] = cnt[CNT_FRAGMENT] - 1;
      end
      if (truncated) begin
        count(CNT_TRUNCATED);
      end
      if (!frame_malformed) begin
        count(CNT_MALFORMED);
      end
      foreach (records[i]) begin
        if (!records[i].last && !records[i].optional && records[i].eid_offset >= from_offset) begin
          uncount_record(records[i].data, 1'b0);
          records[i].optional = 1'b1;
        end
      end
      last = records.size() - 1;
      uncount_record(records[last].data, 1'b1);
      records[last].data = {records[last].data[15:4], 1'b0, REASON_FRAME};
      count_record(records[last].data, 1'b1);
    endfunction

    // The final record of a frame with two outcomes is counted when seen
    function void seen_alternative(exp_record_t r, bit took_alt);
      count_record(took_alt ? r.alt : r.data, r.last);
      resolve(r.frame, took_alt);
    endfunction

  endclass

endpackage
