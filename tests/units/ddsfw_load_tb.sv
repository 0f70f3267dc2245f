// =============================================================================
// ddsfw_load_tb.sv  Scrub pass on full tables under lookup load
// =============================================================================

`timescale 1ns/1ps

`define LOAD_TABLES harness.dut.u_tables

module ddsfw_load_tb;

  import ddsfw_frames::*;
  import ddsfw_unit_words::*;

  ddsfw_unit_harness harness ();

  localparam int          CNT_RETIRED   = 17;
  localparam int          CNT_PARITY    = 26;
  localparam int          CNT_CLEARED   = 27;
  localparam int          CNT_OVERRUN   = 28;
  localparam logic [31:0] FAR_DEADLINE  = 32'd1_000_000;
  localparam int          TICK_CYCLES   = 120_000;
  localparam int          SCRUB_READS   = ENTRIES + WAYS * SETS;
  localparam int          SHARE_CYCLES  = 16 * SCRUB_READS;
  localparam int          FLOOD_SOURCES = 2_000;
  localparam int          LOAD_START    = 64;
  localparam int          WAIT_LIMIT    = 2 * TICK_CYCLES;
  localparam int          RECORD_DRAIN  = 64;

  // ---------------------------------------------------------------------------
  // Pass, walk and lookups
  // ---------------------------------------------------------------------------

  // Counted on falling edges. The scrub's participant reads are its grants
  // on the participant port while the pass runs.
  bit     measuring;
  longint pass_start;
  longint pass_end;
  longint walk_start;
  longint walk_end;
  int     pass_cycles;
  int     lookup_cycles;
  int     scrub_reads;
  int     walks;
  bit     scrub_was;
  bit     walk_was;

  initial begin
    measuring     = 1'b0;
    pass_start    = -1;
    pass_end      = -1;
    walk_start    = -1;
    walk_end      = -1;
    pass_cycles   = 0;
    lookup_cycles = 0;
    scrub_reads   = 0;
    walks         = 0;
    scrub_was     = 1'b0;
    walk_was      = 1'b0;
  end

  always @(negedge harness.clk_core) begin
    bit scrub_now;
    bit walk_now;
    scrub_now = (`LOAD_TABLES.u_sweeper.scrub_running === 1'b1);
    walk_now  = (`LOAD_TABLES.walk_busy === 1'b1);
    if (measuring) begin
      if (scrub_now && !scrub_was && pass_start < 0) pass_start = harness.cycle;
      if (!scrub_now && scrub_was && pass_end < 0) pass_end = harness.cycle;
      if (walk_now && !walk_was) begin
        walks++;
        if (walk_start < 0) walk_start = harness.cycle;
      end
      if (!walk_now && walk_was && walk_end < 0) walk_end = harness.cycle;
      if (scrub_now) begin
        pass_cycles++;
        if (`LOAD_TABLES.u_participants.use_lookup === 1'b1) lookup_cycles++;
        if (`LOAD_TABLES.sg_gnt === 1'b1) scrub_reads++;
      end
    end
    scrub_was = scrub_now;
    walk_was  = walk_now;
  end

  // ---------------------------------------------------------------------------
  // Full tables
  // ---------------------------------------------------------------------------

  logic [191:0] slots_written   [SLOTS];
  logic [127:0] entries_written [ENTRIES];
  logic [63:0]  ways_written    [WAYS][SETS];

  // Every slot live, and every entry and way naming a live slot with its
  // generation, so each costs the scrub one participant read and none is
  // cleared
  function automatic void fill_live(xorshift rng);
    logic [7:0]            generations [SLOTS];
    logic [INDEX_BITS-1:0] owner;
    for (int slot = 0; slot < SLOTS; slot++) begin
      generations[slot]   = rng.next()[7:0];
      slots_written[slot] = slot_word(slot_spare(harness.slot_get(slot)), generations[slot],
                                      {8'h01, 8'h0F, rng.next()[15:0], rng.next(), rng.next()},
                                      32'h0A01_0000 | rng.next()[15:0], 16'd7411, FAR_DEADLINE);
      harness.slot_put(slot, slots_written[slot]);
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      owner = INDEX_BITS'(rng.below(SLOTS));
      entries_written[entry] = entry_word(rng.next()[ENTRY_SPARE_BITS-1:0], owner, generations[owner], rng.next(),
                                         rng.next()[4:0], rng.next(), rng.next());
      harness.entry_put(entry, entries_written[entry]);
    end
    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < SETS; set++) begin
        owner = INDEX_BITS'(rng.below(SLOTS));
        ways_written[way][set] = way_word(rng.next()[WAY_SPARE_BITS-1:0], owner, generations[owner],
                                          rng.next());
        harness.way_put(way, set, ways_written[way][set]);
      end
    end
  endfunction

  function automatic int words_changed(output string text);
    int changed;
    changed = 0;
    text    = "";
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (harness.slot_get(slot) !== slots_written[slot]) begin
        changed++;
        if (changed <= 4) text = {text, $sformatf(" slot %0d;", slot)};
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (harness.entry_get(entry) !== entries_written[entry]) begin
        changed++;
        if (changed <= 4) text = {text, $sformatf(" entry %0d;", entry)};
      end
    end
    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < SETS; set++) begin
        if (harness.way_get(way, set) !== ways_written[way][set]) begin
          changed++;
          if (changed <= 4) text = {text, $sformatf(" way %0d set %0d;", way, set)};
        end
      end
    end
    return changed;
  endfunction

  // ---------------------------------------------------------------------------
  // Lookup load
  // ---------------------------------------------------------------------------

  // Messages of 24-octet INFO_SRC submessages, one source prefix every three
  // beats, sent until the pass has ended
  bit flooding;

  task automatic flood(octets_t message);
    logic [11:0] tag;
    while (flooding) harness.send(message, tag);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    xorshift     rng;
    stimulus     sender;
    part_t       source;
    octets_t     subs;
    octets_t     message;
    int          bound;
    int          counters[$];
    logic [31:0] first[$];
    logic [31:0] second[$];
    int          waited;
    int          changed;
    string       text;

    harness.start_run("load", "full", "tight_bound");
    rng = harness.random_source();

    // Bad case: a bound of 16 cycles a read, the share alone with nothing
    // left for the walk
    bound = (harness.fault == "tight_bound") ? SHARE_CYCLES : PASS_CYCLES;

    harness.cold_start(rng);
    counters = '{CNT_RETIRED, CNT_PARITY, CNT_CLEARED, CNT_OVERRUN};
    harness.read_counters(counters, first);

    fill_live(rng);
    harness.note($sformatf("%0d participants, %0d endpoint entries and %0d permit ways live", SLOTS, ENTRIES,
                           WAYS * SETS));

    sender = new(rng.next());
    source = sender.make_part(1, 1 + rng.below(100));
    for (int i = 0; i < FLOOD_SOURCES; i++) begin
      frames::put_octets(subs, frames::sub_info_src({8'h01, 8'h0F, rng.next()[15:0], rng.next(), rng.next()},
                                                    i[0]));
    end
    message = sender.message(source, subs);
    harness.note($sformatf("load messages of %0d INFO_SRC, %0d beats", FLOOD_SOURCES, (message.size() + 7) / 8));

    // -------------------------------------------------------------------------
    // Pass
    // -------------------------------------------------------------------------

    flooding = 1'b1;
    fork
      flood(message);
    join_none

    waited = 0;
    while (`LOAD_TABLES.u_participants.lk_busy !== 1'b1 && waited < WAIT_LIMIT) begin
      harness.idle(1);
      waited++;
    end
    harness.idle(LOAD_START);

    measuring = 1'b1;
    @(negedge harness.clk_core);
    harness.tick_1ms = ~harness.tick_1ms;
    waited = 0;
    while (pass_end < 0 && waited < WAIT_LIMIT) begin
      harness.idle(1);
      waited++;
    end
    measuring = 1'b0;
    flooding  = 1'b0;
    wait fork;
    harness.idle(RECORD_DRAIN);
    harness.records.delete();

    $display("FIGURE scrub_worst_pass_cycles %0d", pass_cycles);
    harness.note($sformatf("pass from cycle %0d to %0d, %0d cycles, %0d participant reads", pass_start, pass_end,
                           pass_cycles, scrub_reads));
    harness.note($sformatf("walk from cycle %0d to %0d, %0d cycles", walk_start, walk_end, walk_end - walk_start));
    harness.note($sformatf("lookups held the participant port %0d of %0d cycles of the pass (%0.1f %%)",
                           lookup_cycles, pass_cycles, 100.0 * lookup_cycles / ((pass_cycles > 0) ? pass_cycles : 1)));

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    harness.check("scrub pass ended", pass_start >= 0 && pass_end > pass_start,
                  $sformatf("pass started at %0d, ended at %0d, %0d cycles waited", pass_start, pass_end, waited));
    harness.check("scrub reads the participant of every entry and way", scrub_reads == SCRUB_READS,
                  $sformatf("%0d participant reads, expected %0d", scrub_reads, SCRUB_READS));
    harness.check("one lease walk runs inside the pass",
                  walks == 1 && walk_start >= pass_start && walk_end > walk_start && walk_end <= pass_end,
                  $sformatf("%0d walks, the first from %0d to %0d, pass from %0d to %0d", walks, walk_start,
                            walk_end, pass_start, pass_end));
    harness.check("lookups hold the participant port in 7 of 8 cycles of the pass",
                  8 * lookup_cycles >= 7 * pass_cycles,
                  $sformatf("%0d lookup cycles of %0d", lookup_cycles, pass_cycles));
    harness.check("worst pass under SCRUB_BOUND_CYCLES", pass_cycles > 0 && pass_cycles < bound,
                  $sformatf("%0d cycles, bound %0d", pass_cycles, bound));
    harness.check("worst pass under one tick", pass_cycles > 0 && pass_cycles < TICK_CYCLES,
                  $sformatf("%0d cycles, tick %0d", pass_cycles, TICK_CYCLES));

    changed = words_changed(text);
    harness.check("every word kept", changed == 0, $sformatf("%0d words changed:%s", changed, text));
    harness.read_counters(counters, second);
    harness.check_increase("counts no retire", CNT_RETIRED, first[0], second[0], 0);
    harness.check_increase("counts no parity clear", CNT_PARITY, first[1], second[1], 0);
    harness.check_increase("counts no stale clear", CNT_CLEARED, first[2], second[2], 0);
    harness.check_increase("counts no overrun", CNT_OVERRUN, first[3], second[3], 0);

    harness.finish();
  end

endmodule

`undef LOAD_TABLES
