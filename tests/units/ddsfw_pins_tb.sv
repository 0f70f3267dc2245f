// =============================================================================
// ddsfw_pins_tb.sv  Core reset between edges on table writes in flight
// =============================================================================

`timescale 1ns/1ps

module ddsfw_pins_tb;

  import ddsfw_pkg::*;
  import ddsfw_frames::*;
  import ddsfw_unit_words::*;

  ddsfw_unit_harness harness ();

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // A scrub pass over tables that hold a few words takes about four cycles
  // an address, and an install follows its writer by about two wraps of
  // the scan
  localparam int QUIET_PASS   = 8 * (ENTRIES + SETS);
  localparam int INSTALL_WAIT = 4 * ENTRIES + 2_000;
  localparam int SPDP_WAIT    = 200;
  localparam int LOW_CYCLES   = 3;
  localparam int CNT_CLEARED  = 27;

  // Writes on which the reset falls
  localparam int ENTRY_CLEAR = 0;
  localparam int WAY_CLEAR   = 1;
  localparam int INSTALL     = 2;
  localparam int SPDP_WRITE  = 3;

  stimulus sender;

  // ---------------------------------------------------------------------------
  // Writes in flight
  // ---------------------------------------------------------------------------

  // The table's arbiter has granted the write, so its pin registers take it
  // at the next rising edge
  function automatic bit granted(int kind);
    case (kind)
      ENTRY_CLEAR: return harness.dut.u_tables.u_endpoints.sc_gnt === 1'b1 &&
                          harness.dut.u_tables.u_endpoints.sc_write === 1'b1;
      WAY_CLEAR:   return harness.dut.u_tables.u_permits.sc_take === 1'b1 &&
                          harness.dut.u_tables.u_permits.sc_write === 1'b1;
      INSTALL:     return harness.dut.u_tables.u_permits.raise === 1'b1;
      default:     return harness.dut.u_tables.u_participants.cnt_learned === 1'b1;
    endcase
  endfunction

  // Waits for a falling edge of clk_core at which the write is granted
  task automatic await_write(int kind, string name, int limit);
    int waited;
    waited = 0;
    while (!granted(kind) && waited < limit) begin
      @(negedge harness.clk_core);
      waited++;
    end
    harness.check({name, " granted when the reset falls"}, granted(kind),
                  $sformatf("no grant within %0d cycles", limit));
  endtask

  // The core reset falls between edges on the granted write, and the
  // tables start warm behind it
  task automatic cut_write(string name);
    int    cycles;
    string moved;
    harness.pins_moved.delete();
    harness.reset_between_edges(LOW_CYCLES);
    harness.restart(cycles);
    harness.note($sformatf("%s: tready %0d cycles after the release", name, cycles));
    moved = "";
    foreach (harness.pins_moved[i]) moved = {moved, " ", harness.pins_moved[i]};
    harness.check({name, ", SRAM pin inputs held between edges"}, harness.pins_moved.size() == 0,
                  {"changed at the reset:", moved});
  endtask

  // ---------------------------------------------------------------------------
  // Words
  // ---------------------------------------------------------------------------

  // A valid slot with good parity takes the warm deadline at now_ms 0
  function automatic logic [191:0] warm_slot(logic [191:0] word);
    word[SLOT_DEADLINE_LO +: 32] = ddsfw_unit_words::WARM_GRACE_MS;
    return slot_seal(word);
  endfunction

  function automatic logic [191:0] live_slot(xorshift rng, int slot);
    return slot_word(slot_spare(harness.slot_get(slot)), rng.next()[7:0],
                     {8'h01, 8'h0F, rng.next()[15:0], rng.next(), rng.next()},
                     32'h0A07_0000 | rng.next()[15:0], 16'd7411, 32'd1_000_000);
  endfunction

  // Slot that holds a prefix, or -1
  function automatic int slot_of(logic [95:0] prefix);
    logic [2:0][INDEX_BITS-1:0] slots;
    logic [191:0]               word;
    slots = candidates(prefix);
    for (int k = 0; k < 3; k++) begin
      word = harness.slot_get(slots[k]);
      if (word[SLOT_VALID] === 1'b1 && word[SLOT_PREFIX_LO +: 96] === prefix) return slots[k];
    end
    return -1;
  endfunction

  // Whether a slot is a candidate of one of the prefixes
  function automatic bit among(int slot, logic [95:0] prefixes[$]);
    logic [2:0][INDEX_BITS-1:0] slots;
    foreach (prefixes[i]) begin
      slots = candidates(prefixes[i]);
      if (slot inside {slots[0], slots[1], slots[2]}) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Scrub clears
  // ---------------------------------------------------------------------------

  // A live participant owns a live entry and a live way, and a stale entry
  // and a stale way of the generation after its own. The stale way shares
  // the live way's set. The reset falls on the clear of the stale entry in
  // one pass and on that of the stale way in the next. A third pass clears
  // what is left.
  task automatic scrub_case(xorshift rng);
    int           owner;
    logic [7:0]   generation;
    logic [191:0] owner_word;
    int           entries[$];
    int           set;
    logic [127:0] live_entry;
    logic [127:0] stale_entry;
    logic [63:0]  live_way;
    logic [63:0]  stale_way;
    logic [127:0] entry_now;
    logic [63:0]  way_now;
    bit           way_left;
    logic [31:0]  cleared[$];

    owner      = SIGNED_SLOTS + rng.below(SLOTS - SIGNED_SLOTS);
    owner_word = live_slot(rng, owner);
    generation = slot_generation(owner_word);
    harness.draw_distinct(rng, 2, 16, entries);
    set = rng.below(16);
    live_entry  = entry_word('0, INDEX_BITS'(owner), generation, rng.next(), 5'b10000, rng.next(),
                             rng.next());
    stale_entry = entry_word('0, INDEX_BITS'(owner), generation + 8'd1, rng.next(), 5'b10000,
                             rng.next(), rng.next());
    stale_way   = way_word('0, INDEX_BITS'(owner), generation + 8'd1, rng.next());
    live_way    = way_word('0, INDEX_BITS'(owner), generation, rng.next());
    harness.slot_put(owner, owner_word);
    harness.entry_put(entries[0], live_entry);
    harness.entry_put(entries[1], stale_entry);
    harness.way_put(0, set, stale_way);
    harness.way_put(1, set, live_way);
    harness.note($sformatf("slot %0d generation %0d, live entry %0d, stale entry %0d, set %0d", owner,
                           generation, entries[0], entries[1], set));

    // Reset on the entry clear
    harness.tick_1ms = ~harness.tick_1ms;
    await_write(ENTRY_CLEAR, "scrub clear of a stale entry", QUIET_PASS);
    cut_write("scrub clear of a stale entry");
    entry_now = harness.entry_get(entries[1]);
    harness.note($sformatf("stale entry %s by the cut clear", (entry_now === 128'd0) ? "cleared" : "kept"));
    harness.check("stale entry whole or cleared after the cut clear",
                  entry_now === stale_entry || entry_now === 128'd0,
                  $sformatf("entry %0d holds %h", entries[1], entry_now));
    harness.check("stale way untouched by the cut entry clear", harness.way_get(0, set) === stale_way,
                  $sformatf("way 0 of set %0d holds %h", set, harness.way_get(0, set)));

    // Reset on the way clear, in a pass that clears the entry first
    harness.tick_1ms = ~harness.tick_1ms;
    await_write(WAY_CLEAR, "scrub clear of a stale way", QUIET_PASS);
    cut_write("scrub clear of a stale way");
    way_now = harness.way_get(0, set);
    way_left = (way_now === stale_way);
    harness.note($sformatf("stale way %s by the cut clear", way_left ? "kept" : "cleared"));
    harness.check("stale way whole or cleared after the cut clear", way_left || way_now === 64'd0,
                  $sformatf("way 0 of set %0d holds %h", set, way_now));
    harness.check("stale entry cleared by the pass ahead of the cut", harness.entry_get(entries[1]) === 128'd0,
                  $sformatf("entry %0d holds %h", entries[1], harness.entry_get(entries[1])));

    // A whole pass
    harness.tick_1ms = ~harness.tick_1ms;
    harness.idle(QUIET_PASS);
    harness.read_counters('{CNT_CLEARED}, cleared);
    harness.check("stale way cleared by the next pass", harness.way_get(0, set) === 64'd0,
                  $sformatf("way 0 of set %0d holds %h", set, harness.way_get(0, set)));
    harness.check_increase("counts the stale way left by the cut", CNT_CLEARED, 32'd0, cleared[0],
                           way_left ? 1 : 0);
    harness.check("live way of the set kept", harness.way_get(1, set) === live_way,
                  $sformatf("way 1 of set %0d holds %h, written %h", set, harness.way_get(1, set), live_way));
    harness.check("live entry kept", harness.entry_get(entries[0]) === live_entry,
                  $sformatf("entry %0d holds %h, written %h", entries[0], harness.entry_get(entries[0]),
                            live_entry));
    harness.check("owner slot kept with the warm deadline", harness.slot_get(owner) === warm_slot(owner_word),
                  $sformatf("slot %0d holds %h", owner, harness.slot_get(owner)));
  endtask

  // ---------------------------------------------------------------------------
  // Permit install
  // ---------------------------------------------------------------------------

  // A writer and a reader of one topic from two participants. The reset
  // falls on the install of the writer's permit, which is then whole or
  // absent, and the writer's DATA agrees with the table.
  task automatic install_case(xorshift rng);
    part_t        writer_part;
    part_t        reader_part;
    logic [31:0]  writer;
    int           kept;
    logic [191:0] kept_word;
    int           set;
    logic [3:0]   way_bits;
    int           way;
    int           owner;
    logic [63:0]  expected;
    logic [63:0]  way_now;
    bit           written;
    bit           others_clear;
    verdict_t     data_verdict;

    writer_part = sender.make_part(1, 1 + rng.below(100));
    reader_part = sender.make_part(2, 1 + rng.below(100));
    writer      = stimulus::writer(rng.next()[23:0]);
    kept = SIGNED_SLOTS + rng.below(SLOTS - SIGNED_SLOTS);
    while (among(kept, '{writer_part.prefix, reader_part.prefix})) begin
      kept = SIGNED_SLOTS + rng.below(SLOTS - SIGNED_SLOTS);
    end
    kept_word = live_slot(rng, kept);
    harness.slot_put(kept, kept_word);

    harness.expect_frame("writer's participant learned", sender.spdp(writer_part),
                         '{verdict(1'b1, REASON_SPDP)}, verdict(1'b1, REASON_SPDP));
    harness.expect_frame("reader's participant learned", sender.spdp(reader_part),
                         '{verdict(1'b1, REASON_SPDP)}, verdict(1'b1, REASON_SPDP));
    harness.expect_frame("writer announced", sender.sedp(writer_part,
                         stimulus::endpoint(writer_part, writer, "Pins", -1, -1, -1), 1'b1),
                         '{verdict(1'b1, REASON_BUILTIN)}, verdict(1'b1, REASON_BUILTIN));
    harness.expect_frame("reader announced", sender.sedp(reader_part,
                         stimulus::endpoint(reader_part, stimulus::reader(rng.next()[23:0]), "Pins",
                                            -1, -1, -1), 1'b0),
                         '{verdict(1'b1, REASON_BUILTIN)}, verdict(1'b1, REASON_BUILTIN));

    await_write(INSTALL, "permit install", INSTALL_WAIT);
    set      = int'(harness.dut.u_tables.u_permits.inst_set);
    way_bits = harness.dut.u_tables.u_permits.inst_way;
    way      = (way_bits[0] === 1'b1) ? 0 : (way_bits[1] === 1'b1) ? 1 : (way_bits[2] === 1'b1) ? 2 : 3;
    cut_write("permit install");

    owner = slot_of(writer_part.prefix);
    harness.check("writer's participant kept", owner >= 0, "prefix in none of its candidate slots");
    expected = way_word('0, INDEX_BITS'(owner), slot_generation(harness.slot_get(owner)), writer);
    way_now  = harness.way_get(way, set);
    written  = (way_now === expected);
    harness.note($sformatf("set %0d way %0d %s by the cut install", set, way, written ? "written" : "left empty"));
    harness.check("permit way whole or empty after the cut install", written || way_now === 64'd0,
                  $sformatf("way %0d of set %0d holds %h, install %h", way, set, way_now, expected));
    others_clear = 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      if (w != way && harness.way_get(w, set) !== 64'd0) others_clear = 1'b0;
    end
    harness.check("other ways of the set untouched", others_clear,
                  $sformatf("set %0d holds %h %h %h %h", set, harness.way_get(0, set), harness.way_get(1, set),
                            harness.way_get(2, set), harness.way_get(3, set)));
    harness.check("slot of no participant kept with the warm deadline",
                  harness.slot_get(kept) === warm_slot(kept_word),
                  $sformatf("slot %0d holds %h", kept, harness.slot_get(kept)));

    data_verdict = written ? verdict(1'b1, REASON_PERMIT) : verdict(1'b0, REASON_NO_PERMIT);
    harness.expect_frame("writer's DATA agrees with its permit way", sender.one(writer_part, writer),
                         '{data_verdict}, data_verdict);
  endtask

  // ---------------------------------------------------------------------------
  // SPDP write
  // ---------------------------------------------------------------------------

  // A new participant whose SPDP write is granted when the reset falls. Its
  // slot is then whole or empty, and a built-in DATA agrees with it.
  task automatic spdp_case(xorshift rng);
    part_t        newcomer;
    int           kept;
    logic [191:0] kept_word;
    logic [11:0]  tag;
    int           slot;
    logic [191:0] empty;
    logic [191:0] learned;
    logic [191:0] slot_now;
    bit           written;
    verdict_t     data_verdict;

    newcomer = sender.make_part(1, 1 + rng.below(100));
    kept = SIGNED_SLOTS + rng.below(SLOTS - SIGNED_SLOTS);
    while (among(kept, '{newcomer.prefix})) begin
      kept = SIGNED_SLOTS + rng.below(SLOTS - SIGNED_SLOTS);
    end
    kept_word = live_slot(rng, kept);
    harness.slot_put(kept, kept_word);

    harness.send(sender.spdp(newcomer), tag);
    await_write(SPDP_WRITE, "SPDP write", SPDP_WAIT);
    slot  = int'(harness.dut.u_tables.u_participants.next_address);
    empty = harness.slot_get(slot);
    cut_write("SPDP write");

    learned  = warm_slot(slot_word(slot_spare(empty), slot_generation(empty), newcomer.prefix, newcomer.ip,
                                   newcomer.port, 32'd0));
    slot_now = harness.slot_get(slot);
    written  = (slot_now === learned);
    harness.note($sformatf("slot %0d %s by the cut SPDP write", slot, written ? "written" : "left empty"));
    harness.check("participant slot whole or empty after the cut write", written || slot_now === empty,
                  $sformatf("slot %0d holds %h, learned %h", slot, slot_now, learned));
    harness.check("slot of another participant kept with the warm deadline",
                  harness.slot_get(kept) === warm_slot(kept_word),
                  $sformatf("slot %0d holds %h", kept, harness.slot_get(kept)));

    data_verdict = written ? verdict(1'b1, REASON_BUILTIN) : verdict(1'b0, REASON_UNKNOWN);
    harness.expect_frame("built-in DATA agrees with the slot", sender.one(newcomer, EID_MESSAGE_W),
                         '{data_verdict}, data_verdict);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    xorshift rng;
    string   variant;

    if (!$value$plusargs("case=%s", variant)) variant = "scrub";
    harness.start_run("pins", variant, "none");
    rng = harness.random_source();
    sender = new(rng.next());
    harness.cold_start(rng);

    case (variant)
      "install": install_case(rng);
      "spdp":    spdp_case(rng);
      default:   scrub_case(rng);
    endcase

    harness.finish();
  end

endmodule
