// =============================================================================
// ddsfw_participant_table.sv  Participant slots, lookup and SPDP upsert
// =============================================================================

module ddsfw_participant_table
  import ddsfw_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       lk_valid,
  input  logic [95:0]                lk_prefix,
  input  logic [2:0]                 lk_seq,
  output logic                       pr_valid,
  output logic [2:0]                 pr_seq,
  output logic                       pr_hit,
  output logic [PART_INDEX_BITS-1:0] pr_index,
  output logic [7:0]                 pr_gen,
  output logic [31:0]                pr_ip,
  output logic [15:0]                pr_port,

  input  logic                       sp_valid,
  input  logic [95:0]                sp_prefix,
  input  logic [31:0]                sp_ip,
  input  logic [15:0]                sp_port,
  input  logic [31:0]                sp_lease_ms,

  input  logic [31:0]                now_ms,
  input  logic                       clr_valid,
  input  logic [CLEAR_ADDR_BITS-1:0] clr_addr,
  input  logic                       walk_start,
  input  logic                       walk_refresh,
  output logic                       walk_busy,
  output logic                       ingress_pause,

  input  logic                       sg_req,
  input  logic [PART_INDEX_BITS-1:0] sg_index,
  output logic                       sg_gnt,
  output logic                       sg_valid,
  output logic                       sg_live,
  output logic [7:0]                 sg_gen,
  output logic [5:0]                 sg_spare,

  output logic                       parity_event,
  output logic                       cnt_learned,
  output logic                       cnt_refreshed,
  output logic                       cnt_refused,
  output logic                       cnt_retired
);

  // ---------------------------------------------------------------------------
  // Access tags
  // ---------------------------------------------------------------------------

  localparam logic [2:0] KIND_LOOKUP = 3'd1;
  localparam logic [2:0] KIND_SPDP   = 3'd2;
  localparam logic [2:0] KIND_WALK   = 3'd3;
  localparam logic [2:0] KIND_GEN    = 3'd4;

  typedef struct packed {
    logic [2:0]                 kind;
    logic [1:0]                 candidate;
    logic                       bank;
    logic [PART_INDEX_BITS-1:0] slot;
  } tag_t;

  typedef enum logic [2:0] {
    R_IDLE,
    R_HASH,
    R_SP_READ,
    R_SP_WAIT,
    R_SP_WRITE,
    R_WK_READ,
    R_WK_WAIT,
    R_WK_WRITE
  } rmw_state_t;

  // Cycles a user may wait behind lookups before a lookup start is pushed
  // back by one cycle. The token limit plus the wait for a lookup start and
  // for a late lookup to clear must stay below 16, so every scrub token is
  // served before the next one is issued. The engine limit is higher, so
  // that lookups four cycles apart never yield.
  localparam logic [4:0] TOKEN_STARVE_CYCLES = 5'd8;
  localparam logic [4:0] RMW_STARVE_CYCLES   = 5'd16;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic                         pin_enable;
  logic                         pin_write;
  logic [PART_INDEX_BITS-1:0]   pin_address;
  logic [191:0]                 pin_data;
  logic                         pin_mask_rest;
  logic                         pin_mask_parity;
  logic                         pin_mask_spare;
  logic                         pin_mask_deadline;
  logic [191:0]                 pin_mask;
  logic [191:0]                 sram_out;
  logic [191:0]                 rd_q;

  logic                         next_enable;
  logic                         next_write;
  logic [PART_INDEX_BITS-1:0]   next_address;
  logic [191:0]                 next_data;
  logic                         next_mask_rest;
  logic                         next_mask_parity;
  logic                         next_mask_spare;
  logic                         next_mask_deadline;
  tag_t                         next_tag;

  tag_t                         tag_a;
  tag_t                         tag_b;
  tag_t                         tag_c;

  logic                         use_clear;
  logic                         sign_now;
  logic                         use_lookup;
  logic                         use_token;
  logic                         use_rmw;
  logic                         use_spare_gen;
  logic [3:0]                   phase;
  logic                         gen_token;
  logic [4:0]                   token_wait;
  logic [4:0]                   rmw_wait;
  logic                         token_owed;
  logic                         rmw_owed;
  logic                         token_starved;
  logic                         rmw_starved;
  logic                         rmw_first;
  logic                         starved;

  logic [95:0]                  hash_in;
  logic [3*PART_INDEX_BITS-1:0] hash_slots;
  logic                         lk_busy;
  logic                         lk_hold;
  logic                         lk_first;
  logic                         lk_wait;
  logic                         lk_second;
  logic                         lk_third;
  logic [PART_INDEX_BITS-1:0]   lk_slot0;
  logic [PART_INDEX_BITS-1:0]   lk_slot1;
  logic [PART_INDEX_BITS-1:0]   lk_slot2;
  logic                         lk_bank;
  logic [95:0]                  lk_key0;
  logic [95:0]                  lk_key1;
  logic [2:0]                   lk_seq0;
  logic [2:0]                   lk_seq1;
  logic                         key0_clk;
  logic                         key1_clk;
  logic                         sp_clk;

  logic                         rd_bad;
  logic                         rd_live;
  logic [95:0]                  ref_prefix;
  logic                         rd_hit;
  logic [31:0]                  rd_expired_diff;
  logic                         rd_expired;

  logic                         cap_hit;
  logic [PART_INDEX_BITS-1:0]   cap_index;
  logic [7:0]                   cap_gen;
  logic [31:0]                  cap_ip;
  logic [15:0]                  cap_port;

  rmw_state_t                   rmw_state;
  logic                         rmw_req;
  logic                         rmw_write;
  logic [PART_INDEX_BITS-1:0]   rmw_address;
  logic [191:0]                 rmw_data;
  logic                         rmw_mask_rest;
  tag_t                         rmw_tag;

  logic                         sp_busy;
  logic                         sp_release;
  logic                         sp_capture;
  logic [95:0]                  sp_prefix_q;
  logic [31:0]                  sp_ip_q;
  logic [15:0]                  sp_port_q;
  logic [31:0]                  sp_lease_q;
  logic [31:0]                  write_deadline;
  logic [3*PART_INDEX_BITS-1:0] sp_slots;
  logic [1:0]                   sp_cand;
  logic                         sp_complete;
  logic                         sp_hit;
  logic                         sp_free;
  logic [1:0]                   sp_target;
  logic [7:0]                   sp_target_gen;
  logic [PART_INDEX_BITS-1:0]   sp_target_slot;
  logic                         sp_refuse;
  logic [183:0]                 sp_body;

  logic                         wk_active;
  logic                         wk_refresh;
  logic [PART_INDEX_BITS-1:0]   wk_index;
  logic                         wk_bad;
  logic [7:0]                   wk_gen_next;
  logic                         wk_base;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  always_comb begin
    pin_mask = {192{pin_mask_rest}};
    pin_mask[PS_PARITY] = pin_mask_parity;
    pin_mask[PS_SPARE_HI:PS_SPARE_LO] = {6{pin_mask_spare}};
    pin_mask[PS_DEADLINE_LO +: 32] = {32{pin_mask_deadline}};
  end

  for (genvar m = 0; m < 3; m++) begin : g_macro
