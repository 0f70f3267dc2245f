// =============================================================================
// ddsfw_lease_sweeper.sv  Millisecond time, start-up, lease walk and scrub
// =============================================================================

module ddsfw_lease_sweeper
  import ddsfw_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            tick_level,
  output logic [31:0]                     now_ms,
  output logic                            tables_ready,

  output logic                            clr_valid,
  output logic [CLEAR_ADDR_BITS-1:0]      clr_addr,

  output logic                            walk_start,
  output logic                            walk_refresh,
  input  logic                            walk_busy,

  output logic                            sg_req,
  output logic [PART_INDEX_BITS-1:0]      sg_index,
  input  logic                            sg_gnt,
  input  logic                            sg_valid,
  input  logic                            sg_live,
  input  logic [7:0]                      sg_gen,
  input  logic [5:0]                      sg_spare,
  input  logic                            pt_parity_event,

  output logic [EP_ADDR_BITS-1:0]         scrub_addr,
  output logic                            et_req,
  output logic                            et_write,
  output logic                            et_hold,
  input  logic                            et_gnt,
  input  logic                            et_rd_valid,
  input  logic                            et_rd_live,
  input  logic                            et_rd_bad,
  input  logic [PART_INDEX_BITS-1:0]      et_rd_pidx,
  input  logic [7:0]                      et_rd_gen,

  output logic                            pm_req,
  output logic                            pm_write,
  output logic [3:0]                      pm_ways,
  output logic                            pm_hold,
  input  logic                            pm_gnt,
  input  logic                            pm_rd_valid,
  input  logic [3:0]                      pm_way_live,
  input  logic [3:0]                      pm_way_bad,
  input  logic [3:0][PART_INDEX_BITS-1:0] pm_way_pidx,
  input  logic [3:0][7:0]                 pm_way_gen,

  output logic                            cnt_parity,
  output logic                            cnt_cleared,
  output logic                            cnt_overrun
);

  typedef enum logic [2:0] {
    S_SIGNATURE,
    S_CLEAR,
    S_WARM,
    S_WARM_WAIT,
    S_READY
  } start_state_t;

  typedef enum logic [3:0] {
    C_IDLE,
    C_EP_READ,
    C_EP_WAIT,
    C_EP_GEN,
    C_EP_GEN_WAIT,
    C_EP_CLEAR,
    C_PM_READ,
    C_PM_WAIT,
    C_PM_GEN,
    C_PM_GEN_WAIT,
    C_PM_CLEAR
  } scrub_state_t;

  start_state_t                    start_state;
  scrub_state_t                    scrub_state;

  logic [1:0]                      tick_prime;
  logic                            tick_prev;
  logic                            tick;

  logic [3:0]                      sig_issued;
  logic [2:0]                      sig_seen;
  logic                            sig_match;
  logic [5:0]                      sig_expected;

  logic                            walk_pending;
  logic                            scrub_pending;
  logic                            scrub_running;
  logic                            scrub_ep_last;
  logic                            scrub_pm_last;

  logic [PART_INDEX_BITS-1:0]      item_pidx;
  logic [7:0]                      item_gen;
  logic [1:0]                      item_way;
  logic [3:0][PART_INDEX_BITS-1:0] way_pidx_q;
  logic [3:0][7:0]                 way_gen_q;
  logic [3:0]                      check_ways;
  logic [3:0]                      clear_ways;
  logic [1:0]                      check_way;
  logic                            stale;
  logic [2:0]                      bad_count;
  logic [3:0]                      parity_backlog;

  // ---------------------------------------------------------------------------
  // Tick and time
  // ---------------------------------------------------------------------------

  // Edges during the first cycles after reset come from the synchronizer
  // leaving its reset value and are not ticks.
  assign tick = (tick_prime == 2'd3) && (tick_level != tick_prev);

  // Reset on the clock edge, since these registers reach SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_prime <= 2'd0;
      tick_prev  <= 1'b0;
      now_ms     <= 32'd0;
    end else begin
      tick_prev <= tick_level;
      if (tick_prime != 2'd3) begin
        tick_prime <= tick_prime + 2'd1;
      end
      if (tick) begin
        now_ms <= now_ms + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Start-up
  // ---------------------------------------------------------------------------

  assign sig_expected = 6'(TABLE_SIGNATURE >> (6 * (7 - sig_seen)));
  assign clr_valid    = (start_state == S_CLEAR);
  assign tables_ready = (start_state == S_READY);

  // Reset on the clock edge, since these registers reach SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_state <= S_SIGNATURE;
      sig_issued  <= 4'd0;
      sig_seen    <= 3'd0;
      sig_match   <= 1'b1;
      clr_addr    <= '0;
    end else begin
      case (start_state)
        S_SIGNATURE: begin
          if (sg_gnt) begin
            sig_issued <= sig_issued + 4'd1;
          end
          if (sg_valid) begin
            sig_seen  <= sig_seen + 3'd1;
            sig_match <= sig_match && (sg_spare == sig_expected);
            if (sig_seen == 3'd7) begin
              if (sig_match && (sg_spare == sig_expected)) begin
                start_state <= S_WARM;
              end else begin
                start_state <= S_CLEAR;
              end
            end
          end
        end
        S_CLEAR: begin
          clr_addr <= clr_addr + 1'b1;
          if (clr_addr == CLEAR_ADDR_BITS'(CLEAR_WORDS - 1)) begin
            start_state <= S_READY;
          end
        end
        S_WARM: begin
          start_state <= S_WARM_WAIT;
        end
        S_WARM_WAIT: begin
          if (!walk_busy) begin
            start_state <= S_READY;
          end
        end
        default: begin
          start_state <= S_READY;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Lease walk
  // ---------------------------------------------------------------------------

  assign walk_start   = (start_state == S_WARM) || ((start_state == S_READY) && walk_pending && !walk_busy);
  assign walk_refresh = (start_state == S_WARM);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_pending <= 1'b0;
    end else begin
      if (tick) begin
        walk_pending <= 1'b1;
      end else if ((start_state == S_READY) && !walk_busy) begin
        walk_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scrub pass
  // ---------------------------------------------------------------------------

  assign scrub_running = (scrub_state != C_IDLE);
  assign scrub_ep_last = (scrub_addr == EP_ADDR_BITS'(EP_ENTRIES - 1));
  assign scrub_pm_last = (scrub_addr == EP_ADDR_BITS'(PERMIT_SETS - 1));
  assign stale         = !sg_live || (sg_gen != item_gen);

  always_comb begin
    check_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (check_ways[w]) begin
        check_way = 2'(w);
      end
    end
  end

  always_comb begin
    sg_req   = 1'b0;
    sg_index = way_pidx_q[check_way];
    // Signature reads wait one cycle after reset, so the SRAM pins stay idle
    // while the reset is asserted
    if (start_state == S_SIGNATURE) begin
      sg_req   = (tick_prime != 2'd0) && (sig_issued < 4'd8);
      sg_index = PART_INDEX_BITS'(sig_issued);
    end else if (scrub_state == C_EP_GEN) begin
      sg_req   = 1'b1;
      sg_index = item_pidx;
    end else if (scrub_state == C_PM_GEN) begin
      sg_req   = 1'b1;
    end
  end

  assign et_req   = (scrub_state == C_EP_READ) || (scrub_state == C_EP_CLEAR);
  assign et_write = (scrub_state == C_EP_CLEAR);
  assign et_hold  = (scrub_state == C_EP_WAIT) || (scrub_state == C_EP_GEN)
                 || (scrub_state == C_EP_GEN_WAIT) || (scrub_state == C_EP_CLEAR);
  assign pm_req   = (scrub_state == C_PM_READ) || (scrub_state == C_PM_CLEAR);
  assign pm_write = (scrub_state == C_PM_CLEAR);
  assign pm_ways  = clear_ways;
  assign pm_hold  = (scrub_state == C_PM_WAIT) || (scrub_state == C_PM_GEN)
                 || (scrub_state == C_PM_GEN_WAIT) || (scrub_state == C_PM_CLEAR);

  always_ff @(posedge clk) begin
    if (pm_rd_valid) begin
      way_pidx_q <= pm_way_pidx;
      way_gen_q  <= pm_way_gen;
    end
  end

  // Reset on the clock edge, since these registers reach SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_state   <= C_IDLE;
      scrub_pending <= 1'b0;
      scrub_addr    <= '0;
      item_pidx     <= '0;
      item_gen      <= 8'd0;
      item_way      <= 2'd0;
      check_ways    <= 4'd0;
      clear_ways    <= 4'd0;
    end else begin
      if (tick) begin
        scrub_pending <= 1'b1;
      end

      case (scrub_state)
        C_IDLE: begin
          if ((start_state == S_READY) && scrub_pending) begin
            scrub_pending <= tick;
            scrub_addr    <= '0;
            scrub_state   <= C_EP_READ;
          end
        end

        // Endpoint entries
        C_EP_READ: begin
          if (et_gnt) begin
            scrub_state <= C_EP_WAIT;
          end
        end
        C_EP_WAIT: begin
          if (et_rd_valid) begin
            item_pidx <= et_rd_pidx;
            item_gen  <= et_rd_gen;
            if (et_rd_bad) begin
              scrub_state <= C_EP_CLEAR;
            end else if (et_rd_live) begin
              scrub_state <= C_EP_GEN;
            end else begin
              scrub_addr  <= scrub_addr + 1'b1;
              scrub_state <= scrub_ep_last ? C_PM_READ : C_EP_READ;
            end
          end
        end
        C_EP_GEN: begin
          if (sg_gnt) begin
            scrub_state <= C_EP_GEN_WAIT;
          end
        end
        C_EP_GEN_WAIT: begin
          if (sg_valid) begin
            if (stale) begin
              scrub_state <= C_EP_CLEAR;
            end else begin
              scrub_addr  <= scrub_addr + 1'b1;
              scrub_state <= scrub_ep_last ? C_PM_READ : C_EP_READ;
            end
          end
        end
        C_EP_CLEAR: begin
          if (et_gnt) begin
            scrub_addr  <= scrub_addr + 1'b1;
            scrub_state <= scrub_ep_last ? C_PM_READ : C_EP_READ;
          end
        end

        // Permit sets, four ways each
        C_PM_READ: begin
          if (pm_gnt) begin
            scrub_state <= C_PM_WAIT;
          end
        end
        C_PM_WAIT: begin
          if (pm_rd_valid) begin
            check_ways <= pm_way_live;
            clear_ways <= pm_way_bad;
            if (pm_way_live != 4'd0) begin
              scrub_state <= C_PM_GEN;
            end else if (pm_way_bad != 4'd0) begin
              scrub_state <= C_PM_CLEAR;
            end else begin
              scrub_addr  <= scrub_addr + 1'b1;
              scrub_state <= scrub_pm_last ? C_IDLE : C_PM_READ;
            end
          end
        end
        C_PM_GEN: begin
          if (sg_gnt) begin
            check_ways[check_way] <= 1'b0;
            item_way              <= check_way;
            item_gen              <= way_gen_q[check_way];
            scrub_state           <= C_PM_GEN_WAIT;
          end
        end
        C_PM_GEN_WAIT: begin
          if (sg_valid) begin
            if (stale) begin
              clear_ways[item_way] <= 1'b1;
            end
            if (check_ways != 4'd0) begin
              scrub_state <= C_PM_GEN;
            end else if ((clear_ways != 4'd0) || stale) begin
              scrub_state <= C_PM_CLEAR;
            end else begin
              scrub_addr  <= scrub_addr + 1'b1;
              scrub_state <= scrub_pm_last ? C_IDLE : C_PM_READ;
            end
          end
        end
        C_PM_CLEAR: begin
          if (pm_gnt) begin
            scrub_addr  <= scrub_addr + 1'b1;
            scrub_state <= scrub_pm_last ? C_IDLE : C_PM_READ;
          end
        end

        default: begin
          scrub_state <= C_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  // Parity errors can arrive four at a time from one set, so they queue
  always_comb begin
    bad_count = 3'd0;
    if ((scrub_state == C_EP_WAIT) && et_rd_valid && et_rd_bad) begin
      bad_count = 3'd1;
    end
    if ((scrub_state == C_PM_WAIT) && pm_rd_valid) begin
      bad_count = 3'(pm_way_bad[0]) + 3'(pm_way_bad[1]) + 3'(pm_way_bad[2]) + 3'(pm_way_bad[3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_backlog <= 4'd0;
    end else begin
      parity_backlog <= parity_backlog + 4'(bad_count) + 4'(pt_parity_event) - 4'(cnt_parity);
    end
  end

  assign cnt_parity  = (parity_backlog != 4'd0);
  // A stale clear is decided on the participant's read data at the west
  // column, while its counter stands with the others at the configuration
  // unit. The event is registered here, so that the long way to the
  // counter's clock gate starts from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_cleared <= 1'b0;
    end else begin
      cnt_cleared <= ((scrub_state == C_EP_GEN_WAIT) || (scrub_state == C_PM_GEN_WAIT)) && sg_valid && stale;
    end
  end
  assign cnt_overrun = tick && scrub_running;

endmodule
