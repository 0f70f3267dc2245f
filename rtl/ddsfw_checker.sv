// =============================================================================
// ddsfw_checker.sv  Check decisions, verdict records and verdict FIFO
// =============================================================================

module ddsfw_checker
  import ddsfw_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              rst_port_n,
  input  logic                              scan_en,

  input  logic                              chk_valid,
  input  logic [2:0]                        chk_seq,
  input  logic [31:0]                       chk_eid,
  input  logic [95:0]                       chk_prefix,
  input  logic [31:0]                       chk_src_ip,
  input  logic [15:0]                       chk_src_port,
  input  logic [11:0]                       chk_tag,
  input  logic                              chk_sedp,

  input  logic                              fe_valid,
  input  logic [11:0]                       fe_tag,
  input  logic                              fe_drop,
  input  logic                              fe_await,

  input  logic                              pr_valid,
  input  logic [2:0]                        pr_seq,
  input  logic                              pr_hit,
  input  logic [PART_INDEX_BITS-1:0]        pr_index,
  input  logic [7:0]                        pr_gen,
  input  logic [31:0]                       pr_ip,
  input  logic [15:0]                       pr_port,

  output logic                              pp_valid,
  output logic [PART_INDEX_BITS-1:0]        pp_pidx,
  output logic [7:0]                        pp_gen,
  output logic [31:0]                       pp_eid,
  input  logic                              pp_res_valid,
  input  logic                              pp_res_hit,

  input  logic [STATIC_PERMITS-1:0]         static_valid,
  input  logic [STATIC_PERMITS-1:0][95:0]   static_prefix,
  input  logic [STATIC_PERMITS-1:0][31:0]   static_eid,
  input  logic [STATIC_PERMITS-1:0][31:0]   static_ip,
  input  logic [STATIC_PERMITS-1:0][15:0]   static_port,

  input  logic                              ex_done,
  input  logic                              ex_refused,
  output logic                              dr_valid,
  output logic                              dr_known,
  output logic [PART_INDEX_BITS-1:0]        dr_pidx,
  output logic [7:0]                        dr_gen,

  output logic                              credit_ok,

  output logic [15:0]                       m_axis_verdict_tdata,
  output logic                              m_axis_verdict_tlast,
  output logic                              m_axis_verdict_tvalid,
  input  logic                              m_axis_verdict_tready,

  output logic [31:0]                       cnt_event
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  // A check waits only for its own lookup result, so three items at most are
  // queued ahead of issue.
  localparam int QUEUE_DEPTH   = 4;

  localparam int VERDICT_DEPTH = 32;
  localparam int FIFO_BITS     = $clog2(VERDICT_DEPTH);

  // Every frame that waits for the extractor has a check record ahead of its
  // final record, so no more than half the verdict FIFO can be waiting.
  localparam int DONE_DEPTH    = VERDICT_DEPTH / 2;
  localparam int DONE_BITS     = $clog2(DONE_DEPTH);

  // Records that can still arrive when credit_ok is set. Four beats are not
  // yet counted: the one accepted on the strength of it, the ingress
  // register, and the parser's flush and frame-end registers. Two more beats
  // are allowed for parser stages yet to come. A frame that carries a check
  // is at least ten beats long, so within six beats only one beat can yield
  // two records (its check and the final record).
  localparam int FRONT_END_BEATS   = 6;
  localparam int RECORDS_IN_FLIGHT = FRONT_END_BEATS + 1;

  // The permit table answers four cycles after the issue cycle
  localparam int PROBE_STAGES = 4;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        final_item;
    logic [11:0] tag;
    logic [2:0]  seq;
    logic [31:0] eid;
    logic [31:0] src_ip;
    logic [15:0] src_port;
    logic        spdp;
    logic        builtin;
    logic        sedp;
    logic        static_hit;
    logic        drop;
    logic        await_ex;
  } item_t;

  typedef struct packed {
    logic        final_item;
    logic [11:0] tag;
    logic        probe;
    logic        pass;
    logic [2:0]  reason;
    logic        drop;
    logic        await_ex;
  } slot_t;

  typedef struct packed {
    logic [11:0] tag;
    logic        pass;
    logic [2:0]  reason;
    logic        last;
    logic        await_ex;
  } record_t;

  // ---------------------------------------------------------------------------
  // Static permit compare
  // ---------------------------------------------------------------------------

  // A permit whose writer entity ID is unknown takes every writer of its
  // GUID prefix
  logic [STATIC_PERMITS-1:0] static_match;
  logic [STATIC_PERMITS-1:0] static_any_writer;
  logic                      static_hit;

  always_comb begin
    for (int i = 0; i < STATIC_PERMITS; i++) begin
      static_any_writer[i] = (static_eid[i] == EID_UNKNOWN);
      static_match[i]      = static_valid[i]
                           & (static_prefix[i] == chk_prefix)
                           & ((static_eid[i] == chk_eid) | static_any_writer[i])
                           & (static_ip[i] == chk_src_ip)
                           & (static_port[i] == chk_src_port);
    end
  end

  assign static_hit = |static_match;

  // ---------------------------------------------------------------------------
  // Incoming items
  // ---------------------------------------------------------------------------

  item_t check_item;
  item_t end_item;
  item_t first_in;
  logic  first_in_valid;
  logic  second_in_valid;
  logic  [1:0] arrivals;

  always_comb begin
    check_item            = '0;
    check_item.tag        = chk_tag;
    check_item.seq        = chk_seq;
    check_item.eid        = chk_eid;
    check_item.src_ip     = chk_src_ip;
    check_item.src_port   = chk_src_port;
    check_item.spdp       = (chk_eid == EID_SPDP_WRITER);
    check_item.builtin    = (chk_eid[7:0] == 8'hC2) | (chk_eid[7:0] == 8'hC3);
    check_item.sedp       = chk_sedp;
    check_item.static_hit = static_hit;

    end_item            = '0;
    end_item.final_item = 1'b1;
    end_item.tag        = fe_tag;
    end_item.drop       = fe_drop;
    end_item.await_ex   = fe_await;
  end

  // A frame end in the same cycle as a check follows that check
  assign first_in        = chk_valid ? check_item : end_item;
  assign first_in_valid  = chk_valid | fe_valid;
  assign second_in_valid = chk_valid & fe_valid;
  assign arrivals        = {1'b0, chk_valid} + {1'b0, fe_valid};

  // ---------------------------------------------------------------------------
  // Check queue
  // ---------------------------------------------------------------------------

  // Arrivals are always written at the write pointer. An item that issues in
  // the cycle it arrives is read back through the bypass, and both pointers
  // step past it, so the slot write enables never wait on the issue decision.
  item_t       queue_mem [QUEUE_DEPTH];
  logic [1:0]  queue_wr;
  logic [1:0]  queue_rd;
  logic [2:0]  queue_count;
  logic [1:0]  queue_wr_next;
  item_t       head;
  logic        head_valid;
  logic        result_live;
  logic        head_ready;
  logic        issue;

  assign queue_wr_next = queue_wr + 2'd1;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic  write_first;
    logic  write_second;
    logic  gated_clk;
    item_t entry;

    assign write_first  = first_in_valid & (queue_wr == i);
    assign write_second = second_in_valid & (queue_wr_next == i);

    ddsfw_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= write_first ? first_in : end_item;
    end

    assign queue_mem[i] = entry;
  end

  assign head       = (queue_count != 3'd0) ? queue_mem[queue_rd] : first_in;
  assign head_valid = (queue_count != 3'd0) | first_in_valid;

  // pr_* holds the last lookup result, so a check issues while its own seq is
  // held. Lookups are three or more cycles apart and the queue drains one item
  // a cycle, so the result cannot move on before its checks have issued.
  assign head_ready = head.final_item | ((result_live | pr_valid) & (pr_seq == head.seq));
  assign issue      = head_valid & head_ready;

  // Reset on the clock edge, since these registers reach SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr    <= '0;
      queue_rd    <= '0;
      queue_count <= '0;
      result_live <= 1'b0;
    end else begin
      queue_wr    <= queue_wr + arrivals;
      queue_rd    <= queue_rd + {1'b0, issue};
      queue_count <= queue_count + {1'b0, arrivals} - {2'b00, issue};
      if (pr_valid) begin
        result_live <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic  address_ok;
  logic  port_ok;
  logic  probe_now;
  slot_t issue_slot;

  assign address_ok = (pr_ip == head.src_ip);
  assign port_ok    = (pr_port == head.src_port);

  // Probe only user writers that passed the locator compare. A static permit
  // does not hold the probe back, which keeps the static compare off the path
  // into the permit table.
  assign probe_now = ~head.final_item
                   & ~head.spdp
                   & ~head.builtin
                   & pr_hit
                   & address_ok
                   & port_ok;

  // Decision order: SPDP, static permit, built-in writer, user writer
  always_comb begin
    issue_slot            = '0;
    issue_slot.final_item = head.final_item;
    issue_slot.tag        = head.tag;
    issue_slot.probe      = probe_now & ~head.static_hit;
    issue_slot.drop       = head.drop;
    issue_slot.await_ex   = head.await_ex;
    if (head.spdp) begin
      issue_slot.pass   = 1'b1;
      issue_slot.reason = REASON_SPDP;
    end else if (head.static_hit) begin
      issue_slot.pass   = 1'b1;
      issue_slot.reason = REASON_STATIC;
    end else if (head.builtin) begin
      issue_slot.pass   = pr_hit & address_ok;
      issue_slot.reason = (pr_hit & address_ok) ? REASON_BUILTIN : REASON_UNKNOWN;
    end else if (~pr_hit | ~address_ok) begin
      issue_slot.pass   = 1'b0;
      issue_slot.reason = REASON_UNKNOWN;
    end else begin
      issue_slot.pass   = 1'b0;
      issue_slot.reason = REASON_NO_PERMIT;
    end
  end

  // The probe leaves in the issue cycle and the permit table registers it.
  // A register here would put the record one cycle past the latency target
  // when the participant result comes six cycles after its lookup.
  assign pp_valid = issue & probe_now;
  assign pp_pidx  = pr_index;
  assign pp_gen   = pr_gen;
  assign pp_eid   = head.eid;

  // Discovery result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
    end else begin
      dr_valid <= issue & ~head.final_item & head.sedp;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      dr_known <= pr_hit & (address_ok | head.static_hit);
      dr_pidx  <= pr_index;
      dr_gen   <= pr_gen;
    end
  end

  // ---------------------------------------------------------------------------
  // Probe delay line
  // ---------------------------------------------------------------------------

  logic  [PROBE_STAGES-1:0] stage_valid;
  slot_t                    stage [PROBE_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[PROBE_STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage[0] <= issue_slot;
    for (int i = 1; i < PROBE_STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  slot_t   decide;
  logic    decide_valid;
  logic    permit_hit;
  record_t decided;

  // Frame accumulator
  logic       frame_checked;
  logic       frame_dropped;
  logic [2:0] frame_first_reason;
  logic [2:0] frame_drop_reason;

  assign decide       = stage[PROBE_STAGES-1];
  assign decide_valid = stage_valid[PROBE_STAGES-1];
  assign permit_hit   = pp_res_valid & pp_res_hit;

  always_comb begin
    decided          = '0;
    decided.tag      = decide.tag;
    decided.last     = decide.final_item;
    decided.await_ex = decide.final_item & decide.await_ex;
    if (decide.final_item) begin
      decided.pass = ~frame_dropped & ~decide.drop;
      if (decide.drop) begin
        decided.reason = REASON_FRAME;
      end else if (frame_dropped) begin
        decided.reason = frame_drop_reason;
      end else if (frame_checked) begin
        decided.reason = frame_first_reason;
      end else begin
        decided.reason = REASON_NOT_DDS;
      end
    end else if (decide.probe) begin
      decided.pass   = permit_hit;
      decided.reason = permit_hit ? REASON_PERMIT : REASON_NO_PERMIT;
    end else begin
      decided.pass   = decide.pass;
      decided.reason = decide.reason;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_checked      <= 1'b0;
      frame_dropped      <= 1'b0;
      frame_first_reason <= '0;
      frame_drop_reason  <= '0;
    end else if (decide_valid) begin
      if (decide.final_item) begin
        frame_checked <= 1'b0;
        frame_dropped <= 1'b0;
      end else begin
        frame_checked <= 1'b1;
        if (!frame_checked) begin
          frame_first_reason <= decided.reason;
        end
        if (!frame_dropped && !decided.pass) begin
          frame_dropped     <= 1'b1;
          frame_drop_reason <= decided.reason;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Extractor results
  // ---------------------------------------------------------------------------

  logic [DONE_DEPTH-1:0] done_mem;
  logic [DONE_BITS-1:0]  done_wr;
  logic [DONE_BITS-1:0]  done_rd;
  logic [DONE_BITS:0]    done_count;
  logic                  done_pop;

  always_ff @(posedge clk) begin
    if (ex_done) begin
      done_mem[done_wr] <= ex_refused;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_wr    <= '0;
      done_rd    <= '0;
      done_count <= '0;
    end else begin
      done_wr    <= done_wr + DONE_BITS'(ex_done);
      done_rd    <= done_rd + DONE_BITS'(done_pop);
      done_count <= done_count + (DONE_BITS+1)'(ex_done) - (DONE_BITS+1)'(done_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict FIFO
  // ---------------------------------------------------------------------------

  // Every decided record is written at the write pointer, as in the check
  // queue. When the FIFO is empty the record goes straight to the output
  // register as well, so the decision reaches m_axis_verdict with no extra
  // cycle.
  record_t              fifo_mem [VERDICT_DEPTH];
  logic [FIFO_BITS-1:0] fifo_wr;
  logic [FIFO_BITS-1:0] fifo_rd;
  logic [FIFO_BITS:0]   fifo_count;
  record_t              candidate;
  logic                 candidate_valid;
  logic                 candidate_waits;
  logic                 refused;
  logic                 out_free;
  logic                 out_valid;
  logic                 out_last;
  logic                 load;
  logic                 out_pass;
  logic [2:0]           out_reason;

  for (genvar i = 0; i < VERDICT_DEPTH; i++) begin : g_fifo
    logic    write;
    logic    gated_clk;
    record_t entry;

    assign write = decide_valid & (fifo_wr == i);

    ddsfw_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= decided;
    end

    assign fifo_mem[i] = entry;
  end

  assign candidate       = (fifo_count != '0) ? fifo_mem[fifo_rd] : decided;
  assign candidate_valid = (fifo_count != '0) | decide_valid;
  assign candidate_waits = candidate.await_ex & (done_count == '0);
  assign out_free        = ~out_valid | m_axis_verdict_tready;
  assign load            = out_free & candidate_valid & ~candidate_waits;
  assign done_pop        = load & candidate.await_ex;

  // A refusal in the extractor turns the final record into a frame drop
  assign refused    = candidate.await_ex & done_mem[done_rd];
  assign out_pass   = candidate.pass & ~refused;
  assign out_reason = refused ? REASON_FRAME : candidate.reason;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr               <= '0;
      fifo_rd               <= '0;
      fifo_count            <= '0;
      out_valid             <= 1'b0;
      out_last              <= 1'b0;
    end else begin
      fifo_wr    <= fifo_wr + FIFO_BITS'(decide_valid);
      fifo_rd    <= fifo_rd + FIFO_BITS'(load);
      fifo_count <= fifo_count + (FIFO_BITS+1)'(decide_valid) - (FIFO_BITS+1)'(load);
      if (out_free) begin
        out_valid <= load;
      end
      if (load) begin
        out_last <= candidate.last;
      end
    end
  end

  // Port copies of the two, cleared at the assertion of the core reset so
  // that the port goes quiet at once, while the logic behind it is reset on
  // a clock edge
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      m_axis_verdict_tvalid <= 1'b0;
      m_axis_verdict_tlast  <= 1'b0;
    end else begin
      if (out_free) begin
        m_axis_verdict_tvalid <= load;
      end
      if (load) begin
        m_axis_verdict_tlast <= candidate.last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_verdict_tdata <= {candidate.tag, out_pass, out_reason};
    end
  end

  // ---------------------------------------------------------------------------
  // Credit
  // ---------------------------------------------------------------------------

  // Records are reserved when the front end hands over a check or a frame end
  // and released when they leave on m_axis_verdict.
  logic [FIFO_BITS:0] reserved;
  logic [FIFO_BITS:0] reserved_next;
  logic               record_out;

  assign record_out    = out_valid & m_axis_verdict_tready;
  assign reserved_next = reserved + (FIFO_BITS+1)'(arrivals) - (FIFO_BITS+1)'(record_out);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved  <= '0;
      credit_ok <= 1'b0;
    end else begin
      reserved  <= reserved_next;
      credit_ok <= reserved_next < (FIFO_BITS+1)'(VERDICT_DEPTH - RECORDS_IN_FLIGHT);
    end
  end

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------

  logic [31:0] event_next;

  always_comb begin
    event_next = '0;
    if (load) begin
      event_next[CNT_REASON_BASE + int'(out_reason)] = 1'b1;
      event_next[CNT_FRAME_PASS]                     = candidate.last & out_pass;
      event_next[CNT_FRAME_DROP]                     = candidate.last & ~out_pass;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_event <= '0;
    end else begin
      cnt_event <= event_next;
    end
  end

endmodule
