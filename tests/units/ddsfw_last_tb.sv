// =============================================================================
// ddsfw_last_tb.sv  Top addresses of the tables
// =============================================================================

`timescale 1ns/1ps

`define LAST_TABLES harness.dut.u_tables

module ddsfw_last_tb;

  import ddsfw_frames::*;
  import ddsfw_unit_words::*;

  ddsfw_unit_harness harness ();

  localparam int          CNT_RETIRED    = 17;
  localparam int          CNT_INSTALLED  = 24;
  localparam int          CNT_PARITY     = 26;
  localparam int          CNT_CLEARED    = 27;
  localparam logic [31:0] FAR_DEADLINE   = 32'd1_000_000;
  localparam int          LAST_SLOT      = SLOTS - 1;
  localparam int          LAST_ENTRY     = ENTRIES - 1;
  localparam int          LAST_SET       = SETS - 1;
  localparam int          LAST_CLEAR     = ddsfw_pkg::CLEAR_WORDS - 1;
  localparam int          ENTRY_TOP_BIT  = ENTRY_PIDX_LO + INDEX_BITS - 1;
  localparam int          WAY_TOP_BIT    = WAY_PIDX_LO + INDEX_BITS - 1;
  localparam int          STORE_LIMIT    = 4_000 * TABLE_SCALE;
  localparam int          INSTALL_LIMIT  = 3_000 * TABLE_SCALE;

  // ---------------------------------------------------------------------------
  // Reads of the last addresses
  // ---------------------------------------------------------------------------

  // A read is seen on the falling edge after its pins, and its data on the
  // next falling edge
  localparam int MACROS = 9;

  logic                       pin_enable  [MACROS];
  logic                       pin_write   [MACROS];
  int                         pin_address [MACROS];
  logic [63:0]                pin_data    [MACROS];
  int                         last_address [MACROS];
  string                      macro_names  [MACROS];

  for (genvar m = 0; m < 3; m++) begin : g_slot_pins
    assign pin_enable[m]  = `LAST_TABLES.u_participants.g_macro[m].u_sram.enable;
    assign pin_write[m]   = `LAST_TABLES.u_participants.g_macro[m].u_sram.write;
    assign pin_address[m] = int'(`LAST_TABLES.u_participants.g_macro[m].u_sram.address);
    assign pin_data[m]    = `LAST_TABLES.u_participants.g_macro[m].u_sram.read_data;
  end

  for (genvar m = 0; m < 2; m++) begin : g_entry_pins
    assign pin_enable[3 + m]  = `LAST_TABLES.u_endpoints.g_macro[m].u_sram.enable;
    assign pin_write[3 + m]   = `LAST_TABLES.u_endpoints.g_macro[m].u_sram.write;
    assign pin_address[3 + m] = int'(`LAST_TABLES.u_endpoints.g_macro[m].u_sram.address);
    assign pin_data[3 + m]    = `LAST_TABLES.u_endpoints.g_macro[m].u_sram.read_data;
  end

  for (genvar w = 0; w < 4; w++) begin : g_way_pins
    assign pin_enable[5 + w]  = `LAST_TABLES.u_permits.g_way[w].u_sram.enable;
    assign pin_write[5 + w]   = `LAST_TABLES.u_permits.g_way[w].u_sram.write;
    assign pin_address[5 + w] = int'(`LAST_TABLES.u_permits.g_way[w].u_sram.address);
    assign pin_data[5 + w]    = `LAST_TABLES.u_permits.g_way[w].u_sram.read_data;
  end

  bit          read_armed [MACROS];
  int          last_reads [MACROS];
  logic [63:0] last_data  [MACROS];

  initial begin
    for (int m = 0; m < MACROS; m++) begin
      last_address[m] = (m < 3) ? LAST_SLOT : ((m < 5) ? LAST_ENTRY : LAST_SET);
      macro_names[m]  = (m < 3) ? $sformatf("participant macro %0d", m)
                      : ((m < 5) ? $sformatf("endpoint macro %0d", m - 3) : $sformatf("permit way %0d", m - 5));
      read_armed[m]   = 1'b0;
      last_reads[m]   = 0;
      last_data[m]    = '0;
    end
  end

  always @(negedge harness.clk_core) begin
    for (int m = 0; m < MACROS; m++) begin
      if (read_armed[m]) begin
        last_reads[m]++;
        if (last_reads[m] == 1 || pin_data[m] !== 64'd0) last_data[m] = pin_data[m];
      end
      read_armed[m] = (pin_enable[m] === 1'b1 && pin_write[m] === 1'b0 && pin_address[m] == last_address[m]);
    end
  end

  function automatic void clear_last_reads();
    for (int m = 0; m < MACROS; m++) last_reads[m] = 0;
  endfunction

  // The last reads of a range of macros, all of them zero
  function automatic void check_zero_reads(string name, int first_macro, int last_macro);
    bit    ok;
    string text;
    ok   = 1'b1;
    text = "";
    for (int m = first_macro; m <= last_macro; m++) begin
      text = {text, $sformatf(" %s read %0d times, data %h;", macro_names[m], last_reads[m], last_data[m])};
      if (last_reads[m] == 0 || last_data[m] !== 64'd0) ok = 1'b0;
    end
    harness.check(name, ok, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Scan reads of the last entry
  // ---------------------------------------------------------------------------

  bit scan_armed;
  int scan_last_reads;

  initial begin
    scan_armed      = 1'b0;
    scan_last_reads = 0;
  end

  always @(negedge harness.clk_core) begin
    if (scan_armed && pin_enable[3] === 1'b1 && pin_enable[4] === 1'b1 && pin_write[3] === 1'b0
        && pin_address[3] == LAST_ENTRY) begin
      scan_last_reads++;
    end
    scan_armed = `LAST_TABLES.me_gnt === 1'b1 && `LAST_TABLES.me_write === 1'b0
              && int'(`LAST_TABLES.me_addr) == LAST_ENTRY;
  end

  // ---------------------------------------------------------------------------
  // Short start-up clear
  // ---------------------------------------------------------------------------

  // Bad case of the clear: its last cycle is taken from the tables, so the
  // last word of every endpoint and permit macro keeps its contents
  bit short_clear;
  bit clear_cut;

  initial begin
    short_clear = 1'b0;
    clear_cut   = 1'b0;
  end

  always @(negedge harness.clk_core) begin
    if (clear_cut) begin
      release `LAST_TABLES.clr_valid;
      clear_cut = 1'b0;
    end else if (short_clear && `LAST_TABLES.clr_valid === 1'b1 && int'(`LAST_TABLES.clr_addr) == LAST_CLEAR) begin
      force `LAST_TABLES.clr_valid = 1'b0;
      clear_cut = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  stimulus sender;

  function automatic bit cleared_entry(logic [127:0] word);
    return word[ENTRY_VALID] === 1'b0 && entry_bad(word) === 1'b0;
  endfunction

  function automatic bit cleared_way(logic [63:0] word);
    return word[WAY_VALID] === 1'b0 && way_bad(word) === 1'b0;
  endfunction

  function automatic bit retired_slot(logic [191:0] word, logic [191:0] written);
    return word[SLOT_VALID] === 1'b0
        && slot_generation(word) === slot_generation(written) + 8'd1
        && slot_bad(word) === 1'b0
        && slot_spare(word) === slot_spare(written);
  endfunction

  function automatic logic [191:0] live_slot(logic [INDEX_BITS-1:0] slot, logic [7:0] generation, part_t participant);
    return slot_word(slot_spare(harness.slot_get(slot)), generation, participant.prefix, participant.ip,
                     participant.port, FAR_DEADLINE);
  endfunction

  task automatic announce(string name, part_t participant, logic [31:0] eid, bit is_writer);
    endpoint_desc_t description;
    verdict_t       builtin[$];
    builtin     = '{verdict(1'b1, 3'd2)};
    description = stimulus::endpoint(participant, eid, "Lamp", -1, -1, -1);
    harness.expect_frame(name, sender.sedp(participant, description, is_writer), builtin, verdict(1'b1, 3'd2));
  endtask

  // The queued record written back and its installs made
  task automatic wait_stored(logic [31:0] eid, output int entry);
    logic [127:0] word;
    int           waited;
    entry  = -1;
    waited = 0;
    while (entry < 0 && waited < STORE_LIMIT) begin
      harness.idle(1);
      waited++;
      for (int e = 0; e < ENTRIES; e++) begin
        word = harness.entry_get(e);
        if (word[ENTRY_VALID] === 1'b1 && word[ENTRY_EID_LO +: 32] === eid) entry = e;
      end
    end
    while ((`LAST_TABLES.u_match.entry_valid !== '0 || `LAST_TABLES.u_match.inst_valid !== 1'b0)
           && waited < STORE_LIMIT) begin
      harness.idle(1);
      waited++;
    end
    harness.idle(8);
  endtask

  task automatic wait_permit(logic [INDEX_BITS-1:0] slot, logic [7:0] generation, logic [31:0] eid);
    logic [63:0] word;
    int          waited;
    bit          found;
    found  = 1'b0;
    waited = 0;
    while (!found && waited < INSTALL_LIMIT) begin
      for (int way = 0; way < WAYS; way++) begin
        word = harness.way_get(way, permit_set(slot, eid));
        if (word === way_word('0, slot, generation, eid)) found = 1'b1;
      end
      if (!found) harness.idle(1);
      waited++;
    end
  endtask

  task automatic data_verdict(string name, part_t participant, logic [31:0] writer, verdict_t expected);
    verdict_t checked[$];
    checked = '{expected};
    harness.expect_frame(name, sender.one(participant, writer), checked, expected);
  endtask

  // ---------------------------------------------------------------------------
  // Parity errors at the top addresses
  // ---------------------------------------------------------------------------

  task automatic parity_case(xorshift rng);
    part_t                 owner;
    part_t                 twin;
    part_t                 last;
    logic [2:0][INDEX_BITS-1:0] slots;
    logic [INDEX_BITS-1:0] owner_slot;
    logic [INDEX_BITS-1:0] twin_slot;
    logic [7:0]            generation;
    logic [191:0]          owner_written;
    logic [191:0]          twin_written;
    logic [191:0]          last_written;
    logic [191:0]          last_now;
    int                    last_bit;
    int                    draw;
    logic [23:0]           keys[$];
    logic [23:0]           key;
    logic [31:0]           writer_eid;
    logic [31:0]           reader_eid;
    logic [31:0]           entry_eid;
    logic [31:0]           last_eid;
    logic [31:0]           spoilt_eid;
    logic [31:0]           flipped_eid;
    logic [31:0]           good_eid;
    int                    ways[$];
    int                    writer_entry;
    int                    reader_entry;
    logic [127:0]          writer_word;
    logic [127:0]          reader_word;
    logic [127:0]          entry_written;
    logic [63:0]           spoilt_written;
    logic [63:0]           flipped_written;
    logic [63:0]           good_written;
    int                    cycles;
    int                    counters[$];
    logic [31:0]           first[$];
    logic [31:0]           second[$];
    logic [31:0]           third[$];
    bit                    spoil;
    bit                    ok;

    spoil = (harness.fault != "no_corruption");
    harness.cold_start(rng);
    sender = new(rng.next());

    // Owner in its first candidate slot, and a twin in the slot that differs
    // in the top index bit, both live with one generation
    do begin
      owner = sender.make_part(1, 1 + rng.below(100));
      slots = candidates(owner.prefix);
      owner_slot = slots[0];
      twin_slot  = owner_slot ^ (INDEX_BITS'(1) << (INDEX_BITS - 1));
    end while (owner_slot == LAST_SLOT || twin_slot == LAST_SLOT);
    twin       = sender.make_part(2, 101 + rng.below(100));
    generation = rng.next()[7:0];
    owner_written = live_slot(owner_slot, generation, owner);
    twin_written  = live_slot(twin_slot, generation, twin);
    harness.slot_put(owner_slot, owner_written);
    harness.slot_put(twin_slot, twin_written);

    // A participant with the last slot among its candidates
    do begin
      last  = sender.make_part(3, 201 + rng.below(50));
      slots = candidates(last.prefix);
    end while (!(INDEX_BITS'(LAST_SLOT) inside {slots[0], slots[1], slots[2]}));
    last_written = live_slot(LAST_SLOT, rng.next()[7:0], last);

    // A parity or deadline bit, neither of which a lookup compares
    draw     = rng.below(33);
    last_bit = (draw == 0) ? SLOT_PARITY : SLOT_DEADLINE_LO + draw - 1;
    if (spoil) last_written[last_bit] = ~last_written[last_bit];
    harness.slot_put(LAST_SLOT, last_written);

    while (keys.size() < 7) begin
      key = rng.next()[23:0];
      if (!(key inside {keys})) keys.push_back(key);
    end
    writer_eid  = stimulus::writer(keys[0]);
    reader_eid  = stimulus::reader(keys[1]);
    entry_eid   = stimulus::writer(keys[2]);
    last_eid    = stimulus::writer(keys[3]);
    spoilt_eid  = stimulus::writer(key_in_set(keys[4], owner_slot, LAST_SET));
    flipped_eid = stimulus::writer(key_in_set(keys[5], owner_slot, LAST_SET));
    good_eid    = stimulus::writer(key_in_set(keys[6], owner_slot, LAST_SET));
    harness.note($sformatf("owner in slot %0d, twin in slot %0d, generation %0d", owner_slot, twin_slot,
                           generation));
    harness.note($sformatf("last slot %0d holds prefix %h, bit %0d %s", LAST_SLOT, last.prefix, last_bit,
                           spoil ? "flipped" : "left whole"));

    // The owner's writer, stored through the port, gives a word with the
    // topic's hashes
    announce("owner's writer announced", owner, writer_eid, 1'b1);
    wait_stored(writer_eid, writer_entry);
    writer_word = harness.entry_get(writer_entry);
    harness.check("owner's writer stored", writer_entry >= 0, $sformatf("writer %h in no entry", writer_eid));

    // The last entry holds the twin's writer on that topic, and its top
    // index bit flipped names the owner with bad parity
    entry_written = writer_word;
    entry_written[ENTRY_EID_LO +: 32] = entry_eid;
    entry_written[ENTRY_TOP_BIT] = ~entry_written[ENTRY_TOP_BIT];
    entry_written = entry_seal(entry_written);
    if (spoil) entry_written[ENTRY_TOP_BIT] = ~entry_written[ENTRY_TOP_BIT];
    harness.entry_put(LAST_ENTRY, entry_written);

    // Three ways of the last set: the owner's permit with its parity bit
    // flipped, the twin's permit with its top index bit flipped so that it
    // names the owner, and a good permit of the owner
    harness.draw_distinct(rng, 3, WAYS, ways);
    spoilt_written  = way_word(rng.next()[WAY_SPARE_BITS-1:0], owner_slot, generation, spoilt_eid);
    flipped_written = way_word(rng.next()[WAY_SPARE_BITS-1:0], twin_slot, generation, flipped_eid);
    good_written    = way_word(rng.next()[WAY_SPARE_BITS-1:0], owner_slot, generation, good_eid);
    if (spoil) begin
      spoilt_written[WAY_PARITY]   = ~spoilt_written[WAY_PARITY];
      flipped_written[WAY_TOP_BIT] = ~flipped_written[WAY_TOP_BIT];
    end
    harness.way_put(ways[0], LAST_SET, spoilt_written);
    harness.way_put(ways[1], LAST_SET, flipped_written);
    harness.way_put(ways[2], LAST_SET, good_written);
    harness.note($sformatf("entry %0d bit %0d %s; set %0d way %0d parity %s, way %0d bit %0d %s, way %0d good",
                           LAST_ENTRY, ENTRY_TOP_BIT, spoil ? "flipped" : "left whole", LAST_SET, ways[0],
                           spoil ? "flipped" : "left whole", ways[1], WAY_TOP_BIT,
                           spoil ? "flipped" : "left whole", ways[2]));

    // -------------------------------------------------------------------------
    // Warm start
    // -------------------------------------------------------------------------

    // A warm start raises the top past the last entry and sets every way
    // code to all four ways, so scans and probes read the last words
    harness.power_on();
    harness.release_reset(cycles);
    harness.open_ingress();
    harness.check("warm start leaves the last slot with bad parity as it was",
                  harness.slot_get(LAST_SLOT) === last_written,
                  $sformatf("slot %0d holds %h, written %h", LAST_SLOT, harness.slot_get(LAST_SLOT), last_written));
    owner_written = harness.slot_get(owner_slot);
    twin_written  = harness.slot_get(twin_slot);
    counters = '{CNT_RETIRED, CNT_INSTALLED, CNT_PARITY, CNT_CLEARED};
    harness.read_counters(counters, first);

    // -------------------------------------------------------------------------
    // Reads as invalid
    // -------------------------------------------------------------------------

    data_verdict("participant in the last slot with bad parity is unknown", last, last_eid,
                 verdict(1'b0, 3'd5));
    data_verdict("good permit in the last set passes its writer", owner, good_eid, verdict(1'b1, 3'd3));
    data_verdict("permit way in the last set with bad parity does not pass its writer", owner, spoilt_eid,
                 verdict(1'b0, 3'd6));
    data_verdict("permit way with a flipped top index bit does not pass the owner's writer", owner,
                 flipped_eid, verdict(1'b0, 3'd6));

    scan_last_reads = 0;
    announce("owner's reader announced", owner, reader_eid, 1'b0);
    wait_stored(reader_eid, reader_entry);
    reader_word = (reader_entry >= 0) ? harness.entry_get(reader_entry) : '0;
    harness.check("reader's wrap reads the last entry", scan_last_reads > 0,
                  $sformatf("%0d scan reads of entry %0d", scan_last_reads, LAST_ENTRY));
    wait_permit(owner_slot, generation, writer_eid);
    data_verdict("writer below the top installs its permit", owner, writer_eid, verdict(1'b1, 3'd3));
    data_verdict("writer in the last entry with a flipped top index bit installs no permit", owner, entry_eid,
                 verdict(1'b0, 3'd6));
    harness.read_counters(counters, second);
    harness.check_increase("counts the one install", CNT_INSTALLED, first[1], second[1], 1);

    // -------------------------------------------------------------------------
    // Walk and scrub
    // -------------------------------------------------------------------------

    harness.tick_and_settle();

    last_now = harness.slot_get(LAST_SLOT);
    harness.check("last slot with bad parity cleared by the walk, generation + 1",
                  retired_slot(last_now, last_written),
                  $sformatf("slot %0d holds %h, written %h", LAST_SLOT, last_now, last_written));
    harness.check("last entry with a flipped top index bit cleared", cleared_entry(harness.entry_get(LAST_ENTRY)),
                  $sformatf("entry %0d holds %h, written %h", LAST_ENTRY, harness.entry_get(LAST_ENTRY),
                            entry_written));
    harness.check("permit way in the last set with bad parity cleared",
                  cleared_way(harness.way_get(ways[0], LAST_SET)),
                  $sformatf("way %0d holds %h, written %h", ways[0], harness.way_get(ways[0], LAST_SET),
                            spoilt_written));
    harness.check("permit way in the last set with a flipped top index bit cleared",
                  cleared_way(harness.way_get(ways[1], LAST_SET)),
                  $sformatf("way %0d holds %h, written %h", ways[1], harness.way_get(ways[1], LAST_SET),
                            flipped_written));
    ok = harness.way_get(ways[2], LAST_SET) === good_written
      && harness.entry_get(writer_entry) === writer_word
      && reader_entry >= 0 && harness.entry_get(reader_entry) === reader_word
      && harness.slot_get(owner_slot) === owner_written
      && harness.slot_get(twin_slot) === twin_written;
    harness.check("good words kept", ok,
                  $sformatf("way %0d %h, entries %0d %h and %0d, slots %0d %h and %0d %h", ways[2],
                            harness.way_get(ways[2], LAST_SET), writer_entry, harness.entry_get(writer_entry),
                            reader_entry, owner_slot, harness.slot_get(owner_slot), twin_slot,
                            harness.slot_get(twin_slot)));

    harness.read_counters(counters, third);
    harness.check_increase("counts the four parity clears", CNT_PARITY, second[2], third[2], 4);
    harness.check_increase("counts no stale clear", CNT_CLEARED, second[3], third[3], 0);
    harness.check_increase("counts no retire", CNT_RETIRED, second[0], third[0], 0);
  endtask

  // ---------------------------------------------------------------------------
  // Start-up clear of the last words
  // ---------------------------------------------------------------------------

  task automatic clear_case(xorshift rng);
    int           cycles;
    logic [191:0] slot_word;
    logic [127:0] entry_word;
    logic [63:0]  way_word;
    logic [191:0] slot_now;
    logic [127:0] entry_now;
    bit           ok;
    string        text;

    short_clear = (harness.fault == "short_clear");

    // Random tables, the last words live, one signature slot spoilt
    harness.power_on();
    harness.fill_random(rng);
    slot_word = {harness.random_word(rng), harness.random_word(rng), harness.random_word(rng)};
    slot_word[SLOT_VALID] = 1'b1;
    harness.slot_put(LAST_SLOT, slot_seal(slot_word));
    entry_word = {harness.random_word(rng), harness.random_word(rng)};
    entry_word[ENTRY_VALID] = 1'b1;
    harness.entry_put(LAST_ENTRY, entry_seal(entry_word));
    for (int way = 0; way < WAYS; way++) begin
      way_word = harness.random_word(rng);
      way_word[WAY_VALID] = 1'b1;
      harness.way_put(way, LAST_SET, way_seal(way_word));
    end
    harness.sign_slots(rng.below(SIGNED_SLOTS), 6'h3F);
    harness.note($sformatf("last slot %0d, last entry %0d and last set %0d live before the release", LAST_SLOT,
                           LAST_ENTRY, LAST_SET));

    harness.release_reset(cycles);
    harness.note($sformatf("s_axis_ingress_tready high %0d cycles after the release", cycles));

    // Arrays
    slot_now = harness.slot_get(LAST_SLOT);
    harness.check("last word of the three participant macros zero", slot_now === 192'd0,
                  $sformatf("slot %0d holds %h", LAST_SLOT, slot_now));
    entry_now = harness.entry_get(LAST_ENTRY);
    harness.check("last word of both endpoint macros zero", entry_now === 128'd0,
                  $sformatf("entry %0d holds %h", LAST_ENTRY, entry_now));
    ok   = 1'b1;
    text = "";
    for (int way = 0; way < WAYS; way++) begin
      text = {text, $sformatf(" way %0d %h;", way, harness.way_get(way, LAST_SET))};
      if (harness.way_get(way, LAST_SET) !== 64'd0) ok = 1'b0;
    end
    harness.check("last word of the four permit macros zero", ok, $sformatf("set %0d:%s", LAST_SET, text));

    // Reads through the units: the walk reads every slot and the scrub
    // every entry and set
    harness.open_ingress();
    clear_last_reads();
    harness.tick_and_settle();
    check_zero_reads("walk reads zero from the last slot", 0, 2);
    check_zero_reads("scrub reads zero from the last entry", 3, 4);
    check_zero_reads("scrub reads zero from the last set", 5, 8);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    xorshift rng;
    string   which;

    if (!$value$plusargs("case=%s", which)) which = "parity";
    harness.start_run("last", which, (which == "clear") ? "short_clear" : "no_corruption");
    rng = harness.random_source();
    if (which == "clear") begin
      clear_case(rng);
    end else begin
      parity_case(rng);
    end
    harness.finish();
  end

endmodule

`undef LAST_TABLES
