// =============================================================================
// ddsfw_pkg.sv  Shared constants of the DDS pinhole filter
// =============================================================================

package ddsfw_pkg;

  // ---------------------------------------------------------------------------
  // Configuration channel
  // ---------------------------------------------------------------------------

  localparam logic [15:0] CONFIG_UDP_PORT  = 16'd7390;
  localparam logic [31:0] HOST_IPV4        = 32'h0AFF_0001;   // 10.255.0.1

  localparam logic [7:0]  CMD_WRITE_PERMIT = 8'h01;
  localparam logic [7:0]  CMD_READ_COUNTER = 8'h02;
  localparam int          CMD_WRITE_BYTES  = 28;
  localparam int          CMD_READ_BYTES   = 4;
  localparam int          CMD_PER_FRAME    = 16;
  localparam logic [15:0] REPLY_MAGIC      = 16'hD5F0;

  localparam int          STATIC_PERMITS   = 8;

  // ---------------------------------------------------------------------------
  // RTPS constants
  // ---------------------------------------------------------------------------

  localparam logic [31:0] EID_UNKNOWN      = 32'h0000_0000;
  localparam logic [31:0] EID_SPDP_WRITER  = 32'h0001_00C2;
  localparam logic [31:0] EID_SEDP_PUB     = 32'h0000_03C2;
  localparam logic [31:0] EID_SEDP_SUB     = 32'h0000_04C2;

  localparam logic [7:0]  SUB_PAD          = 8'h01;
  localparam logic [7:0]  SUB_INFO_TS      = 8'h09;
  localparam logic [7:0]  SUB_INFO_SRC     = 8'h0C;
  localparam logic [7:0]  SUB_DATA         = 8'h15;
  localparam logic [7:0]  SUB_DATA_FRAG    = 8'h16;

  localparam logic [15:0] PID_SENTINEL     = 16'h0001;
  localparam logic [15:0] PID_LEASE        = 16'h0002;
  localparam logic [15:0] PID_TOPIC_NAME   = 16'h0005;
  localparam logic [15:0] PID_TYPE_NAME    = 16'h0007;
  localparam logic [15:0] PID_RELIABILITY  = 16'h001A;
  localparam logic [15:0] PID_DURABILITY   = 16'h001D;
  localparam logic [15:0] PID_OWNERSHIP    = 16'h001F;
  localparam logic [15:0] PID_UNICAST_LOC  = 16'h0031;
  localparam logic [15:0] PID_PART_GUID    = 16'h0050;
  localparam logic [15:0] PID_ENDPOINT_GUID = 16'h005A;

  // ---------------------------------------------------------------------------
  // Verdict reason codes
  // ---------------------------------------------------------------------------

  localparam logic [2:0]  REASON_NOT_DDS     = 3'd0;
  localparam logic [2:0]  REASON_SPDP        = 3'd1;
  localparam logic [2:0]  REASON_BUILTIN     = 3'd2;
  localparam logic [2:0]  REASON_PERMIT      = 3'd3;
  localparam logic [2:0]  REASON_STATIC      = 3'd4;
  localparam logic [2:0]  REASON_UNKNOWN     = 3'd5;
  localparam logic [2:0]  REASON_NO_PERMIT   = 3'd6;
  localparam logic [2:0]  REASON_FRAME       = 3'd7;

  // ---------------------------------------------------------------------------
  // Counter indices
  // ---------------------------------------------------------------------------

  localparam int CNT_REASON_BASE    = 0;    // 0 to 7, records by reason code
  localparam int CNT_FRAME_PASS     = 8;
  localparam int CNT_FRAME_DROP     = 9;
  localparam int CNT_MALFORMED      = 10;
  localparam int CNT_TRUNCATED      = 11;
  localparam int CNT_FRAGMENT       = 12;
  localparam int CNT_RESET_CUT      = 13;
  localparam int CNT_PART_LEARNED   = 14;
  localparam int CNT_PART_REFRESHED = 15;
  localparam int CNT_PART_REFUSED   = 16;
  localparam int CNT_PART_RETIRED   = 17;
  localparam int CNT_EP_STORED      = 18;
  localparam int CNT_EP_UPDATED     = 19;
  localparam int CNT_EP_TABLE_FULL  = 20;
  localparam int CNT_QUEUE_FULL     = 21;
  localparam int CNT_QUEUE_DUP      = 22;
  localparam int CNT_EXTRACT_OVF    = 23;
  localparam int CNT_PERMIT_INSTALL = 24;
  localparam int CNT_PERMIT_FULL    = 25;
  localparam int CNT_PARITY         = 26;
  localparam int CNT_SCRUB_CLEARED  = 27;
  localparam int CNT_SCRUB_OVERRUN  = 28;
  localparam int CNT_CONFIG_OK      = 29;
  localparam int CNT_CONFIG_REFUSED = 30;
  localparam int CNT_CONFIG_BAD     = 31;
  localparam int COUNTERS           = 32;

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------

  // Sizes and way select of the large level, else those of release 3.1
