// =============================================================================
// ddsfw_walk_tb.sv  Participant parity errors found by the lease walk
// =============================================================================

`timescale 1ns/1ps

module ddsfw_walk_tb;

  import ddsfw_frames::*;
  import ddsfw_unit_words::*;

  ddsfw_unit_harness harness ();

  localparam int CNT_RETIRED = 17;
  localparam int CNT_PARITY  = 26;

  localparam logic [31:0] FAR_DEADLINE = 32'd1_000_000;

  // Roles of the four slots
  localparam int SPOILT_SIGNED = 0;
  localparam int SPOILT        = 1;
  localparam int EXPIRED       = 2;
  localparam int LIVE          = 3;
  localparam int ROLES         = 4;

  localparam string ROLE_LABELS [ROLES] = '{
    "spoilt signature slot", "spoilt slot", "expired slot", "live slot"
  };

  localparam string ROLE_NAMES [ROLES] = '{
    "signature slot with bad parity cleared, generation + 1",
    "slot with bad parity cleared, generation + 1",
    "expired slot retired, generation + 1",
    "live slot kept"
  };

  // Valid 0, generation one above the word that was read, parity good and
  // the spare field untouched
  function automatic bit cleared_slot(logic [191:0] word, logic [191:0] written);
    return word[SLOT_VALID] === 1'b0
        && slot_generation(word) === slot_generation(written) + 8'd1
        && slot_bad(word) === 1'b0
        && slot_spare(word) === slot_spare(written);
  endfunction

  initial begin
    xorshift      rng;
    int           counters[$];
    logic [31:0]  first[$];
    logic [31:0]  second[$];
    int           plain[$];
    int           slots [ROLES];
    logic [191:0] written [ROLES];
    int           flipped [ROLES];
    logic [191:0] slot_now;
    bit           ok;
    bit           spoil;

    harness.start_run("walk", "parity", "no_corruption");
    rng = harness.random_source();
    spoil = (harness.fault != "no_corruption");
    harness.cold_start(rng);
    counters = '{CNT_RETIRED, CNT_PARITY};
    harness.read_counters(counters, first);

    // One slot among the signed ones, the rest above them
    harness.draw_distinct(rng, ROLES - 1, SLOTS - SIGNED_SLOTS, plain);
    slots[SPOILT_SIGNED] = rng.below(SIGNED_SLOTS);
    slots[SPOILT]        = SIGNED_SLOTS + plain[0];
    slots[EXPIRED]       = SIGNED_SLOTS + plain[1];
    slots[LIVE]          = SIGNED_SLOTS + plain[2];

    // The expired slot's deadline of 0 has passed once now_ms reaches 1
    for (int role = 0; role < ROLES; role++) begin
      written[role] = slot_word(slot_spare(harness.slot_get(slots[role])), rng.next()[7:0],
                                {8'h01, 8'h0F, rng.next()[15:0], rng.next(), rng.next()},
                                32'h0A01_0000 | rng.next()[15:0], 16'd7411,
                                (role == EXPIRED) ? 32'd0 : FAR_DEADLINE);
      flipped[role] = -1;
    end

    // A random bit under parity flipped, valid kept. The bad case leaves
    // the words whole.
    for (int role = SPOILT_SIGNED; role <= SPOILT; role++) begin
      flipped[role] = slot_covered_bit(rng.next());
      if (spoil) begin
        written[role][flipped[role]] = ~written[role][flipped[role]];
      end
    end

    for (int role = 0; role < ROLES; role++) begin
      harness.note($sformatf("%s %0d generation %0d%s", ROLE_LABELS[role], slots[role],
                             slot_generation(written[role]),
                             (flipped[role] < 0) ? "" : $sformatf(", bit %0d %s", flipped[role],
                                                                  spoil ? "flipped" : "left whole")));
      harness.slot_put(slots[role], written[role]);
    end

    harness.tick_and_settle();

    // Words
    for (int role = 0; role < ROLES; role++) begin
      slot_now = harness.slot_get(slots[role]);
      ok = (role == LIVE) ? (slot_now === written[role]) : cleared_slot(slot_now, written[role]);
      harness.check(ROLE_NAMES[role], ok,
                    $sformatf("slot %0d holds %h, written %h", slots[role], slot_now, written[role]));
    end

    // Counters
    harness.read_counters(counters, second);
    harness.check_increase("counts the two parity clears", CNT_PARITY, first[1], second[1], 2);
    harness.check_increase("counts the expired slot only", CNT_RETIRED, first[0], second[0], 1);

    harness.finish();
  end

endmodule
