// =============================================================================
// ddsfw_permit_table.sv  Four-way permit sets, probe and install
// =============================================================================

module ddsfw_permit_table
  import ddsfw_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            clr_valid,
  input  logic [CLEAR_ADDR_BITS-1:0]      clr_addr,

  input  logic                            pp_valid,
  input  logic [PART_INDEX_BITS-1:0]      pp_pidx,
  input  logic [7:0]                      pp_gen,
  input  logic [31:0]                     pp_eid,
  output logic                            pp_res_valid,
  output logic                            pp_res_hit,

  input  logic                            inst_valid,
  input  logic [PART_INDEX_BITS-1:0]      inst_pidx,
  input  logic [7:0]                      inst_gen,
  input  logic [31:0]                     inst_eid,
  output logic                            inst_done,

  input  logic                            sc_req,
  input  logic                            sc_write,
  input  logic [PERMIT_SET_BITS-1:0]      sc_addr,
  input  logic [3:0]                      sc_ways,
  input  logic                            sc_hold,
  output logic                            sc_gnt,
  output logic                            sc_rd_valid,
  output logic [3:0][PART_INDEX_BITS-1:0] way_pidx,
  output logic [3:0][7:0]                 way_gen,
  output logic [3:0]                      way_live,
  output logic [3:0]                      way_bad,

  output logic                            cnt_installed,
  output logic                            cnt_full
);

  localparam logic [1:0] KIND_NONE    = 2'd0;
  localparam logic [1:0] KIND_PROBE   = 2'd1;
  localparam logic [1:0] KIND_INSTALL = 2'd2;
  localparam logic [1:0] KIND_SCRUB   = 2'd3;

  localparam int         GROUP_SETS   = WAY_GROUP_SETS;
  localparam int         GROUP_BITS   = $clog2(GROUP_SETS);
  localparam int         GROUPS       = PERMIT_SETS / GROUP_SETS;
  localparam int         BANKS        = 2;
  localparam int         BANK_GROUPS  = GROUPS / BANKS;
  localparam int         INDEX_BITS   = $clog2(GROUPS);
  localparam int         SLOT_BITS    = $clog2(BANK_GROUPS);

  typedef enum logic [1:0] {
    I_IDLE,
    I_READ,
    I_WAIT,
    I_WRITE
  } install_state_t;

  logic [3:0]                  pin_enable;
  logic                        pin_write;
  logic [PERMIT_SET_BITS-1:0]  pin_address;
  logic [63:0]                 pin_data;
  logic [255:0]                sram_out;
  logic [255:0]                rd_q;

  logic [3:0]                  next_enable;
  logic                        next_write;
  logic [PERMIT_SET_BITS-1:0]  next_address;
  logic [63:0]                 next_data;
  logic [1:0]                  next_kind;

  logic [1:0]                  kind_a;
  logic [1:0]                  kind_b;
  logic [1:0]                  kind_c;
  logic [3:0]                  ways_a;
  logic [3:0]                  ways_b;
  logic [3:0]                  ways_c;
  logic [PERMIT_KEY_BITS-1:0]  key_a;
  logic [PERMIT_KEY_BITS-1:0]  key_b;
  logic [PERMIT_KEY_BITS-1:0]  key_c;

  install_state_t              inst_state;
  logic [PERMIT_SET_BITS-1:0]  inst_set;
  logic [PERMIT_KEY_BITS-1:0]  inst_key;
  logic [PERMIT_KEY_BITS-1:0]  inst_word;
  logic                        inst_req;
  logic                        inst_gnt;
  logic [3:0]                  inst_way;
  logic                        inst_conflict;
  logic                        sc_conflict;
  logic                        sc_take;

  logic [PERMIT_KEY_BITS-1:0]  ref_key;
  logic [3:0]                  way_hit;
  logic [3:0]                  first_free;

  logic [GROUPS-1:0][1:0]      summary;
  logic [INDEX_BITS-1:0]       probe_group;
  logic [1:0]                  probe_code;
  logic [3:0]                  probe_ways;
  logic [3:0]                  way_enable;
  logic                        raise;
  logic [INDEX_BITS-1:0]       raise_group;
  logic [1:0]                  raise_code;
  logic [1:0]                  raised;
  logic [1:0]                  seen_code;
  logic [INDEX_BITS-1:0]       scrub_group;
  logic                        scrub_first;
  logic                        scrub_last;
  logic                        gather_open;
  logic [1:0]                  gather_code;
  logic [1:0]                  gather_next;
  logic                        store;
  logic [INDEX_BITS-1:0]       store_group;
  logic [1:0]                  store_code;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  for (genvar w = 0; w < PERMIT_WAYS; w++) begin : g_way
