// =============================================================================
// ddsfw_lookup_tb.sv  Parity errors seen by participant and permit lookups
// =============================================================================

`timescale 1ns/1ps

module ddsfw_lookup_tb;

  import ddsfw_frames::*;
  import ddsfw_unit_words::*;

  ddsfw_unit_harness harness ();

  localparam int          CNT_PARITY     = 26;
  localparam logic [31:0] FAR_DEADLINE   = 32'd1_000_000;
  localparam logic [31:0] BUILTIN_WRITER = 32'h0002_00C2;

  initial begin
    xorshift         rng;
    stimulus         sender;
    part_t           participant;
    int              counters[$];
    logic [31:0]     first[$];
    logic [31:0]     second[$];
    logic [2:0][INDEX_BITS-1:0] slots;
    int              candidate;
    int              slot;
    logic [7:0]      generation;
    logic [31:0]     user_writer;
    logic [31:0]     writers[$];
    int              set;
    int              way;
    logic [191:0]    slot_written;
    logic [63:0]     way_written;
    logic [191:0]    slot_spoilt;
    logic [63:0]     way_spoilt;
    int              slot_bit;
    int              way_bit;
    int              draw;
    bit              spoil;
    verdict_t        both_pass[$];
    verdict_t        no_permit[$];
    verdict_t        unknown[$];

    harness.start_run("lookup", "parity", "no_corruption");
    rng = harness.random_source();
    harness.check("hash functions give the worked examples", hashes_agree());
    harness.cold_start(rng);
    counters = '{CNT_PARITY};
    harness.read_counters(counters, first);
    spoil = (harness.fault != "no_corruption");

    // Participant in one of its candidate slots, with one permit
    sender      = new(rng.next());
    participant = sender.make_part(1, 1 + rng.below(200));
    slots       = candidates(participant.prefix);
    candidate   = rng.below(3);
    slot        = slots[candidate];
    generation  = rng.next()[7:0];
    user_writer = stimulus::writer(rng.next()[23:0]);
    set         = permit_set(INDEX_BITS'(slot), user_writer);
    way         = rng.below(WAYS);
    slot_written = slot_word(slot_spare(harness.slot_get(slot)), generation, participant.prefix,
                             participant.ip, participant.port, FAR_DEADLINE);
    way_written  = way_word(rng.next()[WAY_SPARE_BITS-1:0], INDEX_BITS'(slot), generation, user_writer);
    harness.slot_put(slot, slot_written);
    harness.way_put(way, set, way_written);
    harness.note($sformatf("prefix %h in slot %0d (c%0d) generation %0d, writer %h in set %0d way %0d",
                           participant.prefix, slot, candidate, generation, user_writer, set, way));

    writers   = '{user_writer, BUILTIN_WRITER};
    both_pass = '{verdict(1'b1, 3'd3), verdict(1'b1, 3'd2)};
    no_permit = '{verdict(1'b0, 3'd6), verdict(1'b1, 3'd2)};
    unknown   = '{verdict(1'b0, 3'd5), verdict(1'b0, 3'd5)};

    // Reference
    harness.expect_frame("user and built-in writer pass with good parity", sender.user(participant, writers),
                         both_pass, verdict(1'b1, 3'd3));

    // Spare bits lie outside parity
    slot_spoilt = slot_written;
    way_spoilt  = way_written;
    slot_spoilt[SLOT_SPARE_LO + rng.below(6)] ^= 1'b1;
    way_spoilt[WAY_SPARE_LO + rng.below(WAY_SPARE_BITS)] ^= 1'b1;
    harness.slot_put(slot, slot_spoilt);
    harness.way_put(way, set, way_spoilt);
    harness.expect_frame("a changed spare bit keeps the words valid", sender.user(participant, writers),
                         both_pass, verdict(1'b1, 3'd3));
    harness.slot_put(slot, slot_written);
    harness.way_put(way, set, way_written);

    // Permit way with bad parity. Its parity bit is the only bit under
    // parity that leaves the key whole.
    way_spoilt = way_written;
    if (spoil) way_spoilt[WAY_PARITY] ^= 1'b1;
    harness.way_put(way, set, way_spoilt);
    harness.expect_frame("permit way with bad parity does not pass its writer",
                         sender.user(participant, writers), no_permit, verdict(1'b0, 3'd6));
    harness.way_put(way, set, way_written);

    // Participant slot with bad parity, through its parity bit or a deadline
    // bit, neither of which a lookup compares
    draw     = rng.below(33);
    slot_bit = (draw == 0) ? SLOT_PARITY : SLOT_DEADLINE_LO + draw - 1;
    slot_spoilt = slot_written;
    if (spoil) slot_spoilt[slot_bit] ^= 1'b1;
    harness.slot_put(slot, slot_spoilt);
    harness.note($sformatf("slot bit %0d %s", slot_bit, spoil ? "flipped" : "left whole"));
    harness.expect_frame("participant with bad parity is unknown", sender.user(participant, writers),
                         unknown, verdict(1'b0, 3'd5));
    harness.check("lookups leave the slot as written", harness.slot_get(slot) === slot_spoilt,
                  $sformatf("slot %0d holds %h, written %h", slot, harness.slot_get(slot), slot_spoilt));
    harness.slot_put(slot, slot_written);

    // Whole words again
    harness.expect_frame("user and built-in writer pass once restored", sender.user(participant, writers),
                         both_pass, verdict(1'b1, 3'd3));

    harness.read_counters(counters, second);
    harness.check_increase("counts no lookup", CNT_PARITY, first[0], second[0], 0);

    harness.finish();
  end

endmodule
