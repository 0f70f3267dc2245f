// =============================================================================
// ddsfw_signature_tb.sv  Power-up signature, cold clear and warm start
// =============================================================================

`timescale 1ns/1ps

module ddsfw_signature_tb;

  import ddsfw_frames::*;
  import ddsfw_unit_words::*;

  ddsfw_unit_harness harness ();

  localparam int SHOWN_LIMIT = 4;
  localparam int ROUNDS      = 4;

  // ---------------------------------------------------------------------------
  // Contents before the release
  // ---------------------------------------------------------------------------

  logic [191:0] slots_before   [SLOTS];
  logic [127:0] entries_before [ENTRIES];
  logic [63:0]  ways_before    [WAYS][SETS];

  function automatic void take_snapshot();
    for (int slot = 0; slot < SLOTS; slot++) begin
      slots_before[slot] = harness.slot_get(slot);
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entries_before[entry] = harness.entry_get(entry);
    end
    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < SETS; set++) begin
        ways_before[way][set] = harness.way_get(way, set);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Expected contents
  // ---------------------------------------------------------------------------

  function automatic logic [191:0] cleared_slot(int slot);
    logic [191:0] word;
    word = '0;
    if (slot < SIGNED_SLOTS) word[SLOT_SPARE_LO +: 6] = signature_bits(slot);
    return word;
  endfunction

  // A valid slot with good parity takes the warm deadline at now_ms 0, with
  // its parity bit following the new deadline
  function automatic logic [191:0] warm_slot(logic [191:0] previous);
    logic [191:0] word;
    word = previous;
    if (word[SLOT_VALID] === 1'b1 && !slot_bad(word)) begin
      word[SLOT_DEADLINE_LO +: 32] = WARM_GRACE_MS;
      word = slot_seal(word);
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  int    wrong;
  string shown;

  function automatic void start_compare();
    wrong = 0;
    shown = "";
  endfunction

  function automatic void compare(string where, logic [191:0] got, logic [191:0] wanted);
    if (got === wanted) return;
    wrong++;
    if (wrong <= SHOWN_LIMIT) begin
      shown = {shown, $sformatf(" %s %h, expected %h;", where, got, wanted)};
    end
  endfunction

  function automatic string mismatches();
    return $sformatf("%0d words differ:%s", wrong, shown);
  endfunction

  // ---------------------------------------------------------------------------
  // Power cycle
  // ---------------------------------------------------------------------------

  // Each round refills the arrays at random and spoils a new slot for a cold
  // start
  task automatic power_cycle(xorshift rng, bit cold, int round);
    int         spoilt_slot;
    logic [5:0] spoil;
    int         startup_cycles;
    int         refreshed;

    // Random tables, slots 0 to 7 signed
    harness.power_on();
    harness.fill_random(rng);
    spoilt_slot = -1;
    spoil = 6'd0;
    if (cold) begin
      spoilt_slot = rng.below(SIGNED_SLOTS);
      while (spoil == 6'd0) spoil = rng.next()[5:0];
    end

    // Bad case: the signature stays whole while the check expects a clear
    if (harness.fault == "signature_right") spoil = 6'd0;

    harness.sign_slots(spoilt_slot, spoil);
    if (cold) begin
      harness.note($sformatf("round %0d, slot %0d spare %b, signature bits %b", round, spoilt_slot,
                             signature_bits(spoilt_slot) ^ spoil, signature_bits(spoilt_slot)));
    end else begin
      harness.note($sformatf("round %0d, slots 0 to 7 hold their signature bits", round));
    end
    take_snapshot();

    harness.release_reset(startup_cycles);
    harness.note($sformatf("s_axis_ingress_tready high %0d cycles after the release", startup_cycles));

    // Participant slots
    start_compare();
    refreshed = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (cold) begin
        compare($sformatf("slot %0d", slot), harness.slot_get(slot), cleared_slot(slot));
      end else begin
        compare($sformatf("slot %0d", slot), harness.slot_get(slot), warm_slot(slots_before[slot]));
        if (warm_slot(slots_before[slot]) !== slots_before[slot]) refreshed++;
      end
    end
    if (cold) begin
      harness.check("participant slots zero but for the signature", wrong == 0, mismatches());
    end else begin
      harness.note($sformatf("%0d valid slots with good parity before the release", refreshed));
      harness.check("valid slots with good parity get the warm deadline", wrong == 0 && refreshed > 0,
                    mismatches());
    end

    // Endpoint entries
    start_compare();
    for (int entry = 0; entry < ENTRIES; entry++) begin
      compare($sformatf("entry %0d", entry), harness.entry_get(entry),
              cold ? 128'd0 : entries_before[entry]);
    end
    harness.check(cold ? "endpoint entries zero" : "endpoint entries kept", wrong == 0, mismatches());

    // Permit ways
    start_compare();
    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < SETS; set++) begin
        compare($sformatf("way %0d set %0d", way, set), harness.way_get(way, set),
                cold ? 64'd0 : ways_before[way][set]);
      end
    end
    harness.check(cold ? "permit ways zero" : "permit ways kept", wrong == 0, mismatches());
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    xorshift rng;
    string   start;
    bit      cold;

    if (!$value$plusargs("start=%s", start)) start = "cold";
    cold = (start != "warm");
    harness.start_run("signature", cold ? "cold" : "warm", "signature_right");
    rng = harness.random_source();

    for (int round = 1; round <= ROUNDS; round++) begin
      power_cycle(rng, cold, round);
    end

    harness.finish();
  end

endmodule
