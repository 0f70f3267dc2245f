// =============================================================================
// ddsfw_scrub_tb.sv  Parity errors found by the scrub pass
// =============================================================================

`timescale 1ns/1ps

module ddsfw_scrub_tb;

  import ddsfw_frames::*;
  import ddsfw_unit_words::*;

  ddsfw_unit_harness harness ();

  localparam int CNT_RETIRED = 17;
  localparam int CNT_PARITY  = 26;
  localparam int CNT_CLEARED = 27;

  // Roles of the four entries and of the four ways of one set
  localparam int KEPT        = 0;
  localparam int SPOILT      = 1;
  localparam int SPOILT_DEAD = 2;
  localparam int STALE       = 3;
  localparam int ROLES       = 4;

  localparam string ROLE_NAMES [ROLES] = '{
    "with good parity kept",
    "with bad parity cleared",
    "with bad parity and a dead participant cleared",
    "with good parity and a dead participant cleared"
  };

  function automatic bit cleared_entry(logic [127:0] word);
    return word[ENTRY_VALID] === 1'b0 && entry_bad(word) === 1'b0;
  endfunction

  function automatic bit cleared_way(logic [63:0] word);
    return word[WAY_VALID] === 1'b0 && way_bad(word) === 1'b0;
  endfunction

  initial begin
    xorshift      rng;
    int           counters[$];
    logic [31:0]  first[$];
    logic [31:0]  second[$];
    int           slots[$];
    int           slot;
    int           dead_slot;
    logic [7:0]   generation;
    logic [191:0] slot_written;
    int           entries[$];
    int           ways[$];
    int           set;
    int           entry_bit;
    int           way_bit;
    logic [127:0] entry_words [ROLES];
    logic [63:0]  way_words   [ROLES];
    logic [INDEX_BITS-1:0] owner;
    logic [7:0]   owner_generation;
    logic [127:0] entry_now;
    logic [63:0]  way_now;
    bit           ok;
    bit           spoil;

    harness.start_run("scrub", "parity", "no_corruption");
    rng = harness.random_source();
    harness.cold_start(rng);
    counters = '{CNT_RETIRED, CNT_PARITY, CNT_CLEARED};
    harness.read_counters(counters, first);

    // Live participant far from its deadline, and an empty slot
    harness.draw_distinct(rng, 2, SLOTS, slots);
    slot       = slots[0];
    dead_slot  = slots[1];
    generation = rng.next()[7:0];
    slot_written = slot_word(slot_spare(harness.slot_get(slot)), generation,
                             {8'h01, 8'h0F, rng.next()[15:0], rng.next(), rng.next()},
                             32'h0A01_0000 | rng.next()[15:0], 16'd7411, 32'd1_000_000);
    harness.slot_put(slot, slot_written);

    // Four entries and the four ways of one set
    harness.draw_distinct(rng, ROLES, ENTRIES, entries);
    harness.draw_distinct(rng, ROLES, WAYS, ways);
    set = rng.below(SETS);
    for (int role = 0; role < ROLES; role++) begin
      owner            = (role == SPOILT_DEAD || role == STALE) ? INDEX_BITS'(dead_slot) : INDEX_BITS'(slot);
      owner_generation = (owner == INDEX_BITS'(slot)) ? generation : rng.next()[7:0];
      entry_words[role] = entry_word(rng.next()[ENTRY_SPARE_BITS-1:0], owner, owner_generation, rng.next(),
                                     rng.next()[4:0], rng.next(), rng.next());
      way_words[role]   = way_word(rng.next()[WAY_SPARE_BITS-1:0], owner, owner_generation, rng.next());
    end

    // A random bit under parity flipped in the spoilt words and the parity
    // bit in the dead ones, valid kept. The bad case leaves them whole.
    entry_bit = entry_covered_bit(rng.next());
    way_bit   = way_covered_bit(rng.next());
    spoil     = (harness.fault != "no_corruption");
    if (spoil) begin
      entry_words[SPOILT][entry_bit]           = ~entry_words[SPOILT][entry_bit];
      way_words[SPOILT][way_bit]               = ~way_words[SPOILT][way_bit];
      entry_words[SPOILT_DEAD][ENTRY_PARITY]   = ~entry_words[SPOILT_DEAD][ENTRY_PARITY];
      way_words[SPOILT_DEAD][WAY_PARITY]       = ~way_words[SPOILT_DEAD][WAY_PARITY];
    end
    harness.note($sformatf("participant slot %0d generation %0d, empty slot %0d", slot, generation,
                           dead_slot));
    harness.note($sformatf("entries %0d kept, %0d spoilt at bit %0d, %0d spoilt and dead, %0d stale%s",
                           entries[KEPT], entries[SPOILT], entry_bit, entries[SPOILT_DEAD],
                           entries[STALE], spoil ? "" : ", none flipped"));
    harness.note($sformatf("set %0d ways %0d kept, %0d spoilt at bit %0d, %0d spoilt and dead, %0d stale%s",
                           set, ways[KEPT], ways[SPOILT], way_bit, ways[SPOILT_DEAD], ways[STALE],
                           spoil ? "" : ", none flipped"));

    for (int role = 0; role < ROLES; role++) begin
      harness.entry_put(entries[role], entry_words[role]);
      harness.way_put(ways[role], set, way_words[role]);
    end

    harness.tick_and_settle();

    // Words
    for (int role = 0; role < ROLES; role++) begin
      entry_now = harness.entry_get(entries[role]);
      ok = (role == KEPT) ? (entry_now === entry_words[role]) : cleared_entry(entry_now);
      harness.check({"endpoint entry ", ROLE_NAMES[role]}, ok,
                    $sformatf("entry %0d holds %h, written %h", entries[role], entry_now, entry_words[role]));
    end
    for (int role = 0; role < ROLES; role++) begin
      way_now = harness.way_get(ways[role], set);
      ok = (role == KEPT) ? (way_now === way_words[role]) : cleared_way(way_now);
      harness.check({"permit way ", ROLE_NAMES[role]}, ok,
                    $sformatf("way %0d of set %0d holds %h, written %h", ways[role], set, way_now,
                              way_words[role]));
    end
    harness.check("participant slot kept by the walk", harness.slot_get(slot) === slot_written,
                  $sformatf("slot %0d holds %h, written %h", slot, harness.slot_get(slot), slot_written));

    // Counters
    harness.read_counters(counters, second);
    harness.check_increase("counts the four parity clears", CNT_PARITY, first[1], second[1], 4);
    harness.check_increase("counts the two stale clears only", CNT_CLEARED, first[2], second[2], 2);
    harness.check_increase("counts no retire", CNT_RETIRED, first[0], second[0], 0);

    harness.finish();
  end

endmodule
