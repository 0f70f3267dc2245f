// =============================================================================
// ddsfw_unit_words.sv  Table words, parity and hashes for the unit benches
// =============================================================================

package ddsfw_unit_words;

  // ---------------------------------------------------------------------------
  // Start-up values
  // ---------------------------------------------------------------------------

  localparam logic [47:0] SIGNATURE     = 48'hD5F1_7E2A_9C63;
  localparam logic [31:0] WARM_GRACE_MS = 32'd60000;
  localparam int          SIGNED_SLOTS  = 8;

  // ---------------------------------------------------------------------------
  // Verdicts
  // ---------------------------------------------------------------------------

  typedef struct {
    bit         pass;
    logic [2:0] reason;
  } verdict_t;

  function automatic verdict_t verdict(bit pass, logic [2:0] reason);
    verdict_t v;
    v.pass   = pass;
    v.reason = reason;
    return v;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration replies
  // ---------------------------------------------------------------------------

  localparam logic [15:0] REPLY_HEADER  = 16'hD5F0;
  localparam logic [7:0]  REPLY_READ    = 8'h02;

  // ---------------------------------------------------------------------------
  // Table sizes
  // ---------------------------------------------------------------------------

  localparam int SLOTS       = ddsfw_pkg::PART_SLOTS;
  localparam int ENTRIES     = ddsfw_pkg::EP_ENTRIES;
  localparam int SETS        = ddsfw_pkg::PERMIT_SETS;
  localparam int WAYS        = ddsfw_pkg::PERMIT_WAYS;
  localparam int INDEX_BITS  = ddsfw_pkg::PART_INDEX_BITS;
  localparam int SET_BITS    = ddsfw_pkg::PERMIT_SET_BITS;
  localparam int PASS_CYCLES = ddsfw_pkg::SCRUB_BOUND_CYCLES;

  // Waits and limits of the base tables are scaled by this
  localparam int TABLE_SCALE = ENTRIES / 512;

  // ---------------------------------------------------------------------------
  // Word layouts
  // ---------------------------------------------------------------------------

  localparam int SLOT_VALID       = 191;
  localparam int SLOT_PARITY      = 190;
  localparam int SLOT_SPARE_LO    = 184;
  localparam int SLOT_GEN_LO      = 176;
  localparam int SLOT_PREFIX_LO   = 80;
  localparam int SLOT_IP_LO       = 48;
  localparam int SLOT_PORT_LO     = 32;
  localparam int SLOT_DEADLINE_LO = 0;

  localparam int ENTRY_VALID      = 127;
  localparam int ENTRY_PARITY     = 126;
  localparam int ENTRY_SPARE_LO   = 109 + INDEX_BITS;
  localparam int ENTRY_PIDX_LO    = 109;
  localparam int ENTRY_GEN_LO     = 101;
  localparam int ENTRY_EID_LO     = 69;
  localparam int ENTRY_KINDS_LO   = 64;
  localparam int ENTRY_TOPIC_LO   = 32;
  localparam int ENTRY_TYPE_LO    = 0;

  localparam int WAY_VALID        = 63;
  localparam int WAY_PARITY       = 62;
  localparam int WAY_SPARE_LO     = 40 + INDEX_BITS;
  localparam int WAY_PIDX_LO      = 40;
  localparam int WAY_GEN_LO       = 32;
  localparam int WAY_EID_LO       = 0;

  localparam int ENTRY_SPARE_BITS = ENTRY_PARITY - ENTRY_SPARE_LO;
  localparam int WAY_SPARE_BITS   = WAY_PARITY - WAY_SPARE_LO;

  localparam logic [191:0] SLOT_SPARE_MASK  = {2'b00, {6{1'b1}}, 184'd0};
  localparam logic [127:0] ENTRY_SPARE_MASK = {2'b00, {ENTRY_SPARE_BITS{1'b1}}, {ENTRY_SPARE_LO{1'b0}}};
  localparam logic [63:0]  WAY_SPARE_MASK   = {2'b00, {WAY_SPARE_BITS{1'b1}}, {WAY_SPARE_LO{1'b0}}};

  // ---------------------------------------------------------------------------
  // Parity
  // ---------------------------------------------------------------------------

  // Even parity over every bit outside the spare field
  function automatic bit slot_bad(logic [191:0] word);
    return ^(word & ~SLOT_SPARE_MASK);
  endfunction

  function automatic bit entry_bad(logic [127:0] word);
    return ^(word & ~ENTRY_SPARE_MASK);
  endfunction

  function automatic bit way_bad(logic [63:0] word);
    return ^(word & ~WAY_SPARE_MASK);
  endfunction

  function automatic logic [191:0] slot_seal(logic [191:0] word);
    word[SLOT_PARITY] = 1'b0;
    word[SLOT_PARITY] = slot_bad(word);
    return word;
  endfunction

  function automatic logic [127:0] entry_seal(logic [127:0] word);
    word[ENTRY_PARITY] = 1'b0;
    word[ENTRY_PARITY] = entry_bad(word);
    return word;
  endfunction

  function automatic logic [63:0] way_seal(logic [63:0] word);
    word[WAY_PARITY] = 1'b0;
    word[WAY_PARITY] = way_bad(word);
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Words
  // ---------------------------------------------------------------------------

  function automatic logic [191:0] slot_word(logic [5:0] spare, logic [7:0] generation,
                                             logic [95:0] prefix, logic [31:0] ip,
                                             logic [15:0] port, logic [31:0] deadline);
    logic [191:0] word;
    word                          = '0;
    word[SLOT_VALID]              = 1'b1;
    word[SLOT_SPARE_LO +: 6]      = spare;
    word[SLOT_GEN_LO +: 8]        = generation;
    word[SLOT_PREFIX_LO +: 96]    = prefix;
    word[SLOT_IP_LO +: 32]        = ip;
    word[SLOT_PORT_LO +: 16]      = port;
    word[SLOT_DEADLINE_LO +: 32]  = deadline;
    return slot_seal(word);
  endfunction

  // Kinds are writer, reliable, durability and exclusive, from bit 68 down
  function automatic logic [127:0] entry_word(logic [ENTRY_SPARE_BITS-1:0] spare,
                                              logic [INDEX_BITS-1:0] pidx, logic [7:0] generation,
                                              logic [31:0] eid, logic [4:0] kinds,
                                              logic [31:0] topic_crc, logic [31:0] type_crc);
    logic [127:0] word;
    word                                     = '0;
    word[ENTRY_VALID]                        = 1'b1;
    word[ENTRY_SPARE_LO +: ENTRY_SPARE_BITS] = spare;
    word[ENTRY_PIDX_LO +: INDEX_BITS]        = pidx;
    word[ENTRY_GEN_LO +: 8]                  = generation;
    word[ENTRY_EID_LO +: 32]                 = eid;
    word[ENTRY_KINDS_LO +: 5]                = kinds;
    word[ENTRY_TOPIC_LO +: 32]               = topic_crc;
    word[ENTRY_TYPE_LO +: 32]                = type_crc;
    return entry_seal(word);
  endfunction

  function automatic logic [63:0] way_word(logic [WAY_SPARE_BITS-1:0] spare, logic [INDEX_BITS-1:0] pidx,
                                           logic [7:0] generation, logic [31:0] eid);
    logic [63:0] word;
    word                                 = '0;
    word[WAY_VALID]                      = 1'b1;
    word[WAY_SPARE_LO +: WAY_SPARE_BITS] = spare;
    word[WAY_PIDX_LO +: INDEX_BITS]      = pidx;
    word[WAY_GEN_LO +: 8]                = generation;
    word[WAY_EID_LO +: 32]               = eid;
    return way_seal(word);
  endfunction

  function automatic logic [5:0] signature_bits(int slot);
    return SIGNATURE[47 - 6*slot -: 6];
  endfunction

  function automatic logic [7:0] slot_generation(logic [191:0] word);
    return word[SLOT_GEN_LO +: 8];
  endfunction

  function automatic logic [5:0] slot_spare(logic [191:0] word);
    return word[SLOT_SPARE_LO +: 6];
  endfunction

  // ---------------------------------------------------------------------------
  // Bits under parity
  // ---------------------------------------------------------------------------

  // A draw picks one bit under parity other than valid: the parity bit for 0,
  // else a bit below the spare field
  function automatic int slot_covered_bit(int unsigned draw);
    draw = draw % (SLOT_SPARE_LO + 1);
    return (draw == 0) ? SLOT_PARITY : int'(draw) - 1;
  endfunction

  function automatic int entry_covered_bit(int unsigned draw);
    draw = draw % (ENTRY_SPARE_LO + 1);
    return (draw == 0) ? ENTRY_PARITY : int'(draw) - 1;
  endfunction

  function automatic int way_covered_bit(int unsigned draw);
    draw = draw % (WAY_SPARE_LO + 1);
    return (draw == 0) ? WAY_PARITY : int'(draw) - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Hashes
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] rotate_left(logic [7:0] octet, int amount);
    logic [15:0] doubled;
    doubled = {octet, octet} << (amount % 8);
    return doubled[15:8];
  endfunction

  // Candidate slots c0, c1 and c2 of a prefix, c0 in the low index
  function automatic logic [2:0][INDEX_BITS-1:0] candidates(logic [95:0] prefix);
    logic [7:0] fold0;
    logic [7:0] fold1;
    logic [7:0] fold2;
    logic [7:0] octet;
    logic [2:0][INDEX_BITS-1:0] slots;
    fold0 = 8'h00;
    fold1 = 8'h00;
    fold2 = 8'h00;
    for (int i = 0; i < 12; i++) begin
      octet = prefix[95 - 8*i -: 8];
      fold0 = fold0 ^ octet;
      fold1 = fold1 ^ rotate_left(octet, i + 1);
      fold2 = fold2 ^ rotate_left(octet, 3*i + 5);
    end
`ifdef DDSFW_LARGE
    slots[0] = {fold2[7], fold0};
    slots[1] = slots[0] ^ {1'b0, fold1[7:1], 1'b1};
    slots[2] = slots[0] ^ {1'b1, fold2[6:0], fold1[0]};
`else
    slots[0] = fold0;
    slots[1] = fold0 ^ {1'b0, fold1[6:1], 1'b1};
    slots[2] = fold0 ^ {1'b1, fold2[6:0]};
`endif
    return slots;
  endfunction

  function automatic logic [SET_BITS-1:0] permit_set(logic [INDEX_BITS-1:0] pidx, logic [31:0] eid);
`ifdef DDSFW_LARGE
    return eid[17:8] ^ eid[27:18] ^ {6'b000000, eid[31:28]} ^ {pidx, 1'b0} ^ {9'h000, pidx[8]};
`else
    return eid[16:8] ^ eid[25:17] ^ {3'b000, eid[31:26]} ^ {pidx, 1'b0} ^ {8'h00, pidx[7]};
`endif
  endfunction

  // Entity ID of a writer whose permit falls into the given set, with the
  // key bits above the set taken from a random draw
  function automatic logic [23:0] key_in_set(logic [23:0] draw, logic [INDEX_BITS-1:0] pidx, int set);
    logic [23:0] key;
    key = draw;
`ifdef DDSFW_LARGE
    key[9:0] = 10'(set) ^ key[19:10] ^ {6'b000000, key[23:20]} ^ {pidx, 1'b0} ^ {9'h000, pidx[8]};
`else
    key[8:0] = 9'(set) ^ key[17:9] ^ {3'b000, key[23:18]} ^ {pidx, 1'b0} ^ {8'h00, pidx[7]};
`endif
    return key;
  endfunction

  // The worked examples of the hash functions
  function automatic bit hashes_agree();
    logic [2:0][INDEX_BITS-1:0] first;
    logic [2:0][INDEX_BITS-1:0] second;
    first  = candidates(96'h010F_4A1B_0000_0001_0000_00AA);
    second = candidates(96'h0102_0304_0506_0708_090A_0B0C);
`ifdef DDSFW_LARGE
    return first == {9'h1DE, 9'h083, 9'h0F4}
        && second == {9'h008, 9'h157, 9'h10C}
        && permit_set(9'h005, 32'h0000_0102) == 10'h00B
        && permit_set(9'h081, 32'h1234_5603) == 10'h1D8
        && permit_set(9'h181, 32'h1234_5603) == 10'h3D9;
`else
    return first == {8'h61, 8'h83, 8'hF4}
        && second == {8'h8E, 8'h57, 8'h0C}
        && permit_set(8'h05, 32'h0000_0102) == 9'h00B
        && permit_set(8'h81, 32'h1234_5603) == 9'h04B;
`endif
  endfunction

endpackage
