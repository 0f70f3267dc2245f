// =============================================================================
// ddsfw_scan_tb.sv  Endpoint scan below the top of written entries
// =============================================================================

`timescale 1ns/1ps

`define SCAN_ENDPOINTS harness.dut.u_tables.u_endpoints
`define SCAN_MATCH     harness.dut.u_tables.u_match

module ddsfw_scan_tb;

  import ddsfw_frames::*;
  import ddsfw_unit_words::*;

  ddsfw_unit_harness harness ();

  localparam int          CNT_STORED    = 18;
  localparam int          CNT_UPDATED   = 19;
  localparam int          CNT_FULL      = 20;
  localparam int          CNT_INSTALLED = 24;
  localparam int          CNT_CLEARED   = 27;
  localparam logic [31:0] FAR_DEADLINE  = 32'd1_000_000;
  localparam int          MACROS        = 2;
  localparam int          STORE_LIMIT   = 4_000 * TABLE_SCALE;
  localparam int          INSTALL_LIMIT = 3_000 * TABLE_SCALE;
  localparam int          PASS_LIMIT    = PASS_CYCLES;
  localparam int          LOWEST_LAST   = 3;
  localparam int          LAST_CHOICES  = 5;

  typedef enum {
    NOBODY,
    START_CLEAR,
    SCRUB,
    SCAN,
    MATCH_WRITE
  } requester_t;

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------

  logic [MACROS-1:0] enabled;
  logic [MACROS-1:0] writing;
  logic [$clog2(ENTRIES)-1:0] address [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_pins
    assign enabled[m] = `SCAN_ENDPOINTS.g_macro[m].u_sram.enable;
    assign writing[m] = `SCAN_ENDPOINTS.g_macro[m].u_sram.write;
    assign address[m] = `SCAN_ENDPOINTS.g_macro[m].u_sram.address;
  end

  // ---------------------------------------------------------------------------
  // Reads by requester
  // ---------------------------------------------------------------------------

  // The pins carry the grant of the cycle before. A wrap is the first
  // ENTRIES scan grants after a clear of the counts. The scan runs up to
  // three reads past the end of a wrap before the record leaves, and those
  // are counted apart.
  requester_t granted;
  int         pin_grant;
  int         scan_grants;
  int         first_scan_address;
  int         wrap_reads  [MACROS];
  int         late_reads  [MACROS];
  int         wrap_hits   [MACROS][ENTRIES];
  int         scrub_reads [MACROS];
  int         scrub_hits  [MACROS][ENTRIES];
  int         match_writes;
  int         written_entry;

  function automatic void clear_scan_counts();
    scan_grants        = 0;
    first_scan_address = -1;
    for (int m = 0; m < MACROS; m++) begin
      wrap_reads[m] = 0;
      late_reads[m] = 0;
      for (int a = 0; a < ENTRIES; a++) wrap_hits[m][a] = 0;
    end
  endfunction

  function automatic void clear_scrub_counts();
    for (int m = 0; m < MACROS; m++) begin
      scrub_reads[m] = 0;
      for (int a = 0; a < ENTRIES; a++) scrub_hits[m][a] = 0;
    end
  endfunction

  initial begin
    granted       = NOBODY;
    pin_grant     = 0;
    match_writes  = 0;
    written_entry = -1;
    clear_scan_counts();
    clear_scrub_counts();
  end

  always @(negedge harness.clk_core) begin
    for (int m = 0; m < MACROS; m++) begin
      if (enabled[m] === 1'b1 && writing[m] === 1'b0) begin
        if (granted == SCRUB) begin
          scrub_reads[m]++;
          scrub_hits[m][address[m]]++;
        end
        if (granted == SCAN && pin_grant < ENTRIES) begin
          wrap_reads[m]++;
          wrap_hits[m][address[m]]++;
        end
        if (granted == SCAN && pin_grant >= ENTRIES) late_reads[m]++;
      end
    end
    if (enabled[0] === 1'b1 && writing[0] === 1'b1 && granted == MATCH_WRITE) begin
      match_writes++;
      written_entry = int'(address[0]);
    end

    if (`SCAN_ENDPOINTS.clr_valid === 1'b1) begin
      granted = START_CLEAR;
    end else if (`SCAN_ENDPOINTS.sc_gnt === 1'b1) begin
      granted = SCRUB;
    end else if (`SCAN_ENDPOINTS.me_gnt === 1'b1) begin
      granted = (`SCAN_ENDPOINTS.me_write === 1'b1) ? MATCH_WRITE : SCAN;
    end else begin
      granted = NOBODY;
    end
    if (granted == SCAN) begin
      if (scan_grants == 0) first_scan_address = int'(`SCAN_ENDPOINTS.me_addr);
      pin_grant = scan_grants;
      scan_grants++;
    end
  end

  function automatic string wrap_text();
    return $sformatf("%0d scan grants from entry %0d, wrap reads %0d and %0d, %0d and %0d after it",
                     scan_grants, first_scan_address, wrap_reads[0], wrap_reads[1], late_reads[0],
                     late_reads[1]);
  endfunction

  // Every entry below the top read once in the wrap, none above it
  function automatic bit wrap_reads_below(int top, output string text);
    int wrong;
    wrong = 0;
    text  = "";
    for (int m = 0; m < MACROS; m++) begin
      for (int a = 0; a < ENTRIES; a++) begin
        if (wrap_hits[m][a] != ((a < top) ? 1 : 0)) begin
          wrong++;
          if (wrong <= 4) begin
            text = {text, $sformatf(" macro %0d entry %0d read %0d times;", m, a, wrap_hits[m][a])};
          end
        end
      end
    end
    text = $sformatf("top %0d, %s,%s", top, wrap_text(), text);
    return scan_grants >= ENTRIES && wrong == 0 && wrap_reads[0] == top && wrap_reads[1] == top;
  endfunction

  function automatic bit scrub_read_all(output string text);
    int missed;
    missed = 0;
    for (int m = 0; m < MACROS; m++) begin
      for (int a = 0; a < ENTRIES; a++) missed += (scrub_hits[m][a] != 1);
    end
    text = $sformatf("scrub reads %0d and %0d, %0d entries not read exactly once", scrub_reads[0],
                     scrub_reads[1], missed);
    return missed == 0 && scrub_reads[0] == ENTRIES && scrub_reads[1] == ENTRIES;
  endfunction

  // ---------------------------------------------------------------------------
  // Top of the written entries
  // ---------------------------------------------------------------------------

  // Checked on every cycle outside the start-up clear, which lowers the top
  // to 0 before it reaches the words above it
  bit    clearing;
  int    top_faults;
  string first_top_fault;

  initial begin
    clearing        = 1'b0;
    top_faults      = 0;
    first_top_fault = "";
  end

  always @(negedge harness.clk_core) begin
    int           top;
    logic [127:0] word;
    if (!clearing && `SCAN_ENDPOINTS.clr_valid === 1'b0 && !$isunknown(`SCAN_ENDPOINTS.used_top)) begin
      top = int'(`SCAN_ENDPOINTS.used_top);
      for (int entry = top; entry < ENTRIES; entry++) begin
        word = harness.entry_get(entry);
        if (word[ENTRY_VALID] === 1'b1 && entry_bad(word) === 1'b0) begin
          top_faults++;
          if (first_top_fault.len() == 0) begin
            first_top_fault = $sformatf("entry %0d valid at top %0d, cycle %0d", entry, top, harness.cycle);
          end
          break;
        end
      end
    end
    clearing = (`SCAN_ENDPOINTS.clr_valid === 1'b1);
  end

  // ---------------------------------------------------------------------------
  // Endpoints
  // ---------------------------------------------------------------------------

  stimulus sender;

  typedef struct {
    part_t       participant;
    logic [INDEX_BITS-1:0] slot;
    logic [7:0]  generation;
    logic [31:0] eid;
    bit          is_writer;
    string       topic;
  } announced_t;

  function automatic bit holds(logic [127:0] word, announced_t endpoint);
    return word[ENTRY_VALID] === 1'b1 && entry_bad(word) === 1'b0
        && word[ENTRY_PIDX_LO +: INDEX_BITS] === endpoint.slot
        && word[ENTRY_GEN_LO +: 8] === endpoint.generation
        && word[ENTRY_EID_LO +: 32] === endpoint.eid;
  endfunction

  function automatic void entries_holding(announced_t endpoint, output int found[$]);
    found.delete();
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (holds(harness.entry_get(entry), endpoint)) found.push_back(entry);
    end
  endfunction

  // Stored in exactly the given entry
  function automatic bit stored_in(announced_t endpoint, int entry, output string text);
    int    found[$];
    string listed;
    entries_holding(endpoint, found);
    listed = (found.size() == 0) ? " none" : "";
    foreach (found[i]) listed = {listed, $sformatf(" %0d", found[i])};
    text = $sformatf("endpoint %h in entries%s, last match write to entry %0d, expected entry %0d",
                     endpoint.eid, listed, written_entry, entry);
    return found.size() == 1 && found[0] == entry && written_entry == entry;
  endfunction

  // Participant in its first candidate slot, far from its deadline
  task automatic place(part_t participant, logic [7:0] generation, output logic [INDEX_BITS-1:0] slot);
    logic [2:0][INDEX_BITS-1:0] slots;
    slots = candidates(participant.prefix);
    slot  = slots[0];
    harness.slot_put(slot, slot_word(slot_spare(harness.slot_get(slot)), generation, participant.prefix,
                                     participant.ip, participant.port, FAR_DEADLINE));
  endtask

  function automatic announced_t make_endpoint(part_t participant, logic [INDEX_BITS-1:0] slot,
                                              logic [7:0] generation, logic [31:0] eid, bit is_writer,
                                              string topic);
    announced_t endpoint;
    endpoint.participant = participant;
    endpoint.slot        = slot;
    endpoint.generation  = generation;
    endpoint.eid         = eid;
    endpoint.is_writer   = is_writer;
    endpoint.topic       = topic;
    return endpoint;
  endfunction

  // SEDP announcement, then the wait for its record to leave the queue. The
  // scan counts start with the announcement, which finds the queue empty.
  task automatic store(string name, announced_t endpoint);
    endpoint_desc_t description;
    verdict_t       builtin[$];
    int             writes;
    int             waited;
    builtin       = '{verdict(1'b1, 3'd2)};
    description   = stimulus::endpoint(endpoint.participant, endpoint.eid, endpoint.topic, -1, -1, -1);
    writes        = match_writes;
    written_entry = -1;
    clear_scan_counts();
    harness.expect_frame(name, sender.sedp(endpoint.participant, description, endpoint.is_writer), builtin,
                         verdict(1'b1, 3'd2));
    waited = 0;
    while (match_writes == writes && waited < STORE_LIMIT) begin
      harness.idle(1);
      waited++;
    end
    while (`SCAN_MATCH.entry_valid !== '0 && waited < STORE_LIMIT) begin
      harness.idle(1);
      waited++;
    end
    harness.idle(4);
  endtask

  // ---------------------------------------------------------------------------
  // Scrub passes
  // ---------------------------------------------------------------------------

  task automatic scrub_pass();
    int waited;
    clear_scrub_counts();
    @(negedge harness.clk_core);
    harness.tick_1ms = ~harness.tick_1ms;
    waited = 0;
    while (harness.dut.u_tables.u_sweeper.scrub_running !== 1'b1 && waited < PASS_LIMIT) begin
      harness.idle(1);
      waited++;
    end
    while (harness.dut.u_tables.u_sweeper.scrub_running !== 1'b0 && waited < PASS_LIMIT) begin
      harness.idle(1);
      waited++;
    end
    harness.note($sformatf("scrub pass ended %0d cycles after the tick", waited));
  endtask

  function automatic bit cleared(logic [127:0] word);
    return word[ENTRY_VALID] === 1'b0 && entry_bad(word) === 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    xorshift         rng;
    string           known_fault;
    part_t           owner;
    part_t           guest;
    logic [INDEX_BITS-1:0] owner_slot;
    logic [INDEX_BITS-1:0] guest_slot;
    logic [7:0]      owner_generation;
    logic [7:0]      guest_generation;
    logic [2:0][INDEX_BITS-1:0] owner_slots;
    logic [2:0][INDEX_BITS-1:0] guest_slots;
    int              last;
    int              partner;
    int              stale;
    announced_t      stored[$];
    announced_t      writer;
    announced_t      later;
    logic [23:0]     keys[$];
    logic [23:0]     key;
    logic [191:0]    slot_now;
    logic [127:0]    stale_before;
    logic [127:0]    entries_before [ENTRIES];
    logic [63:0]     permit;
    int              set;
    int              waited;
    int              cycles;
    int              kept;
    int              counters[$];
    logic [31:0]     first[$];
    logic [31:0]     second[$];
    logic [31:0]     third[$];
    logic [31:0]     fourth[$];
    logic [31:0]     fifth[$];
    bit              starts_ok;
    bit              reads_ok;
    bit              entries_ok;
    bit              ok;
    string           starts_text;
    string           reads_text;
    string           entries_text;
    string           text;
    verdict_t        permitted[$];

    // The harness takes one known fault, so the bench names the one asked for
    known_fault = $test$plusargs("fault=top_zero") ? "top_zero" : "no_skip";
    harness.start_run("scan", "top", known_fault);
    rng = harness.random_source();

    // Bad case: every scan read is made, at or above the top too
    if (harness.fault == "no_skip") begin
      force `SCAN_ENDPOINTS.me_skip = 1'b0;
    end

    // Bad case: the top stays at entry 0
    if (harness.fault == "top_zero") begin
      force `SCAN_ENDPOINTS.used_top = '0;
    end

    harness.cold_start(rng);
    counters = '{CNT_STORED, CNT_UPDATED, CNT_FULL, CNT_INSTALLED, CNT_CLEARED};
    harness.read_counters(counters, first);

    // Owner and guest in distinct slots
    sender = new(rng.next());
    owner  = sender.make_part(1, 1 + rng.below(100));
    owner_slots = candidates(owner.prefix);
    do begin
      guest = sender.make_part(2, 101 + rng.below(100));
      guest_slots = candidates(guest.prefix);
    end while (guest_slots[0] == owner_slots[0]);
    owner_generation = rng.next()[7:0];
    guest_generation = rng.next()[7:0];
    place(owner, owner_generation, owner_slot);
    place(guest, guest_generation, guest_slot);

    // Entries 0 to last: readers on another topic, one the writer's partner
    // and one of the guest, which the scrub later clears
    last    = LOWEST_LAST + rng.below(LAST_CHOICES);
    stale   = 1 + rng.below(last);
    do partner = rng.below(last + 1); while (partner == stale);
    while (keys.size() < last + 3) begin
      key = rng.next()[23:0];
      if (!(key inside {keys})) keys.push_back(key);
    end
    for (int i = 0; i <= last; i++) begin
      if (i == stale) begin
        stored.push_back(make_endpoint(guest, guest_slot, guest_generation, stimulus::reader(keys[i]), 1'b0,
                                       "Dial"));
      end else begin
        stored.push_back(make_endpoint(owner, owner_slot, owner_generation, stimulus::reader(keys[i]), 1'b0,
                                       (i == partner) ? "Lamp" : "Dial"));
      end
    end
    writer = make_endpoint(owner, owner_slot, owner_generation, stimulus::writer(keys[last + 1]), 1'b1,
                           "Lamp");
    later  = make_endpoint(owner, owner_slot, owner_generation, stimulus::reader(keys[last + 2]), 1'b0,
                           "Dial");
    set    = permit_set(owner_slot, writer.eid);
    harness.note($sformatf("owner in slot %0d generation %0d, guest in slot %0d generation %0d", owner_slot,
                           owner_generation, guest_slot, guest_generation));
    harness.note($sformatf("entries 0 to %0d stored, partner in entry %0d, guest in entry %0d, %s", last,
                           partner, stale, $sformatf("permit set %0d", set)));

    // -------------------------------------------------------------------------
    // Start-up clear
    // -------------------------------------------------------------------------

    scrub_pass();
    ok = scrub_read_all(text);
    harness.check("scrub pass at top 0 reads every entry once", ok, text);

    store("first endpoint announced", stored[0]);
    harness.check("first endpoint after the start-up clear, wrap without a read",
                  scan_grants >= ENTRIES && wrap_reads.sum() == 0 && late_reads.sum() == 0, wrap_text());
    ok = stored_in(stored[0], 0, text);
    harness.check("first endpoint after the start-up clear, written to entry 0", ok, text);

    // -------------------------------------------------------------------------
    // Endpoints queued one at a time
    // -------------------------------------------------------------------------

    starts_ok    = 1'b1;
    reads_ok     = 1'b1;
    entries_ok   = 1'b1;
    starts_text  = "";
    reads_text   = "";
    entries_text = "";
    for (int i = 1; i <= last; i++) begin
      store($sformatf("endpoint %0d announced", i), stored[i]);
      if (first_scan_address != 0) begin
        starts_ok   = 1'b0;
        starts_text = {starts_text, $sformatf(" endpoint %0d from entry %0d;", i, first_scan_address)};
      end
      if (!wrap_reads_below(i, text)) begin
        reads_ok   = 1'b0;
        reads_text = {reads_text, $sformatf(" endpoint %0d: %s;", i, text)};
      end
      if (!stored_in(stored[i], i, text)) begin
        entries_ok   = 1'b0;
        entries_text = {entries_text, $sformatf(" %s;", text)};
      end
    end
    harness.check("endpoints queued one at a time, each scan starts at entry 0", starts_ok, starts_text);
    harness.check("endpoints queued one at a time, each wrap reads below the top", reads_ok, reads_text);
    harness.check("endpoints queued one at a time take the lowest free entries", entries_ok, entries_text);

    // -------------------------------------------------------------------------
    // Writer with its partner below the top
    // -------------------------------------------------------------------------

    store("writer announced", writer);
    ok = wrap_reads_below(last + 1, text);
    harness.check("writer's wrap reads every entry below the top", ok, text);
    ok = stored_in(writer, last + 1, text);
    harness.check("writer stored above the other entries", ok, text);

    permit = way_word('0, owner_slot, owner_generation, writer.eid);
    waited = 0;
    while (harness.way_get(0, set) !== permit && waited < INSTALL_LIMIT) begin
      harness.idle(1);
      waited++;
    end
    harness.check("writer's permit installed", harness.way_get(0, set) === permit,
                  $sformatf("way 0 of set %0d holds %h", set, harness.way_get(0, set)));
    permitted = '{verdict(1'b1, 3'd3)};
    harness.expect_frame("writer's DATA after its install", sender.one(owner, writer.eid), permitted,
                         verdict(1'b1, 3'd3));

    harness.read_counters(counters, second);
    harness.check_increase("counts every store", CNT_STORED, first[0], second[0], last + 2);
    harness.check_increase("counts no refusal", CNT_FULL, first[2], second[2], 0);
    harness.check_increase("counts the writer's install", CNT_INSTALLED, first[3], second[3], 1);

    // -------------------------------------------------------------------------
    // Word cleared below the top
    // -------------------------------------------------------------------------

    // The guest's generation moves on, so its entry is stale
    stale_before = harness.entry_get(stale);
    slot_now = harness.slot_get(guest_slot);
    slot_now[SLOT_VALID] = 1'b0;
    slot_now[SLOT_GEN_LO +: 8] = guest_generation + 8'd1;
    harness.slot_put(guest_slot, slot_seal(slot_now));

    scrub_pass();
    ok = scrub_read_all(text);
    harness.check("scrub pass at a raised top reads every entry once", ok, text);
    harness.check("stale entry below the top cleared",
                  holds(stale_before, stored[stale]) && cleared(harness.entry_get(stale)),
                  $sformatf("entry %0d held %h, now %h", stale, stale_before, harness.entry_get(stale)));

    store("endpoint announced after the clear", later);
    ok = wrap_reads_below(last + 2, text);
    harness.check("endpoint after the clear, wrap reads below the top", ok, text);
    ok = stored_in(later, stale, text);
    harness.check("endpoint after the clear takes the cleared entry", ok, text);

    harness.read_counters(counters, third);
    harness.check_increase("counts the stale entry", CNT_CLEARED, second[4], third[4], 1);
    harness.check_increase("counts the store into the cleared entry", CNT_STORED, second[0], third[0], 1);

    // -------------------------------------------------------------------------
    // Warm core reset
    // -------------------------------------------------------------------------

    for (int entry = 0; entry < ENTRIES; entry++) entries_before[entry] = harness.entry_get(entry);
    harness.power_on();
    harness.release_reset(cycles);
    harness.open_ingress();
    kept = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      kept += (harness.entry_get(entry) === entries_before[entry]);
    end
    harness.check("entries kept by the warm reset", kept == ENTRIES,
                  $sformatf("%0d of %0d entries kept", kept, ENTRIES));
    harness.read_counters(counters, fourth);

    // The writer announced again keeps its entry
    store("writer announced after the warm reset", writer);
    ok = wrap_reads_below(ENTRIES, text);
    harness.check("wrap after a warm reset reads every entry", ok, text);
    ok = stored_in(writer, last + 1, text);
    harness.check("writer stored before the reset updated in its entry", ok, text);
    harness.read_counters(counters, fifth);
    harness.check_increase("counts the update in place", CNT_UPDATED, fourth[1], fifth[1], 1);
    harness.check_increase("counts no store after the warm reset", CNT_STORED, fourth[0], fifth[0], 0);

    scrub_pass();
    ok = scrub_read_all(text);
    harness.check("scrub pass after a warm reset reads every entry once", ok, text);

    // -------------------------------------------------------------------------
    // Whole run
    // -------------------------------------------------------------------------

    harness.check("top never below an entry that holds a valid word", top_faults == 0,
                  $sformatf("%0d cycles with a valid word at or above the top, the first %s", top_faults,
                            first_top_fault));

    harness.finish();
  end

endmodule

`undef SCAN_ENDPOINTS
`undef SCAN_MATCH
