// =============================================================================
// ddsfw_match_engine.sv  Endpoint queue, rolling scan and install requests
// =============================================================================

module ddsfw_match_engine
  import ddsfw_pkg::*;
#(
  parameter int MATCH_QUEUE_DEPTH = MATCH_QUEUE_DEPTH_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ep_valid,
  input  endpoint_t    ep_record,
  output logic                    ep_ready,

  output logic                    me_req,
  output logic                    me_write,
  output logic [EP_ADDR_BITS-1:0] me_addr,
  output logic [127:0]            me_data,
  input  logic                    me_gnt,
  input  endpoint_t    rd_record,
  input  logic                       rd_live,

  output logic                       inst_valid,
  output logic [PART_INDEX_BITS-1:0] inst_pidx,
  output logic [7:0]                 inst_gen,
  output logic [31:0]                inst_eid,
  input  logic                       inst_done,

  output logic                       cnt_stored,
  output logic                       cnt_updated,
  output logic                       cnt_table_full,
  output logic                       cnt_queue_full,
  output logic                       cnt_duplicate
);

  localparam int DEPTH      = MATCH_QUEUE_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int FIFO_DEPTH = 4;

  typedef enum logic [1:0] {
    WB_IDLE,
    WB_REQUEST,
    WB_SNOOP
  } wb_state_t;

  typedef struct packed {
    logic                    valid;
    logic                    snoop;
    logic [EP_ADDR_BITS-1:0] addr;
  } tag_t;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  endpoint_t                  records [DEPTH];
  logic [DEPTH-1:0]           entry_valid;
  logic [DEPTH-1:0]           entry_leaving;
  logic [DEPTH-1:0]           entry_done;
  logic [DEPTH-1:0]           entry_target;
  logic [DEPTH-1:0]           entry_match;
  logic [DEPTH-1:0]           entry_armed;
  logic [DEPTH-1:0]           entry_rescan;
  logic [DEPTH-1:0]           entry_pending;
  logic [EP_ADDR_BITS-1:0]    entry_target_addr [DEPTH];
  logic [EP_ADDR_BITS-1:0]    entry_start [DEPTH];

  logic [DEPTH-1:0]           active;
  logic [DEPTH-1:0]           insert_onehot;
  logic [DEPTH-1:0]           same_guid;
  logic [DEPTH-1:0]           compatible;
  logic [DEPTH-1:0]           target_here;
  logic [DEPTH-1:0]           free_take;
  logic [DEPTH-1:0]           entry_checking;
  logic [DEPTH-1:0]           check_onehot;
  logic [INDEX_BITS-1:0]      check_pick;
  logic                       check_now;
  logic                       duplicate;
  logic                       insert;

  logic [EP_ADDR_BITS-1:0]    scan_ptr;
  tag_t                       tag_a;
  tag_t                       tag_b;
  tag_t                       tag_c;
  logic [1:0]                 in_flight;
  logic                       scan_issue;
  logic                       space_ok;

  wb_state_t                  wb_state;
  logic [INDEX_BITS-1:0]      wb_index;
  logic [DEPTH-1:0]           wb_wanted;
  logic [DEPTH-1:0]           refuse_wanted;
  logic [INDEX_BITS-1:0]      wb_pick;
  logic [INDEX_BITS-1:0]      refuse_pick;
  logic [INDEX_BITS-1:0]      pending_pick;
  logic [INDEX_BITS-1:0]      sel_index;
  endpoint_t                  sel_record;
  logic [127:0]               sel_word;
  logic                       drain;

  logic                       cmp_valid;
  logic                       cmp_snoop;
  logic [EP_ADDR_BITS-1:0]    cmp_addr;
  logic [EP_ADDR_BITS-1:0]    cmp_next_addr;
  logic                       cmp_live;
  endpoint_t                  word;
  logic                       word_install;

  logic [PERMIT_KEY_BITS-1:0] fifo_data [FIFO_DEPTH];
  logic [1:0]                 fifo_wr;
  logic [1:0]                 fifo_rd;
  logic [2:0]                 fifo_count;
  logic                       fifo_push;
  logic [PERMIT_KEY_BITS-1:0] fifo_in;

  // ---------------------------------------------------------------------------
  // Entry records on gated clocks
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic      entry_clk;
    endpoint_t record;

    ddsfw_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert_onehot[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= ep_record;
    end

    assign records[k] = record;
  end

  // ---------------------------------------------------------------------------
  // Queue input
  // ---------------------------------------------------------------------------

  // A new record waits in its entry until an empty compare stage checks it
  // against the queue, so the scan comparators also serve the duplicate check.
  assign ep_ready  = !(&entry_valid);
  assign insert    = ep_valid && ep_ready;

  always_comb begin
    insert_onehot = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (!entry_valid[k]) begin
        insert_onehot = '0;
        insert_onehot[k] = insert;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compare stage
  // ---------------------------------------------------------------------------

  // A snoop presents the written word as if the scan had read it
  assign cmp_valid     = tag_c.valid;
  assign cmp_snoop     = tag_c.snoop;
  assign cmp_addr      = tag_c.addr;
  assign cmp_next_addr = tag_c.addr + 1'b1;
  assign cmp_live      = cmp_snoop || check_now || rd_live;
  assign word          = (cmp_snoop || check_now) ? sel_record : rd_record;
  assign active        = entry_valid & ~entry_leaving & ~refuse_wanted & ~entry_checking;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      endpoint_t entry;
      logic      offered_reliable;
      logic      requested_reliable;
      logic [1:0] offered_durability;
      logic [1:0] requested_durability;
      entry = records[k];
      offered_reliable     = entry.is_writer ? entry.reliable : word.reliable;
      requested_reliable   = entry.is_writer ? word.reliable : entry.reliable;
      offered_durability   = entry.is_writer ? entry.durability : word.durability;
      requested_durability = entry.is_writer ? word.durability : entry.durability;
      same_guid[k]  = cmp_live
                   && ({word.pidx, word.gen, word.eid} == {entry.pidx, entry.gen, entry.eid});
      compatible[k] = cmp_live
                   && (word.is_writer != entry.is_writer)
                   && (word.topic_crc == entry.topic_crc)
                   && (word.type_crc == entry.type_crc)
                   && (offered_reliable || !requested_reliable)
                   && (offered_durability >= requested_durability)
                   && (word.exclusive == entry.exclusive);
    end
  end

  assign word_install = cmp_valid && word.is_writer && |(compatible & active);

  // A free word goes to one entry only, and never to a second entry while
  // the first still holds it, so entries queued together never write back
  // to the same word.
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      target_here[k] = (entry_target_addr[k] == cmp_addr);
    end
  end

  always_comb begin
    logic taken;
    taken = |(entry_valid & entry_target & target_here);
    for (int k = 0; k < DEPTH; k++) begin
      free_take[k]   = cmp_valid && !cmp_snoop && !cmp_live && active[k] && !entry_target[k] && !taken;
      if (free_take[k]) begin
        taken = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scan and write-back requests
  // ---------------------------------------------------------------------------

  assign in_flight = 2'(tag_a.valid) + 2'(tag_b.valid) + 2'(tag_c.valid);
  assign space_ok  = (3'(fifo_count) + 3'(in_flight)) < 3'(FIFO_DEPTH);
  assign wb_wanted     = entry_done & entry_target & ~entry_leaving;
  assign refuse_wanted = entry_done & ~entry_target & ~entry_leaving;

  always_comb begin
    check_onehot = '0;
    check_pick   = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (entry_checking[k]) begin
        check_onehot    = '0;
        check_onehot[k] = 1'b1;
        check_pick      = INDEX_BITS'(k);
      end
    end
  end

  assign check_now = (|entry_checking) && (in_flight == 2'd0) && !drain && (wb_state == WB_IDLE);
  assign duplicate = |(same_guid & entry_valid & ~check_onehot);

  always_comb begin
    wb_pick      = '0;
    refuse_pick  = '0;
    pending_pick = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (wb_wanted[k]) begin
        wb_pick = INDEX_BITS'(k);
      end
      if (refuse_wanted[k]) begin
        refuse_pick = INDEX_BITS'(k);
      end
      if (entry_pending[k]) begin
        pending_pick = INDEX_BITS'(k);
      end
    end
  end

  // One record mux serves the write-back, the install drain and the
  // duplicate check. Drains and checks need an empty pipeline, so they never
  // meet a write or its snoop.
  assign sel_index  = drain ? pending_pick : (check_now ? check_pick : wb_index);
  assign sel_record = records[sel_index];
  assign sel_word   = {1'b1, ~^sel_record, {(EE_PARITY-EE_SPARE_LO){1'b0}}, sel_record};

  assign scan_issue = (|(active & ~entry_done)) && !(|entry_pending) && !(|wb_wanted) && !(|entry_checking)
                   && (wb_state == WB_IDLE) && space_ok;

  always_comb begin
    me_req   = 1'b0;
    me_write = 1'b0;
    me_addr  = scan_ptr;
    me_data  = sel_word;
    if (wb_state == WB_REQUEST) begin
      me_req   = (in_flight == 2'd0) && !(|entry_pending) && space_ok;
      me_write = 1'b1;
      me_addr  = entry_target_addr[wb_index];
    end else if (wb_state == WB_IDLE) begin
      me_req   = scan_issue;
    end
  end

  assign drain = (|entry_pending) && (in_flight == 2'd0) && (fifo_count != 3'(FIFO_DEPTH));

  // ---------------------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------------------

  // Reset on the clock edge, since these registers reach SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_leaving <= '0;
      entry_done    <= '0;
      entry_target  <= '0;
      entry_match   <= '0;
      entry_armed   <= '0;
      entry_rescan  <= '0;
      entry_pending  <= '0;
      entry_checking <= '0;
      for (int k = 0; k < DEPTH; k++) begin
        entry_target_addr[k] <= '0;
        entry_start[k]       <= '0;
      end
      scan_ptr <= '0;
      tag_a    <= '0;
      tag_b    <= '0;
      tag_c    <= '0;
      wb_state <= WB_IDLE;
      wb_index <= '0;
    end else begin
      tag_a.valid <= me_gnt;
      tag_a.snoop <= me_write;
      tag_a.addr  <= me_addr;
      tag_b       <= tag_a;
      tag_c       <= tag_b;

      // An idle scan goes back to the first word, so that new entries are
      // written low in the table and the reads above its top are skipped
      if (me_gnt && !me_write) begin
        scan_ptr <= scan_ptr + 1'b1;
      end else if (!(|entry_valid) && (in_flight == 2'd0)) begin
        scan_ptr <= '0;
      end

      for (int k = 0; k < DEPTH; k++) begin
        logic target_next;

        // Word compare
        target_next = entry_target[k];
        if (cmp_valid && active[k]) begin
          if (compatible[k] && records[k].is_writer) begin
            entry_pending[k] <= 1'b1;
          end
          if (same_guid[k]) begin
            target_next          = 1'b1;
            entry_target[k]      <= 1'b1;
            entry_match[k]       <= 1'b1;
            entry_target_addr[k] <= cmp_addr;
          end else if (free_take[k]) begin
            target_next          = 1'b1;
            entry_target[k]      <= 1'b1;
            entry_match[k]       <= 1'b0;
            entry_target_addr[k] <= cmp_addr;
          end

          // End of wrap
          if (!cmp_snoop && !entry_done[k]) begin
            if (cmp_addr == entry_start[k]) begin
              entry_armed[k] <= 1'b1;
            end
            // An entry without a word scans once more before it is refused,
            // because the scrub can free a word behind the scan pointer.
            if (entry_armed[k] && (cmp_next_addr == entry_start[k])) begin
              entry_rescan[k] <= 1'b1;
              if (target_next || entry_rescan[k]) begin
                entry_done[k] <= 1'b1;
              end
            end
          end
        end

        // Install drain
        if (drain && (pending_pick == INDEX_BITS'(k))) begin
          entry_pending[k] <= 1'b0;
        end

        // Refusal, table full
        if ((refuse_wanted != '0) && (refuse_pick == INDEX_BITS'(k))) begin
          entry_valid[k] <= 1'b0;
          entry_done[k]  <= 1'b0;
        end

        // Duplicate check
        if (check_now && check_onehot[k]) begin
          entry_checking[k] <= 1'b0;
          entry_start[k]    <= scan_ptr;
          if (duplicate) begin
            entry_valid[k] <= 1'b0;
          end
        end

        // Queue input
        if (insert_onehot[k]) begin
          entry_valid[k]       <= 1'b1;
          entry_checking[k]    <= 1'b1;
          entry_leaving[k]     <= 1'b0;
          entry_done[k]        <= 1'b0;
          entry_target[k]      <= 1'b0;
          entry_match[k]       <= 1'b0;
          entry_armed[k]       <= 1'b0;
          entry_rescan[k]      <= 1'b0;
          entry_pending[k]     <= 1'b0;
        end
      end

      // Write-back, one entry at a time
      case (wb_state)
        WB_IDLE: begin
          if ((wb_wanted != '0) && !(|entry_pending)) begin
            wb_index                <= wb_pick;
            entry_leaving[wb_pick]  <= 1'b1;
            wb_state                <= WB_REQUEST;
          end
        end
        WB_REQUEST: begin
          if (me_gnt) begin
            wb_state <= WB_SNOOP;
          end
        end
        default: begin
          if (cmp_valid && cmp_snoop) begin
            entry_valid[wb_index]   <= 1'b0;
            entry_leaving[wb_index] <= 1'b0;
            entry_done[wb_index]    <= 1'b0;
            wb_state                <= WB_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Install request FIFO
  // ---------------------------------------------------------------------------

  assign fifo_push = word_install || drain;
  assign fifo_in   = word_install ? {word.pidx, word.gen, word.eid}
                                  : {sel_record.pidx, sel_record.gen, sel_record.eid};

  for (genvar f = 0; f < FIFO_DEPTH; f++) begin : g_fifo
    logic                       slot_clk;
    logic [PERMIT_KEY_BITS-1:0] slot;

    ddsfw_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push && (fifo_wr == 2'(f))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= fifo_in;
    end

    assign fifo_data[f] = slot;
  end

  // Reset on the clock edge, since these registers reach SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr    <= 2'd0;
      fifo_rd    <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_wr <= fifo_wr + 2'd1;
      end
      if (inst_done) begin
        fifo_rd <= fifo_rd + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(inst_done);
    end
  end

  assign inst_valid = (fifo_count != 3'd0);
  assign inst_pidx  = fifo_data[fifo_rd][PERMIT_KEY_BITS-1:40];
  assign inst_gen   = fifo_data[fifo_rd][39:32];
  assign inst_eid   = fifo_data[fifo_rd][31:0];

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  assign cnt_stored     = (wb_state == WB_REQUEST) && me_gnt && !entry_match[wb_index];
  assign cnt_updated    = (wb_state == WB_REQUEST) && me_gnt && entry_match[wb_index];
  assign cnt_table_full = (refuse_wanted != '0);
  assign cnt_queue_full = ep_valid && !ep_ready;
  assign cnt_duplicate  = check_now && duplicate;

endmodule