`ifdef DDSFW_LARGE
  localparam int          PART_SLOTS                = 512;
  localparam int          PART_INDEX_BITS           = 9;
  localparam int          EP_ENTRIES                = 1024;
  localparam int          EP_ADDR_BITS              = 10;
  localparam int          PERMIT_SETS               = 1024;
  localparam int          PERMIT_SET_BITS           = 10;
  localparam int          MATCH_QUEUE_DEPTH_DEFAULT = 8;
  localparam int          CLEAR_WORDS               = 1024;
  localparam int          SCRUB_BOUND_CYCLES        = 110000;
  localparam bit          LATE_WAY_SELECT           = 1'b1;
`else
  localparam int          PART_SLOTS                = 256;
  localparam int          PART_INDEX_BITS           = 8;
  localparam int          EP_ENTRIES                = 512;
  localparam int          EP_ADDR_BITS              = 9;
  localparam int          PERMIT_SETS               = 512;
  localparam int          PERMIT_SET_BITS           = 9;
  localparam int          MATCH_QUEUE_DEPTH_DEFAULT = 4;
  localparam int          CLEAR_WORDS               = 512;
  localparam int          SCRUB_BOUND_CYCLES        = 45000;
  localparam bit          LATE_WAY_SELECT           = 1'b0;
`endif
  localparam int          PERMIT_WAYS               = 4;
  localparam int          WAY_GROUP_SETS            = 8;
  localparam int          CLEAR_ADDR_BITS           = $clog2(CLEAR_WORDS);
  localparam int          PERMIT_KEY_BITS           = PART_INDEX_BITS + 40;

  localparam logic [31:0] LEASE_MAX_MS     = 32'h4000_0000;
  localparam logic [31:0] LEASE_DEFAULT_MS = 32'd100000;
  localparam logic [31:0] WARM_GRACE_MS    = 32'd60000;
  localparam logic [47:0] TABLE_SIGNATURE  = 48'hD5F1_7E2A_9C63;

  // Participant slot, 192 bits over three macros
  localparam int PS_VALID    = 191;
  localparam int PS_PARITY   = 190;
  localparam int PS_SPARE_HI = 189;
  localparam int PS_SPARE_LO = 184;
  localparam int PS_GEN_LO   = 176;
  localparam int PS_PREFIX_LO = 80;
  localparam int PS_IP_LO    = 48;
  localparam int PS_PORT_LO  = 32;
  localparam int PS_DEADLINE_LO = 0;

  // Endpoint entry, 128 bits over two macros
  localparam int EE_VALID    = 127;
  localparam int EE_PARITY   = 126;
  localparam int EE_PIDX_LO  = 109;
  localparam int EE_SPARE_LO = EE_PIDX_LO + PART_INDEX_BITS;
  localparam int EE_GEN_LO   = 101;
  localparam int EE_EID_LO   = 69;
  localparam int EE_WRITER   = 68;
  localparam int EE_RELIABLE = 67;
  localparam int EE_DUR_LO   = 65;
  localparam int EE_EXCLUSIVE = 64;
  localparam int EE_TOPIC_LO = 32;
  localparam int EE_TYPE_LO  = 0;

  // Permit way, 64 bits in one macro
  localparam int PW_VALID    = 63;
  localparam int PW_PARITY   = 62;
  localparam int PW_PIDX_LO  = 40;
  localparam int PW_SPARE_LO = PW_PIDX_LO + PART_INDEX_BITS;
  localparam int PW_GEN_LO   = 32;
  localparam int PW_EID_LO   = 0;

  // ---------------------------------------------------------------------------
  // Endpoint record between extractor and match engine
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [PART_INDEX_BITS-1:0] pidx;
    logic [7:0]  gen;
    logic [31:0] eid;
    logic        is_writer;
    logic        reliable;
    logic [1:0]  durability;
    logic        exclusive;
    logic [31:0] topic_crc;
    logic [31:0] type_crc;
  } endpoint_t;

  // ---------------------------------------------------------------------------
  // Hashes
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] rotl8(input logic [7:0] value, input int amount);
    logic [15:0] twice;
    twice = {value, value} << (amount % 8);
    return twice[15:8];
  endfunction

  // Three distinct candidate slots of a GUID prefix, c0 lowest
  function automatic logic [3*PART_INDEX_BITS-1:0] participant_slots(input logic [95:0] prefix);
    logic [7:0] fold0;
    logic [7:0] fold1;
    logic [7:0] fold2;
    logic [PART_INDEX_BITS-1:0] slot0;
    fold0 = 8'h00;
    fold1 = 8'h00;
    fold2 = 8'h00;
    for (int i = 0; i < 12; i++) begin
      fold0 = fold0 ^ prefix[95 - 8*i -: 8];
      fold1 = fold1 ^ rotl8(prefix[95 - 8*i -: 8], i + 1);
      fold2 = fold2 ^ rotl8(prefix[95 - 8*i -: 8], 3*i + 5);
    end
`ifdef DDSFW_LARGE
    slot0 = {fold2[7], fold0};
    return {slot0 ^ {1'b1, fold2[6:0], fold1[0]}, slot0 ^ {1'b0, fold1[7:1], 1'b1}, slot0};
`else
    slot0 = fold0;
    return {slot0 ^ {1'b1, fold2[6:0]}, slot0 ^ {1'b0, fold1[6:1], 1'b1}, slot0};
`endif
  endfunction

  // Permit set of a participant index and writer entity ID
  function automatic logic [PERMIT_SET_BITS-1:0] permit_set(input logic [PART_INDEX_BITS-1:0] pidx,
                                                            input logic [31:0] eid);
`ifdef DDSFW_LARGE
    return eid[17:8] ^ eid[27:18] ^ {6'b000000, eid[31:28]} ^ {pidx, 1'b0} ^ {9'h000, pidx[8]};
`else
    return eid[16:8] ^ eid[25:17] ^ {3'b000, eid[31:26]} ^ {pidx, 1'b0} ^ {8'h00, pidx[7]};
`endif
  endfunction

endpackage