`ifdef DDSFW_LARGE
    ddsfw_sram_512x64 u_sram (
`else
    ddsfw_sram_256x64 u_sram (
`endif
      .clk        (clk),
      .enable     (pin_enable),
      .write      (pin_write),
      .address    (pin_address),
      .write_data (pin_data[64*m +: 64]),
      .write_mask (pin_mask[64*m +: 64]),
      .read_data  (sram_out[64*m +: 64])
    );
  end

  always_ff @(posedge clk) begin
    rd_q <= sram_out;
  end

  // ---------------------------------------------------------------------------
  // Port arbiter
  // ---------------------------------------------------------------------------

  // Lookups own the port for their three reads and keep a fixed latency.
  // Other users wait behind them for the next free cycle, but once one has
  // reached its starvation limit the next lookup start gives up its first
  // cycle and that lookup answers one cycle late. A lookup already late never
  // yields, so the extra latency stays at one cycle.
  // The signature is written into slots 0 to 7 in the clear's last eight
  // cycles, after every word is zero, so that a clear cut short by a reset
  // leaves it wrong and the next start-up clears again.
  assign sign_now      = clr_addr >= CLEAR_ADDR_BITS'(CLEAR_WORDS - 8);
  assign use_clear     = clr_valid && ((clr_addr < CLEAR_ADDR_BITS'(PART_SLOTS)) || sign_now);
  assign lk_busy       = lk_wait || lk_second || lk_third;
  assign lk_hold       = lk_valid && (lk_busy || starved);
  assign lk_first      = lk_wait || (lk_valid && !lk_hold);
  assign use_lookup    = !use_clear && (lk_busy || (lk_valid && !starved));
  assign use_token     = !use_clear && !use_lookup && sg_req && gen_token && !rmw_first;
  assign use_rmw       = !use_clear && !use_lookup && !use_token && rmw_req;
  assign use_spare_gen = !use_clear && !use_lookup && !use_token && !rmw_req && sg_req;
  assign sg_gnt        = use_token || use_spare_gen;

  assign hash_in    = lk_valid ? lk_prefix : sp_prefix_q;
  assign hash_slots = participant_slots(hash_in);

  always_comb begin
    next_enable        = 1'b0;
    next_write         = 1'b0;
    next_address       = rmw_address;
    next_data          = rmw_data;
    next_mask_rest     = rmw_mask_rest;
    next_mask_parity   = 1'b1;
    next_mask_spare    = 1'b0;
    next_mask_deadline = 1'b1;
    next_tag           = '0;

    if (use_clear) begin
      next_enable        = 1'b1;
      next_write         = 1'b1;
      next_address       = sign_now ? PART_INDEX_BITS'(clr_addr[2:0]) : PART_INDEX_BITS'(clr_addr);
      next_data          = '0;
      next_mask_rest     = 1'b1;
      next_mask_spare    = 1'b1;
      if (sign_now) begin
        next_data[PS_SPARE_HI:PS_SPARE_LO] = 6'(TABLE_SIGNATURE >> (6 * (7 - clr_addr[2:0])));
      end
    end else if (use_lookup) begin
      next_enable        = 1'b1;
      next_tag.kind      = KIND_LOOKUP;
      if (lk_wait) begin
        next_address       = lk_slot0;
        next_tag.candidate = 2'd0;
        next_tag.bank      = lk_bank;
      end else if (lk_second) begin
        next_address       = lk_slot1;
        next_tag.candidate = 2'd1;
        next_tag.bank      = lk_bank;
      end else if (lk_third) begin
        next_address       = lk_slot2;
        next_tag.candidate = 2'd2;
        next_tag.bank      = lk_bank;
      end else begin
        next_address       = hash_slots[0 +: PART_INDEX_BITS];
        next_tag.candidate = 2'd0;
        next_tag.bank      = !lk_bank;
      end
      next_tag.slot      = next_address;
    end else if (use_token || use_spare_gen) begin
      next_enable        = 1'b1;
      next_address       = sg_index;
      next_tag.kind      = KIND_GEN;
      next_tag.slot      = sg_index;
    end else if (use_rmw) begin
      next_enable        = 1'b1;
      next_write         = rmw_write;
      next_tag           = rmw_write ? '0 : rmw_tag;
    end
  end

  // SRAM pins take idle values from the logic on clock edges only
  always_ff @(posedge clk) begin
    pin_enable        <= next_enable;
    pin_write         <= next_write;
    pin_address       <= next_address;
    pin_data          <= next_data;
    pin_mask_rest     <= next_mask_rest;
    pin_mask_parity   <= next_mask_parity;
    pin_mask_spare    <= next_mask_spare;
    pin_mask_deadline <= next_mask_deadline;
  end

  // Reset on the clock edge, since these registers reach SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_a     <= '0;
      tag_b     <= '0;
      tag_c     <= '0;
      phase     <= 4'd0;
      gen_token <= 1'b0;
    end else begin
      tag_a     <= next_tag;
      tag_b     <= tag_a;
      tag_c     <= tag_b;
      phase     <= phase + 4'd1;
      gen_token <= (gen_token && !use_token) || (phase == 4'd15);
    end
  end

  // ---------------------------------------------------------------------------
  // Starvation guard
  // ---------------------------------------------------------------------------

  // The scrub token and the read-modify-write engine wait separately, and a
  // starved engine goes ahead of a token that is not starved yet. Scrub
  // reads without a token never delay a lookup.
  assign token_owed    = !use_clear && sg_req && gen_token && !use_token;
  assign rmw_owed      = !use_clear && rmw_req && !use_rmw;
  assign token_starved = (token_wait == TOKEN_STARVE_CYCLES);
  assign rmw_starved   = (rmw_wait == RMW_STARVE_CYCLES);
  assign rmw_first     = rmw_starved && !token_starved && rmw_req;
  assign starved       = token_starved || rmw_starved;

  // Reset on the clock edge, since these registers reach SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_wait    <= 5'd0;
      rmw_wait      <= 5'd0;
      ingress_pause <= 1'b0;
    end else begin
      if (!token_owed) begin
        token_wait <= 5'd0;
      end else if (!token_starved) begin
        token_wait <= token_wait + 5'd1;
      end

      if (!rmw_owed) begin
        rmw_wait <= 5'd0;
      end else if (!rmw_starved) begin
        rmw_wait <= rmw_wait + 5'd1;
      end

      ingress_pause <= lk_valid && !lk_busy && starved && !use_clear;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup issue
  // ---------------------------------------------------------------------------

  // Reset on the clock edge, since these registers reach SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_wait   <= 1'b0;
      lk_second <= 1'b0;
      lk_third  <= 1'b0;
      lk_bank   <= 1'b0;
    end else begin
      lk_wait   <= lk_hold;
      lk_second <= lk_first;
      lk_third  <= lk_second;
      if (lk_valid) begin
        lk_bank <= !lk_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid) begin
      lk_slot0 <= hash_slots[0 +: PART_INDEX_BITS];
      lk_slot1 <= hash_slots[PART_INDEX_BITS +: PART_INDEX_BITS];
      lk_slot2 <= hash_slots[2*PART_INDEX_BITS +: PART_INDEX_BITS];
    end
  end

  // Two keys, because the next lookup can start before this one compares
  ddsfw_clock_gate u_key0_gate (
    .clk         (clk),
    .enable      (lk_valid && lk_bank),
    .test_enable (scan_en),
    .gated_clk   (key0_clk)
  );

  ddsfw_clock_gate u_key1_gate (
    .clk         (clk),
    .enable      (lk_valid && !lk_bank),
    .test_enable (scan_en),
    .gated_clk   (key1_clk)
  );

  always_ff @(posedge key0_clk) begin
    lk_key0 <= lk_prefix;
    lk_seq0 <= lk_seq;
  end

  always_ff @(posedge key1_clk) begin
    lk_key1 <= lk_prefix;
    lk_seq1 <= lk_seq;
  end

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  // Even parity over every bit but the spare field
  assign rd_bad          = ^{rd_q[PS_VALID:PS_PARITY], rd_q[PS_GEN_LO+7:0]};
  assign rd_live         = rd_q[PS_VALID] && !rd_bad;
  assign ref_prefix      = (tag_c.kind == KIND_SPDP) ? sp_prefix_q : (tag_c.bank ? lk_key1 : lk_key0);
  assign rd_hit          = rd_live && (rd_q[PS_PREFIX_LO +: 96] == ref_prefix);
  assign rd_expired_diff = now_ms - rd_q[PS_DEADLINE_LO +: 32];
  assign rd_expired      = !rd_expired_diff[31] && (rd_expired_diff != 32'd0);

  assign sg_valid = (tag_c.kind == KIND_GEN);
  assign sg_live  = rd_live;
  assign sg_gen   = rd_q[PS_GEN_LO +: 8];
  assign sg_spare = rd_q[PS_SPARE_HI:PS_SPARE_LO];

  // Lookup result
  always_ff @(posedge clk) begin
    if ((tag_c.kind == KIND_LOOKUP) && ((tag_c.candidate == 2'd0) || rd_hit)) begin
      cap_index <= tag_c.slot;
      cap_gen   <= rd_q[PS_GEN_LO +: 8];
      cap_ip    <= rd_q[PS_IP_LO +: 32];
      cap_port  <= rd_q[PS_PORT_LO +: 16];
    end
  end

  // Reset on the clock edge, since these registers reach SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_hit  <= 1'b0;
      pr_valid <= 1'b0;
      pr_seq   <= 3'd0;
      pr_hit   <= 1'b0;
      pr_index <= '0;
      pr_gen   <= 8'd0;
      pr_ip    <= 32'd0;
      pr_port  <= 16'd0;
    end else begin
      pr_valid <= 1'b0;
      if (tag_c.kind == KIND_LOOKUP) begin
        if (tag_c.candidate == 2'd0) begin
          cap_hit <= rd_hit;
        end else if (rd_hit) begin
          cap_hit <= 1'b1;
        end
        if (tag_c.candidate == 2'd2) begin
          pr_valid <= 1'b1;
          pr_seq   <= tag_c.bank ? lk_seq1 : lk_seq0;
          pr_hit   <= cap_hit || rd_hit;
          if (rd_hit) begin
            pr_index <= tag_c.slot;
            pr_gen   <= rd_q[PS_GEN_LO +: 8];
            pr_ip    <= rd_q[PS_IP_LO +: 32];
            pr_port  <= rd_q[PS_PORT_LO +: 16];
          end else begin
            pr_index <= cap_index;
            pr_gen   <= cap_gen;
            pr_ip    <= cap_ip;
            pr_port  <= cap_port;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SPDP capture
  // ---------------------------------------------------------------------------

  assign sp_refuse  = (rmw_state == R_SP_WAIT) && sp_complete && !sp_hit && !sp_free;
  assign sp_release = ((rmw_state == R_SP_WRITE) && use_rmw) || sp_refuse;
  assign sp_capture = sp_valid && (!sp_busy || sp_release);

  ddsfw_clock_gate u_sp_gate (
    .clk         (clk),
    .enable      (sp_capture),
    .test_enable (scan_en),
    .gated_clk   (sp_clk)
  );

  always_ff @(posedge sp_clk) begin
    sp_prefix_q <= sp_prefix;
    sp_ip_q     <= sp_ip;
    sp_port_q   <= sp_port;
    sp_lease_q  <= sp_lease_ms;
  end

  // ---------------------------------------------------------------------------
  // Read-modify-write engine (SPDP upsert, walk)
  // ---------------------------------------------------------------------------

  always_comb begin
    case (sp_target)
      2'd1:    sp_target_slot = sp_slots[PART_INDEX_BITS +: PART_INDEX_BITS];
      2'd2:    sp_target_slot = sp_slots[2*PART_INDEX_BITS +: PART_INDEX_BITS];
      default: sp_target_slot = sp_slots[0 +: PART_INDEX_BITS];
    endcase
  end

  // One adder serves the SPDP deadline and the warm refresh
  assign write_deadline = now_ms + ((rmw_state == R_WK_WRITE) ? WARM_GRACE_MS : sp_lease_q);
  assign sp_body        = {sp_target_gen, sp_prefix_q, sp_ip_q, sp_port_q, write_deadline};

  always_comb begin
    rmw_req       = 1'b0;
    rmw_write     = 1'b0;
    rmw_address   = wk_index;
    rmw_data      = '0;
    rmw_mask_rest = 1'b1;
    rmw_tag       = '0;
    rmw_tag.slot  = wk_index;
    rmw_tag.kind  = KIND_WALK;

    case (rmw_state)
      R_SP_READ: begin
        rmw_req               = 1'b1;
        case (sp_cand)
          2'd1:    rmw_address = sp_slots[PART_INDEX_BITS +: PART_INDEX_BITS];
          2'd2:    rmw_address = sp_slots[2*PART_INDEX_BITS +: PART_INDEX_BITS];
          default: rmw_address = sp_slots[0 +: PART_INDEX_BITS];
        endcase
        rmw_tag.kind          = KIND_SPDP;
        rmw_tag.candidate     = sp_cand;
        rmw_tag.slot          = rmw_address;
      end
      R_SP_WRITE: begin
        rmw_req               = 1'b1;
        rmw_write             = 1'b1;
        rmw_address           = sp_target_slot;
        rmw_data[PS_VALID]    = 1'b1;
        rmw_data[PS_PARITY]   = ~^sp_body;
        rmw_data[PS_GEN_LO+7:0] = sp_body;
      end
      R_WK_READ: begin
        rmw_req               = 1'b1;
      end
      R_WK_WRITE: begin
        rmw_req               = 1'b1;
        rmw_write             = 1'b1;
        if (wk_refresh) begin
          rmw_mask_rest                  = 1'b0;
          rmw_data[PS_PARITY]            = wk_base ^ (^write_deadline);
          rmw_data[PS_DEADLINE_LO +: 32] = write_deadline;
        end else begin
          rmw_data[PS_PARITY]            = ^wk_gen_next;
          rmw_data[PS_GEN_LO +: 8]       = wk_gen_next;
        end
      end
      default: begin
        rmw_req = 1'b0;
      end
    endcase
  end

  // Reset on the clock edge, since these registers reach SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_state     <= R_IDLE;
      sp_busy       <= 1'b0;
      sp_slots      <= '0;
      sp_cand       <= 2'd0;
      sp_complete   <= 1'b0;
      sp_hit        <= 1'b0;
      sp_free       <= 1'b0;
      sp_target     <= 2'd0;
      sp_target_gen <= 8'd0;
      wk_active     <= 1'b0;
      wk_refresh    <= 1'b0;
      wk_index      <= '0;
      wk_bad        <= 1'b0;
      wk_gen_next   <= 8'd0;
      wk_base       <= 1'b0;
    end else begin
      if (sp_capture) begin
        sp_busy <= 1'b1;
      end else if (sp_release) begin
        sp_busy <= 1'b0;
      end

      if (walk_start) begin
        wk_active  <= 1'b1;
        wk_refresh <= walk_refresh;
        wk_index   <= '0;
      end

      // Candidate results in read order c0, c1, c2
      if (tag_c.kind == KIND_SPDP) begin
        if (rd_hit) begin
          sp_hit        <= 1'b1;
          sp_target     <= tag_c.candidate;
          sp_target_gen <= rd_q[PS_GEN_LO +: 8];
        end else if (!rd_live && !sp_free && !sp_hit) begin
          sp_free       <= 1'b1;
          sp_target     <= tag_c.candidate;
          sp_target_gen <= rd_q[PS_GEN_LO +: 8];
        end
        if (tag_c.candidate == 2'd2) begin
          sp_complete <= 1'b1;
        end
      end

      case (rmw_state)
        R_IDLE: begin
          if (sp_busy) begin
            rmw_state <= R_HASH;
          end else if (wk_active) begin
            rmw_state <= R_WK_READ;
          end
        end

        // The hash is shared with lookups, so wait for a cycle without one
        R_HASH: begin
          if (!lk_valid) begin
            sp_slots    <= hash_slots;
            sp_cand     <= 2'd0;
            sp_complete <= 1'b0;
            sp_hit      <= 1'b0;
            sp_free     <= 1'b0;
            rmw_state   <= R_SP_READ;
          end
        end

        R_SP_READ: begin
          if (use_rmw) begin
            sp_cand <= sp_cand + 2'd1;
            if (sp_cand == 2'd2) begin
              rmw_state <= R_SP_WAIT;
            end
          end
        end

        R_SP_WAIT: begin
          if (sp_complete) begin
            if (sp_hit || sp_free) begin
              rmw_state <= R_SP_WRITE;
            end else begin
              rmw_state <= R_IDLE;
            end
          end
        end

        R_SP_WRITE: begin
          if (use_rmw) begin
            rmw_state <= R_IDLE;
          end
        end

        R_WK_READ: begin
          if (use_rmw) begin
            rmw_state <= R_WK_WAIT;
          end
        end

        R_WK_WAIT: begin
          if (tag_c.kind == KIND_WALK) begin
            wk_bad      <= rd_bad;
            wk_gen_next <= rd_q[PS_GEN_LO +: 8] + 8'd1;
            wk_base     <= rd_q[PS_PARITY] ^ (^rd_q[PS_DEADLINE_LO +: 32]);
            if (wk_refresh ? rd_live : (rd_bad || (rd_live && rd_expired))) begin
              rmw_state <= R_WK_WRITE;
            end else begin
              wk_index  <= wk_index + 1'b1;
              wk_active <= (wk_index != PART_INDEX_BITS'(PART_SLOTS - 1));
              rmw_state <= R_IDLE;
            end
          end
        end

        R_WK_WRITE: begin
          if (use_rmw) begin
            wk_index  <= wk_index + 1'b1;
            wk_active <= (wk_index != PART_INDEX_BITS'(PART_SLOTS - 1));
            rmw_state <= R_IDLE;
          end
        end

        default: begin
          rmw_state <= R_IDLE;
        end
      endcase
    end
  end

  assign walk_busy = wk_active;

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  // An SPDP that arrives while another is still pending is refused as well
  assign cnt_learned   = (rmw_state == R_SP_WRITE) && use_rmw && !sp_hit;
  assign cnt_refreshed = (rmw_state == R_SP_WRITE) && use_rmw && sp_hit;
  assign cnt_refused   = sp_refuse || (sp_valid && sp_busy && !sp_release);
  assign cnt_retired   = (rmw_state == R_WK_WRITE) && use_rmw && !wk_refresh && !wk_bad;
  assign parity_event  = (rmw_state == R_WK_WRITE) && use_rmw && !wk_refresh && wk_bad;

endmodule