`ifdef DDSFW_LARGE
    ddsfw_sram_1024x64 u_sram (
`else
    ddsfw_sram_512x64 u_sram (
`endif
      .clk        (clk),
      .enable     (way_enable[w]),
      .write      (pin_write),
      .address    (pin_address),
      .write_data (pin_data),
      .write_mask ({64{1'b1}}),
      .read_data  (sram_out[64*w +: 64])
    );
  end

  always_ff @(posedge clk) begin
    rd_q <= sram_out;
  end

  // ---------------------------------------------------------------------------
  // Port arbiter
  // ---------------------------------------------------------------------------

  // Installs and scrub clears are read-modify-writes of a set, so neither
  // starts on the set that the other holds.
  assign inst_set      = permit_set(inst_pidx, inst_eid);
  assign inst_key      = {inst_pidx, inst_gen, inst_eid};
  assign inst_word     = inst_key;
  assign inst_conflict = sc_hold && (sc_addr == inst_set);
  assign sc_conflict   = !sc_write && ((inst_state == I_WAIT) || (inst_state == I_WRITE)) && (sc_addr == inst_set);
  assign sc_take       = !clr_valid && !pp_valid && sc_req && !sc_conflict;
  assign sc_gnt        = sc_take;
  assign inst_gnt      = !clr_valid && !pp_valid && !sc_take && inst_req;

  always_comb begin
    next_enable  = 4'b0000;
    next_write   = 1'b0;
    next_address = inst_set;
    next_data    = {1'b1, ~^inst_word, {(PW_PARITY-PW_SPARE_LO){1'b0}}, inst_word};
    next_kind    = KIND_NONE;
    if (clr_valid) begin
      next_enable  = 4'b1111;
      next_write   = 1'b1;
      next_address = PERMIT_SET_BITS'(clr_addr);
      next_data    = '0;
    end else if (pp_valid) begin
      next_enable  = LATE_WAY_SELECT ? 4'b1111 : probe_ways;
      next_address = permit_set(pp_pidx, pp_eid);
      next_kind    = KIND_PROBE;
    end else if (sc_take) begin
      next_enable  = sc_write ? sc_ways : 4'b1111;
      next_write   = sc_write;
      next_address = sc_addr;
      next_data    = '0;
      next_kind    = sc_write ? KIND_NONE : KIND_SCRUB;
    end else if (inst_gnt) begin
      next_enable  = (inst_state == I_WRITE) ? inst_way : 4'b1111;
      next_write   = (inst_state == I_WRITE);
      next_kind    = (inst_state == I_WRITE) ? KIND_NONE : KIND_INSTALL;
    end
  end

  always_ff @(posedge clk) begin
    pin_enable  <= next_enable;
    pin_write   <= next_write;
    pin_address <= next_address;
    pin_data    <= next_data;
  end

  // Reset on the clock edge, since these registers reach SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_a <= KIND_NONE;
      kind_b <= KIND_NONE;
      kind_c <= KIND_NONE;
    end else begin
      kind_a <= next_kind;
      kind_b <= kind_a;
      kind_c <= kind_b;
    end
  end

  // Probe keys and enabled ways travel with the read, because probes may
  // come back to back
  always_ff @(posedge clk) begin
    key_a  <= {pp_pidx, pp_gen, pp_eid};
    key_b  <= key_a;
    key_c  <= key_b;
    ways_a <= next_enable;
    ways_b <= LATE_WAY_SELECT ? way_enable : ways_a;
    ways_c <= ways_b;
  end

  // ---------------------------------------------------------------------------
  // Way summary
  // ---------------------------------------------------------------------------

  // Each group of eight sets keeps a code of the ways that may be live in
  // any of its sets: 0 none, 1 way 0, 2 ways 0 and 1, 3 all four. Installs
  // fill the first free way, so the code covers the live ways and a probe
  // reads only those.
  //
  // The large level selects the code from the registered set in the cycle
  // after the probe's address and masks the macro enables with it, so the
  // select of its 128 codes stays off the set hash's path into the pin
  // registers. A code stored in the address cycle then reaches the probe,
  // which is safe because a stored code covers every write granted before.
  if (LATE_WAY_SELECT) begin : g_late_select
    assign probe_group = INDEX_BITS'(pin_address >> GROUP_BITS);
    assign way_enable  = (kind_a == KIND_PROBE) ? (pin_enable & probe_ways) : pin_enable;
  end else begin : g_early_select
    assign probe_group = INDEX_BITS'(permit_set(pp_pidx, pp_eid) >> GROUP_BITS);
    assign way_enable  = pin_enable;
  end

  assign probe_code = summary[probe_group];

  always_comb begin
    case (probe_code)
      2'd0:    probe_ways = 4'b0000;
      2'd1:    probe_ways = 4'b0001;
      2'd2:    probe_ways = 4'b0011;
      default: probe_ways = 4'b1111;
    endcase
  end

  // Install writes raise the code of their group
  assign raise       = inst_gnt && (inst_state == I_WRITE);
  assign raise_group = INDEX_BITS'(inst_set >> GROUP_BITS);
  assign raise_code  = inst_way[0] ? 2'd1 : (inst_way[1] ? 2'd2 : 2'd3);
  assign raised      = (raise_code > summary[raise_group]) ? raise_code : summary[raise_group];

  // Highest live way of a scrub read
  always_comb begin
    seen_code = 2'd0;
    if (way_live[3] || way_live[2]) begin
      seen_code = 2'd3;
    end else if (way_live[1]) begin
      seen_code = 2'd2;
    end else if (way_live[0]) begin
      seen_code = 2'd1;
    end
  end

  // The scrub reads the sets in order, so it gathers a group's code from
  // its eight reads and stores it with the last. An install that writes
  // the group after the read of one of its sets has returned is gathered
  // too, so that the stored code still covers it. A group whose first read
  // was not gathered keeps its code.
  assign scrub_group = INDEX_BITS'(sc_addr >> GROUP_BITS);
  assign scrub_first = sc_rd_valid && (sc_addr[GROUP_BITS-1:0] == '0);
  assign scrub_last  = sc_rd_valid && (sc_addr[GROUP_BITS-1:0] == '1) && gather_open;

  always_comb begin
    gather_next = scrub_first ? 2'd0 : gather_code;
    if (sc_rd_valid && (seen_code > gather_next)) begin
      gather_next = seen_code;
    end
    if (raise && (gather_open || scrub_first) && (raise_group == scrub_group) && (raise_code > gather_next)) begin
      gather_next = raise_code;
    end
  end

  // Reset on the clock edge, since these registers reach SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_open <= 1'b0;
      gather_code <= 2'd0;
    end else if (clr_valid || scrub_last) begin
      gather_open <= 1'b0;
      gather_code <= 2'd0;
    end else if (scrub_first || gather_open) begin
      gather_open <= 1'b1;
      gather_code <= gather_next;
    end
  end

  assign store       = clr_valid || scrub_last;
  assign store_group = clr_valid ? INDEX_BITS'(clr_addr >> GROUP_BITS) : scrub_group;
  assign store_code  = clr_valid ? 2'd0 : gather_next;

  // Two banks of codes, each behind its own clock gate. A raise and a store
  // of one group in one cycle store the gathered code, which already holds
  // the raise.
  for (genvar b = 0; b < BANKS; b++) begin : g_summary
    logic                        raise_here;
    logic                        store_here;
    logic                        gated_clk;
    logic [BANK_GROUPS-1:0][1:0] codes;
    logic [BANK_GROUPS-1:0][1:0] codes_next;
    logic [BANK_GROUPS-1:0][1:0] codes_inverted;

    assign raise_here = raise && (raise_group[INDEX_BITS-1:SLOT_BITS] == b);
    assign store_here = store && (store_group[INDEX_BITS-1:SLOT_BITS] == b);

    always_comb begin
      for (int g = 0; g < BANK_GROUPS; g++) begin
        codes_next[g] = codes[g];
        if (store_here && (store_group[SLOT_BITS-1:0] == SLOT_BITS'(g))) begin
          codes_next[g] = store_code;
        end else if (raise_here && (raise_group[SLOT_BITS-1:0] == SLOT_BITS'(g))) begin
          codes_next[g] = raised;
        end
      end
    end

    ddsfw_clock_gate u_gate (
      .clk         (clk),
      .enable      (raise_here || store_here || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // A warm reset keeps the permit ways, so every group starts with all
    // four ways and the first scrub pass brings the codes down. The flops
    // hold the code inverted, so that the reset clears them. The reset is
    // taken on the clock edge, since the codes reach the macro enables, and
    // the clock gate opens for it.
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        codes_inverted <= '0;
      end else begin
        codes_inverted <= ~codes_next;
      end
    end

    assign codes = ~codes_inverted;

    assign summary[BANK_GROUPS*b +: BANK_GROUPS] = codes;
  end

  // ---------------------------------------------------------------------------
  // Way compare
  // ---------------------------------------------------------------------------

  assign ref_key = (kind_c == KIND_PROBE) ? key_c : inst_key;

  // A macro left disabled holds its last read data, so only the ways that
  // were read can hit
  always_comb begin
    for (int w = 0; w < PERMIT_WAYS; w++) begin
      way_bad[w]  = ^{rd_q[64*w + PW_VALID], rd_q[64*w + PW_PARITY], rd_q[64*w +: PERMIT_KEY_BITS]};
      way_live[w] = rd_q[64*w + PW_VALID] && !way_bad[w];
      way_hit[w]  = way_live[w] && ways_c[w] && (rd_q[64*w +: PERMIT_KEY_BITS] == ref_key);
      way_pidx[w] = rd_q[64*w + PW_PIDX_LO +: PART_INDEX_BITS];
      way_gen[w]  = rd_q[64*w + PW_GEN_LO +: 8];
    end
  end

  always_comb begin
    first_free = 4'b0000;
    for (int w = PERMIT_WAYS - 1; w >= 0; w--) begin
      if (!way_live[w]) begin
        first_free = 4'b0000;
        first_free[w] = 1'b1;
      end
    end
  end

  assign sc_rd_valid = (kind_c == KIND_SCRUB);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_res_valid <= 1'b0;
      pp_res_hit   <= 1'b0;
    end else begin
      pp_res_valid <= (kind_c == KIND_PROBE);
      if (kind_c == KIND_PROBE) begin
        pp_res_hit <= |way_hit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Install engine
  // ---------------------------------------------------------------------------

  assign inst_req = ((inst_state == I_READ) && !inst_conflict) || (inst_state == I_WRITE);

  // Reset on the clock edge, since these registers reach SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inst_state <= I_IDLE;
      inst_way   <= 4'b0000;
    end else begin
      case (inst_state)
        I_IDLE: begin
          if (inst_valid) begin
            inst_state <= I_READ;
          end
        end
        I_READ: begin
          if (inst_gnt) begin
            inst_state <= I_WAIT;
          end
        end
        I_WAIT: begin
          if (kind_c == KIND_INSTALL) begin
            inst_way <= first_free;
            if (!(|way_hit) && (|first_free)) begin
              inst_state <= I_WRITE;
            end else begin
              inst_state <= I_IDLE;
            end
          end
        end
        default: begin
          if (inst_gnt) begin
            inst_state <= I_IDLE;
          end
        end
      endcase
    end
  end

  assign inst_done     = ((inst_state == I_WAIT) && (kind_c == KIND_INSTALL) && ((|way_hit) || !(|first_free)))
                      || ((inst_state == I_WRITE) && inst_gnt);
  assign cnt_installed = (inst_state == I_WRITE) && inst_gnt;
  assign cnt_full      = (inst_state == I_WAIT) && (kind_c == KIND_INSTALL) && !(|way_hit) && !(|first_free);

endmodule
