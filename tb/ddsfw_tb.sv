// =============================================================================
// ddsfw_tb.sv  Self-checking top-level testbench of the filter
// =============================================================================

`timescale 1ns/1ps

module ddsfw_tb;

  import ddsfw_pkg::*;
  import ddsfw_frames::*;
  import ddsfw_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // tick_1ms toggles every TICK_CYCLES clk_core cycles (0.5 ms of simulated
  // time at 8.333 ns), which stays above the 45,000-cycle scrub pass. The
  // scrub run closes in on the bound with TIGHT_TICK_CYCLES.
  localparam int     TICK_CYCLES       = 60_000;
  localparam int     TIGHT_TICK_CYCLES = 46_000;
  localparam int     SCRUB_PASS        = 46_000;
  localparam int     SETTLE_CYCLES     = 1_500;
  localparam int     LATENCY_LIMIT     = 11;
  localparam int     STARTUP_LIMIT     = 4_000;
  localparam int     DRAIN_LIMIT       = 40_000;
  localparam int     QUIET_CYCLES      = 64;
  localparam int     ERROR_LIMIT       = 20;
  localparam int     FLOOD_SOURCES     = 2_400;
  localparam real    PT_PERIOD_NS      = 8.0;

  // Ticks at the fastest counted spacing, or none. A walk of the 256 slots
  // takes about 1,300 cycles on a quiet port, and one that starts behind a
  // running walk ends within WALK_WAIT.
  localparam int     FAST_TICK_CYCLES  = 2;
  localparam longint NO_TICKS          = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int     WALK_WAIT         = 4_000;

  // One announcement every FILL_SPACING cycles keeps at most four endpoints
  // queued, since each leaves after one wrap of the scan (512 reads).
  // INSTALL_DELAY puts a core reset on a permit install that follows such a
  // wrap, one cycle later in each round.
  localparam int     FILL_SPACING      = 140;
  localparam int     WRITEBACK_ROUNDS  = 24;
  localparam int     WRITEBACK_SPACING = 200;
  localparam int     INSTALL_ROUNDS    = 10;
  localparam int     INSTALL_DELAY     = 509;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  real           period_ns;
  logic          clk_core;
  logic          clk_pt;
  logic          rst_core_n;
  logic          rst_pt_n;
  logic          tick_1ms;

  logic [63:0]   in_tdata;
  logic [7:0]    in_tkeep;
  logic          in_tlast;
  logic [11:0]   in_tuser;
  logic          in_tvalid;
  logic          in_tready;

  logic [15:0]   verdict_tdata;
  logic          verdict_tlast;
  logic          verdict_tvalid;
  logic          verdict_tready;

  logic [31:0]   reply_tdata;
  logic          reply_tlast;
  logic          reply_tvalid;
  logic          reply_tready;

  logic [143:0]  pt_in_data;
  logic [143:0]  pt_out_data;
  logic [7:0]    scan_out;

  ddsfw_top dut (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .tick_1ms              (tick_1ms),
    .s_axis_ingress_tdata  (in_tdata),
    .s_axis_ingress_tkeep  (in_tkeep),
    .s_axis_ingress_tlast  (in_tlast),
    .s_axis_ingress_tuser  (in_tuser),
    .s_axis_ingress_tvalid (in_tvalid),
    .s_axis_ingress_tready (in_tready),
    .m_axis_verdict_tdata  (verdict_tdata),
    .m_axis_verdict_tlast  (verdict_tlast),
    .m_axis_verdict_tvalid (verdict_tvalid),
    .m_axis_verdict_tready (verdict_tready),
    .m_axis_reply_tdata    (reply_tdata),
    .m_axis_reply_tlast    (reply_tlast),
    .m_axis_reply_tvalid   (reply_tvalid),
    .m_axis_reply_tready   (reply_tready),
    .clk_pt                (clk_pt),
    .rst_pt_n              (rst_pt_n),
    .pt_in_data            (pt_in_data),
    .pt_out_data           (pt_out_data),
    .scan_mode             (1'b0),
    .scan_en               (1'b0),
    .scan_in               (8'h00),
    .scan_out              (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  // A frame, or a marker at which the model settles its match queue
  class tx_item;
    octets_t     bytes;
    logic [11:0] tag;
    int          frame;
    int          gap_percent;
    bit          tolerant;
    int          config_mode;
    bit          settle_marker;
    int          bad_keep_beat;
    logic [7:0]  bad_keep;
    longint      beat_cycle[$];
    bit          stated;
    bit          stated_bare;
    logic [3:0]  stated_code;
    bit          permit_either;
    bit          permit_seen;
    bit          permit_taken;
  endclass

  ddsfw_model    m;
  stimulus       s;
  xorshift       gap_rng;
  xorshift       ready_rng;
  xorshift       pt_rng;
  string         test_name;
  int            seed;

  longint        cycle;
  int            errors;
  logic [11:0]   next_tag;
  int            gap_percent;
  int            verdict_ready_percent;
  int            reply_ready_percent;
  bit            tolerant_mode;
  int            config_mode;
  bit            core_reset_seen;

  tx_item        tx_queue[$];
  tx_item        frames_by_id[int];
  tx_item        current_tx;
  bit            driver_busy;
  longint        accepted_beats;

  exp_record_t   expected[$];
  exp_reply      expected_replies[$];
  logic [31:0]   reply_words[$];
  logic [31:0]   seen_counter[COUNTERS];
  int            quiet;
  bit            draining;
  longint        drain_start;

  int            latency_worst;
  int            latency_best;
  int            latency_checks;
  longint        verdict_ready_low_cycle;
  longint        last_record_cycle;
  int            records_seen;

  longint        tick_origin;
  int            tick_period;
  int            tick_count;
  int            tick_limit;

  bit            ready_watch;
  bit            ready_dropped;

  bit            pt_started;
  int            pt_since_release;
  logic [143:0]  pt_stage1;
  logic [143:0]  pt_stage2;
  longint        pt_checked;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR %0t cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $error("bench stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string record_text(logic [15:0] data, logic last);
    return $sformatf("{tag %03h pass %0d reason %0d%s}", data[15:4], data[3], data[2:0],
                     last ? " final" : "");
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and tick
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_pt = 1'b0;
    #1.3;
    forever begin
      #(PT_PERIOD_NS / 2.0);
      clk_pt = ~clk_pt;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // The model counts a tick only while the core runs
  initial begin
    tick_1ms = 1'b0;
    tick_origin = 0;
    tick_period = TICK_CYCLES;
    tick_count = 0;
    tick_limit = 32'h7FFF_FFFF;
  end

  always @(negedge clk_core) begin
    if (cycle > tick_origin && (cycle - tick_origin) % tick_period == 0 &&
        tick_count < tick_limit) begin
      tick_1ms = ~tick_1ms;
      tick_count++;
      if (rst_core_n === 1'b1 && m != null) begin
        m.tick();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ingress driver
  // ---------------------------------------------------------------------------

  // Inputs change and outputs are sampled on the falling edge. A beat seen
  // with tvalid and tready at a falling edge is taken at the next rising edge.
  initial begin
    in_tvalid = 1'b0;
    in_tdata = '0;
    in_tkeep = '0;
    in_tlast = 1'b0;
    in_tuser = '0;
    driver_busy = 1'b0;
    current_tx = null;
    accepted_beats = 0;
  end

  task automatic present_frame(tx_item item);
    exp_records_t records;
    bit was_cut;
    int beats;
    int beat;
    bit first;
    m.tolerant = item.tolerant;
    m.config_mode = item.config_mode;
    was_cut = m.cut_pending;
    records = m.process_frame(item.bytes, item.tag);
    if (item.bad_keep_beat >= 0 && !was_cut) begin
      m.spoil_keep(records, 8 * item.bad_keep_beat);
    end
    if (item.permit_either && !was_cut) begin
      foreach (records[i]) begin
        if (records[i].data[2:0] == REASON_NO_PERMIT && !records[i].has_alt) begin
          m.uncount_record(records[i].data, records[i].last);
          records[i].has_alt = 1'b1;
          records[i].alt = {item.tag, 1'b1, REASON_PERMIT};
        end
      end
    end
    item.frame = m.frame_count;
    frames_by_id[item.frame] = item;
    foreach (records[i]) begin
      expected.push_back(records[i]);
    end
    if (m.reply != null) begin
      expected_replies.push_back(m.reply);
    end
    current_tx = item;
    beats = (item.bytes.size() + 7) / 8;
    beat = 0;
    first = 1'b1;
    while (beat < beats) begin
      if (!first) begin
        @(negedge clk_core);
      end
      first = 1'b0;
      if (item.gap_percent > 0 && gap_rng.percent(item.gap_percent)) begin
        in_tvalid = 1'b0;
        continue;
      end
      in_tvalid = 1'b1;
      in_tlast = (beat == beats - 1);
      in_tuser = item.tag;
      for (int lane = 0; lane < 8; lane++) begin
        if (8 * beat + lane < item.bytes.size()) begin
          in_tdata[8*lane +: 8] = item.bytes[8 * beat + lane];
          in_tkeep[lane] = 1'b1;
        end else begin
          in_tdata[8*lane +: 8] = 8'h00;
          in_tkeep[lane] = 1'b0;
        end
      end
      if (beat == item.bad_keep_beat) begin
        in_tkeep = item.bad_keep;
      end
      while (!(in_tready === 1'b1 && rst_core_n === 1'b1)) begin
        @(negedge clk_core);
      end
      item.beat_cycle.push_back(cycle + 1);
      accepted_beats++;
      beat++;
    end
    current_tx = null;
  endtask

  initial begin
    tx_item item;
    forever begin
      @(negedge clk_core);
      driver_busy = 1'b1;
      while (tx_queue.size() > 0 && tx_queue[0].settle_marker) begin
        void'(tx_queue.pop_front());
        m.settle();
      end
      if (tx_queue.size() > 0) begin
        item = tx_queue.pop_front();
        present_frame(item);
      end else begin
        in_tvalid = 1'b0;
        in_tlast = 1'b0;
        driver_busy = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict and reply monitors
  // ---------------------------------------------------------------------------

  function automatic bit record_matches(exp_record_t e, logic [15:0] data, logic last);
    return e.last == last && (data == e.data || (e.has_alt && data == e.alt));
  endfunction

  function automatic void on_record(logic [15:0] data, logic last);
    exp_record_t e;
    tx_item item;
    int beat;
    int latency;
    records_seen++;
    forever begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected record %s", record_text(data, last)));
        return;
      end
      e = expected[0];
      if (record_matches(e, data, last)) begin
        break;
      end
      if (e.optional) begin
        void'(expected.pop_front());
        continue;
      end
      fail($sformatf("frame %0d: expected %s%s, seen %s", e.frame, record_text(e.data, e.last),
                     e.has_alt ? {" or ", record_text(e.alt, e.last)} : "",
                     record_text(data, last)));
      void'(expected.pop_front());
      return;
    end
    void'(expected.pop_front());
    if (e.optional) begin
      m.count_record(data, last);
    end
    if (e.has_alt) begin
      m.seen_alternative(e, data != e.data);
    end
    check_stated(e.frame, data, last);

    // Latency from the beat that completes the writer ID. A record that
    // leaves right behind another one may have waited for it, so only records
    // with an idle cycle before them and tready high since the beat count.
    if (!last && e.eid_offset >= 0 && frames_by_id.exists(e.frame)) begin
      item = frames_by_id[e.frame];
      beat = e.eid_offset / 8;
      if (beat < item.beat_cycle.size() && verdict_ready_low_cycle <= item.beat_cycle[beat] &&
          last_record_cycle + 1 < cycle + 1) begin
        latency = int'(cycle + 1 - item.beat_cycle[beat]);
        latency_checks++;
        if (latency > latency_worst) begin
          latency_worst = latency;
        end
        if (latency < latency_best) begin
          latency_best = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("frame %0d: check record %s came %0d cycles after its writer beat",
                         e.frame, record_text(data, last), latency));
        end
      end
    end
    if (last) begin
      frames_by_id.delete(e.frame);
    end
    last_record_cycle = cycle + 1;
  endfunction

  // Outcomes that a test states itself, beside the model's
  function automatic void check_stated(int frame, logic [15:0] data, logic last);
    tx_item item;
    if (!frames_by_id.exists(frame)) begin
      return;
    end
    item = frames_by_id[frame];
    if (item.stated_bare && !last) begin
      fail($sformatf("frame %0d: check record %s, where the frame gives none", frame,
                     record_text(data, last)));
    end
    if (item.stated && last) begin
      if (data[3:0] != item.stated_code) begin
        fail($sformatf("frame %0d: final record %s, stated pass %0d reason %0d", frame,
                       record_text(data, last), item.stated_code[3], item.stated_code[2:0]));
      end
    end
    if (item.permit_either) begin
      if (!last) begin
        item.permit_seen = 1'b1;
        item.permit_taken = data[3];
      end else if (item.permit_seen && data[3] != item.permit_taken) begin
        fail($sformatf("frame %0d: final record %s disagrees with its check record", frame,
                       record_text(data, last)));
      end
    end
  endfunction

  function automatic bit reply_matches(exp_reply r, logic [31:0] words[$]);
    if (r.words.size() != words.size()) begin
      return 1'b0;
    end
    foreach (words[i]) begin
      if (r.words[i].care && words[i] != r.words[i].value &&
          !(r.words[i].plus_one && words[i] == r.words[i].value + 1)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void on_reply(logic [31:0] words[$]);
    exp_reply r;
    string text;
    forever begin
      if (expected_replies.size() == 0) begin
        fail($sformatf("unexpected reply of %0d words, header %h", words.size(), words[0]));
        return;
      end
      r = expected_replies[0];
      if (reply_matches(r, words)) begin
        break;
      end
      if (r.optional) begin
        void'(expected_replies.pop_front());
        m.resolve_config(r, 1'b0);
        continue;
      end
      text = "";
      foreach (words[i]) begin
        text = {text, $sformatf(" %h", words[i])};
      end
      text = {text, ", expected"};
      foreach (r.words[i]) begin
        text = {text, $sformatf(" %h%s", r.words[i].value, r.words[i].care ? "" : "?")};
      end
      fail($sformatf("frame %0d: reply seen%s", r.frame, text));
      void'(expected_replies.pop_front());
      return;
    end
    void'(expected_replies.pop_front());
    if (r.optional) begin
      m.resolve_config(r, 1'b1);
    end
    for (int i = 1; i + 1 < words.size(); i++) begin
      if (words[i][31:24] == CMD_READ_COUNTER && words[i][15:8] == 8'h00) begin
        seen_counter[words[i][23:16]] = words[i + 1];
        i++;
      end
    end
  endfunction

  function automatic bit replies_pending();
    foreach (expected_replies[i]) begin
      if (!expected_replies[i].optional) begin
        return 1'b1;
      end
    end
    return reply_words.size() > 0;
  endfunction

  initial begin
    verdict_tready = 1'b1;
    reply_tready = 1'b1;
    verdict_ready_percent = 100;
    reply_ready_percent = 100;
    verdict_ready_low_cycle = 0;
    last_record_cycle = 0;
    records_seen = 0;
    core_reset_seen = 1'b0;
    quiet = 0;
    draining = 1'b0;
  end

  // A stream output offered and not taken must hold until it is taken
  logic          verdict_held;
  logic [16:0]   verdict_held_value;
  logic          reply_held;
  logic [32:0]   reply_held_value;

  initial begin
    verdict_held = 1'b0;
    reply_held = 1'b0;
  end

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && core_reset_seen) begin
      if (verdict_held && (verdict_tvalid !== 1'b1 ||
                           {verdict_tlast, verdict_tdata} !== verdict_held_value)) begin
        fail("m_axis_verdict changed while it waited for tready");
      end
      if (reply_held && (reply_tvalid !== 1'b1 ||
                         {reply_tlast, reply_tdata} !== reply_held_value)) begin
        fail("m_axis_reply changed while it waited for tready");
      end
    end

    if (rst_core_n !== 1'b1) begin
      if (core_reset_seen && (verdict_tvalid !== 1'b0 || reply_tvalid !== 1'b0 ||
                              in_tready !== 1'b0)) begin
        fail("a valid or ready output is high while rst_core_n is asserted");
      end
      core_reset_seen = 1'b1;
      reply_words.delete();
    end else if (core_reset_seen) begin
      if ($isunknown({verdict_tvalid, reply_tvalid, in_tready})) begin
        fail("a valid or ready output is unknown after reset");
      end
      verdict_tready = (verdict_ready_percent >= 100) ? 1'b1 :
                       ready_rng.percent(verdict_ready_percent);
      reply_tready = (reply_ready_percent >= 100) ? 1'b1 : ready_rng.percent(reply_ready_percent);
      if (verdict_tvalid === 1'b1 && verdict_tready) begin
        on_record(verdict_tdata, verdict_tlast);
      end
      if (reply_tvalid === 1'b1 && reply_tready) begin
        reply_words.push_back(reply_tdata);
        if (reply_tlast) begin
          on_reply(reply_words);
          reply_words.delete();
        end
      end
    end
    verdict_held = rst_core_n === 1'b1 && verdict_tvalid === 1'b1 && !verdict_tready;
    verdict_held_value = {verdict_tlast, verdict_tdata};
    reply_held = rst_core_n === 1'b1 && reply_tvalid === 1'b1 && !reply_tready;
    reply_held_value = {reply_tlast, reply_tdata};
    if (!verdict_tready) begin
      verdict_ready_low_cycle = cycle + 1;
    end

    // Quiet: nothing to send and nothing expected
    if (tx_queue.size() == 0 && !driver_busy && expected.size() == 0 && !replies_pending()) begin
      quiet++;
    end else begin
      quiet = 0;
    end
    if (draining && cycle - drain_start > DRAIN_LIMIT) begin
      fail($sformatf("timeout: %0d frames to send, %0d records and %0d replies expected, next %s of frame %0d",
                     tx_queue.size(), expected.size(), expected_replies.size(),
                     (expected.size() > 0) ? record_text(expected[0].data, expected[0].last) : "-",
                     (expected.size() > 0) ? expected[0].frame : -1));
      $display("BENCH FAIL");
      $error("drain timeout");
      $finish;
    end

    // Ingress must stay ready through a discovery burst
    if (ready_watch && rst_core_n === 1'b1 && in_tvalid && in_tready !== 1'b1) begin
      ready_dropped = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass-through
  // ---------------------------------------------------------------------------

  // Stage 1 captures from the third clk_pt edge after rst_pt_n rises, because
  // the reset synchronizer releases the logic on the second edge.
  initial begin
    pt_in_data = '0;
    pt_started = 1'b0;
    pt_since_release = 0;
    pt_stage1 = '0;
    pt_stage2 = '0;
    pt_checked = 0;
  end

  always @(negedge rst_pt_n) begin
    pt_since_release = 0;
    pt_stage1 = '0;
    pt_stage2 = '0;
  end

  always @(posedge clk_pt) begin
    if (rst_pt_n !== 1'b1) begin
      pt_since_release = 0;
      pt_stage1 = '0;
      pt_stage2 = '0;
      pt_started = 1'b1;
    end else if (pt_since_release < 2) begin
      pt_since_release++;
      pt_stage1 = '0;
      pt_stage2 = '0;
    end else begin
      pt_stage2 = pt_stage1;
      pt_stage1 = pt_in_data;
    end
  end

  always @(negedge clk_pt) begin
    if (pt_started) begin
      if (pt_out_data !== ((rst_pt_n === 1'b1) ? pt_stage2 : 144'h0)) begin
        fail($sformatf("pt_out_data %h, expected %h", pt_out_data,
                       (rst_pt_n === 1'b1) ? pt_stage2 : 144'h0));
      end
      pt_checked++;
    end
    if (pt_rng != null) begin
      pt_in_data = {pt_rng.next()[15:0], pt_rng.next(), pt_rng.next(), pt_rng.next(),
                    pt_rng.next()};
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  function automatic void send(octets_t bytes);
    tx_item item;
    item = new();
    item.bytes = bytes;
    item.tag = next_tag;
    item.gap_percent = gap_percent;
    item.tolerant = tolerant_mode;
    item.config_mode = config_mode;
    item.settle_marker = 1'b0;
    item.bad_keep_beat = -1;
    item.bad_keep = 8'h00;
    item.stated = 1'b0;
    item.stated_bare = 1'b0;
    item.stated_code = 4'h0;
    item.permit_either = 1'b0;
    item.permit_seen = 1'b0;
    item.permit_taken = 1'b0;
    next_tag = next_tag + 12'd1;
    tx_queue.push_back(item);
  endfunction

  // The final record that the frame just queued must give
  function automatic void state_final(bit pass, logic [2:0] reason);
    tx_queue[tx_queue.size() - 1].stated = 1'b1;
    tx_queue[tx_queue.size() - 1].stated_code = {pass, reason};
  endfunction

  // The same, for a frame that gives no check record
  function automatic void state_bare(bit pass, logic [2:0] reason);
    state_final(pass, reason);
    tx_queue[tx_queue.size() - 1].stated_bare = 1'b1;
  endfunction

  function automatic void send_bad_keep(octets_t bytes, int beat, logic [7:0] keep);
    send(bytes);
    tx_queue[tx_queue.size() - 1].bad_keep_beat = beat;
    tx_queue[tx_queue.size() - 1].bad_keep = keep;
  endfunction

  function automatic void send_marker();
    tx_item item;
    item = new();
    item.settle_marker = 1'b1;
    item.bad_keep_beat = -1;
    tx_queue.push_back(item);
  endfunction

  task automatic wait_sent();
    @(negedge clk_core);
    while (tx_queue.size() > 0 || driver_busy) begin
      @(negedge clk_core);
    end
  endtask

  // Wait until every expected record and reply has been seen
  task automatic drain();
    drain_start = cycle;
    draining = 1'b1;
    @(negedge clk_core);
    @(negedge clk_core);
    while (quiet < QUIET_CYCLES) begin
      @(negedge clk_core);
    end
    draining = 1'b0;
    while (expected_replies.size() > 0 && expected_replies[0].optional) begin
      m.resolve_config(expected_replies.pop_front(), 1'b0);
    end
  endtask

  // Let the match engine finish every queued endpoint
  task automatic settle();
    drain();
    idle(SETTLE_CYCLES);
    m.settle();
  endtask

  task automatic wait_startup();
    longint start;
    start = cycle;
    while (in_tready !== 1'b1) begin
      @(negedge clk_core);
      if (cycle - start > STARTUP_LIMIT) begin
        fail("s_axis_ingress_tready did not rise after reset");
        $display("BENCH FAIL");
        $error("start-up timeout");
        $finish;
      end
    end
  endtask

  // Core reset asserted early in a cycle, released on a falling edge
  task automatic core_reset_pulse(int low_cycles);
    exp_records_t records;
    @(posedge clk_core);
    #(period_ns * 0.2);
    rst_core_n = 1'b0;
    expected.delete();
    expected_replies.delete();
    m.core_reset();
    if (current_tx != null) begin
      records = m.cut_frame(current_tx.tag);
      current_tx.frame = m.frame_count;
      frames_by_id[current_tx.frame] = current_tx;
      expected.push_back(records[0]);
    end
    idle(low_cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic pt_reset_pulse(int low_cycles);
    @(posedge clk_pt);
    #(PT_PERIOD_NS * 0.3);
    rst_pt_n = 1'b0;
    repeat (low_cycles) @(negedge clk_pt);
    rst_pt_n = 1'b1;
  endtask

  task automatic wait_tick(int count, int extra);
    while (tick_count < count) begin
      @(negedge clk_core);
    end
    idle(extra);
  endtask

  // The given number of ticks at the given spacing, then none
  task automatic run_ticks(int count, int spacing);
    tick_limit = tick_count + count;
    tick_period = spacing;
    tick_origin = cycle;
    while (tick_count < tick_limit) begin
      @(negedge clk_core);
    end
    tick_origin = NO_TICKS;
    tick_limit = 32'h7FFF_FFFF;
    idle(2);
  endtask

  // ---------------------------------------------------------------------------
  // Discovery and configuration steps
  // ---------------------------------------------------------------------------

  task automatic learn(part_t parts[$]);
    foreach (parts[i]) begin
      send(s.spdp(parts[i]));
    end
    drain();
    idle(100);
  endtask

  function automatic void announce(part_t p, endpoint_desc_t e, bit is_writer);
    send(s.sedp(p, e, is_writer));
  endfunction

  // Writer and reader of one topic in two participants, settled
  task automatic connect(part_t from, logic [31:0] writer, part_t to, logic [31:0] reader,
                         string topic);
    announce(from, stimulus::endpoint(from, writer, topic, -1, -1, -1), 1'b1);
    announce(to, stimulus::endpoint(to, reader, topic, -1, -1, -1), 1'b0);
    settle();
  endtask

  // A writer whose permit set equals the given one
  function automatic logic [31:0] writer_in_set(logic [7:0] pidx, logic [8:0] set,
                                                logic [31:0] avoid[$]);
    logic [31:0] eid;
    bit clash;
    for (int tries = 0; tries < 1_000_000; tries++) begin
      eid = stimulus::writer(s.rng.next()[23:0]);
      clash = 1'b0;
      foreach (avoid[i]) begin
        clash |= (avoid[i] == eid);
      end
      if (!clash && permit_set(pidx, eid) == set) begin
        return eid;
      end
    end
    fail("bench: no writer found for a permit set");
    return 32'h0;
  endfunction

  // Read every counter and compare with the model. Loose counters are
  // compared as sums and then taken over from the block.
  task automatic read_counters();
    int saved_mode;
    drain();
    saved_mode = config_mode;
    config_mode = CONFIG_ACCEPT;
    send(stimulus::config_frame(stimulus::read_commands(0, 16)));
    drain();
    send(stimulus::config_frame(stimulus::read_commands(16, 16)));
    drain();
    config_mode = saved_mode;
    check_sum(CNT_QUEUE_FULL, CNT_EXTRACT_OVF);
    check_sum(CNT_EP_UPDATED, CNT_QUEUE_DUP);
    for (int i = 0; i < COUNTERS; i++) begin
      if (m.loose[i]) begin
        m.cnt[i] = seen_counter[i];
        m.loose[i] = 1'b0;
      end
    end
  endtask

  // Read some counters in one configuration frame
  task automatic read_some(int indices[$]);
    octets_t commands;
    int saved_mode;
    drain();
    foreach (indices[i]) begin
      frames::put_read_counter(commands, 8'(indices[i]));
    end
    saved_mode = config_mode;
    config_mode = CONFIG_ACCEPT;
    send(stimulus::config_frame(commands));
    drain();
    config_mode = saved_mode;
  endtask

  function automatic void check_count(string what, int index, logic [31:0] start, int change);
    if (seen_counter[index] - start != 32'(change)) begin
      fail($sformatf("%s: counter %0d moved by %0d, stated %0d", what, index,
                     seen_counter[index] - start, change));
    end
  endfunction

  function automatic void check_sum(int first, int second);
    if (m.loose[first] || m.loose[second]) begin
      if (seen_counter[first] + seen_counter[second] != m.cnt[first] + m.cnt[second]) begin
        fail($sformatf("counters %0d and %0d read %0d and %0d, expected a sum of %0d", first,
                       second, seen_counter[first], seen_counter[second],
                       m.cnt[first] + m.cnt[second]));
      end
    end
  endfunction

  task automatic write_static(logic [7:0] index, bit valid, logic [95:0] prefix,
                              logic [31:0] eid, logic [31:0] ip, logic [15:0] port);
    octets_t commands;
    frames::put_write_permit(commands, index, valid, prefix, eid, ip, port);
    send(stimulus::config_frame(commands));
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Run start and end
  // ---------------------------------------------------------------------------

  // The first frame after every core reset is discarded by the ingress
  task automatic power_up();
    rst_core_n = 1'b1;
    rst_pt_n = 1'b1;
    #(1.0);
    rst_core_n = 1'b0;
    rst_pt_n = 1'b0;
    idle(12);
    rst_core_n = 1'b1;
    @(negedge clk_pt);
    rst_pt_n = 1'b1;
    wait_startup();
    send(frames::raw_frame(16'h0806, 60));
    drain();
  endtask

  task automatic finish_run();
    read_counters();
    if (pt_checked < 100) begin
      fail("pass-through was hardly checked");
    end
    $display("FIGURE verdict_latency_cycles %0d", latency_worst);
    $display("checks timed %0d (latency %0d to %0d), records %0d, pass-through words %0d, cycles %0d",
             latency_checks, latency_best, latency_worst, records_seen, pt_checked, cycle);
    if (errors > 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("bench failed");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // discovery: empty tables to permits, locators, repeats, QoS rules
  // ---------------------------------------------------------------------------

  task automatic test_discovery();
    part_t a;
    part_t b;
    part_t c;
    part_t d;
    part_t t1;
    part_t t2;
    part_t t3;
    part_t e_part;
    octets_t payload;
    locator_t locators[$];
    data_opts_t o;
    endpoint_desc_t e;
    endpoint_desc_t r;
    logic [31:0] writer_a;
    logic [31:0] writer_b;
    logic [31:0] writers[$];
    logic [31:0] avoid[$];
    logic [31:0] set_writers[$];
    logic [7:0] pidx;
    logic [8:0] set;
    octets_t bytes;
    string long_name;

    a = s.make_part(1, 10);
    b = s.make_part(2, 11);
    c = s.make_part(1, 12);
    d = s.make_part(2, 13);
    writer_a = stimulus::writer(24'h00_0101);
    writer_b = stimulus::writer(24'h00_0201);

    // Empty tables pass SPDP only
    send(s.one(a, writer_a));
    announce(a, stimulus::endpoint(a, writer_a, "Speed", -1, -1, -1), 1'b1);
    drain();

    // Discovery DATA without a serialized payload is ignored
    bytes.delete();
    send(s.discovery(a, EID_SPDP_WRITER, bytes, frames::default_data()));

    // Four participants: one locator, three locators, a foreign one, none
    send(s.spdp(a));
    locators.delete();
    locators.push_back(stimulus::locator(32'd2, 32'h2001_0DB8, 32'd7411));
    locators.push_back(stimulus::locator(32'd1, 32'h0A09_0909, 32'd7000));
    locators.push_back(stimulus::locator(32'd1, b.ip, b.port));
    o = frames::default_data();
    o.little = 1'b0;
    send(s.spdp_full(b, locators, 1'b1, 32'd30, 32'h8000_0000, o));
    locators.delete();
    locators.push_back(stimulus::locator(32'd1, 32'h0A4D_0001, 32'd7411));
    send(s.spdp_full(c, locators, 1'b0, 32'd0, 32'd0, frames::default_data()));
    locators.delete();
    o = frames::default_data();
    o.inline_qos = 1'b1;
    o.inline_gap = 1;
    send(s.spdp_full(d, locators, 1'b1, 32'd20, 32'd0, o));
    drain();
    idle(100);

    // Writer in zone 1, reader in zone 2, both realigned
    o = frames::default_data();
    o.inline_gap = 3;
    o.inline_qos = 1'b1;
    send(s.sedp_opts(a, stimulus::endpoint(a, writer_a, "Speed", 2, 1, 0), 1'b1, o));
    o = frames::default_data();
    o.little = 1'b0;
    o.inline_gap = 5;
    send(s.sedp_opts(b, stimulus::endpoint(b, stimulus::reader(24'h00_0202), "Speed", 1, 0, 0),
                     1'b0, o));
    announce(b, stimulus::endpoint(b, writer_b, "Brake", -1, -1, -1), 1'b1);
    announce(a, stimulus::endpoint(a, stimulus::reader(24'h00_0102), "Brake", -1, -1, -1), 1'b0);
    settle();

    // User DATA between zones and the locator rules
    send(s.one(a, writer_a));
    send(s.one(b, writer_b));
    send(s.one_from(b, writer_b, b.ip, 16'd7000));
    send(s.one_from(b, writer_b, 32'h0A09_0909, 16'd7000));
    send(s.one_from(b, writer_b, 32'h0A09_0909, b.port));
    send(s.one(b, stimulus::writer(24'h00_0299)));
    send(s.one(c, stimulus::writer(24'h00_0301)));
    send(s.one_from(c, EID_MESSAGE_W, 32'h0A4D_0001, 16'd7411));
    send(s.one_from(c, EID_MESSAGE_W, c.ip, 16'd7411));
    send(s.one(d, stimulus::writer(24'h00_0401)));
    send(s.one_from(d, stimulus::writer(24'h00_0401), d.ip, 16'd0));
    writers = '{EID_MESSAGE_W, writer_a};
    send(s.user(d, writers));
    writers = '{EID_MESSAGE_W, writer_a, EID_SPDP_WRITER, stimulus::writer(24'h00_0199)};
    send(s.user(a, writers));
    drain();

    // SPDP cut short or running past the message teaches nothing
    t1 = s.make_part(1, 15);
    t2 = s.make_part(1, 16);
    t3 = s.make_part(1, 18);
    bytes = s.spdp(t1);
    bytes = bytes[0:bytes.size() - 31];
    send(bytes);
    o = frames::default_data();
    o.length_override = 400;
    locators.delete();
    locators.push_back(stimulus::locator(32'd1, t2.ip, t2.port));
    send(s.spdp_full(t2, locators, 1'b1, 32'd100, 32'd0, o));
    payload = frames::spdp_payload(t3.prefix, 1'b1, '{stimulus::locator(32'd1, t3.ip, t3.port)},
                                   1'b0, 32'd0, 32'd0);
    repeat (16) payload.push_back(8'h00);
    bytes = s.discovery(t3, EID_SPDP_WRITER, payload, frames::default_data());
    bytes = bytes[0:bytes.size() - 9];
    send(bytes);
    drain();
    idle(50);
    send(s.one(t1, EID_SEDP_PUB));
    send(s.one(t2, EID_SEDP_PUB));
    send(s.one(t3, EID_SEDP_PUB));
    drain();

    // Inline QoS of several sizes ahead of SPDP and SEDP payloads
    e_part = s.make_part(1, 17);
    learn('{e_part});
    connect(e_part, stimulus::writer(24'h00_0901), b, stimulus::reader(24'h00_0902), "Inline");
    for (int k = 0; k < 8; k++) begin
      o = frames::default_data();
      o.inline_qos = 1'b1;
      o.inline_extra = 4 * (k % 3);
      o.inline_gap = k;
      o.little = k[1];
      s.discovery_vlans = k % 2;
      locators.delete();
      locators.push_back(stimulus::locator(32'd1, e_part.ip, 32'd8000 + k));
      send(s.spdp_full(e_part, locators, 1'b1, 32'd100, 32'd0, o));
      drain();
      idle(50);
      send(s.one_from(e_part, stimulus::writer(24'h00_0901), e_part.ip, 16'd8000 + 16'(k)));
      drain();
    end
    e_part.port = 16'd8007;
    writers.delete();
    for (int k = 0; k < 4; k++) begin
      o = frames::default_data();
      o.inline_qos = 1'b1;
      o.inline_extra = 4 * k;
      o.inline_gap = 7 - k;
      o.little = k[0];
      s.discovery_vlans = k % 2;
      writers.push_back(stimulus::writer(24'h00_0910 + 24'(k)));
      send(s.sedp_opts(e_part, stimulus::endpoint(e_part, writers[k], "Inline", -1, -1, -1), 1'b1, o));
    end
    s.discovery_vlans = 0;
    settle();
    send(s.user(e_part, writers));
    drain();

    // Empty topic and type strings are present and match each other
    e = stimulus::endpoint(a, stimulus::writer(24'h00_0801), "", -1, -1, -1);
    e.omit_topic = 1'b0;
    e.omit_type = 1'b0;
    e.type_name = "Blank_Type";
    r = stimulus::endpoint(b, stimulus::reader(24'h00_0802), "", -1, -1, -1);
    r.omit_topic = 1'b0;
    r.omit_type = 1'b0;
    r.type_name = "Blank_Type";
    announce(a, e, 1'b1);
    announce(b, r, 1'b0);
    e = stimulus::endpoint(a, stimulus::writer(24'h00_0803), "Blank_Topic", -1, -1, -1);
    e.type_name = "";
    r = stimulus::endpoint(b, stimulus::reader(24'h00_0804), "Blank_Topic", -1, -1, -1);
    r.type_name = "";
    announce(a, e, 1'b1);
    announce(b, r, 1'b0);
    settle();
    send(s.one(a, stimulus::writer(24'h00_0801)));
    send(s.one(a, e.eid));
    state_final(1'b1, REASON_PERMIT);
    drain();

    // Names of 140 characters, equal or different in the last one only
    long_name = "";
    for (int i = 0; i < 139; i++) begin
      long_name = {long_name, "A"};
      long_name.putc(i, 8'(8'h41 + i % 26));
    end
    e = stimulus::endpoint(a, stimulus::writer(24'h00_0831), {long_name, "A"}, -1, -1, -1);
    e.type_name = "Long_Type";
    r = stimulus::endpoint(b, stimulus::reader(24'h00_0832), {long_name, "B"}, -1, -1, -1);
    r.type_name = "Long_Type";
    announce(a, e, 1'b1);
    announce(b, r, 1'b0);
    e = stimulus::endpoint(a, stimulus::writer(24'h00_0833), {long_name, "C"}, -1, -1, -1);
    e.type_name = "Long_Type";
    r = stimulus::endpoint(b, stimulus::reader(24'h00_0834), {long_name, "C"}, -1, -1, -1);
    r.type_name = "Long_Type";
    announce(a, e, 1'b1);
    announce(b, r, 1'b0);
    settle();

    // Twelve-character names with different CRCs that share a full
    // eight-byte step, where a lost state bit would make them collide
    e = stimulus::endpoint(a, stimulus::writer(24'h00_0841), "CollClVIask6", -1, -1, -1);
    e.type_name = "Coll_Type";
    r = stimulus::endpoint(b, stimulus::reader(24'h00_0842), "CollJkPXtyBq", -1, -1, -1);
    r.type_name = "Coll_Type";
    announce(a, e, 1'b1);
    announce(b, r, 1'b0);
    settle();
    writers = '{stimulus::writer(24'h00_0831), stimulus::writer(24'h00_0833),
                stimulus::writer(24'h00_0841)};
    send(s.user(a, writers));
    drain();

    // Ignored announcements: no topic, foreign GUID prefix, unknown sender
    announce(a, stimulus::endpoint(a, stimulus::writer(24'h00_0111), "", -1, -1, -1), 1'b1);
    announce(a, stimulus::endpoint(b, stimulus::writer(24'h00_0112), "Brake", -1, -1, -1), 1'b1);
    e = stimulus::endpoint(a, stimulus::writer(24'h00_0113), "Brake", -1, -1, -1);
    send(s.sedp(s.make_part(3, 40), e, 1'b1));
    settle();
    send(s.one(a, stimulus::writer(24'h00_0112)));
    send(s.one(a, stimulus::writer(24'h00_0113)));
    drain();

    // One writer announced four times takes one entry and one way
    pidx = m.find_participant(a.prefix);
    avoid = '{writer_a};
    set_writers.push_back(stimulus::writer(24'h00_0500));
    set = permit_set(pidx, set_writers[0]);
    for (int i = 1; i < 5; i++) begin
      avoid.push_back(set_writers[i - 1]);
      set_writers.push_back(writer_in_set(pidx, set, avoid));
    end
    announce(b, stimulus::endpoint(b, stimulus::reader(24'h00_0501), "Steer", -1, -1, -1), 1'b0);
    e = stimulus::endpoint(a, set_writers[0], "Steer", -1, -1, -1);
    repeat (3) announce(a, e, 1'b1);
    settle();
    announce(a, e, 1'b1);
    settle();
    if (m.ways_used(set) != 1) begin
      fail($sformatf("bench: permit set %0d holds %0d ways", set, m.ways_used(set)));
    end

    // Further writers of the set until it is full
    for (int i = 1; i < 5; i++) begin
      announce(a, stimulus::endpoint(a, set_writers[i], "Steer", -1, -1, -1), 1'b1);
      settle();
      send(s.user(a, set_writers));
      drain();
    end

    // Writer and its only reader queued 40 cycles apart
    bytes = s.sedp(a, stimulus::endpoint(a, stimulus::writer(24'h00_0601), "Gear", 2, 0, 0), 1'b1);
    send(bytes);
    wait_sent();
    bytes = s.sedp(b, stimulus::endpoint(b, stimulus::reader(24'h00_0602), "Gear", 2, 0, 0), 1'b0);
    idle((40 > (bytes.size() + 7) / 8) ? 40 - (bytes.size() + 7) / 8 : 0);
    send(bytes);
    settle();
    send(s.one(a, stimulus::writer(24'h00_0601)));
    drain();

    // Request and offer rules, two pairs per settle
    writers.delete();
    for (int pair = 0; pair < 10; pair++) begin
      int wr;
      int wd;
      int wo;
      int rr;
      int rd;
      int ro;
      string topic;
      topic = $sformatf("Qos%0d", pair);
      wr = 2;
      wd = 1;
      wo = 0;
      rr = 1;
      rd = 1;
      ro = 0;
      case (pair)
        0: begin wr = 1; rr = 2; end
        1: begin wr = 2; rr = 2; end
        2: begin wd = 0; rd = 1; end
        3: begin wd = 3; rd = 2; end
        4: begin wo = 1; ro = 0; end
        5: begin wo = 1; ro = 1; end
        6: begin wr = -1; rr = -1; wd = -1; rd = -1; wo = -1; ro = -1; end
        7: begin wr = 1; rr = -1; end
        8: begin wd = 2; rd = 3; end
        default: begin end
      endcase
      e = stimulus::endpoint(a, stimulus::writer(24'h00_0700 + 24'(pair)), topic, wr, wd, wo);
      r = stimulus::endpoint(b, stimulus::reader(24'h00_0780 + 24'(pair)), topic, rr, rd, ro);
      if (pair == 9) begin
        r.type_name = "OtherType";
      end
      announce(a, e, 1'b1);
      announce(b, r, 1'b0);
      writers.push_back(e.eid);
      if (pair % 2 == 1) begin
        settle();
      end
    end
    send(s.user(a, writers));
    foreach (writers[i]) begin
      send(s.one(a, writers[i]));
    end
    drain();

    // Four writers move to new topics together, then readers of the old ones
    writers.delete();
    for (int k = 0; k < 4; k++) begin
      writers.push_back(stimulus::writer(24'h00_0A00 + 24'(k)));
      announce(a, stimulus::endpoint(a, writers[k], $sformatf("Old%0d", k), -1, -1, -1), 1'b1);
    end
    settle();
    for (int k = 0; k < 4; k++) begin
      announce(a, stimulus::endpoint(a, writers[k], $sformatf("New%0d", k), -1, -1, -1), 1'b1);
    end
    settle();
    for (int k = 0; k < 4; k++) begin
      announce(b, stimulus::endpoint(b, stimulus::reader(24'h00_0A80 + 24'(k)),
                                     $sformatf("Old%0d", k), -1, -1, -1), 1'b0);
    end
    settle();
    send(s.user(a, writers));
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // parse: encapsulations, submessages, malformed, truncated, fragments
  // ---------------------------------------------------------------------------

  task automatic test_parse();
    part_t a;
    part_t b;
    part_t x;
    logic [31:0] wa;
    logic [31:0] wb;
    logic [31:0] ws;
    logic [31:0] wc;
    logic [31:0] writers[$];
    octets_t subs;
    octets_t payload;
    octets_t bytes;
    octets_t empty;
    net_t n;
    data_opts_t o;
    endpoint_desc_t e;
    logic [31:0] malformed_start;

    a = s.make_part(1, 20);
    b = s.make_part(2, 21);
    x = s.make_part(1, 22);
    wa = stimulus::writer(24'h0A_0001);
    wb = stimulus::writer(24'h0B_0001);
    ws = stimulus::writer(24'h0A_0005);
    wc = stimulus::writer(24'h0A_0888);
    learn('{a, b});
    connect(a, wa, b, stimulus::reader(24'h0B_0002), "Lamp");
    write_static(0, 1'b1, a.prefix, ws, a.ip, a.port);
    gap_percent = 25;
    verdict_ready_percent = 70;

    // VLAN tags, then IPv4 options
    writers = '{wa, wb};
    for (int vlans = 0; vlans < 4; vlans++) begin
      n = stimulus::net_from(a, a.ip, a.port);
      n.vlans = vlans;
      n.outer_tpid = (vlans == 2) ? 16'h88A8 : 16'h8100;
      subs = s.data_sub(wa, 1);
      send(frames::udp_frame(n, frames::rtps_message(a.prefix, subs)));
    end
    for (int i = 0; i < 3; i++) begin
      n = stimulus::net_from(a, a.ip, a.port);
      n.ip_option_words = (i == 0) ? 1 : (i == 1) ? 3 : 10;
      n.vlans = i;
      subs = s.data_sub(wa, 1);
      frames::put_octets(subs, s.data_sub(wb, 2));
      send(frames::udp_frame(n, frames::rtps_message(a.prefix, subs)));
    end

    // S-tag as the inner tag, behind either outer tag, and alone
    for (int k = 0; k < 3; k++) begin
      n = stimulus::net_from(a, a.ip, a.port);
      n.vlans = (k == 2) ? 1 : 2;
      n.outer_tpid = (k == 0) ? 16'h8100 : 16'h88A8;
      bytes = frames::udp_frame(n, frames::rtps_message(a.prefix, s.data_sub(wa, 1)));
      if (k < 2) begin
        bytes[16] = 8'h88;
        bytes[17] = 8'hA8;
      end
      send(bytes);
    end

    // EtherTypes that are not tags, each followed by an IPv4 EtherType
    for (int vlans = 0; vlans < 3; vlans++) begin
      n = stimulus::net_from(a, a.ip, a.port);
      n.vlans = vlans;
      n.ethertype = (vlans == 2) ? 16'h0800 : 16'h88B5;
      bytes = frames::udp_frame(n, frames::rtps_message(a.prefix, s.data_sub(wa, 1)));
      if (vlans == 2) begin
        bytes[16] = 8'h91;
      end else begin
        bytes.insert(14 + 4 * vlans, 8'h00);
        bytes.insert(14 + 4 * vlans, 8'h08);
      end
      send(bytes);
    end

    // Not DDS
    send(frames::raw_frame(16'h0806, 60));
    send(frames::raw_frame(16'h86DD, 90));
    n = stimulus::net_from(a, a.ip, a.port);
    n.protocol = 8'd6;
    send(frames::udp_frame(n, frames::rtps_message(a.prefix, s.data_sub(wb, 1))));
    bytes = frames::rtps_message(a.prefix, s.data_sub(wb, 1));
    n.ip_length_delta = -(bytes.size() + 8);
    send(frames::udp_frame(n, bytes));
    n.ip_option_words = 2;
    send(frames::udp_frame(n, bytes));
    payload = '{8'h48, 8'h45, 8'h4C, 8'h4F, 8'h00, 8'h00, 8'h00, 8'h00};
    send(frames::udp_frame(stimulus::net_from(a, a.ip, a.port), payload));
    bytes = frames::rtps_message(a.prefix, s.data_sub(wb, 1));
    bytes[3] = 8'h58;
    send(frames::udp_frame(stimulus::net_from(a, a.ip, a.port), bytes));

    // INFO_SRC changes the checked prefix
    subs = s.data_sub(wa, 1);
    frames::put_octets(subs, frames::sub_info_src(b.prefix, 1'b1));
    frames::put_octets(subs, s.data_sub(wb, 2));
    frames::put_octets(subs, frames::sub_info_src(x.prefix, 1'b0));
    frames::put_octets(subs, s.data_sub(wa, 3));
    frames::put_octets(subs, frames::sub_info_src(a.prefix, 1'b0));
    frames::put_octets(subs, s.data_sub(wa, 4));
    send(s.message(a, subs));
    subs = frames::sub_info_src(b.prefix, 1'b0);
    frames::put_octets(subs, s.data_sub(wb, 1));
    frames::put_octets(subs, frames::sub_data_short(1'b1, EID_SEDP_PUB, 64'd9));
    send(frames::udp_frame(stimulus::net_from(b, b.ip, b.port),
                           frames::rtps_message(x.prefix, subs)));

    // Skipped submessages around checked ones
    subs = frames::sub_pad(1'b1, 0);
    frames::put_octets(subs, frames::sub_pad(1'b0, 8));
    frames::put_octets(subs, frames::sub_info_ts(1'b1, 1'b0));
    frames::put_octets(subs, frames::sub_info_ts(1'b0, 1'b1));
    frames::put_octets(subs, frames::sub_heartbeat(1'b1, wa, 3));
    frames::put_octets(subs, frames::sub_raw(8'h80, 1'b0, 12, 12));
    frames::put_octets(subs, s.data_sub(wa, 1));
    o = frames::default_data();
    frames::put_octets(subs, frames::sub_data_frag(o, 32'h0, wa, 64'd2, s.small_payload(40)));
    o.little = 1'b0;
    frames::put_octets(subs, frames::sub_data_frag(o, 32'h0, wb, 64'd3, s.small_payload(8)));
    frames::put_octets(subs, s.data_sub(ws, 4));
    frames::put_octets(subs, frames::sub_data_frag(o, 32'h0, ws, 64'd4, s.small_payload(12)));
    frames::put_octets(subs, frames::sub_data_frag(o, 32'h0, EID_SEDP_PUB, 64'd4,
                                                   s.small_payload(12)));
    o = frames::default_data();
    o.data_flag = 1'b0;
    o.key_flag = 1'b1;
    frames::put_octets(subs, frames::sub_data(o, EID_SPDP_READER, EID_SPDP_WRITER, 64'd5,
                                              s.small_payload(16)));
    frames::put_octets(subs, s.data_sub(ws, 6));
    send(s.message(a, subs));

    // Odd octetsToInlineQos, inline QoS and a last submessage of length 0
    subs.delete();
    for (int i = 0; i < 6; i++) begin
      o = frames::default_data();
      o.inline_gap = i + 1;
      o.little = i[0];
      o.inline_qos = i[1];
      o.length_zero = (i == 5);
      frames::put_octets(subs, frames::sub_data(o, 32'h0, (i == 3) ? wb : wa, 64'(i),
                                                s.small_payload(i * 5)));
    end
    send(s.message(a, subs));
    subs = frames::sub_data_frag(frames::default_data(), 32'h0, wa, 64'd1, s.small_payload(3));
    send(s.message(a, subs));

    // Octets past the UDP datagram look like a DATA and are ignored
    for (int extra = 4; extra <= 24; extra += 10) begin
      subs = s.data_sub(wa, 1);
      bytes = frames::sub_data_short(1'b1, wb, 64'd2);
      n = stimulus::net_from(a, a.ip, a.port);
      n.udp_length_delta = -(extra + extra % 4);
      for (int i = 0; i < extra + extra % 4; i++) begin
        subs.push_back(bytes[i]);
      end
      send(frames::udp_frame(n, frames::rtps_message(a.prefix, subs)));
    end

    // Frames ending at every lane, the last writer ID in the last beat
    for (int shift = 0; shift < 6; shift++) begin
      n = stimulus::net_from(a, a.ip, a.port);
      n.vlans = shift % 3;
      n.ip_option_words = shift / 3;
      subs = frames::sub_data_short(1'b0, (shift == 4) ? wb : wa, 64'd1);
      if (shift % 2 == 1) begin
        frames::put_octets(subs, frames::sub_data_short(1'b1, wa, 64'd2));
      end
      send(frames::udp_frame(n, frames::rtps_message(a.prefix, subs)));
    end

    // Last DATA of length 0 with a body of exactly 20 octets, then too short
    o = frames::default_data();
    o.data_flag = 1'b0;
    o.length_zero = 1'b1;
    subs = s.data_sub(wb, 1);
    frames::put_octets(subs, frames::sub_data(o, 32'h0, wa, 64'd2, empty));
    send(s.message(a, subs));
    bytes = frames::sub_data(o, 32'h0, wa, 64'd3, empty);
    subs = s.data_sub(wa, 1);
    frames::put_octets(subs, bytes[0:19]);
    send(s.message(a, subs));

    // Every reason on its own: SPDP refresh, built-in, static, unknown, no permit
    send(s.spdp(a));
    send(s.one(a, EID_SEDP_SUB));
    send(s.one(a, ws));
    send(s.one(x, wa));
    send(s.one_from(a, wa, a.ip, 16'd9999));
    send(s.one(a, stimulus::writer(24'h0A_0099)));
    subs = frames::sub_data_frag(frames::default_data(), 32'h0, wa, 64'd1, s.small_payload(3));
    send(s.message(x, subs));
    drain();

    // Malformed IPv4 and UDP
    subs = s.data_sub(wa, 1);
    n = stimulus::net_from(a, a.ip, a.port);
    n.ip_version = 6;
    send(frames::udp_frame(n, frames::rtps_message(a.prefix, subs)));
    n = stimulus::net_from(a, a.ip, a.port);
    n.ihl_override = 4;
    send(frames::udp_frame(n, frames::rtps_message(a.prefix, subs)));
    n = stimulus::net_from(a, a.ip, a.port);
    n.ip_length_delta = -(8 + 20 + subs.size()) - 4;
    send(frames::udp_frame(n, frames::rtps_message(a.prefix, subs)));
    n = stimulus::net_from(a, a.ip, a.port);
    n.udp_length_delta = -(subs.size() + 20) - 2;
    send(frames::udp_frame(n, frames::rtps_message(a.prefix, subs)));
    n = stimulus::net_from(a, a.ip, a.port);
    n.udp_length_delta = 8;
    send(frames::udp_frame(n, frames::rtps_message(a.prefix, subs)));

    // Malformed RTPS
    bytes = frames::rtps_message(a.prefix, subs);
    bytes = bytes[0:13];
    send(frames::udp_frame(stimulus::net_from(a, a.ip, a.port), bytes));
    bytes = frames::rtps_message(a.prefix, subs);
    bytes[4] = 8'h01;
    send(frames::udp_frame(stimulus::net_from(a, a.ip, a.port), bytes));
    subs = s.data_sub(wa, 1);
    frames::put_octets(subs, frames::sub_raw(8'h07, 1'b1, 200, 28));
    send(s.message(a, subs));
    o = frames::default_data();
    o.length_override = 16;
    subs = s.data_sub(wa, 1);
    frames::put_octets(subs, frames::sub_data(o, 32'h0, wa, 64'd2, s.small_payload(4)));
    send(s.message(a, subs));
    o = frames::default_data();
    o.otiq_override = 201;
    subs = frames::sub_data(o, 32'h0, wa, 64'd2, s.small_payload(8));
    send(s.message(a, subs));

    // SEDP whose parameter runs past the submessage
    payload = frames::sedp_payload(stimulus::endpoint(a, stimulus::writer(24'h0A_0777), "Lamp",
                                                      -1, -1, -1), 1'b1);
    payload = payload[0:payload.size() - 5];
    payload.push_back(8'h05);
    payload.push_back(8'h00);
    payload.push_back(8'h40);
    payload.push_back(8'h00);
    send(s.sedp_payload_frame(a, 1'b1, payload, frames::default_data()));

    // SPDP in a plain CDR encapsulation is ignored
    payload = frames::spdp_payload(x.prefix, 1'b0, '{}, 1'b0, 32'd0, 32'd0);
    payload[1] = 8'h00;
    send(s.discovery(x, EID_SPDP_WRITER, payload, frames::default_data()));
    send(s.one(x, EID_SEDP_PUB));

    // Truncated after a whole DATA, and inside a HEARTBEAT
    subs = s.data_sub(wa, 1);
    bytes = s.data_sub(wb, 2);
    frames::put_octets(subs, bytes);
    n = stimulus::net_from(a, a.ip, a.port);
    n.cut = bytes.size();
    send(frames::udp_frame(n, frames::rtps_message(a.prefix, subs)));
    subs = s.data_sub(wb, 1);
    frames::put_octets(subs, frames::sub_heartbeat(1'b1, wa, 3));
    n.cut = 20;
    send(frames::udp_frame(n, frames::rtps_message(a.prefix, subs)));

    // An SEDP announcement cut in its sequence number, after the writer ID
    // and before the payload, is ignored, so its writer never meets the
    // reader announced later
    e = stimulus::endpoint(a, wc, "Cut", -1, -1, -1);
    payload = frames::sedp_payload(e, a.little);
    bytes = s.sedp(a, e, 1'b1);
    send(bytes[0:bytes.size() - payload.size() - 5]);
    state_final(1'b0, REASON_FRAME);
    announce(b, stimulus::endpoint(b, stimulus::reader(24'h0B_0888), "Cut", -1, -1, -1), 1'b0);
    settle();
    send(s.one(a, wc));
    state_final(1'b0, REASON_NO_PERMIT);

    // A partial tkeep before the last beat, and a ragged last one
    subs = s.data_sub(wa, 1);
    frames::put_octets(subs, s.data_sub(wa, 2));
    bytes = s.message(a, subs);
    send_bad_keep(bytes, 3, 8'h0F);
    send_bad_keep(bytes, (bytes.size() - 1) / 8, 8'h05);
    send_bad_keep(bytes, 9, 8'hFE);

    // A malformed frame with a bad tkeep as well counts once in counter 10,
    // with the keep ahead of the overrunning submessage or behind it
    read_some('{CNT_MALFORMED});
    malformed_start = seen_counter[CNT_MALFORMED];
    subs = frames::sub_data_short(1'b1, wa, 64'd1);
    frames::put_octets(subs, frames::sub_raw(8'h07, 1'b1, 200, 28));
    bytes = s.message(a, subs);
    send_bad_keep(bytes, 3, 8'h0F);
    state_final(1'b0, REASON_FRAME);
    send_bad_keep(bytes, (bytes.size() - 1) / 8, 8'h05);
    state_final(1'b0, REASON_FRAME);
    read_some('{CNT_MALFORMED});
    check_count("malformed with a bad tkeep", CNT_MALFORMED, malformed_start, 2);

    // Fragments, trailer octets, and a configuration frame from another host
    subs = s.data_sub(wa, 1);
    n = stimulus::net_from(a, a.ip, a.port);
    n.more_fragments = 1'b1;
    send(frames::udp_frame(n, frames::rtps_message(a.prefix, subs)));
    n.more_fragments = 1'b0;
    n.fragment_offset = 185;
    send(frames::udp_frame(n, frames::rtps_message(a.prefix, subs)));
    n = stimulus::net_from(a, a.ip, a.port);
    n.trailer = 13;
    send(frames::udp_frame(n, frames::rtps_message(a.prefix, subs)));
    send(stimulus::config_frame_from(a.ip, stimulus::read_commands(0, 2)));
    drain();
    parse_fragments(a, wa, wb);
    gap_percent = 0;
    verdict_ready_percent = 100;
  endtask

  // Each class of UDP fragment, with its final record and counters stated
  // here as well as by the model. wa has a permit and wb has none.
  task automatic parse_fragments(part_t a, logic [31:0] wa, logic [31:0] wb);
    part_t fresh;
    net_t n;
    octets_t subs;
    octets_t payload;
    octets_t datagram;
    octets_t bytes;
    octets_t text;
    logic [31:0] start[COUNTERS];
    int counted[$];
    int split;

    counted = '{CNT_REASON_BASE + REASON_NOT_DDS, CNT_FRAME_PASS, CNT_MALFORMED, CNT_TRUNCATED,
                CNT_FRAGMENT, CNT_PART_LEARNED, CNT_CONFIG_REFUSED};
    read_some(counted);
    start = seen_counter;
    for (int i = 0; i < 40; i++) begin
      text.push_back(8'h41 + 8'(i % 26));
    end

    // First fragments of RTPS datagrams: a permitted DATA, and an SPDP of
    // a new participant. The UDP length covers the whole datagram.
    n = stimulus::net_from(a, a.ip, a.port);
    n.more_fragments = 1'b1;
    n.udp_length_delta = 1_200;
    send(frames::udp_frame(n, frames::rtps_message(a.prefix, s.data_sub(wa, 1))));
    state_bare(1'b0, REASON_FRAME);
    fresh = s.make_part(1, 23);
    payload = frames::spdp_payload(fresh.prefix, 1'b1,
                                   '{stimulus::locator(32'd1, fresh.ip, fresh.port)}, 1'b1, 32'd100,
                                   32'd0);
    subs = frames::sub_data(frames::default_data(), EID_SPDP_READER, EID_SPDP_WRITER, 64'd1,
                            payload);
    n = frames::default_net(fresh.ip, 16'd7410, 32'hEFFF_0001, 16'd7400);
    n.more_fragments = 1'b1;
    send(frames::udp_frame(n, frames::rtps_message(fresh.prefix, subs)));
    state_bare(1'b0, REASON_FRAME);

    // First fragments of 11 and 12 octets of IPv4 payload
    n = stimulus::net_from(a, a.ip, a.port);
    n.more_fragments = 1'b1;
    n.udp_length_delta = 400;
    send(frames::ip_frame(n, frames::udp_datagram(n, '{8'h52, 8'h54, 8'h50})));
    state_bare(1'b0, REASON_FRAME);
    send(frames::ip_frame(n, frames::udp_datagram(n, text[0:3])));
    state_bare(1'b1, REASON_NOT_DDS);

    // First fragment of a configuration frame from the host
    n = frames::default_net(HOST_IPV4, 16'd50_000, 32'h0A63_00FE, CONFIG_UDP_PORT);
    n.more_fragments = 1'b1;
    send(frames::udp_frame(n, stimulus::read_commands(0, 2)));
    state_bare(1'b0, REASON_FRAME);

    // Offset 1, over the start of an RTPS message
    n = stimulus::net_from(a, a.ip, a.port);
    n.more_fragments = 1'b1;
    n.fragment_offset = 1;
    send(frames::ip_frame(n, frames::rtps_message(a.prefix, s.data_sub(wa, 2))));
    state_bare(1'b0, REASON_FRAME);

    // Not DDS: a first fragment, and later fragments at offsets 2 and 185,
    // the last one shaped like a UDP datagram of a DATA without a permit
    n = stimulus::net_from(a, a.ip, a.port);
    n.more_fragments = 1'b1;
    n.udp_length_delta = 600;
    send(frames::udp_frame(n, text));
    state_bare(1'b1, REASON_NOT_DDS);
    n.udp_length_delta = 0;
    n.fragment_offset = 2;
    send(frames::ip_frame(n, text));
    state_bare(1'b1, REASON_NOT_DDS);
    n.more_fragments = 1'b0;
    n.fragment_offset = 185;
    send(frames::ip_frame(n, frames::udp_datagram(n, frames::rtps_message(a.prefix,
                                                                          s.data_sub(wb, 3)))));
    state_bare(1'b1, REASON_NOT_DDS);

    // An RTPS datagram in two fragments, the later one holding the whole
    // DATA of the writer without a permit
    subs = s.data_sub(wa, 4);
    split = 8 * ((28 + subs.size()) / 8);
    frames::put_octets(subs, s.data_sub(wb, 5));
    n = stimulus::net_from(a, a.ip, a.port);
    datagram = frames::udp_datagram(n, frames::rtps_message(a.prefix, subs));
    n.more_fragments = 1'b1;
    send(frames::ip_frame(n, datagram[0:split - 1]));
    state_bare(1'b0, REASON_FRAME);
    n.more_fragments = 1'b0;
    n.fragment_offset = split / 8;
    send(frames::ip_frame(n, datagram[split:datagram.size() - 1]));
    state_bare(1'b1, REASON_NOT_DDS);

    // Truncation, the IPv4 header and tkeep decide ahead of the fragment rule
    n = stimulus::net_from(a, a.ip, a.port);
    n.more_fragments = 1'b1;
    n.cut = 20;
    send(frames::udp_frame(n, frames::rtps_message(a.prefix, s.data_sub(wa, 6))));
    state_bare(1'b0, REASON_FRAME);
    n.cut = 0;
    n.more_fragments = 1'b0;
    n.fragment_offset = 3;
    n.ihl_override = 4;
    send(frames::ip_frame(n, text));
    state_bare(1'b0, REASON_FRAME);
    n = stimulus::net_from(a, a.ip, a.port);
    n.more_fragments = 1'b1;
    n.udp_length_delta = 600;
    bytes = frames::udp_frame(n, text);
    send_bad_keep(bytes, (bytes.size() - 1) / 8, 8'h05);
    state_bare(1'b0, REASON_FRAME);

    read_some(counted);
    check_count("fragments passed", CNT_REASON_BASE + REASON_NOT_DDS, start[CNT_REASON_BASE], 5);
    check_count("fragments passed", CNT_FRAME_PASS, start[CNT_FRAME_PASS], 5);
    check_count("fragments malformed", CNT_MALFORMED, start[CNT_MALFORMED], 2);
    check_count("fragments truncated", CNT_TRUNCATED, start[CNT_TRUNCATED], 1);
    check_count("fragments dropped", CNT_FRAGMENT, start[CNT_FRAGMENT], 6);
    check_count("fragments learned", CNT_PART_LEARNED, start[CNT_PART_LEARNED], 0);
    check_count("fragments refused", CNT_CONFIG_REFUSED, start[CNT_CONFIG_REFUSED], 0);

    // The SPDP in the first fragment taught nothing
    send(s.one(fresh, EID_SEDP_PUB));
    state_final(1'b0, REASON_UNKNOWN);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // burst: 40 announcements at line rate, ingress ready throughout
  // ---------------------------------------------------------------------------

  task automatic test_burst();
    part_t a;
    part_t b;
    logic [31:0] writers[$];
    logic [7:0] pidx;
    bit used[PERMIT_SETS];
    logic [31:0] eid;
    int accepted;
    int earlier;

    a = s.make_part(1, 30);
    b = s.make_part(2, 31);
    learn('{a, b});
    announce(b, stimulus::endpoint(b, stimulus::reader(24'h0B_1000), "Burst", -1, -1, -1), 1'b0);
    settle();

    // Writers in sets of their own, readers on topics nobody offers
    pidx = m.find_participant(a.prefix);
    foreach (used[i]) begin
      used[i] = 1'b0;
    end
    while (writers.size() < 20) begin
      eid = stimulus::writer({8'h1A, s.rng.next()[15:0]});
      if (!used[permit_set(pidx, eid)]) begin
        used[permit_set(pidx, eid)] = 1'b1;
        writers.push_back(eid);
      end
    end
    earlier = m.sedp_accepted_total;
    tolerant_mode = 1'b1;
    ready_watch = 1'b1;
    ready_dropped = 1'b0;
    for (int i = 0; i < 20; i++) begin
      announce(a, stimulus::endpoint(a, writers[i], "Burst", -1, -1, -1), 1'b1);
      announce(a, stimulus::endpoint(a, stimulus::reader(24'h1B_0000 + 24'(i)),
                                     $sformatf("Alone%0d", i), -1, -1, -1), 1'b0);
    end
    wait_sent();
    ready_watch = 1'b0;
    tolerant_mode = 1'b0;
    drain();
    idle(SETTLE_CYCLES);
    settle();
    if (ready_dropped) begin
      fail("s_axis_ingress_tready fell during the discovery burst");
    end
    accepted = m.sedp_accepted_total - earlier;
    $display("burst: %0d announcements accepted, %0d refused", accepted, m.refused_total);
    if (m.refused_total < 1 || accepted < SAFE_QUEUE_DEPTH) begin
      fail($sformatf("burst: %0d accepted and %0d refused of 40", accepted, m.refused_total));
    end
    for (int i = 0; i < 20; i += 5) begin
      send(s.user(a, writers[i:i + 4]));
    end
    drain();

    // Announcements after the burst, one writer right behind three readers
    // of another participant
    eid = stimulus::writer(24'h1C_0001);
    connect(a, eid, b, stimulus::reader(24'h1D_0001), "AfterBurst");
    for (int i = 0; i < 3; i++) begin
      announce(a, stimulus::endpoint(a, stimulus::reader(24'h1C_0002 + 24'(i)), "AfterBurst2",
                                     -1, -1, -1), 1'b0);
    end
    announce(b, stimulus::endpoint(b, stimulus::writer(24'h1D_0002), "AfterBurst2", -1, -1, -1),
             1'b1);
    settle();
    send(s.one(a, eid));
    send(s.one(b, stimulus::writer(24'h1D_0002)));
    drain();
    burst_close(a, b);
    burst_full(a, b);
  endtask

  // An SEDP DATA without a serialized payload completes before its own
  // check result, so the extractor holds it waiting. It names the other
  // participant, whose check fails on the sender's address. A valid
  // announcement of the sender follows as close as the format allows, and
  // its endpoint must carry its own check result.
  task automatic burst_close(part_t a, part_t b);
    part_t sender;
    part_t other;
    octets_t subs;
    octets_t empty;
    data_opts_t o;
    endpoint_desc_t e;
    logic [31:0] writers[2];

    writers[0] = stimulus::writer(24'h1E_0001);
    writers[1] = stimulus::writer(24'h1E_0002);
    announce(b, stimulus::endpoint(b, stimulus::reader(24'h1E_0101), "Close0", -1, -1, -1), 1'b0);
    announce(a, stimulus::endpoint(a, stimulus::reader(24'h1E_0102), "Close1", -1, -1, -1), 1'b0);
    settle();
    o = frames::default_data();
    for (int k = 0; k < 2; k++) begin
      sender = (k == 0) ? a : b;
      other = (k == 0) ? b : a;
      e = stimulus::endpoint(sender, writers[k], $sformatf("Close%0d", k), -1, -1, -1);
      subs = frames::sub_info_src(other.prefix, 1'b1);
      frames::put_octets(subs, frames::sub_data(o, EID_PUB_READER, EID_SEDP_PUB, 64'd7, empty));
      frames::put_octets(subs, frames::sub_info_src(sender.prefix, 1'b1));
      frames::put_octets(subs, frames::sub_data(o, EID_PUB_READER, EID_SEDP_PUB, 64'd8,
                                                frames::sedp_payload(e, sender.little)));
      send(s.message(sender, subs));
    end
    settle();
    send(s.one(a, writers[0]));
    state_final(1'b1, REASON_PERMIT);
    send(s.one(b, writers[1]));
    state_final(1'b1, REASON_PERMIT);
    drain();
  endtask

  // The endpoint table filled to its 512 entries with readers that match
  // nothing, then refusals and an update in place
  task automatic burst_full(part_t a, part_t b);
    int index;
    int stored[$];
    int counted[$];
    logic [31:0] start[COUNTERS];
    logic [31:0] kept_writer;
    logic [31:0] late_writer;
    endpoint_desc_t kept_reader;

    kept_writer = stimulus::writer(24'h1F_0001);
    late_writer = stimulus::writer(24'h1F_0002);
    kept_reader = stimulus::endpoint(b, stimulus::reader(24'h1F_0101), "Full", -1, -1, -1);
    announce(b, kept_reader, 1'b0);
    settle();

    // A refused one is made up by another. The tick stays away, because a
    // scrub pass slows the scan.
    tick_origin = NO_TICKS;
    tolerant_mode = 1'b1;
    index = 0;
    while (m.endpoints.size() < EP_ENTRIES) begin
      for (int k = 0; k < 4 && m.endpoints.size() + k < EP_ENTRIES; k++) begin
        announce((index % 2 == 0) ? a : b,
                 stimulus::endpoint((index % 2 == 0) ? a : b,
                                    stimulus::reader(24'h2F_0000 + 24'(index)),
                                    $sformatf("F%0d", index), -1, -1, -1), 1'b0);
        index++;
        wait_sent();
        idle(FILL_SPACING - 24);
      end
      drain();
      send_marker();
      wait_sent();
    end
    tolerant_mode = 1'b0;
    idle(SETTLE_CYCLES);
    $display("burst: %0d readers announced to fill the endpoint table", index);
    counted = '{CNT_EP_STORED, CNT_EP_UPDATED, CNT_EP_TABLE_FULL, CNT_PERMIT_INSTALL, CNT_PARITY,
                CNT_SCRUB_CLEARED};
    read_some(counted);
    start = seen_counter;

    // Readers announced again while a scrub pass reads the full table, so
    // that write-backs meet the scrub's requests on the endpoint port. Every
    // entry is current and survives the pass.
    for (int i = 0; i < m.endpoints.size() && stored.size() < WRITEBACK_ROUNDS; i++) begin
      if (m.endpoints[i].eid[31:8] >= 24'h2F_0000) begin
        stored.push_back(int'(m.endpoints[i].eid[31:8] - 24'h2F_0000));
      end
    end
    run_ticks(1, FAST_TICK_CYCLES);
    for (int i = 0; i < WRITEBACK_ROUNDS; i++) begin
      if (i % SAFE_QUEUE_DEPTH == 0) begin
        send_marker();
      end
      index = stored[i];
      announce((index % 2 == 0) ? a : b,
               stimulus::endpoint((index % 2 == 0) ? a : b,
                                  stimulus::reader(24'h2F_0000 + 24'(index)),
                                  $sformatf("F%0d", index), -1, -1, -1), 1'b0);
      wait_sent();
      idle(WRITEBACK_SPACING - 24 + 7 * (i % 5));
    end
    settle();
    idle(SCRUB_PASS);
    read_some(counted);
    check_count("write-backs in a scrub pass", CNT_EP_UPDATED, start[CNT_EP_UPDATED],
                WRITEBACK_ROUNDS);
    check_count("write-backs in a scrub pass", CNT_PARITY, start[CNT_PARITY], 0);
    check_count("write-backs in a scrub pass", CNT_SCRUB_CLEARED, start[CNT_SCRUB_CLEARED], 0);
    start = seen_counter;

    // A writer refused for want of an entry still installs its permit with a
    // stored reader, and its SEDP frame passes
    announce(a, stimulus::endpoint(a, kept_writer, "Full", -1, -1, -1), 1'b1);
    state_final(1'b1, REASON_BUILTIN);
    settle();
    send(s.one(a, kept_writer));
    state_final(1'b1, REASON_PERMIT);

    // Two refused endpoints never meet, so the writer has no permit
    announce(b, stimulus::endpoint(b, stimulus::reader(24'h1F_0102), "Late", -1, -1, -1), 1'b0);
    settle();
    announce(a, stimulus::endpoint(a, late_writer, "Late", -1, -1, -1), 1'b1);
    settle();
    send(s.one(a, late_writer));
    state_final(1'b0, REASON_NO_PERMIT);

    // A stored endpoint announced again is updated in place
    kept_reader.durability = 1;
    announce(b, kept_reader, 1'b0);
    settle();
    read_some(counted);
    check_count("full table", CNT_EP_STORED, start[CNT_EP_STORED], 0);
    check_count("full table", CNT_EP_UPDATED, start[CNT_EP_UPDATED], 1);
    check_count("full table", CNT_EP_TABLE_FULL, start[CNT_EP_TABLE_FULL], 3);
    check_count("full table", CNT_PERMIT_INSTALL, start[CNT_PERMIT_INSTALL], 1);
  endtask

  // ---------------------------------------------------------------------------
  // collide: prefixes sharing one, two and three candidate slots
  // ---------------------------------------------------------------------------

  // A prefix whose first k candidate slots are taken and the rest free, or
  // all three taken for k = 3
  function automatic logic [95:0] colliding_prefix(int k);
    logic [95:0] prefix;
    logic [23:0] slots;
    bit ok;
    for (int tries = 0; tries < 4_000_000; tries++) begin
      prefix = {8'h01, 8'h0F, s.rng.next()[15:0], s.rng.next(), s.rng.next()};
      slots = participant_slots(prefix);
      ok = 1'b1;
      for (int j = 0; j < 3; j++) begin
        ok &= (m.part_valid[slots[8*j +: 8]] == (j < k));
      end
      if (ok) begin
        return prefix;
      end
    end
    fail($sformatf("bench: no prefix colliding on %0d slots", k));
    return prefix;
  endfunction

  // DATA as the first submessage, so the writer beat is the earliest one
  function automatic octets_t earliest(part_t p, logic [31:0] writer);
    return s.message(p, frames::sub_data_short(1'b1, writer, 64'd1));
  endfunction

  task automatic test_collide();
    part_t parts[$];
    part_t p;
    part_t crowd[4];
    logic [31:0] w[4];
    logic [31:0] sedp_writers[$];

    for (int i = 0; i < 14; i++) begin
      parts.push_back(s.make_part(1, 40 + i));
    end
    learn(parts);

    // One, two and three candidate slots taken
    for (int k = 1; k <= 3; k++) begin
      crowd[k] = s.make_part(2, 60 + k);
      crowd[k].prefix = colliding_prefix(k);
      send(s.spdp(crowd[k]));
      drain();
      idle(50);
    end
    crowd[0] = parts[0];
    for (int k = 0; k < 4; k++) begin
      w[k] = stimulus::writer(24'hC0_0000 + 24'(k));
    end

    // Checks at the earliest writer beat
    for (int k = 0; k < 4; k++) begin
      send(earliest(crowd[k], EID_SEDP_PUB));
      send(earliest(crowd[k], w[k]));
      send(earliest(crowd[k], EID_SPDP_WRITER));
    end
    drain();

    // Permits for the crowded participants
    announce(crowd[0], stimulus::endpoint(crowd[0], stimulus::reader(24'hC1_0000), "Crowd",
                                          -1, -1, -1), 1'b0);
    announce(crowd[1], stimulus::endpoint(crowd[1], w[1], "Crowd", -1, -1, -1), 1'b1);
    announce(crowd[2], stimulus::endpoint(crowd[2], w[2], "Crowd", -1, -1, -1), 1'b1);
    settle();
    for (int k = 0; k < 4; k++) begin
      send(earliest(crowd[k], w[k]));
    end
    drain();

    // Static permits admit the refused participant, built-in writers too
    p = crowd[3];
    write_static(1, 1'b1, p.prefix, w[3], p.ip, p.port);
    write_static(2, 1'b1, p.prefix, EID_SEDP_PUB, p.ip, 16'd7410);
    write_static(3, 1'b1, p.prefix, EID_MESSAGE_W, p.ip, p.port + 16'd1);
    write_static(5, 1'b1, p.prefix, EID_SEDP_SUB, p.ip, p.port);
    send(earliest(p, w[3]));
    send(earliest(p, EID_MESSAGE_W));
    send(earliest(p, EID_SEDP_SUB));
    send(s.one_from(p, w[3], p.ip, p.port + 16'd2));
    announce(p, stimulus::endpoint(p, w[3], "Crowd", -1, -1, -1), 1'b1);
    settle();
    send(earliest(p, w[3]));
    send(earliest(p, EID_SEDP_PUB));
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // warm: core resets during traffic keep the tables
  // ---------------------------------------------------------------------------

  task automatic warm_traffic(part_t a, part_t b, logic [31:0] wa, logic [31:0] wb,
                              logic [31:0] ws, int frames_count);
    logic [31:0] writers[$];
    for (int i = 0; i < frames_count; i++) begin
      case (s.rng.below(6))
        0: writers = '{wa, EID_SEDP_PUB, wa};
        1: writers = '{ws, wa};
        2: writers = '{wa, stimulus::writer(24'h0A_0999)};
        default: writers = '{wa, wa, wa, wa, wa, wa};
      endcase
      send(s.user(a, writers));
      if (i % 4 == 2) begin
        send(s.one(b, wb));
      end
      if (i == frames_count / 2) begin
        send(s.spdp(a));
      end
    end
  endtask

  task automatic test_warm();
    part_t a;
    part_t b;
    logic [31:0] wa;
    logic [31:0] wb;
    logic [31:0] ws;
    part_t fresh;
    data_opts_t o;

    a = s.make_part(1, 70);
    b = s.make_part(2, 71);
    wa = stimulus::writer(24'h0A_7001);
    wb = stimulus::writer(24'h0B_7001);
    ws = stimulus::writer(24'h0A_7005);

    // A power-up start holds nothing
    send(s.one(a, wa));
    drain();
    learn('{a, b});
    connect(a, wa, b, stimulus::reader(24'h0B_7002), "Warm");
    connect(b, wb, a, stimulus::reader(24'h0A_7002), "Warm2");
    write_static(4, 1'b1, a.prefix, ws, a.ip, a.port);
    gap_percent = 10;

    // Resets at random points of the traffic
    for (int round = 0; round < 3; round++) begin
      warm_traffic(a, b, wa, wb, ws, 24);
      if (round == 1) begin
        announce(a, stimulus::endpoint(a, wa, "Warm", -1, -1, -1), 1'b1);
      end
      idle(20 + s.rng.below(600));
      core_reset_pulse(2 + s.rng.below(20));
      if (round == 2) begin
        idle(3);
        core_reset_pulse(4);
      end
      wait_startup();
      drain();

      // Discovery straight after the reset
      fresh = s.make_part(1, 72 + round);
      o = frames::default_data();
      o.inline_qos = 1'b1;
      o.inline_gap = round;
      send(s.spdp_full(fresh, '{stimulus::locator(32'd1, fresh.ip, fresh.port)}, 1'b1, 32'd50,
                       32'd0, o));
      drain();
      idle(50);
      send(s.sedp_opts(fresh, stimulus::endpoint(fresh, wa, "Warm", -1, -1, -1), 1'b1, o));
      settle();
      send(s.one(fresh, wa));
      drain();
    end

    warm_installs(a, b, wa);

    // Permitted DATA still passes, and a repeat is an update
    warm_traffic(a, b, wa, wb, ws, 12);
    announce(a, stimulus::endpoint(a, wa, "Warm", -1, -1, -1), 1'b1);
    settle();
    send(s.one(a, wa));
    send(s.one(b, wb));
    drain();
    gap_percent = 0;
  endtask

  // A writer and its reader queued together install the writer's permit
  // when the first of them is written back, one wrap of the scan after it
  // was queued. A core reset lands on that install at a different point in
  // each round. The permit is then whole or absent, and its set's other
  // permit is intact.
  task automatic warm_installs(part_t a, part_t b, logic [31:0] wa);
    logic [7:0] pidx;
    logic [31:0] near[INSTALL_ROUNDS];
    logic [31:0] far[INSTALL_ROUNDS];
    logic [31:0] avoid[$];
    tx_item checked;
    int taken;
    int saved_gap;

    tick_origin = NO_TICKS;
    saved_gap = gap_percent;
    gap_percent = 0;
    pidx = m.find_participant(a.prefix);
    for (int k = 0; k < INSTALL_ROUNDS; k++) begin
      near[k] = stimulus::writer(24'h0A_7100 + 24'(k));
      avoid.push_back(near[k]);
    end
    avoid.push_back(wa);
    for (int k = 0; k < INSTALL_ROUNDS; k++) begin
      far[k] = writer_in_set(pidx, permit_set(pidx, near[k]), avoid);
      avoid.push_back(far[k]);
    end
    for (int k = 0; k < INSTALL_ROUNDS; k += 2) begin
      connect(a, near[k], b, stimulus::reader(24'h0B_7100 + 24'(k)), $sformatf("Near%0d", k));
      connect(a, near[k + 1], b, stimulus::reader(24'h0B_7100 + 24'(k + 1)),
              $sformatf("Near%0d", k + 1));
    end

    taken = 0;
    for (int k = 0; k < INSTALL_ROUNDS; k++) begin
      announce(a, stimulus::endpoint(a, far[k], $sformatf("Far%0d", k), -1, -1, -1), 1'b1);
      announce(b, stimulus::endpoint(b, stimulus::reader(24'h0B_7200 + 24'(k)),
                                     $sformatf("Far%0d", k), -1, -1, -1), 1'b0);
      wait_sent();
      idle(INSTALL_DELAY + k);
      core_reset_pulse(2);
      wait_startup();
      send(frames::raw_frame(16'h0806, 60));
      send(s.one(a, far[k]));
      tx_queue[tx_queue.size() - 1].permit_either = 1'b1;
      checked = tx_queue[tx_queue.size() - 1];
      send(s.one(a, near[k]));
      state_final(1'b1, REASON_PERMIT);
      send(s.one(a, wa));
      state_final(1'b1, REASON_PERMIT);
      drain();
      if (checked.permit_taken) begin
        m.install(pidx, m.part_gen[pidx], far[k]);
        m.cnt[CNT_PERMIT_INSTALL] = m.cnt[CNT_PERMIT_INSTALL] - 32'd1;
        taken++;
      end
    end
    $display("warm: %0d of %0d permits written before the reset", taken, INSTALL_ROUNDS);
    gap_percent = saved_gap;
  endtask

  // ---------------------------------------------------------------------------
  // cut: each reset alone in mid-traffic, first-cycle access after it
  // ---------------------------------------------------------------------------

  task automatic test_cut();
    part_t a;
    part_t b;
    logic [31:0] wa;
    logic [31:0] writers[$];
    octets_t long_frame;

    a = s.make_part(1, 80);
    b = s.make_part(2, 81);
    wa = stimulus::writer(24'h0A_8001);
    learn('{a, b});
    connect(a, wa, b, stimulus::reader(24'h0B_8002), "Cut");

    // Core reset at beat 60 of a 125-beat frame without a permit
    for (int i = 0; i < 40; i++) begin
      writers.push_back((i % 3 == 0) ? stimulus::writer(24'h0A_8099) : wa);
    end
    long_frame = s.user(a, writers);
    send(long_frame);
    send(s.one(a, wa));
    while (!(current_tx != null && current_tx.beat_cycle.size() >= 60)) begin
      @(negedge clk_core);
    end
    core_reset_pulse(8);
    wait_startup();
    drain();

    // Reset between frames; a frame waits at the ingress from the first cycle
    idle(10);
    fork
      core_reset_pulse(5);
    join_none
    idle(3);
    send(s.one(a, wa));
    send(s.one(a, wa));
    idle(5);
    wait_startup();
    drain();

    // Reset with records and replies held back
    verdict_ready_percent = 0;
    reply_ready_percent = 0;
    for (int i = 0; i < 6; i++) begin
      send(s.user(a, writers[0:7]));
    end
    send(stimulus::config_frame(stimulus::read_commands(0, 4)));
    idle(600);
    core_reset_pulse(6);
    verdict_ready_percent = 100;
    reply_ready_percent = 100;
    wait_startup();
    send(s.one(a, wa));
    drain();

    // Pass-through reset alone while frames flow
    gap_percent = 20;
    for (int i = 0; i < 30; i++) begin
      send(s.user(a, writers[i:i + 3]));
    end
    idle(40);
    pt_reset_pulse(6);
    idle(30);
    pt_reset_pulse(1);
    drain();

    // Core reset alone while the pass-through runs
    for (int i = 0; i < 10; i++) begin
      send(s.user(a, writers[i:i + 5]));
    end
    idle(25);
    core_reset_pulse(3);
    wait_startup();
    drain();
    gap_percent = 0;

    // Core reset while tick_1ms is high. The level is not a tick, so the
    // first real tick after start-up must find no scrub pass running.
    tick_origin = cycle + 50 - tick_period;
    idle(100);
    if (tick_1ms !== 1'b1) begin
      fail("bench: tick_1ms is not high ahead of the reset");
    end
    core_reset_pulse(4);
    wait_startup();
    send(s.one(a, wa));
    drain();
    tick_origin = cycle + 2_000 - tick_period;
    send(s.one(a, wa));
    drain();
    idle(3_000);
    send(s.one(a, wa));
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: verdict tready low during back-to-back checks
  // ---------------------------------------------------------------------------

  task automatic test_backpressure();
    part_t a;
    part_t b;
    logic [31:0] wa;
    logic [31:0] writers[$];
    longint earlier;

    a = s.make_part(1, 90);
    b = s.make_part(2, 91);
    wa = stimulus::writer(24'h0A_9001);
    learn('{a, b});
    connect(a, wa, b, stimulus::reader(24'h0B_9002), "Press");
    writers = '{wa, wa, stimulus::writer(24'h0A_9099), EID_SEDP_PUB, wa};

    // Held low: the ingress must stop within the window
    verdict_ready_percent = 0;
    for (int i = 0; i < 8; i++) begin
      send(s.dense(a, writers, 60));
    end
    idle(50);
    earlier = accepted_beats;
    idle(400);
    if (accepted_beats - earlier >= 400) begin
      fail("ingress kept accepting while m_axis_verdict_tready was held low");
    end
    verdict_ready_percent = 100;
    drain();

    // Random ready, and bursts of held-low
    verdict_ready_percent = 30;
    for (int i = 0; i < 8; i++) begin
      send(s.dense(a, writers, 60));
    end
    for (int i = 0; i < 6; i++) begin
      idle(150);
      verdict_ready_percent = (i % 2 == 0) ? 0 : 60;
    end
    verdict_ready_percent = 100;
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // config: static permits, counters, bad commands, reply back-pressure
  // ---------------------------------------------------------------------------

  task automatic test_config();
    part_t a;
    logic [31:0] ws[8];
    int cut_lengths[6] = '{2, 3, 2, 9, 16, 27};
    octets_t full;
    octets_t empty_commands;
    octets_t commands;
    octets_t frame;
    net_t n;

    a = s.make_part(1, 100);
    learn('{a});
    for (int i = 0; i < 8; i++) begin
      ws[i] = stimulus::writer(24'h0C_0000 + 24'(i));
    end

    // Eight static permits in one frame, one of them with the wrong port
    commands.delete();
    for (int i = 0; i < 8; i++) begin
      frames::put_write_permit(commands, 8'(i), 1'b1, a.prefix, ws[i], a.ip,
                               (i == 5) ? a.port + 16'd1 : a.port);
    end
    frames::put_read_counter(commands, 8'(CNT_PART_LEARNED));
    send(stimulus::config_frame(commands));
    drain();
    send(s.user(a, '{ws[0], ws[1], ws[2], ws[3]}));
    send(s.user(a, '{ws[4], ws[5], ws[6], ws[7]}));
    write_static(0, 1'b0, a.prefix, ws[0], a.ip, a.port);
    send(s.one(a, ws[0]));
    send(s.one(a, ws[1]));
    drain();
    read_counters();

    // Bad commands end the list
    commands = stimulus::read_commands(3, 1);
    commands.push_back(8'h07);
    commands.push_back(8'h02);
    commands.push_back(8'h00);
    commands.push_back(8'h00);
    frames::put_read_counter(commands, 8'd4);
    send(stimulus::config_frame(commands));
    drain();
    commands.delete();
    frames::put_write_permit(commands, 8'd8, 1'b1, a.prefix, ws[0], a.ip, a.port);
    send(stimulus::config_frame(commands));
    drain();
    send(stimulus::config_frame(stimulus::read_commands(30, 3)));
    drain();
    send(stimulus::config_frame(stimulus::read_commands(0, 17)));
    drain();
    commands = stimulus::read_commands(12, 1);
    frames::put_write_permit(commands, 8'd6, 1'b1, a.prefix, ws[6], a.ip, a.port);
    commands = commands[0:13];
    send(stimulus::config_frame(commands));
    drain();
    foreach (cut_lengths[i]) begin
      commands = (i % 2 == 0) ? stimulus::read_commands(14, 1) : empty_commands;
      full.delete();
      if (i < 2) begin
        frames::put_read_counter(full, 8'd15);
      end else begin
        frames::put_write_permit(full, 8'd2, 1'b1, a.prefix, ws[2], a.ip, a.port);
      end
      for (int k = 0; k < cut_lengths[i]; k++) begin
        commands.push_back(full[k]);
      end
      send(stimulus::config_frame(commands));
      drain();
    end
    commands.delete();
    send(stimulus::config_frame(commands));
    send(stimulus::config_frame_from(32'h0AFF_0002, stimulus::read_commands(0, 1)));
    drain();
    n = frames::default_net(HOST_IPV4, 16'd50_001, 32'h0A63_00FE, CONFIG_UDP_PORT);
    n.vlans = 2;
    n.ip_option_words = 2;
    send(frames::udp_frame(n, stimulus::read_commands(29, 3)));
    drain();
    n.vlans = 1;
    n.ip_option_words = 0;
    send(frames::udp_frame(n, stimulus::read_commands(13, 5)));
    drain();
    n.vlans = 0;
    n.ip_option_words = 3;
    commands = stimulus::read_commands(20, 2);
    frames::put_write_permit(commands, 8'd6, 1'b1, a.prefix, ws[6], a.ip, a.port + 16'd3);
    frames::put_read_counter(commands, 8'd9);
    send(frames::udp_frame(n, commands));
    drain();
    send(s.one(a, ws[6]));
    send(s.one_from(a, ws[6], a.ip, a.port + 16'd3));
    drain();
    read_counters();

    // Replies held: the frames behind the first one are refused
    reply_ready_percent = 0;
    send(stimulus::config_frame(stimulus::read_commands(0, 16)));
    config_mode = CONFIG_REFUSE;
    send(stimulus::config_frame(stimulus::read_commands(16, 16)));
    commands.delete();
    frames::put_write_permit(commands, 8'd0, 1'b1, a.prefix, ws[0], a.ip, a.port);
    send(stimulus::config_frame(commands));
    config_mode = CONFIG_ACCEPT;
    wait_sent();
    idle(200);
    reply_ready_percent = 40;
    drain();
    send(s.one(a, ws[0]));
    drain();

    // Back-to-back frames under random reply ready, each accepted or refused
    config_mode = CONFIG_EITHER;
    reply_ready_percent = 35;
    for (int i = 0; i < 8; i++) begin
      commands.delete();
      for (int k = 0; k <= i; k++) begin
        if (k % 3 == 2) begin
          frames::put_write_permit(commands, 8'd7, 1'b1, a.prefix, ws[7], a.ip, a.port);
        end else begin
          frames::put_read_counter(commands, (k % 2 == 0) ? 8'(CNT_PART_LEARNED) :
                                                            8'(CNT_PERMIT_INSTALL));
        end
      end
      send(stimulus::config_frame(commands));
    end
    config_mode = CONFIG_ACCEPT;
    drain();
    reply_ready_percent = 100;
  endtask

  // ---------------------------------------------------------------------------
  // lease: expiry, retire by generation, scrub of stale entries
  // ---------------------------------------------------------------------------

  // A prefix whose candidate slots are all free, or whose first candidate
  // is the given slot
  function automatic logic [95:0] prefix_for_slot(int slot);
    logic [95:0] prefix;
    logic [23:0] slots;
    for (int tries = 0; tries < 1_000_000; tries++) begin
      prefix = {8'h01, 8'h0F, s.rng.next()[15:0], s.rng.next(), s.rng.next()};
      slots = participant_slots(prefix);
      if ((slot < 0) ? (!m.part_valid[slots[7:0]] && !m.part_valid[slots[15:8]] &&
                        !m.part_valid[slots[23:16]])
                     : (int'(slots[7:0]) == slot)) begin
        return prefix;
      end
    end
    fail("bench: no prefix for a participant slot");
    return prefix;
  endfunction

  task automatic test_lease();
    part_t a;
    part_t l;
    part_t p;
    part_t q;
    part_t u;
    part_t third;
    part_t filler[2];
    part_t gone;
    logic [23:0] slots;
    logic [31:0] wl;
    logic [31:0] wt;
    octets_t flood;
    longint next_tick;

    a = s.make_part(1, 110);
    l = s.make_part(2, 111);
    p = s.make_part(2, 112);
    q = s.make_part(2, 113);
    u = s.make_part(2, 114);
    wl = stimulus::writer(24'h0E_0001);
    wt = stimulus::writer(24'h0E_0011);

    // Leases of 1 ms, clamped and default, learned ahead of the first tick
    send(s.spdp_lease(l, 32'd0, 32'h0060_0000));
    send(s.spdp_lease(p, 32'hFFFF_FFFF, 32'd0));
    send(s.spdp_lease(q, 32'd3_000_000, 32'hFFFF_FFFF));
    send(s.spdp_full(u, '{stimulus::locator(32'd1, u.ip, u.port)}, 1'b0, 32'd0, 32'd0,
                     frames::default_data()));
    learn('{a});

    // A participant in its third candidate slot with a lease of 1 ms
    third = s.make_part(2, 115);
    third.prefix = prefix_for_slot(-1);
    slots = participant_slots(third.prefix);
    for (int k = 0; k < 2; k++) begin
      filler[k] = s.make_part(2, 116 + k);
      filler[k].prefix = prefix_for_slot(int'(slots[8*k +: 8]));
    end
    learn('{filler[0], filler[1]});
    send(s.spdp_lease(third, 32'd0, 32'h0060_0000));
    drain();
    idle(50);
    if (m.find_participant(third.prefix) != int'(slots[23:16])) begin
      fail("bench: the participant is not in its third candidate slot");
    end
    connect(l, wl, a, stimulus::reader(24'h0A_E002), "Lease");
    connect(l, stimulus::writer(24'h0E_0003), a, stimulus::reader(24'h0A_E004), "Lease2");
    connect(a, stimulus::writer(24'h0A_E005), l, stimulus::reader(24'h0E_0006), "Lease3");
    send(s.one(l, wl));
    drain();
    if (tick_count != 0) begin
      fail("bench: the lease setup ran into the first tick");
    end
    tick_origin = cycle + 200 - tick_period;

    // Deadline reached but not passed
    wait_tick(1, 300);
    send(s.one(l, wl));
    drain();

    // Retired on the next tick; the walk has no bound of its own, so the
    // check waits for a whole scrub pass
    wait_tick(2, SCRUB_PASS);
    send(s.one(l, wl));
    send(s.one(p, EID_SEDP_PUB));
    send(s.one(q, EID_SEDP_PUB));
    send(s.one(u, EID_SEDP_PUB));
    send(s.one(a, EID_SEDP_SUB));
    drain();

    // Learned again with a new generation: the old permit is stale
    send(s.spdp(l));
    drain();
    idle(100);
    send(s.one(l, wl));
    send(s.one(l, EID_SEDP_PUB));
    drain();

    // The third slot now holds another generation than the first two
    send(s.spdp(third));
    drain();
    idle(100);
    connect(third, wt, a, stimulus::reader(24'h0A_E008), "Third");
    send(s.one(third, wt));
    drain();

    // One full pass after the next tick clears the stale words, while
    // lookups and probes compete for the table ports
    wait_tick(3, 0);
    for (int i = 0; i < 30; i++) begin
      send(s.user(a, '{stimulus::writer(24'h0A_E005), EID_SEDP_PUB, stimulus::writer(24'h0A_E005)}));
      send(s.one(l, wl));
    end
    drain();
    idle(SCRUB_PASS);
    read_counters();
    send(s.one(a, stimulus::writer(24'h0A_E005)));
    send(s.one(third, wt));
    connect(l, wl, a, stimulus::reader(24'h0A_E002), "Lease");
    send(s.one(l, wl));
    drain();

    // A participant with a lease of 0 ms in a late slot retires on the next
    // tick, which falls early in a frame of back-to-back INFO_SRC. The walk
    // must reach the slot before the frame ends.
    for (int host = 120; host < 200; host++) begin
      gone = s.make_part(2, host);
      if (m.slot_for(gone.prefix) >= 160) begin
        break;
      end
    end
    send(s.spdp_lease(gone, 32'd0, 32'd0));
    drain();
    idle(50);
    send(s.one(gone, EID_SEDP_PUB));
    drain();
    flood.delete();
    for (int i = 0; i < FLOOD_SOURCES; i++) begin
      frames::put_octets(flood, frames::sub_info_src((i % 2 == 1) ? a.prefix : l.prefix, i[0]));
    end
    frames::put_octets(flood, frames::sub_data_short(1'b1, EID_SEDP_PUB, 64'd1));
    next_tick = tick_origin + longint'(tick_count + 1) * tick_period;
    while (cycle < next_tick - 150) begin
      @(negedge clk_core);
    end
    send(s.message(a, flood));
    send(s.one(gone, EID_SEDP_PUB));
    send(s.one(l, wl));
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // scrub: saturated discovery across two ticks, no overrun
  // ---------------------------------------------------------------------------

  task automatic test_scrub();
    part_t a;
    part_t b;
    part_t gone;
    octets_t storm;
    endpoint_desc_t endpoints[$];
    bit is_writer[$];
    part_t owner[$];
    logic [31:0] writers[$];
    int pick;
    int index;
    int first_tick;

    a = s.make_part(1, 120);
    b = s.make_part(2, 121);
    learn('{a, b});
    for (int i = 0; i < 4; i++) begin
      endpoints.push_back(stimulus::endpoint(a, stimulus::writer(24'h5A_0000 + 24'(i)),
                                             $sformatf("Load%0d", i), -1, -1, -1));
      is_writer.push_back(1'b1);
      owner.push_back(a);
      endpoints.push_back(stimulus::endpoint(b, stimulus::reader(24'h5B_0000 + 24'(i)),
                                             $sformatf("Load%0d", i), -1, -1, -1));
      is_writer.push_back(1'b0);
      owner.push_back(b);
      writers.push_back(endpoints[2 * i].eid);
    end
    for (int i = 0; i < 8; i += 2) begin
      announce(owner[i], endpoints[i], is_writer[i]);
      announce(owner[i + 1], endpoints[i + 1], is_writer[i + 1]);
      settle();
    end

    // A participant with a lease of 0 ms leaves stale words for the load
    gone = s.make_part(2, 122);
    send(s.spdp_lease(gone, 32'd0, 32'd0));
    drain();
    idle(50);
    connect(gone, stimulus::writer(24'h5C_0001), a, stimulus::reader(24'h5A_0101), "Gone");
    connect(a, stimulus::writer(24'h5A_0102), gone, stimulus::reader(24'h5C_0002), "Gone2");
    if (tick_count != 0) begin
      fail("bench: the scrub setup ran into the first tick");
    end

    // Back-to-back INFO_SRC keep the participant port busy
    storm.delete();
    for (int i = 0; i < 12; i++) begin
      frames::put_octets(storm, frames::sub_info_src(b.prefix, i[0]));
      frames::put_octets(storm, frames::sub_info_src(a.prefix, 1'b1));
      frames::put_octets(storm, frames::sub_data_short(1'b0, writers[i % 4], 64'(i)));
    end

    // Three tight ticks under load: 1,000 cycles from now and two periods on
    tick_period = TIGHT_TICK_CYCLES;
    tick_origin = cycle + 1_000 - tick_period;
    first_tick = tick_count + 1;
    tolerant_mode = 1'b1;
    while (tick_count < first_tick + 2 || cycle < tick_origin + 3 * tick_period + 2_000) begin
      while (tx_queue.size() < 4) begin
        pick = s.rng.below(10);
        if (pick < 5) begin
          index = s.rng.below(8);
          send(s.sedp(owner[index], endpoints[index], is_writer[index]));
        end else if (pick < 7) begin
          send(s.spdp((pick == 5) ? a : b));
        end else if (pick < 9) begin
          send(s.dense(a, writers, 20));
        end else begin
          send(s.message(a, storm));
        end
      end
      @(negedge clk_core);
    end
    tolerant_mode = 1'b0;
    drain();
    settle();
    read_counters();
    send(s.user(a, writers));
    send(s.one(a, stimulus::writer(24'h5A_0102)));
    drain();
    if (seen_counter[CNT_SCRUB_OVERRUN] != 0) begin
      fail($sformatf("scrub overrun counter is %0d", seen_counter[CNT_SCRUB_OVERRUN]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // workload: one beat per cycle with installs in progress
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    part_t a;
    part_t b;
    logic [31:0] writers[$];
    logic [31:0] wa[4];
    int checks;
    longint first_beat;
    longint last_beat;
    longint beats;
    int installs_before;
    tx_item first_item;
    tx_item last_item;
    real gbps;
    real per_check;

    a = s.make_part(1, 130);
    b = s.make_part(2, 131);
    learn('{a, b});
    for (int i = 0; i < 4; i += 2) begin
      wa[i] = stimulus::writer(24'h3A_0000 + 24'(i));
      wa[i + 1] = stimulus::writer(24'h3A_0000 + 24'(i + 1));
      announce(a, stimulus::endpoint(a, wa[i], $sformatf("Work%0d", i), -1, -1, -1), 1'b1);
      announce(b, stimulus::endpoint(b, stimulus::reader(24'h3B_0000 + 24'(i)),
                                     $sformatf("Work%0d", i), -1, -1, -1), 1'b0);
      announce(a, stimulus::endpoint(a, wa[i + 1], $sformatf("Work%0d", i + 1), -1, -1, -1), 1'b1);
      announce(b, stimulus::endpoint(b, stimulus::reader(24'h3B_0000 + 24'(i + 1)),
                                     $sformatf("Work%0d", i + 1), -1, -1, -1), 1'b0);
      settle();
    end
    write_static(0, 1'b1, a.prefix, stimulus::writer(24'h3A_00FF), a.ip, a.port);
    writers = '{wa[0], wa[1], wa[2], wa[3], EID_SEDP_PUB, stimulus::writer(24'h3A_0099),
                stimulus::writer(24'h3A_00FF)};
    installs_before = m.cnt[CNT_PERMIT_INSTALL];

    // Back-to-back frames, a new writer and reader pair every eighth frame,
    // and a tick early on so that a scrub pass runs beside the installs
    tick_origin = cycle + 3_000 - tick_period;
    gap_percent = 0;
    verdict_ready_percent = 100;
    for (int i = 0; i < 120; i++) begin
      if (i % 8 == 4) begin
        send_marker();
        announce(a, stimulus::endpoint(a, stimulus::writer(24'h3C_0000 + 24'(i)),
                                       $sformatf("New%0d", i), -1, -1, -1), 1'b1);
        announce(b, stimulus::endpoint(b, stimulus::reader(24'h3D_0000 + 24'(i)),
                                       $sformatf("New%0d", i), -1, -1, -1), 1'b0);
      end
      send(s.dense(a, writers, 60));
    end
    first_item = tx_queue[0];
    last_item = tx_queue[tx_queue.size() - 1];
    checks = 0;
    foreach (tx_queue[i]) begin
      if (!tx_queue[i].settle_marker && tx_queue[i].bytes.size() > 1000) begin
        checks += 60;
      end
    end
    beats = 0;
    foreach (tx_queue[i]) begin
      beats += (tx_queue[i].bytes.size() + 7) / 8;
    end
    drain();
    settle();
    first_beat = first_item.beat_cycle[0];
    last_beat = last_item.beat_cycle[last_item.beat_cycle.size() - 1];
    gbps = real'(beats) / real'(last_beat - first_beat + 1) * 64.0 / period_ns;
    per_check = real'(last_beat - first_beat + 1) / real'(checks);
    $display("workload: %0d beats in %0d cycles, %0d checks, %0d permits installed", beats,
             last_beat - first_beat + 1, checks, m.cnt[CNT_PERMIT_INSTALL] - installs_before);
    $display("FIGURE ingress_gbps %0.4f", gbps);
    $display("FIGURE cycles_per_check %0.3f", per_check);
  endtask

  // ---------------------------------------------------------------------------
  // grace: warm grace and default lease reached by fast ticks
  // ---------------------------------------------------------------------------

  // A built-in DATA of each participant, a user DATA of the kept one, and
  // the retired count since the reset
  task automatic grace_probe(part_t kept, logic [31:0] writer, part_t fresh, bit kept_known,
                             bit fresh_known, int retired);
    send(s.one(kept, EID_SEDP_SUB));
    state_final(kept_known, kept_known ? REASON_BUILTIN : REASON_UNKNOWN);
    send(s.one(kept, writer));
    state_final(kept_known, kept_known ? REASON_PERMIT : REASON_UNKNOWN);
    send(s.one(fresh, EID_SEDP_PUB));
    state_final(fresh_known, fresh_known ? REASON_BUILTIN : REASON_UNKNOWN);
    read_some('{CNT_PART_RETIRED});
    check_count("leases", CNT_PART_RETIRED, 32'd0, retired);
  endtask

  // After a warm core reset every kept participant has the grace of
  // WARM_GRACE_MS, and one then learned without a lease parameter has
  // LEASE_DEFAULT_MS. Ticks run at the fastest counted rate with no other
  // traffic, and each deadline is checked on both sides.
  task automatic test_grace();
    part_t a;
    part_t b;
    part_t fresh;
    logic [7:0] pidx;
    logic [31:0] wa;
    logic [31:0] avoid[$];
    int graced;

    a = s.make_part(1, 150);
    b = s.make_part(2, 151);
    tick_origin = NO_TICKS;
    learn('{a, b});

    // Two permits in the last set, which the scrub clears after the retire
    pidx = m.find_participant(a.prefix);
    wa = writer_in_set(pidx, 9'h1FF, avoid);
    avoid.push_back(wa);
    announce(a, stimulus::endpoint(a, wa, "Grace", -1, -1, -1), 1'b1);
    announce(a, stimulus::endpoint(a, writer_in_set(pidx, 9'h1FF, avoid), "Grace", -1, -1, -1),
             1'b1);
    announce(b, stimulus::endpoint(b, stimulus::reader(24'h0B_F002), "Grace", -1, -1, -1), 1'b0);
    settle();
    connect(b, stimulus::writer(24'h0B_F003), a, stimulus::reader(24'h0A_F004), "Grace2");

    core_reset_pulse(4);
    wait_startup();
    m.loose[CNT_SCRUB_OVERRUN] = 1'b1;
    send(frames::raw_frame(16'h0806, 60));
    drain();
    graced = 0;
    for (int i = 0; i < PART_SLOTS; i++) begin
      graced += m.part_valid[i];
    end
    fresh = s.make_part(2, 152);
    send(s.spdp_full(fresh, '{stimulus::locator(32'd1, fresh.ip, fresh.port)}, 1'b0, 32'd0, 32'd0,
                     frames::default_data()));
    drain();
    idle(100);
    grace_probe(a, wa, fresh, 1'b1, 1'b1, 0);

    run_ticks(int'(WARM_GRACE_MS), FAST_TICK_CYCLES);
    idle(WALK_WAIT);
    grace_probe(a, wa, fresh, 1'b1, 1'b1, 0);
    run_ticks(1, FAST_TICK_CYCLES);
    idle(WALK_WAIT);
    grace_probe(a, wa, fresh, 1'b0, 1'b1, graced);

    run_ticks(int'(LEASE_DEFAULT_MS - WARM_GRACE_MS) - 1, FAST_TICK_CYCLES);
    idle(WALK_WAIT);
    grace_probe(a, wa, fresh, 1'b0, 1'b1, graced);
    run_ticks(1, FAST_TICK_CYCLES);
    idle(WALK_WAIT);
    grace_probe(a, wa, fresh, 1'b0, 1'b0, graced + 1);

    // Ticks this close meet running scrub passes
    read_some('{CNT_SCRUB_OVERRUN});
    if (seen_counter[CNT_SCRUB_OVERRUN] == 0) begin
      fail("no tick arrived during a scrub pass");
    end
    $display("grace: %0d participants graced, %0d ticks, %0d of them during a scrub pass", graced,
             tick_count, seen_counter[CNT_SCRUB_OVERRUN]);
  endtask

  // ---------------------------------------------------------------------------
  // Selection
  // ---------------------------------------------------------------------------

  // Each test runs in a process of its own, which keeps every compiled
  // process small
  string tests[$] = '{"discovery", "parse", "burst", "collide", "warm", "cut",
                       "backpressure", "config", "lease", "scrub", "workload", "grace"};
  int    test_index = -1;
  bit    test_ended;

  initial begin
    wait (test_index == 0);
    test_discovery();
    test_ended = 1'b1;
  end

  initial begin
    wait (test_index == 1);
    test_parse();
    test_ended = 1'b1;
  end

  initial begin
    wait (test_index == 2);
    test_burst();
    test_ended = 1'b1;
  end

  initial begin
    wait (test_index == 3);
    test_collide();
    test_ended = 1'b1;
  end

  initial begin
    wait (test_index == 4);
    test_warm();
    test_ended = 1'b1;
  end

  initial begin
    wait (test_index == 5);
    test_cut();
    test_ended = 1'b1;
  end

  initial begin
    wait (test_index == 6);
    test_backpressure();
    test_ended = 1'b1;
  end

  initial begin
    wait (test_index == 7);
    test_config();
    test_ended = 1'b1;
  end

  initial begin
    wait (test_index == 8);
    test_lease();
    test_ended = 1'b1;
  end

  initial begin
    wait (test_index == 9);
    test_scrub();
    test_ended = 1'b1;
  end

  initial begin
    wait (test_index == 10);
    test_workload();
    test_ended = 1'b1;
  end

  initial begin
    wait (test_index == 11);
    test_grace();
    test_ended = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Entry
  // ---------------------------------------------------------------------------

  initial begin
    longint watchdog_cycles;
    errors = 0;
    test_index = -1;
    test_ended = 1'b0;
    latency_worst = 0;
    latency_best = 1_000;
    latency_checks = 0;
    gap_percent = 0;
    tolerant_mode = 1'b0;
    config_mode = CONFIG_ACCEPT;
    ready_watch = 1'b0;
    ready_dropped = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      seen_counter[i] = '0;
    end
    rst_core_n = 1'b1;
    rst_pt_n = 1'b1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "discovery";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 1_500_000;
    end
    s = new(32'h9E37_79B9 ^ seed);
    gap_rng = new(32'h85EB_CA6B ^ seed);
    ready_rng = new(32'hC2B2_AE35 ^ seed);
    pt_rng = new(32'h27D4_EB2F ^ seed);
    next_tag = s.rng.next()[11:0];
    m = new();
    m.verbose = $test$plusargs("verbose");
    fork
      begin
        #(real'(watchdog_cycles) * 8.333);
        $display("BENCH FAIL watchdog after %0d cycles in test %s", cycle, test_name);
        $error("watchdog");
        $finish;
      end
    join_none
    $display("test %s seed %0d clk_core %0.3f ns", test_name, seed, period_ns);
    power_up();
    foreach (tests[i]) begin
      if (tests[i] == test_name) begin
        test_index = i;
      end
    end
    if (test_index < 0) begin
      fail($sformatf("unknown test %s", test_name));
    end else begin
      wait (test_ended);
    end
    finish_run();
  end

endmodule
