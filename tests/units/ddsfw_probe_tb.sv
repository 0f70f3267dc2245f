// =============================================================================
// ddsfw_probe_tb.sv  Permit probes that read only the ways in use
// =============================================================================

`timescale 1ns/1ps

`define PROBE_PERMITS harness.dut.u_tables.u_permits

module ddsfw_probe_tb;

  import ddsfw_frames::*;
  import ddsfw_unit_words::*;

  ddsfw_unit_harness harness ();

  localparam int          CNT_INSTALLED = 24;
  localparam int          CNT_PARITY    = 26;
  localparam int          CNT_CLEARED   = 27;
  localparam logic [31:0] FAR_DEADLINE  = 32'd1_000_000;
  localparam logic [1:0]  KIND_PROBE    = 2'd1;
  localparam int          MATCH_CYCLES  = 1_000 * TABLE_SCALE;
  localparam int          INSTALL_LIMIT = 3_000 * TABLE_SCALE;
  localparam int          PASS_LIMIT    = PASS_CYCLES;
  localparam int          FILL_WRITERS  = 5;
  localparam int          GROUP_SETS    = ddsfw_pkg::WAY_GROUP_SETS;
  localparam int          GROUPS        = SETS / GROUP_SETS;
  localparam int          BANK_GROUPS   = GROUPS / 2;

  // Group ranges of the second phase. Permits go into the first USED_GROUPS
  // groups and the empty set into the EMPTY_GROUPS above them. Every set from
  // FREE_SET up stays empty until the install during a gather, which goes
  // into one of the last GATHER_GROUPS groups, so the scrub crosses them at a
  // steady rate.
  localparam int          USED_GROUPS   = GROUPS * 5 / 8;
  localparam int          EMPTY_GROUPS  = GROUPS / 8;
  localparam int          FREE_SET      = GROUP_SETS * (USED_GROUPS + EMPTY_GROUPS);
  localparam int          RATE_SETS     = 32;
  localparam int          GATHER_GROUPS = 8;

  localparam logic [3:0]  READ_NONE     = 4'b0000;
  localparam logic [3:0]  READ_FIRST    = 4'b0001;
  localparam logic [3:0]  READ_TWO      = 4'b0011;
  localparam logic [3:0]  READ_ALL      = 4'b1111;

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------

  logic [3:0] enabled;
  logic [3:0] writing;
  logic [SET_BITS-1:0] address;

  for (genvar w = 0; w < WAYS; w++) begin : g_pins
    assign enabled[w] = `PROBE_PERMITS.g_way[w].u_sram.enable;
    assign writing[w] = `PROBE_PERMITS.g_way[w].u_sram.write;
  end

  assign address = `PROBE_PERMITS.g_way[0].u_sram.address;

  // Probe reads of each way since the last clear. Scrub and install reads
  // are left out, because some probes run during a scrub pass.
  int reads [WAYS];

  function automatic void clear_reads();
    foreach (reads[w]) reads[w] = 0;
  endfunction

  function automatic logic [3:0] ways_read();
    logic [3:0] ways;
    foreach (reads[w]) ways[w] = (reads[w] != 0);
    return ways;
  endfunction

  function automatic string reads_text();
    return $sformatf("reads of ways 0 to 3: %0d %0d %0d %0d", reads[0], reads[1], reads[2], reads[3]);
  endfunction

  always @(posedge harness.clk_core) begin
    if (`PROBE_PERMITS.kind_a === KIND_PROBE) begin
      for (int w = 0; w < WAYS; w++) begin
        if (enabled[w] === 1'b1 && writing[w] === 1'b0) reads[w]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scrub reads and install writes
  // ---------------------------------------------------------------------------

  // Cycle of the latest scrub read return of each set, and of the install
  // write to the watched set
  longint scrub_return [SETS];
  int     last_scrub_read;
  int     watched_set;
  longint watched_write;

  initial begin
    foreach (scrub_return[s]) scrub_return[s] = -1;
    last_scrub_read = -1;
    watched_set     = -1;
    watched_write   = -1;
  end

  always @(negedge harness.clk_core) begin
    if (`PROBE_PERMITS.sc_rd_valid === 1'b1) begin
      scrub_return[`PROBE_PERMITS.sc_addr] = harness.cycle;
      last_scrub_read = int'(`PROBE_PERMITS.sc_addr);
    end
    if (`PROBE_PERMITS.raise === 1'b1 && int'(`PROBE_PERMITS.inst_set) == watched_set) begin
      watched_write = harness.cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // Probes
  // ---------------------------------------------------------------------------

  // A way that a probe leaves disabled must not hold a live word
  int    probes_seen;
  int    live_skipped;
  string first_skip;
  int    scrub_at_probe;

  initial begin
    probes_seen    = 0;
    live_skipped   = 0;
    first_skip     = "";
    scrub_at_probe = -1;
  end

  always @(posedge harness.clk_core) begin
    logic [63:0] word;
    if (`PROBE_PERMITS.kind_a === KIND_PROBE) begin
      probes_seen++;
      scrub_at_probe = last_scrub_read;
      for (int w = 0; w < WAYS; w++) begin
        word = harness.way_get(w, int'(address));
        if (enabled[w] !== 1'b1 && word[WAY_VALID] === 1'b1 && !way_bad(word)) begin
          live_skipped++;
          if (first_skip.len() == 0) begin
            first_skip = $sformatf("way %0d of set %0d, cycle %0d", w, address, harness.cycle);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Group codes
  // ---------------------------------------------------------------------------

  function automatic int group_of(int set);
    return set / GROUP_SETS;
  endfunction

  function automatic logic [1:0] group_code(int group);
    return `PROBE_PERMITS.summary[group];
  endfunction

  function automatic logic [1:0] way_code(int way);
    return (way == 0) ? 2'd1 : ((way == 1) ? 2'd2 : 2'd3);
  endfunction

  // Code that the live words of a group call for
  function automatic logic [1:0] live_code(int group);
    logic [63:0] word;
    logic [1:0]  code;
    code = 2'd0;
    for (int set = group * GROUP_SETS; set < (group + 1) * GROUP_SETS; set++) begin
      for (int w = 0; w < WAYS; w++) begin
        word = harness.way_get(w, set);
        if (word[WAY_VALID] === 1'b1 && !way_bad(word) && way_code(w) > code) code = way_code(w);
      end
    end
    return code;
  endfunction

  function automatic void check_codes(string name, bit by_live_ways, logic [1:0] expected);
    logic [1:0] wanted;
    int         wrong;
    string      text;
    wrong = 0;
    text  = "";
    for (int g = 0; g < GROUPS; g++) begin
      wanted = by_live_ways ? live_code(g) : expected;
      if (group_code(g) !== wanted) begin
        wrong++;
        if (wrong <= 4) begin
          text = {text, $sformatf(" group %0d code %0d, expected %0d;", g, group_code(g), wanted)};
        end
      end
    end
    harness.check(name, wrong == 0, $sformatf("%0d groups wrong:%s", wrong, text));
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  stimulus sender;

  // User writer of a participant whose permit falls into the given set
  function automatic logic [31:0] writer_in_set(xorshift rng, logic [INDEX_BITS-1:0] pidx, int set);
    return stimulus::writer(key_in_set(rng.next()[23:0], pidx, set));
  endfunction

  // Participant in its first candidate slot, far from its deadline
  task automatic place(part_t participant, logic [7:0] generation, output int slot);
    logic [2:0][INDEX_BITS-1:0] slots;
    slots = candidates(participant.prefix);
    slot  = slots[0];
    harness.slot_put(slot, slot_word(slot_spare(harness.slot_get(slot)), generation, participant.prefix,
                                     participant.ip, participant.port, FAR_DEADLINE));
  endtask

  task automatic retire(int slot, logic [7:0] generation);
    logic [191:0] word;
    word = harness.slot_get(slot);
    word[SLOT_VALID] = 1'b0;
    word[SLOT_GEN_LO +: 8] = generation + 8'd1;
    harness.slot_put(slot, slot_seal(word));
  endtask

  // SEDP announcement of an endpoint on the one topic
  task automatic announce(string name, part_t participant, logic [31:0] eid, bit is_writer);
    endpoint_desc_t endpoint;
    verdict_t       builtin[$];
    builtin  = '{verdict(1'b1, 3'd2)};
    endpoint = stimulus::endpoint(participant, eid, "Lamp", -1, -1, -1);
    harness.expect_frame(name, sender.sedp(participant, endpoint, is_writer), builtin, verdict(1'b1, 3'd2));
  endtask

  // Wait for a writer's permit to appear in the given way
  task automatic wait_install(logic [INDEX_BITS-1:0] pidx, logic [7:0] generation, logic [31:0] writer, int way,
                              int set);
    logic [63:0] word;
    int          waited;
    word   = way_word('0, pidx, generation, writer);
    waited = 0;
    while (harness.way_get(way, set) !== word && waited < INSTALL_LIMIT) begin
      harness.idle(1);
      waited++;
    end
  endtask

  // Sends a frame and takes its records without a check of its own. Each
  // record must carry the wanted pass bit and reason.
  task automatic take_records(octets_t bytes, logic [3:0] wanted, output bit ok, output string text);
    logic [11:0] tag;
    int          waited;
    bit          last;
    harness.send(bytes, tag);
    waited = 0;
    while (!harness.has_final() && waited < INSTALL_LIMIT) begin
      harness.idle(1);
      waited++;
    end
    ok   = harness.has_final();
    text = "";
    last = 1'b0;
    while (harness.records.size() > 0 && !last) begin
      text = {text, " ", harness.record_text(harness.records[0])};
      ok   = ok && (harness.records[0].data[3:0] === wanted);
      last = harness.records[0].last;
      harness.records.delete(0);
    end
  endtask

  // One tick on a falling edge
  task automatic tick();
    @(negedge harness.clk_core);
    harness.tick_1ms = ~harness.tick_1ms;
  endtask

  // End of the pass that a tick started, counted on from the cycles already
  // waited since the tick
  task automatic wait_pass_end(int waited);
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

  // One tick, then the end of the scrub pass that it starts
  task automatic scrub_pass();
    tick();
    wait_pass_end(0);
  endtask

  // Return of the scrub read of a set, seen on the falling edge of its cycle
  task automatic wait_scrub_read(int set, output longint cycle);
    int waited;
    waited = 0;
    do begin
      @(negedge harness.clk_core);
      waited++;
    end while (!(`PROBE_PERMITS.sc_rd_valid === 1'b1 && int'(`PROBE_PERMITS.sc_addr) == set)
               && waited < PASS_LIMIT);
    cycle = harness.cycle;
  endtask

  // One user writer: its verdict, and the ways that its probe enabled
  task automatic probe(string name, part_t participant, logic [31:0] writer, bit permitted,
                       logic [3:0] expected);
    verdict_t checked[$];
    verdict_t final_verdict;
    final_verdict = permitted ? verdict(1'b1, 3'd3) : verdict(1'b0, 3'd6);
    checked = '{final_verdict};
    clear_reads();
    harness.expect_frame({name, ", verdict"}, sender.one(participant, writer), checked, final_verdict);
    harness.check({name, ", ways read"}, ways_read() == expected && reads.sum() == $countones(expected),
                  $sformatf("%s, expected ways %b", reads_text(), expected));
  endtask

  function automatic void check_way(string name, int way, int set, logic [63:0] expected);
    logic [63:0] word;
    word = harness.way_get(way, set);
    harness.check(name, word === expected,
                  $sformatf("way %0d of set %0d holds %h, expected %h", way, set, word, expected));
  endfunction

  function automatic bit cleared(logic [63:0] word);
    return word[WAY_VALID] === 1'b0 && way_bad(word) === 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    xorshift         rng;
    string           known_fault;
    part_t           owner;
    part_t           visitor;
    part_t           guest;
    logic [2:0][INDEX_BITS-1:0] owner_slots;
    logic [2:0][INDEX_BITS-1:0] other_slots;
    int              owner_slot;
    int              visitor_slot;
    int              guest_slot;
    logic [7:0]      owner_generation;
    logic [7:0]      visitor_generation;
    logic [7:0]      guest_generation;
    int              groups[$];
    int              full_set;
    int              single_set;
    int              neighbour_set;
    int              calibration_set;
    int              empty_set;
    int              gather_group;
    int              gather_set;
    logic [31:0]     fill[FILL_WRITERS];
    logic [31:0]     single_writer;
    logic [31:0]     neighbour_writer;
    logic [31:0]     visitor_writer;
    logic [31:0]     spoilt_writer;
    logic [31:0]     empty_writer;
    logic [31:0]     calibration_writer;
    logic [31:0]     gather_writer;
    logic [63:0]     spoilt_word;
    logic [31:0]     pair[$];
    endpoint_desc_t  endpoint;
    int              guest_sets[GROUPS];
    logic [31:0]     guest_writers[GROUPS];
    bit              announced_ok;
    bit              verdicts_ok;
    bit              ways_ok;
    bit              cleared_ok;
    bit              ok;
    string           text;
    string           group_notes;
    int              cycles;
    int              counters[$];
    logic [31:0]     first[$];
    logic [31:0]     second[$];
    logic [31:0]     third[$];
    longint          started;
    longint          returned;
    longint          install_cycles;
    longint          rate_from;
    longint          rate_to;
    longint          tick_cycle;
    longint          first_read;
    longint          eighth_read;
    real             set_cycles;
    int              trigger_set;
    int              scrub_seen;

    // The harness takes one known fault, so the bench names the one asked for
    known_fault = $test$plusargs("fault=no_gather_raise") ? "no_gather_raise" : "summary_zero";
    harness.start_run("probe", "summary", known_fault);
    rng = harness.random_source();

    // Bad case: every probe finds an empty summary
    if (harness.fault == "summary_zero") begin
      force `PROBE_PERMITS.probe_code = 2'd0;
    end

    // Bad case: the gather takes the scrub reads but not the install writes
    if (harness.fault == "no_gather_raise") begin
      force `PROBE_PERMITS.gather_next =
          (`PROBE_PERMITS.sc_rd_valid
           && (`PROBE_PERMITS.seen_code > (`PROBE_PERMITS.scrub_first ? 2'd0 : `PROBE_PERMITS.gather_code)))
          ? `PROBE_PERMITS.seen_code
          : (`PROBE_PERMITS.scrub_first ? 2'd0 : `PROBE_PERMITS.gather_code);
    end

    harness.cold_start(rng);
    counters = '{CNT_INSTALLED, CNT_PARITY, CNT_CLEARED};
    harness.read_counters(counters, first);

    // Three participants in distinct slots
    sender = new(rng.next());
    owner  = sender.make_part(1, 1 + rng.below(100));
    owner_slots = candidates(owner.prefix);
    do begin
      visitor = sender.make_part(2, 101 + rng.below(100));
      other_slots = candidates(visitor.prefix);
    end while (other_slots[0] == owner_slots[0]);
    visitor_slot = other_slots[0];
    do begin
      guest = sender.make_part(3, 201 + rng.below(50));
      other_slots = candidates(guest.prefix);
    end while (other_slots[0] inside {owner_slots[0], visitor_slot});
    owner_generation   = rng.next()[7:0];
    visitor_generation = rng.next()[7:0];
    guest_generation   = rng.next()[7:0];
    place(owner, owner_generation, owner_slot);
    place(visitor, visitor_generation, visitor_slot);
    place(guest, guest_generation, guest_slot);

    // Sets of the second phase: full, single and calibration sets in distinct
    // used groups, the single set in the first bank
    do begin
      harness.draw_distinct(rng, 3, USED_GROUPS, groups);
    end while (groups[1] >= BANK_GROUPS);
    full_set        = GROUP_SETS * groups[0] + rng.below(GROUP_SETS);
    single_set      = GROUP_SETS * groups[1] + rng.below(GROUP_SETS);
    calibration_set = GROUP_SETS * groups[2] + rng.below(GROUP_SETS);
    do begin
      neighbour_set = GROUP_SETS * groups[1] + rng.below(GROUP_SETS);
    end while (neighbour_set == single_set);
    empty_set    = GROUP_SETS * (USED_GROUPS + rng.below(EMPTY_GROUPS)) + rng.below(GROUP_SETS);
    gather_group = GROUPS - GATHER_GROUPS + rng.below(GATHER_GROUPS);
    gather_set   = GROUP_SETS * gather_group;

    foreach (fill[i]) fill[i] = writer_in_set(rng, INDEX_BITS'(owner_slot), full_set);
    single_writer      = writer_in_set(rng, INDEX_BITS'(owner_slot), single_set);
    spoilt_writer      = writer_in_set(rng, INDEX_BITS'(owner_slot), single_set);
    visitor_writer     = writer_in_set(rng, INDEX_BITS'(visitor_slot), single_set);
    neighbour_writer   = writer_in_set(rng, INDEX_BITS'(owner_slot), neighbour_set);
    empty_writer       = writer_in_set(rng, INDEX_BITS'(owner_slot), empty_set);
    calibration_writer = writer_in_set(rng, INDEX_BITS'(owner_slot), calibration_set);
    gather_writer      = writer_in_set(rng, INDEX_BITS'(owner_slot), gather_set);
    harness.note($sformatf("owner in slot %0d generation %0d, visitor in slot %0d generation %0d, %s",
                           owner_slot, owner_generation, visitor_slot, visitor_generation,
                           $sformatf("guest in slot %0d generation %0d", guest_slot, guest_generation)));
    harness.note($sformatf("sets %0d to fill, %0d with one permit and %0d beside it, %0d empty, %s",
                           full_set, single_set, neighbour_set, empty_set,
                           $sformatf("%0d for calibration, %0d for the gather", calibration_set, gather_set)));

    // -------------------------------------------------------------------------
    // First phase: one permit in every group
    // -------------------------------------------------------------------------

    // After the start-up clear
    check_codes("every group codes no way after the start-up clear", 1'b0, 2'd0);
    probe("empty set", owner, empty_writer, 1'b0, READ_NONE);

    announce("reader announced", owner, stimulus::reader(rng.next()[23:0]), 1'b0);
    harness.idle(MATCH_CYCLES);

    // Guest writers, one to a group, each probed after its install
    announced_ok = 1'b1;
    verdicts_ok  = 1'b1;
    ways_ok      = 1'b1;
    group_notes  = "";
    for (int g = 0; g < GROUPS; g++) begin
      guest_sets[g]    = GROUP_SETS * g + rng.below(GROUP_SETS);
      guest_writers[g] = writer_in_set(rng, INDEX_BITS'(guest_slot), guest_sets[g]);
      endpoint = stimulus::endpoint(guest, guest_writers[g], "Lamp", -1, -1, -1);
      take_records(sender.sedp(guest, endpoint, 1'b1), {1'b1, 3'd2}, ok, text);
      announced_ok = announced_ok && ok;
      wait_install(INDEX_BITS'(guest_slot), guest_generation, guest_writers[g], 0, guest_sets[g]);
      clear_reads();
      take_records(sender.one(guest, guest_writers[g]), {1'b1, 3'd3}, ok, text);
      verdicts_ok = verdicts_ok && ok;
      ways_ok     = ways_ok && ways_read() == READ_FIRST && reads.sum() == 1;
      if (!ok || ways_read() != READ_FIRST || reads.sum() != 1) begin
        group_notes = {group_notes, $sformatf(" set %0d:%s, %s;", guest_sets[g], text, reads_text())};
      end
    end
    harness.check("writers announced in every group", announced_ok, "a discovery frame was refused");
    harness.check("one permit in every group, verdicts", verdicts_ok, group_notes);
    harness.check("one permit in every group, ways read", ways_ok, group_notes);
    check_codes("every group codes way 0 after its install", 1'b0, 2'd1);

    // The guest retires. The pass that clears its permits leaves the codes,
    // because its reads saw the permits live, and the next pass lowers them.
    retire(guest_slot, guest_generation);
    scrub_pass();
    harness.read_counters(counters, second);
    harness.check_increase("counts the guest's installs", CNT_INSTALLED, first[0], second[0], GROUPS);
    harness.check_increase("counts the guest's entries and permits", CNT_CLEARED, first[2], second[2],
                           2 * GROUPS);
    cleared_ok = 1'b1;
    foreach (guest_sets[g]) cleared_ok = cleared_ok && cleared(harness.way_get(0, guest_sets[g]));
    harness.check("guest permits cleared", cleared_ok, "a guest permit is still in way 0");
    check_codes("every group keeps way 0 after the pass that clears it", 1'b0, 2'd1);
    probe("empty set after the clearing pass", owner, empty_writer, 1'b0, READ_FIRST);
    scrub_pass();
    check_codes("every group codes no way after the next pass", 1'b0, 2'd0);
    probe("empty set after the next pass", owner, empty_writer, 1'b0, READ_NONE);

    // -------------------------------------------------------------------------
    // Second phase: ways of one set and of one group
    // -------------------------------------------------------------------------

    // Installs into the first free way
    announce("first writer announced", owner, fill[0], 1'b1);
    wait_install(INDEX_BITS'(owner_slot), owner_generation, fill[0], 0, full_set);
    check_way("first install in way 0", 0, full_set,
              way_word('0, INDEX_BITS'(owner_slot), owner_generation, fill[0]));
    probe("one permit in way 0", owner, fill[0], 1'b1, READ_FIRST);
    announce("second writer announced", owner, fill[1], 1'b1);
    wait_install(INDEX_BITS'(owner_slot), owner_generation, fill[1], 1, full_set);
    check_way("second install in way 1", 1, full_set,
              way_word('0, INDEX_BITS'(owner_slot), owner_generation, fill[1]));
    probe("permits in ways 0 and 1", owner, fill[1], 1'b1, READ_TWO);
    announce("third writer announced", owner, fill[2], 1'b1);
    wait_install(INDEX_BITS'(owner_slot), owner_generation, fill[2], 2, full_set);
    check_way("third install in way 2", 2, full_set,
              way_word('0, INDEX_BITS'(owner_slot), owner_generation, fill[2]));
    probe("permits in ways 0 to 2, writer in way 2", owner, fill[2], 1'b1, READ_ALL);
    probe("permits in ways 0 to 2, writer in way 0", owner, fill[0], 1'b1, READ_ALL);
    announce("fourth writer announced", owner, fill[3], 1'b1);
    wait_install(INDEX_BITS'(owner_slot), owner_generation, fill[3], 3, full_set);
    check_way("fourth install in way 3", 3, full_set,
              way_word('0, INDEX_BITS'(owner_slot), owner_generation, fill[3]));
    probe("full set, writer in way 2", owner, fill[2], 1'b1, READ_ALL);
    probe("full set, writer in way 3", owner, fill[3], 1'b1, READ_ALL);

    // One permit of the owner, an empty set beside it, then the visitor
    announce("owner writer announced", owner, single_writer, 1'b1);
    wait_install(INDEX_BITS'(owner_slot), owner_generation, single_writer, 0, single_set);
    probe("empty set beside a permit in way 0", owner, neighbour_writer, 1'b0, READ_FIRST);
    announce("visitor writer announced", visitor, visitor_writer, 1'b1);
    wait_install(INDEX_BITS'(visitor_slot), visitor_generation, visitor_writer, 1, single_set);
    check_way("visitor install in way 1", 1, single_set,
              way_word('0, INDEX_BITS'(visitor_slot), visitor_generation, visitor_writer));
    probe("two permits, owner writer", owner, single_writer, 1'b1, READ_TWO);
    probe("empty set after the installs", owner, empty_writer, 1'b0, READ_NONE);

    // Parity errors in a way that the probe skips and in one that it reads
    spoilt_word = way_word('0, INDEX_BITS'(owner_slot), owner_generation, spoilt_writer);
    spoilt_word[WAY_PARITY] ^= 1'b1;
    harness.way_put(2, single_set, spoilt_word);
    spoilt_word = harness.way_get(1, full_set);
    spoilt_word[WAY_PARITY] ^= 1'b1;
    harness.way_put(1, full_set, spoilt_word);
    probe("bad parity in a skipped way, owner writer", owner, single_writer, 1'b1, READ_TWO);
    probe("bad parity in a skipped way, its own writer", owner, spoilt_writer, 1'b0, READ_TWO);
    probe("bad parity in a way that is read", owner, fill[1], 1'b0, READ_ALL);

    // The visitor retires, which leaves its permit stale
    retire(visitor_slot, visitor_generation);

    // First pass of this phase
    scrub_pass();
    harness.read_counters(counters, third);
    harness.check_increase("counts every install", CNT_INSTALLED, second[0], third[0], 6);
    harness.check_increase("counts the two parity errors", CNT_PARITY, second[1], third[1], 2);
    harness.check_increase("counts the visitor's entry and permit", CNT_CLEARED, second[2], third[2], 2);
    harness.check("skipped way with bad parity cleared", cleared(harness.way_get(2, single_set)),
                  $sformatf("way 2 of set %0d holds %h", single_set, harness.way_get(2, single_set)));
    harness.check("read way with bad parity cleared", cleared(harness.way_get(1, full_set)),
                  $sformatf("way 1 of set %0d holds %h", full_set, harness.way_get(1, full_set)));
    harness.check("stale way cleared", cleared(harness.way_get(1, single_set)),
                  $sformatf("way 1 of set %0d holds %h", single_set, harness.way_get(1, single_set)));
    probe("stale way cleared in this pass, still read", owner, single_writer, 1'b1, READ_TWO);
    probe("full set after the pass", owner, fill[3], 1'b1, READ_ALL);
    probe("empty set after a pass", owner, empty_writer, 1'b0, READ_NONE);

    // A disabled macro keeps its last read data on its outputs. The empty
    // set's writer is planted in the freed way of the full set, whose probe
    // comes just before its own.
    harness.way_put(1, full_set, way_word('0, INDEX_BITS'(owner_slot), owner_generation, empty_writer));
    clear_reads();
    pair = '{fill[3], empty_writer};
    harness.expect_frame("data held by a disabled macro, verdicts", sender.user(owner, pair),
                         '{verdict(1'b1, 3'd3), verdict(1'b0, 3'd6)}, verdict(1'b0, 3'd6));
    harness.check("data held by a disabled macro, ways read",
                  ways_read() == READ_ALL && reads.sum() == WAYS,
                  $sformatf("%s, expected one read of each way", reads_text()));
    harness.way_put(1, full_set, 64'd0);

    // An install into the freed way must keep the code of the ways above it
    announce("fifth writer announced", owner, fill[4], 1'b1);
    wait_install(INDEX_BITS'(owner_slot), owner_generation, fill[4], 1, full_set);
    check_way("fifth install in the freed way 1", 1, full_set,
              way_word('0, INDEX_BITS'(owner_slot), owner_generation, fill[4]));
    probe("full set refilled, writer in way 3", owner, fill[3], 1'b1, READ_ALL);

    // Second pass of this phase
    scrub_pass();
    probe("stale way cleared by the last pass", owner, single_writer, 1'b1, READ_FIRST);
    check_codes("every group codes its live ways after the second pass", 1'b1, 2'd0);

    // -------------------------------------------------------------------------
    // Install while the scrub gathers its group
    // -------------------------------------------------------------------------

    // Cycles from an announcement to its install write, with the scrub idle
    watched_set = calibration_set;
    started     = harness.cycle;
    announce("calibration writer announced", owner, calibration_writer, 1'b1);
    wait_install(INDEX_BITS'(owner_slot), owner_generation, calibration_writer, 0, calibration_set);
    install_cycles = watched_write - started;
    harness.check("calibration writer installed", watched_write > started,
                  $sformatf("no install write to set %0d", calibration_set));

    // The scrub crosses empty sets at a steady rate. The announcement starts
    // when its install write will fall between the returns of the group's
    // fourth and fifth reads, the middle of the gather.
    watched_set   = gather_set;
    watched_write = -1;
    tick();
    tick_cycle = harness.cycle;
    wait_scrub_read(FREE_SET, rate_from);
    wait_scrub_read(FREE_SET + RATE_SETS, rate_to);
    set_cycles  = real'(rate_to - rate_from) / real'(RATE_SETS);
    trigger_set = gather_set - $rtoi(real'(install_cycles) / set_cycles - 3.0);
    harness.note($sformatf("install %0d cycles after the announcement, scrub %0.2f cycles a set, %s",
                           install_cycles, set_cycles,
                           $sformatf("announced at the return of set %0d", trigger_set)));
    harness.check("announcement set lies past the rate measurement", trigger_set > FREE_SET + RATE_SETS,
                  $sformatf("set %0d", trigger_set));
    wait_scrub_read(trigger_set, returned);
    announce("writer announced during the gather", owner, gather_writer, 1'b1);
    wait_pass_end(int'(harness.cycle - tick_cycle));

    first_read  = scrub_return[gather_set];
    eighth_read = scrub_return[gather_set + GROUP_SETS - 1];
    harness.note($sformatf("group %0d reads returned at cycles %0d and %0d, install write at cycle %0d",
                           gather_group, first_read, eighth_read, watched_write));
    harness.check("install write between the first and eighth reads of its group",
                  first_read > tick_cycle && watched_write > first_read && watched_write < eighth_read,
                  $sformatf("reads at cycles %0d and %0d, write at cycle %0d", first_read, eighth_read,
                            watched_write));
    check_way("install during the gather in way 0", 0, gather_set,
              way_word('0, INDEX_BITS'(owner_slot), owner_generation, gather_writer));
    harness.check("stored code covers the install during the gather", group_code(gather_group) >= 2'd1,
                  $sformatf("group %0d code %0d", gather_group, group_code(gather_group)));
    probe("install during the gather", owner, gather_writer, 1'b1, READ_FIRST);

    // -------------------------------------------------------------------------
    // Warm core reset
    // -------------------------------------------------------------------------

    // Parity error in the top way of the full set, found after the warm reset
    spoilt_word = harness.way_get(3, full_set);
    spoilt_word[WAY_PARITY] ^= 1'b1;
    harness.way_put(3, full_set, spoilt_word);

    harness.power_on();
    harness.release_reset(cycles);
    harness.open_ingress();
    check_codes("every group codes all four ways after a warm reset", 1'b0, 2'd3);
    probe("empty set after a warm reset", owner, empty_writer, 1'b0, READ_ALL);
    probe("one permit after a warm reset", owner, single_writer, 1'b1, READ_ALL);

    // Probes while the first pass is between the two banks
    tick();
    tick_cycle = harness.cycle;
    wait_scrub_read(GROUP_SETS * BANK_GROUPS - 1, returned);
    probe("one permit in a group the first pass has passed", owner, single_writer, 1'b1, READ_FIRST);
    scrub_seen = scrub_at_probe;
    probe("empty set in a group the first pass has not reached", owner, empty_writer, 1'b0, READ_ALL);
    harness.check("probes on either side of the first pass",
                  scrub_seen >= GROUP_SETS * (group_of(single_set) + 1) - 1
                  && scrub_at_probe < GROUP_SETS * group_of(empty_set),
                  $sformatf("last scrub reads at the probes were of sets %0d and %0d", scrub_seen,
                            scrub_at_probe));
    wait_pass_end(int'(harness.cycle - tick_cycle));

    probe("empty set after the first pass", owner, empty_writer, 1'b0, READ_NONE);
    probe("one permit after the first pass", owner, single_writer, 1'b1, READ_FIRST);
    probe("ways 0 to 2 live after the first pass", owner, fill[2], 1'b1, READ_ALL);
    check_codes("every group codes its live ways after the first pass", 1'b1, 2'd0);

    harness.note($sformatf("%0d probes watched", probes_seen));
    harness.check("no probe skips a way that holds a live word", live_skipped == 0,
                  $sformatf("%0d ways skipped, the first %s", live_skipped, first_skip));

    harness.finish();
  end

endmodule

`undef PROBE_PERMITS
