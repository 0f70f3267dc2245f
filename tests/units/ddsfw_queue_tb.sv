// =============================================================================
// ddsfw_queue_tb.sv  Endpoint scan with a full match queue
// =============================================================================

`timescale 1ns/1ps

`define QUEUE_ENDPOINTS harness.dut.u_tables.u_endpoints
`define QUEUE_MATCH     harness.dut.u_tables.u_match

module ddsfw_queue_tb;

  import ddsfw_frames::*;
  import ddsfw_unit_words::*;

  ddsfw_unit_harness harness ();

  localparam int          CNT_STORED     = 18;
  localparam int          CNT_FULL       = 20;
  localparam int          CNT_QUEUE_FULL = 21;
  localparam int          CNT_DUPLICATE  = 22;
  localparam int          CNT_INSTALLED  = 24;
  localparam int          DEPTH          = ddsfw_pkg::MATCH_QUEUE_DEPTH_DEFAULT;
  localparam int          BATCHES        = 2;
  localparam int          MACROS         = 2;
  localparam logic [31:0] FAR_DEADLINE   = 32'd1_000_000;
  localparam int          BATCH_LIMIT    = 8_000 * TABLE_SCALE;
  localparam int          INSTALL_LIMIT  = 3_000 * TABLE_SCALE;
  localparam int          SHOWN_LIMIT    = 4;

  // ---------------------------------------------------------------------------
  // Top of the written entries
  // ---------------------------------------------------------------------------

  // The bench keeps its own top from the match engine's write grants since
  // the start-up clear. A scan grant below it must read both macros on the
  // next cycle and a grant at or above it neither.
  logic [MACROS-1:0]          enabled;
  logic [MACROS-1:0]          writing;
  logic [$clog2(ENTRIES)-1:0] address [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_pins
    assign enabled[m] = `QUEUE_ENDPOINTS.g_macro[m].u_sram.enable;
    assign writing[m] = `QUEUE_ENDPOINTS.g_macro[m].u_sram.write;
    assign address[m] = `QUEUE_ENDPOINTS.g_macro[m].u_sram.address;
  end

  int    model_top;
  bit    scan_pending;
  bit    scan_below;
  int    scan_address;
  int    scan_grants;
  int    reads_above;
  int    skips_below;
  string first_above;
  string first_skip;

  initial begin
    model_top    = ENTRIES;
    scan_pending = 1'b0;
    scan_grants  = 0;
    reads_above  = 0;
    skips_below  = 0;
    first_above  = "";
    first_skip   = "";
  end

  always @(negedge harness.clk_core) begin
    bit read_made;

    // Pins of the grant one cycle before
    if (scan_pending) begin
      read_made = (enabled === 2'b11) && (writing === 2'b00) && (int'(address[0]) == scan_address)
               && (int'(address[1]) == scan_address);
      if (scan_below && !read_made) begin
        skips_below++;
        if (first_skip.len() == 0) begin
          first_skip = $sformatf("entry %0d below top %0d not read, cycle %0d", scan_address, model_top,
                                 harness.cycle);
        end
      end
      if (!scan_below && enabled !== 2'b00) begin
        reads_above++;
        if (first_above.len() == 0) begin
          first_above = $sformatf("entry %0d at or above top %0d read, cycle %0d", scan_address, model_top,
                                  harness.cycle);
        end
      end
    end

    scan_pending = 1'b0;
    if (`QUEUE_ENDPOINTS.clr_valid === 1'b1) begin
      model_top = 0;
    end else if (`QUEUE_ENDPOINTS.sc_gnt !== 1'b1 && `QUEUE_ENDPOINTS.me_gnt === 1'b1) begin
      if (`QUEUE_ENDPOINTS.me_write === 1'b1) begin
        if (int'(`QUEUE_ENDPOINTS.me_addr) >= model_top) model_top = int'(`QUEUE_ENDPOINTS.me_addr) + 1;
      end else begin
        scan_pending = 1'b1;
        scan_address = int'(`QUEUE_ENDPOINTS.me_addr);
        scan_below   = (scan_address < model_top);
        scan_grants++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Meetings of the queued records
  // ---------------------------------------------------------------------------

  // Entity IDs of the live words that each queued record compared with, by
  // the record's own entity ID, and the entries held in the table when the
  // record was written back. Every endpoint of the bench belongs to one
  // participant, so the entity ID names it.
  bit          met       [logic [31:0]][logic [31:0]];
  logic [31:0] required  [logic [31:0]][$];
  int          leave_entry [logic [31:0]];
  int          queue_peak;

  initial queue_peak = 0;

  always @(negedge harness.clk_core) begin
    logic [31:0] word_eid;
    logic [31:0] leaving;
    logic [127:0] entry;

    if (`QUEUE_MATCH.cmp_valid === 1'b1 && `QUEUE_MATCH.cmp_live === 1'b1) begin
      word_eid = `QUEUE_MATCH.word.eid;
      for (int k = 0; k < DEPTH; k++) begin
        if (`QUEUE_MATCH.active[k] === 1'b1) met[`QUEUE_MATCH.records[k].eid][word_eid] = 1'b1;
      end
    end

    if (`QUEUE_ENDPOINTS.sc_gnt !== 1'b1 && `QUEUE_ENDPOINTS.me_gnt === 1'b1
        && `QUEUE_ENDPOINTS.me_write === 1'b1) begin
      leaving = `QUEUE_ENDPOINTS.me_data[ENTRY_EID_LO +: 32];
      leave_entry[leaving] = int'(`QUEUE_ENDPOINTS.me_addr);
      required[leaving].delete();
      for (int e = 0; e < ENTRIES; e++) begin
        entry = harness.entry_get(e);
        if (entry[ENTRY_VALID] === 1'b1 && entry_bad(entry) === 1'b0) begin
          required[leaving].push_back(entry[ENTRY_EID_LO +: 32]);
        end
      end
    end

    if ($countones(`QUEUE_MATCH.entry_valid) > queue_peak) queue_peak = $countones(`QUEUE_MATCH.entry_valid);
  end

  function automatic bit met_all(logic [31:0] eids[$], output string text);
    logic [31:0] stored[$];
    int          missing;
    missing = 0;
    text    = "";
    foreach (eids[i]) begin
      if (!required.exists(eids[i])) begin
        missing++;
        if (missing <= SHOWN_LIMIT) text = {text, $sformatf(" record %h never written;", eids[i])};
        continue;
      end
      stored = required[eids[i]];
      foreach (stored[j]) begin
        if (!(met.exists(eids[i]) && met[eids[i]].exists(stored[j]))) begin
          missing++;
          if (missing <= SHOWN_LIMIT) text = {text, $sformatf(" record %h missed entry of %h;", eids[i], stored[j])};
        end
      end
    end
    text = $sformatf("%0d meetings missing:%s", missing, text);
    return missing == 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Endpoints
  // ---------------------------------------------------------------------------

  stimulus sender;

  function automatic bit holds(logic [127:0] word, logic [INDEX_BITS-1:0] slot, logic [7:0] generation,
                               logic [31:0] eid);
    return word[ENTRY_VALID] === 1'b1 && entry_bad(word) === 1'b0
        && word[ENTRY_PIDX_LO +: INDEX_BITS] === slot
        && word[ENTRY_GEN_LO +: 8] === generation
        && word[ENTRY_EID_LO +: 32] === eid;
  endfunction

  function automatic bit permit_held(logic [INDEX_BITS-1:0] slot, logic [7:0] generation, logic [31:0] eid);
    logic [63:0] word;
    for (int way = 0; way < WAYS; way++) begin
      word = harness.way_get(way, permit_set(slot, eid));
      if (word[WAY_VALID] === 1'b1 && way_bad(word) === 1'b0 && word[WAY_PIDX_LO +: INDEX_BITS] === slot
          && word[WAY_GEN_LO +: 8] === generation && word[WAY_EID_LO +: 32] === eid) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The announcements of one batch follow each other, each after the
  // records of the one before, and all reach the queue inside one wrap
  task automatic announce_batch(int batch, part_t owner, logic [31:0] eids[$], bit writers[$]);
    endpoint_desc_t description;
    verdict_t       builtin[$];
    builtin = '{verdict(1'b1, 3'd2)};
    foreach (eids[i]) begin
      description = stimulus::endpoint(owner, eids[i], "Lamp", -1, -1, -1);
      harness.expect_frame($sformatf("batch %0d, endpoint %0d announced", batch, i),
                           sender.sedp(owner, description, writers[i]), builtin, verdict(1'b1, 3'd2));
    end
  endtask

  task automatic wait_queue_empty(output int waited);
    waited = 0;
    while ((`QUEUE_MATCH.entry_valid !== '0 || `QUEUE_MATCH.inst_valid !== 1'b0) && waited < BATCH_LIMIT) begin
      harness.idle(1);
      waited++;
    end
    harness.idle(8);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    xorshift               rng;
    string                 known_fault;
    part_t                 owner;
    logic [2:0][INDEX_BITS-1:0] owner_slots;
    logic [INDEX_BITS-1:0] owner_slot;
    logic [7:0]            owner_generation;
    logic [23:0]           keys[$];
    logic [23:0]           key;
    logic [31:0]           batch_eids [BATCHES][$];
    bit                    batch_writers [BATCHES][$];
    logic [31:0]           all_writers[$];
    logic [31:0]           planted_eid;
    int                    planted_entry;
    int                    counters[$];
    logic [31:0]           first[$];
    logic [31:0]           second[$];
    int                    swap;
    int                    waited;
    int                    held;
    int                    missing;
    string                 text;
    string                 entries_text;
    bit                    ok;
    verdict_t              permitted[$];

    known_fault = $test$plusargs("fault=planted") ? "planted" : "no_skip";
    harness.start_run("queue", "full", known_fault);
    rng = harness.random_source();

    // Bad case: every scan read is made, at or above the top too
    if (harness.fault == "no_skip") begin
      force `QUEUE_ENDPOINTS.me_skip = 1'b0;
    end

    harness.cold_start(rng);
    counters = '{CNT_STORED, CNT_FULL, CNT_QUEUE_FULL, CNT_DUPLICATE, CNT_INSTALLED};
    harness.read_counters(counters, first);

    // Owner in its first candidate slot
    sender           = new(rng.next());
    owner            = sender.make_part(1, 1 + rng.below(100));
    owner_slots      = candidates(owner.prefix);
    owner_slot       = owner_slots[0];
    owner_generation = rng.next()[7:0];
    harness.slot_put(owner_slot, slot_word(slot_spare(harness.slot_get(owner_slot)), owner_generation,
                                           owner.prefix, owner.ip, owner.port, FAR_DEADLINE));

    // Writers and readers of one topic in each batch, in random order with
    // at least one of each
    while (keys.size() < BATCHES * DEPTH + 1) begin
      key = rng.next()[23:0];
      if (!(key inside {keys})) keys.push_back(key);
    end
    for (int batch = 0; batch < BATCHES; batch++) begin
      for (int i = 0; i < DEPTH; i++) begin
        batch_writers[batch].push_back((i == 0) ? 1'b1 : ((i == 1) ? 1'b0 : rng.next()[0]));
      end
      for (int i = DEPTH - 1; i > 0; i--) begin
        swap = rng.below(i + 1);
        {batch_writers[batch][i], batch_writers[batch][swap]} = {batch_writers[batch][swap],
                                                                 batch_writers[batch][i]};
      end
      for (int i = 0; i < DEPTH; i++) begin
        batch_eids[batch].push_back(batch_writers[batch][i] ? stimulus::writer(keys[batch * DEPTH + i])
                                                            : stimulus::reader(keys[batch * DEPTH + i]));
        if (batch_writers[batch][i]) all_writers.push_back(batch_eids[batch][i]);
      end
      harness.note($sformatf("batch %0d: %0d writers and %0d readers of one topic", batch,
                             batch_writers[batch].sum() with (int'(item)),
                             DEPTH - batch_writers[batch].sum() with (int'(item))));
    end
    harness.note($sformatf("owner in slot %0d generation %0d, queue depth %0d", owner_slot, owner_generation,
                           DEPTH));

    // -------------------------------------------------------------------------
    // Batches
    // -------------------------------------------------------------------------

    for (int batch = 0; batch < BATCHES; batch++) begin

      // Bad case: a live writer held above the top, which no scan reads
      if (batch == 1 && harness.fault == "planted") begin
        planted_eid   = stimulus::writer(keys[BATCHES * DEPTH]);
        planted_entry = ENTRIES - 1 - rng.below(ENTRIES / 4);
        harness.entry_put(planted_entry, entry_word('0, owner_slot, owner_generation, planted_eid, 5'b10000,
                                                    rng.next(), rng.next()));
        harness.note($sformatf("writer %h planted in entry %0d, top %0d", planted_eid, planted_entry,
                               model_top));
      end

      queue_peak = 0;
      harness.note($sformatf("batch %0d starts at top %0d", batch, model_top));
      announce_batch(batch, owner, batch_eids[batch], batch_writers[batch]);
      wait_queue_empty(waited);
      harness.check($sformatf("batch %0d, queue held %0d records at once", batch, DEPTH), queue_peak == DEPTH,
                    $sformatf("at most %0d records queued", queue_peak));

      missing = 0;
      entries_text = "";
      for (int i = 0; i < DEPTH; i++) begin
        held = 0;
        for (int e = 0; e < ENTRIES; e++) held += holds(harness.entry_get(e), owner_slot, owner_generation,
                                                          batch_eids[batch][i]);
        if (held != 1) begin
          missing++;
          entries_text = {entries_text, $sformatf(" %h in %0d entries;", batch_eids[batch][i], held)};
        end else begin
          entries_text = {entries_text, $sformatf(" %0d", leave_entry[batch_eids[batch][i]])};
        end
      end
      harness.note($sformatf("batch %0d written to entries%s, top %0d", batch, entries_text, model_top));
      harness.check($sformatf("batch %0d, each record stored in one entry", batch), missing == 0,
                    entries_text);

      ok = met_all(batch_eids[batch], text);
      harness.check($sformatf("batch %0d, every queued record meets every stored entry", batch), ok, text);
    end

    // -------------------------------------------------------------------------
    // Permits of the writers
    // -------------------------------------------------------------------------

    waited = 0;
    do begin
      missing = 0;
      foreach (all_writers[i]) missing += !permit_held(owner_slot, owner_generation, all_writers[i]);
      if (missing > 0) harness.idle(1);
      waited++;
    end while (missing > 0 && waited < INSTALL_LIMIT);
    harness.check("every writer's permit installed", missing == 0,
                  $sformatf("%0d of %0d writers without a permit", missing, all_writers.size()));

    permitted.delete();
    foreach (all_writers[i]) permitted.push_back(verdict(1'b1, 3'd3));
    harness.expect_frame("DATA of every writer passes", sender.user(owner, all_writers), permitted,
                         verdict(1'b1, 3'd3));

    harness.read_counters(counters, second);
    harness.check_increase("counts every store", CNT_STORED, first[0], second[0], BATCHES * DEPTH);
    harness.check_increase("counts no refusal", CNT_FULL, first[1], second[1], 0);
    harness.check_increase("counts no full queue", CNT_QUEUE_FULL, first[2], second[2], 0);
    harness.check_increase("counts no duplicate", CNT_DUPLICATE, first[3], second[3], 0);
    harness.check_increase("counts one install per writer", CNT_INSTALLED, first[4], second[4],
                           all_writers.size());

    // -------------------------------------------------------------------------
    // Whole run
    // -------------------------------------------------------------------------

    harness.note($sformatf("%0d scan grants, final top %0d", scan_grants, model_top));
    harness.check("no scan read at or above the top", reads_above == 0,
                  $sformatf("%0d reads, the first %s", reads_above, first_above));
    harness.check("every scan grant below the top reads both macros", skips_below == 0,
                  $sformatf("%0d grants without a read, the first %s", skips_below, first_skip));

    harness.finish();
  end

endmodule

`undef QUEUE_ENDPOINTS
`undef QUEUE_MATCH
