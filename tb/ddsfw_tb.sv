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

  // tick_1ms toggles every TICK_CYCLES clk_core cycles, which stays above
  // the bound of a scrub pass. The scrub run closes in on the bound with
  // TIGHT_TICK_CYCLES. A settle waits about three wraps of the scan.
  localparam int     TICK_CYCLES       = SCRUB_BOUND_CYCLES + 15_000;
  localparam int     TIGHT_TICK_CYCLES = SCRUB_BOUND_CYCLES + 1_000;
  localparam int     SCRUB_PASS        = SCRUB_BOUND_CYCLES + 1_000;
  localparam int     SETTLE_CYCLES     = EP_ENTRIES * 375 / 128;
  localparam int     LATENCY_LIMIT     = 11;
  localparam int     DRAIN_LIMIT       = 40_000;
  localparam int     QUIET_CYCLES      = 64;
  localparam int     ERROR_LIMIT       = 60;
  localparam int     RANDOM_FRAMES     = 200;
  localparam real    PT_PERIOD_NS      = 8.0;

  // Ticks at the fastest counted spacing, or none. A walk takes about five
  // cycles a slot on a quiet port, and one that starts behind a running walk
  // ends within WALK_WAIT. The warm refresh also visits every slot, while
  // the power-up clear writes CLEAR_WORDS addresses.
  localparam int     FAST_TICK_CYCLES  = 2;
  localparam longint NO_TICKS          = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int     WALK_WAIT         = PART_SLOTS * 125 / 8;
  localparam int     STARTUP_LIMIT     = (WALK_WAIT > 4 * CLEAR_WORDS) ? WALK_WAIT
                                                                       : 4 * CLEAR_WORDS;

  // A walk under a new source prefix every three beats takes up to about
  // 25 cycles a slot. The lease run's flood of INFO_SRC outlasts it, and its
  // late slot lies in the last three eighths of the table. The flood is cut
  // into frames of FLOOD_FRAME_SOURCES, because a longer frame overflows the
  // 16-bit IPv4 total length and the rest of it is never parsed.
  localparam int     FLOOD_SOURCES       = PART_SLOTS * 75 / 8;
  localparam int     FLOOD_FRAME_SOURCES = 2_400;
  localparam int     LATE_SLOT           = PART_SLOTS * 5 / 8;

  // One announcement every FILL_SPACING cycles keeps at most SAFE_QUEUE_DEPTH
  // endpoints queued, since each leaves after one wrap of the scan
  // (EP_ENTRIES reads). INSTALL_DELAY puts a core reset on a permit install
  // that follows such a wrap, one cycle later in each round.
  localparam int     FILL_SPACING      = EP_ENTRIES / SAFE_QUEUE_DEPTH + 12;
  localparam int     WRITEBACK_ROUNDS  = 24;
  localparam int     WRITEBACK_SPACING = 200;
  localparam int     INSTALL_ROUNDS    = 10;
  localparam int     INSTALL_DELAY     = EP_ENTRIES - 3;

  // A record leaves up to about 125 cycles after its wrap while the queue is
  // full, so a full queue can refuse an announcement at FILL_SPACING, and
  // the burst fill makes up for it. An exact run spaces its announcements
  // by CODE_SPACING.
  localparam int     CODE_SPACING      = (EP_ENTRIES + 256) / SAFE_QUEUE_DEPTH;

  // A reader that meets every stored writer requests an install at each
  // entry of its two wraps, and installs are served one at a time
  localparam int     INSTALL_WAIT      = 16 * EP_ENTRIES;
  localparam int     POLL_CYCLES       = 4_000;

  // The cut run's power-up clear is cut by a core reset, and the start-up
  // behind it must clear the tables again. CLEAR_LEARNED participants are
  // then learned. A scrub pass over tables without endpoints or permits
  // takes four cycles an address, and two ticks QUIET_PASS_CYCLES apart
  // leave it half as long again.
  localparam int     CLEAR_CUT_CYCLES  = 100;
  localparam int     CLEAR_LEARNED     = 60;
  localparam int     QUIET_PASS_CYCLES = 6 * (EP_ENTRIES + PERMIT_SETS);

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
    string       name;
    bit          permit_either;
    bit          permit_seen;
    bit          permit_taken;
    int          probe;
  endclass

  // Frames whose passing checks count the table entries that they find
  localparam int PROBE_NONE        = 0;
  localparam int PROBE_PARTICIPANT = 1;
  localparam int PROBE_ENDPOINT    = 2;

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
  int            participants_found;
  int            endpoints_found;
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

  function automatic string frame_text(int frame);
    if (frames_by_id.exists(frame) && frames_by_id[frame].name.len() > 0) begin
      return $sformatf("frame %0d (%s)", frame, frames_by_id[frame].name);
    end
    return $sformatf("frame %0d", frame);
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
    m.keep_fault_at = (item.bad_keep_beat >= 0) ? 8 * item.bad_keep_beat : -1;
    records = m.process_frame(item.bytes, item.tag);
    m.keep_fault_at = -1;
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

      // After a difference the expectations find the block's records again
      // at the next frame. A record of a later frame means that the rest of
      // this frame is missing, and a record of no expected frame is extra.
      if (data[15:4] != e.data[15:4]) begin
        if (tag_expected(data[15:4])) begin
          fail($sformatf("%s: expected %s, missing before %s", frame_text(e.frame),
                         record_text(e.data, e.last), record_text(data, last)));
          drop_frame(e.frame);
          continue;
        end
        fail($sformatf("unexpected record %s", record_text(data, last)));
        return;
      end
      fail($sformatf("%s: expected %s%s, seen %s", frame_text(e.frame), record_text(e.data, e.last),
                     e.has_alt ? {" or ", record_text(e.alt, e.last)} : "",
                     record_text(data, last)));
      void'(expected.pop_front());
      if (last) begin
        drop_frame(e.frame);
      end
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
    count_found(e, data, last);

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
          fail($sformatf("%s: check record %s came %0d cycles after its writer beat",
                         frame_text(e.frame), record_text(data, last), latency));
        end
      end
    end
    if (last) begin
      frames_by_id.delete(e.frame);
    end
    last_record_cycle = cycle + 1;
  endfunction

  function automatic bit tag_expected(logic [11:0] tag);
    foreach (expected[i]) begin
      if (expected[i].data[15:4] == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void drop_frame(int frame);
    while (expected.size() > 0 && expected[0].frame == frame) begin
      void'(expected.pop_front());
    end
  endfunction

  // A participant counts when a built-in writer of it passes, and an
  // endpoint when a writer passes on the permit that the endpoint gave it
  function automatic void count_found(exp_record_t e, logic [15:0] data, logic last);
    tx_item item;
    if (last || data != e.data || !data[3] || !frames_by_id.exists(e.frame)) begin
      return;
    end
    item = frames_by_id[e.frame];
    if (item.probe == PROBE_PARTICIPANT && data[2:0] == REASON_BUILTIN) begin
      participants_found++;
    end
    if (item.probe == PROBE_ENDPOINT && data[2:0] == REASON_PERMIT) begin
      endpoints_found++;
    end
  endfunction

  // Outcomes that a test states itself, beside the model's
  function automatic void check_stated(int frame, logic [15:0] data, logic last);
    tx_item item;
    if (!frames_by_id.exists(frame)) begin
      return;
    end
    item = frames_by_id[frame];
    if (item.stated_bare && !last) begin
      fail($sformatf("%s: check record %s, where the frame gives none", frame_text(frame),
                     record_text(data, last)));
    end
    if (item.stated && last) begin
      if (data[3:0] != item.stated_code) begin
        fail($sformatf("%s: final record %s, stated pass %0d reason %0d", frame_text(frame),
                       record_text(data, last), item.stated_code[3], item.stated_code[2:0]));
      end
    end
    if (item.permit_either) begin
      if (!last) begin
        item.permit_seen = 1'b1;
        item.permit_taken = data[3];
      end else if (item.permit_seen && data[3] != item.permit_taken) begin
        fail($sformatf("%s: final record %s disagrees with its check record", frame_text(frame),
                       record_text(data, last)));
      end
    end
  endfunction

  function automatic bit word_fits(exp_word_t expected, logic [31:0] word);
    return !expected.care || word == expected.value ||
           (expected.plus_one && word == expected.value + 1) ||
           (word - expected.value <= 32'(expected.extra));
  endfunction

  function automatic bit reply_matches(exp_reply r, logic [31:0] words[$]);
    if (r.words.size() != words.size()) begin
      return 1'b0;
    end
    foreach (words[i]) begin
      if (!word_fits(r.words[i], words[i])) begin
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
      take_counters(words);
      adopt_counters(r, words);
      take_extra(r, words);
      return;
    end
    void'(expected_replies.pop_front());
    if (r.optional) begin
      m.resolve_config(r, 1'b1);
    end
    take_counters(words);
    take_extra(r, words);
  endfunction

  // A counter that differs from the model is reported once and then taken
  // over from the block, so that every later difference is reported apart
  function automatic void adopt_counters(exp_reply r, logic [31:0] words[$]);
    if (r.words.size() != words.size()) begin
      return;
    end
    for (int i = 1; i + 1 < words.size(); i++) begin
      if (words[i][31:24] == CMD_READ_COUNTER && words[i][15:8] == 8'h00) begin
        if (!word_fits(r.words[i + 1], words[i + 1])) begin
          m.cnt[words[i][23:16]] = m.cnt[words[i][23:16]] + words[i + 1] - r.words[i + 1].value;
        end
        i++;
      end
    end
  endfunction

  // Counts that the model allowed above its own are settled by the read, and
  // those that the block made are taken over once
  function automatic void take_extra(exp_reply r, logic [31:0] words[$]);
    int index;
    int allowed;
    int taken;
    if (r.words.size() != words.size()) begin
      return;
    end
    for (int i = 1; i + 1 < words.size(); i++) begin
      if (words[i][31:24] == CMD_READ_COUNTER && words[i][15:8] == 8'h00) begin
        index = int'(words[i][23:16]);
        allowed = r.words[i + 1].extra;
        if (allowed > 0) begin
          taken = 0;
          if (r.words[i + 1].care && word_fits(r.words[i + 1], words[i + 1])) begin
            taken = int'(words[i + 1] - r.words[i + 1].value);
          end
          taken = (taken < m.extra[index]) ? taken : m.extra[index];
          allowed = (allowed < m.extra[index]) ? allowed : m.extra[index];
          m.cnt[index] = m.cnt[index] + 32'(taken);
          m.extra[index] = m.extra[index] - allowed;
        end
        i++;
      end
    end
  endfunction

  // Counter values as the block read them, also from a reply that differs
  // from the model's, so that the changes a test states are checked apart
  function automatic void take_counters(logic [31:0] words[$]);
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
    item.name = "";
    item.permit_either = 1'b0;
    item.permit_seen = 1'b0;
    item.permit_taken = 1'b0;
    item.probe = PROBE_NONE;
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

  // The same, with a name that every failure of the frame reports
  function automatic void state_named(string name, bit pass, logic [2:0] reason);
    state_final(pass, reason);
    tx_queue[tx_queue.size() - 1].name = name;
  endfunction

  // The same, with a name and no check record
  function automatic void state_named_bare(string name, bit pass, logic [2:0] reason);
    state_bare(pass, reason);
    tx_queue[tx_queue.size() - 1].name = name;
  endfunction

  function automatic void mark_probe(int kind);
    tx_queue[tx_queue.size() - 1].probe = kind;
  endfunction

  function automatic void send_bad_keep(octets_t bytes, int beat, logic [7:0] keep);
    send(bytes);
    tx_queue[tx_queue.size() - 1].bad_keep_beat = beat;
    tx_queue[tx_queue.size() - 1].bad_keep = keep;
  endfunction

  // A ragged last beat that keeps as many lanes as it carries octets, so
  // that the frame length stays the octets sent. A frame that fills its last
  // beat gets one octet of padding first.
  function automatic logic [7:0] ragged_keep(int octets);
    return 8'((1 << (octets + 1)) - 1) & ~8'(1 << (octets - 1));
  endfunction

  function automatic void send_ragged(octets_t bytes);
    if (bytes.size() % 8 == 0) begin
      bytes.push_back(8'h00);
    end
    send_bad_keep(bytes, (bytes.size() - 1) / 8, ragged_keep(bytes.size() % 8));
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
  function automatic logic [31:0] writer_in_set(slot_t pidx, set_t set, logic [31:0] avoid[$]);
    logic [31:0] eid;
    bit clash;
    for (int tries = 0; tries < 1_000_000; tries++) begin
      eid = stimulus::writer(s.rng.next()[23:0]);
      clash = 1'b0;
      foreach (avoid[i]) begin
        clash |= (avoid[i] == eid);
      end
      if (!clash && set_of(pidx, eid) == set) begin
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

  // The first frame after every core reset is discarded by the ingress. The
  // power-up clear writes one address of each single-port macro a cycle, so
  // tready cannot rise before CLEAR_WORDS cycles have passed.
  //
  // With cut_clear a core reset falls CLEAR_CUT_CYCLES into the clear. The
  // signature is then not yet whole, so the next start-up clears again, and
  // tready must rise before 2 x CLEAR_WORDS cycles, where a warm refresh
  // would take longer.
  task automatic power_up(bit cut_clear);
    longint released;
    rst_core_n = 1'b1;
    rst_pt_n = 1'b1;
    #(1.0);
    rst_core_n = 1'b0;
    rst_pt_n = 1'b0;
    idle(12);
    rst_core_n = 1'b1;
    released = cycle;
    @(negedge clk_pt);
    rst_pt_n = 1'b1;
    if (cut_clear) begin
      idle(CLEAR_CUT_CYCLES);
      if (in_tready !== 1'b0) begin
        fail("tready is not low inside the power-up clear");
      end
      core_reset_pulse(3);
      released = cycle;
    end
    wait_startup();
    if (cycle - released < CLEAR_WORDS) begin
      fail($sformatf("tready rose %0d cycles after the power-up reset, inside a clear of %0d words",
                     cycle - released, CLEAR_WORDS));
    end
    if (cut_clear && cycle - released >= 2 * CLEAR_WORDS) begin
      fail($sformatf("tready rose %0d cycles after a core reset inside the clear, %s",
                     cycle - released, "the time of a warm refresh rather than a clear"));
    end
    send(frames::raw_frame(16'h0806, 60));
    drain();
  endtask

  // Entries held at once, each found by a later lookup or match
  function automatic void report_capacity(string table_name, int found, int size);
    $display("FIGURE %s_capacity %0d", table_name, found);
    if (found != size) begin
      fail($sformatf("%s capacity %0d, where the table holds %0d", table_name, found, size));
    end
  endfunction

  // Both sizes of each hash against fixed check values
  function automatic void check_hashes();
    logic [95:0] first;
    logic [95:0] second;
    first = 96'h010F_4A1B_0000_0001_0000_00AA;
    second = 96'h0102_0304_0506_0708_090A_0B0C;
    if (base_candidates(first) != {8'h61, 8'h83, 8'hF4} ||
        base_candidates(second) != {8'h8E, 8'h57, 8'h0C} ||
        base_permit_set(8'h05, 32'h0000_0102) != 9'h00B ||
        base_permit_set(8'h81, 32'h1234_5603) != 9'h04B) begin
      fail("model: a hash of the base tables differs from its check value");
    end
    if (large_candidates(first) != {9'h1DE, 9'h083, 9'h0F4} ||
        large_candidates(second) != {9'h008, 9'h157, 9'h10C} ||
        large_permit_set(9'h005, 32'h0000_0102) != 10'h00B ||
        large_permit_set(9'h081, 32'h1234_5603) != 10'h1D8 ||
        large_permit_set(9'h181, 32'h1234_5603) != 10'h3D9) begin
      fail("model: a hash of the large tables differs from its check value");
    end
  endfunction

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
    slot_t pidx;
    set_t set;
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

    // Way codes from empty tables
    discovery_codes(a, b);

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
    while (m.ways_used(set_of(pidx, set_writers[0])) > 0) begin
      set_writers[0] += 32'h0000_0100;
    end
    set = set_of(pidx, set_writers[0]);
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

    discovery_repairs(a, b, writer_a);
  endtask

  // ---------------------------------------------------------------------------
  // discovery: way codes raised by installs
  // ---------------------------------------------------------------------------

  // Permits in one set of each group of the first of the two banks of way
  // codes, from the codes of none that the start-up clear leaves. Each check
  // follows its install by about a wrap of the scan, and the tick is held
  // off, so that no scrub pass stores a code in between.
  //
  // A code that took the raises of the group with index bit 1 inverted
  // would stay at none, or at that group's code. The groups with bit 1 clear
  // are therefore checked on way 0 before their partners have an install.
  // The partners then take ways 0 and 1 and are checked on way 1, above the
  // way 0 that the first installs would leave them.
  task automatic discovery_codes(part_t a, part_t b);
    localparam int BANK_GROUPS = PERMIT_SETS / WAY_GROUP_SETS / 2;
    slot_t pidx;
    set_t set;
    longint saved_origin;
    longint start;
    logic [31:0] writers[$];
    string names[$];
    int checked;

    // Writers in the order of their installs
    pidx = m.find_participant(a.prefix);
    for (int round = 0; round < 3; round++) begin
      for (int group = 0; group < BANK_GROUPS; group++) begin
        if (group[1] == (round > 0)) begin
          set = set_t'(group * WAY_GROUP_SETS + group % WAY_GROUP_SETS);
          if (m.ways_used(set) > 0) begin
            fail($sformatf("bench: permit set %0d of the way codes holds %0d ways", set,
                           m.ways_used(set)));
          end
          writers.push_back(writer_for_set(pidx, set, 8'(8'h40 + round)));
          names.push_back($sformatf("permit in way %0d of set %0d, code group %0d", round / 2,
                                    set, group));
        end
      end
    end

    // The reader first, then the writers. Each batch checks the writers of
    // the batch before it.
    saved_origin = tick_origin;
    tick_origin = NO_TICKS;
    checked = 0;
    for (int i = 0; i <= writers.size(); i++) begin
      start = cycle;
      if (i == 0) begin
        announce(b, stimulus::endpoint(b, stimulus::reader(24'h00_0C01), "Codes", -1, -1, -1),
                 1'b0);
      end else begin
        announce(a, stimulus::endpoint(a, writers[i - 1], "Codes", -1, -1, -1), 1'b1);
      end
      if ((i + 1) % SAFE_QUEUE_DEPTH == 0 || i == writers.size()) begin
        send_marker();
        if (i == writers.size()) begin
          wait_sent();
          idle(SAFE_QUEUE_DEPTH * CODE_SPACING);
        end
        while (checked < writers.size() &&
               (checked + 1 + SAFE_QUEUE_DEPTH <= i || i == writers.size())) begin
          send(s.dense(a, '{writers[checked]}, 1));
          state_named(names[checked], 1'b1, REASON_PERMIT);
          checked++;
        end
      end
      wait_sent();
      while (cycle - start < CODE_SPACING) begin
        @(negedge clk_core);
      end
    end
    drain();
    tick_origin = saved_origin;
  endtask

  // ---------------------------------------------------------------------------
  // discovery: walks past runaway lists, announcements of dropped frames,
  // inline QoS lengths that are not multiples of 4
  // ---------------------------------------------------------------------------

  // SPDP DATA of the participant. A vendor parameter of odd_length octets
  // makes the parameter lengths unpadded, an inline QoS list of the given
  // lengths comes gap octets behind the fixed fields, and runaway turns the
  // sentinel into a parameter that runs past the DATA.
  function automatic octets_t spdp_sub(part_t p, bit little, int odd_length, int inline_lengths[$],
                                       int gap, bit runaway);
    octets_t payload;
    data_opts_t o;
    payload = frames::spdp_payload(p.prefix, little, '{stimulus::locator(32'd1, p.ip, p.port)}, 1'b1,
                                   32'd100, 32'd0);
    if (odd_length > 0) begin
      payload = frames::unpadded_list(payload, odd_length);
    end
    if (runaway) begin
      payload = frames::run_past(payload);
    end
    o = frames::default_data();
    o.little = little;
    o.inline_gap = gap;
    if (inline_lengths.size() > 0) begin
      return frames::sub_data_inline(o, EID_SPDP_READER, EID_SPDP_WRITER, 64'd1,
                                     frames::odd_inline_list(inline_lengths, little), payload);
    end
    return frames::sub_data(o, EID_SPDP_READER, EID_SPDP_WRITER, 64'd1, payload);
  endfunction

  // SEDP DATA of the endpoint, with the same choices
  function automatic octets_t sedp_sub(endpoint_desc_t e, bit is_writer, bit little, int odd_length,
                                       int inline_lengths[$], int gap, bit runaway);
    octets_t payload;
    data_opts_t o;
    logic [31:0] reader;
    logic [31:0] writer;
    payload = frames::sedp_payload(e, little);
    if (odd_length > 0) begin
      payload = frames::unpadded_list(payload, odd_length);
    end
    if (runaway) begin
      payload = frames::run_past(payload);
    end
    o = frames::default_data();
    o.little = little;
    o.inline_gap = gap;
    reader = is_writer ? EID_PUB_READER : EID_SUB_READER;
    writer = is_writer ? EID_SEDP_PUB : EID_SEDP_SUB;
    if (inline_lengths.size() > 0) begin
      return frames::sub_data_inline(o, reader, writer, 64'd3,
                                     frames::odd_inline_list(inline_lengths, little), payload);
    end
    return frames::sub_data(o, reader, writer, 64'd3, payload);
  endfunction

  // SEDP DATA whose inline QoS list has no sentinel and a last parameter of
  // 512 octets, so that the list runs past the DATA
  function automatic octets_t runaway_inline_sub(endpoint_desc_t e, bit little);
    octets_t list;
    data_opts_t o;
    o = frames::default_data();
    o.little = little;
    frames::put16(list, 16'h8002, little);
    frames::put16(list, 16'h0200, little);
    return frames::sub_data_inline(o, EID_PUB_READER, EID_SEDP_PUB, 64'd3, list,
                                   frames::sedp_payload(e, little));
  endfunction

  // DATA with an octetsToInlineQos below 16
  function automatic octets_t short_otiq_sub(logic [31:0] writer, int otiq, bit little);
    data_opts_t o;
    o = frames::default_data();
    o.little = little;
    o.otiq_override = otiq;
    return frames::sub_data(o, 32'h0, writer, 64'd7, s.small_payload(12));
  endfunction

  // A participant probed by a built-in writer, known or not
  function automatic void probe(string name, part_t p, bit known);
    send(s.one(p, EID_SEDP_PUB));
    state_named(name, known, known ? REASON_BUILTIN : REASON_UNKNOWN);
  endfunction

  task automatic discovery_repairs(part_t a, part_t b, logic [31:0] permitted);
    int plain[$];
    part_t n[10];
    octets_t subs;
    octets_t bytes;
    endpoint_desc_t e;
    logic [31:0] lone;
    logic [31:0] ahead;
    slot_t pidx;
    logic [31:0] odd[2];
    logic [31:0] start[COUNTERS];
    int counted[$];
    int data_end;
    data_opts_t o;
    string name;

    for (int i = 0; i < 10; i++) begin
      n[i] = s.make_part(3, 60 + i);
    end
    lone = stimulus::writer(24'h00_0D01);

    // A runaway SEDP list, then a built-in writer, a writer without a permit
    // and an SPDP announcement. The walk goes on behind the list.
    name = "walk behind a runaway SEDP list";
    counted = '{CNT_REASON_BASE + REASON_SPDP, CNT_REASON_BASE + REASON_BUILTIN,
                CNT_REASON_BASE + REASON_NO_PERMIT, CNT_MALFORMED, CNT_TRUNCATED, CNT_PART_LEARNED};
    read_some(counted);
    start = seen_counter;
    e = stimulus::endpoint(a, stimulus::writer(24'h00_0D02), "Runaway", -1, -1, -1);
    subs = sedp_sub(e, 1'b1, a.little, 0, plain, 0, 1'b1);
    frames::put_octets(subs, s.data_sub(EID_MESSAGE_W, 2));
    frames::put_octets(subs, s.data_sub(lone, 3));
    frames::put_octets(subs, spdp_sub(n[0], 1'b1, 0, plain, 0, 1'b0));
    send(s.message(a, subs));
    state_named(name, 1'b0, REASON_FRAME);
    drain();
    probe("participant announced behind a runaway SEDP list", n[0], 1'b1);
    read_some(counted);
    check_count(name, CNT_REASON_BASE + REASON_SPDP, start[CNT_REASON_BASE + REASON_SPDP], 1);
    check_count(name, CNT_REASON_BASE + REASON_BUILTIN, start[CNT_REASON_BASE + REASON_BUILTIN], 4);
    check_count(name, CNT_REASON_BASE + REASON_NO_PERMIT, start[CNT_REASON_BASE + REASON_NO_PERMIT], 1);
    check_count(name, CNT_MALFORMED, start[CNT_MALFORMED], 1);
    check_count(name, CNT_TRUNCATED, start[CNT_TRUNCATED], 0);
    check_count(name, CNT_PART_LEARNED, start[CNT_PART_LEARNED], 1);

    // The same behind a runaway SPDP parameter and a runaway inline QoS list
    subs = spdp_sub(s.make_part(3, 90), 1'b0, 0, plain, 0, 1'b1);
    frames::put_octets(subs, s.data_sub(lone, 2));
    frames::put_octets(subs, spdp_sub(n[1], 1'b0, 0, plain, 0, 1'b0));
    send(s.message(a, subs));
    state_named("walk behind a runaway SPDP list", 1'b0, REASON_FRAME);
    subs = runaway_inline_sub(e, 1'b1);
    frames::put_octets(subs, spdp_sub(n[2], 1'b1, 0, plain, 0, 1'b0));
    frames::put_octets(subs, s.data_sub(permitted, 2));
    send(s.message(a, subs));
    state_named("walk behind a runaway inline QoS list", 1'b0, REASON_FRAME);
    drain();
    probe("participant announced behind a runaway SPDP list", n[1], 1'b1);
    probe("participant announced behind a runaway inline QoS list", n[2], 1'b1);
    drain();

    // Announcements ahead of a runaway list, a cut, a submessage fault and a
    // bad tkeep two beats behind the announcement reach the tables
    subs = spdp_sub(n[3], 1'b1, 0, plain, 0, 1'b0);
    frames::put_octets(subs, sedp_sub(e, 1'b1, 1'b1, 0, plain, 0, 1'b1));
    send(s.message(a, subs));
    state_named("SPDP ahead of a runaway SEDP list", 1'b0, REASON_FRAME);
    subs = spdp_sub(n[4], 1'b0, 0, plain, 0, 1'b0);
    frames::put_octets(subs, s.data_sub(lone, 2));
    bytes = s.message(a, subs);
    send(bytes[0:bytes.size() - 5]);
    state_named("SPDP ahead of a cut", 1'b0, REASON_FRAME);

    // The run has already filled one permit set of a. Step the writer's key
    // until its set has a free way, since at the large size the first key
    // falls in the full set and the writer could not get its permit.
    pidx = m.find_participant(a.prefix);
    ahead = stimulus::writer(24'h00_0D03);
    while (m.ways_used(set_of(pidx, ahead)) == PERMIT_WAYS) begin
      ahead += 32'h0100_0000;
    end
    subs = sedp_sub(stimulus::endpoint(a, ahead, "Ahead", -1, -1, -1), 1'b1, 1'b1, 0, plain, 0, 1'b0);
    frames::put_octets(subs, frames::sub_raw(8'h07, 1'b1, 2000, 28));
    send(s.message(a, subs));
    state_named("SEDP ahead of a submessage past the message", 1'b0, REASON_FRAME);
    subs = spdp_sub(n[5], 1'b1, 0, plain, 0, 1'b0);
    data_end = 14 + 20 + 8 + 20 + subs.size();
    frames::put_octets(subs, s.data_sub(lone, 2));
    frames::put_octets(subs, s.data_sub(lone, 3));
    send_bad_keep(s.message(a, subs), data_end / 8 + 2, 8'h0F);
    state_named("SPDP ahead of a bad tkeep", 1'b0, REASON_FRAME);
    subs = spdp_sub(n[6], 1'b0, 0, plain, 0, 1'b0);
    frames::put_octets(subs, short_otiq_sub(permitted, 8, 1'b0));
    send(s.message(a, subs));
    state_named("SPDP ahead of an octetsToInlineQos of 8", 1'b0, REASON_FRAME);
    announce(b, stimulus::endpoint(b, stimulus::reader(24'h00_0D04), "Ahead", -1, -1, -1), 1'b0);
    settle();
    probe("participant announced ahead of a runaway list", n[3], 1'b1);
    probe("participant announced ahead of a cut", n[4], 1'b1);
    probe("participant announced ahead of a bad tkeep", n[5], 1'b1);
    probe("participant announced ahead of a short octetsToInlineQos", n[6], 1'b1);
    send(s.one(a, ahead));
    state_named("writer announced ahead of a submessage fault", 1'b1, REASON_PERMIT);
    drain();

    // Inline QoS parameters of 5 octets, little-endian, and of 1, 2, 3 and 6
    // octets, big-endian behind an odd octetsToInlineQos, ahead of SPDP and
    // SEDP payloads. Each length is rounded up to 4.
    send(s.message(n[7], spdp_sub(n[7], 1'b1, 0, '{5}, 0, 1'b0)));
    state_named("SPDP behind inline QoS length 5, little-endian", 1'b1, REASON_SPDP);
    send(s.message(n[8], spdp_sub(n[8], 1'b0, 0, '{1, 2, 3, 6}, 1, 1'b0)));
    state_named("SPDP behind inline QoS lengths 1 2 3 6, big-endian", 1'b1, REASON_SPDP);
    odd[0] = stimulus::writer(24'h00_0D05);
    odd[1] = stimulus::writer(24'h00_0D06);
    send(s.message(a, sedp_sub(stimulus::endpoint(a, odd[0], "Odd", -1, -1, -1), 1'b1, 1'b1, 0,
                               '{7, 2}, 2, 1'b0)));
    state_named("SEDP writer behind inline QoS lengths 7 2, little-endian", 1'b1, REASON_BUILTIN);
    send(s.message(b, sedp_sub(stimulus::endpoint(b, stimulus::reader(24'h00_0D07), "Odd", -1, -1, -1),
                               1'b0, 1'b0, 0, '{3}, 3, 1'b0)));
    state_named("SEDP reader behind inline QoS length 3, big-endian", 1'b1, REASON_BUILTIN);

    // Unpadded lengths in the announcements' own lists, both byte orders
    send(s.message(n[9], spdp_sub(n[9], 1'b0, 5, plain, 0, 1'b0)));
    state_named("SPDP with unpadded parameter lengths, big-endian", 1'b1, REASON_SPDP);
    send(s.message(a, sedp_sub(stimulus::endpoint(a, odd[1], "Unpadded", -1, -1, -1), 1'b1, 1'b0, 3,
                               plain, 0, 1'b0)));
    state_named("SEDP writer with unpadded parameter lengths, big-endian", 1'b1, REASON_BUILTIN);
    send(s.message(b, sedp_sub(stimulus::endpoint(b, stimulus::reader(24'h00_0D08), "Unpadded", -1, -1,
                                                  -1), 1'b0, 1'b1, 7, '{1}, 1, 1'b0)));
    state_named("SEDP reader with unpadded parameter lengths, little-endian", 1'b1, REASON_BUILTIN);
    settle();

    // A list that ends with its DATA without a sentinel is ignored, and the
    // frame is not malformed
    for (int gap = 0; gap < 4; gap++) begin
      bytes = frames::spdp_payload(n[gap].prefix, gap[0], '{stimulus::locator(32'd1, 32'h0A09_0001, 32'd7000)},
                                   1'b1, 32'd100, 32'd0);
      o = frames::default_data();
      o.inline_gap = gap;
      send(s.message(a, frames::sub_data(o, EID_SPDP_READER, EID_SPDP_WRITER, 64'd1,
                                         bytes[0:bytes.size() - 5])));
      state_named($sformatf("SPDP list without a sentinel, octetsToInlineQos %0d", 16 + gap), 1'b1,
                  REASON_SPDP);
    end


    // An inline QoS list that ends its DATA, or leaves only the
    // encapsulation header, with its sentinel in either half of the last
    // word pair
    for (int k = 0; k < 4; k++) begin
      bytes.delete();
      if (k[0]) begin
        frames::put_encapsulation(bytes, 1'b1);
      end
      o = frames::default_data();
      send(s.message(a, frames::sub_data_inline(o, EID_SPDP_READER, EID_SPDP_WRITER, 64'd1,
                                                frames::odd_inline_list(k[1] ? '{1} : '{5}, 1'b1),
                                                bytes)));
      state_named($sformatf("SPDP of %0d octets behind inline QoS length %0d", bytes.size(),
                            k[1] ? 1 : 5), 1'b1, REASON_SPDP);
    end
    drain();
    send(s.one(n[0], EID_SEDP_PUB));
    state_named("participant kept by a list without a sentinel", 1'b1, REASON_BUILTIN);
    probe("participant of inline QoS length 5", n[7], 1'b1);
    probe("participant of inline QoS lengths 1 2 3 6", n[8], 1'b1);
    probe("participant with unpadded parameter lengths", n[9], 1'b1);
    send(s.one(a, odd[0]));
    state_named("writer announced behind odd inline QoS lengths", 1'b1, REASON_PERMIT);
    send(s.one(a, odd[1]));
    state_named("writer announced with unpadded parameter lengths", 1'b1, REASON_PERMIT);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // parse: encapsulations, submessages, malformed, truncated, fragments
  // ---------------------------------------------------------------------------

  // SEDP announcement whose last parameter runs past its DATA, then a PAD of
  // pad_length octets unless 0. An inline QoS list comes first for qos 1,
  // without its sentinel so that the list runs past the DATA, and for qos 2,
  // whole with its sentinel in a low word so that the payload is shifted.
  function automatic octets_t runaway_sedp(part_t a, int qos, int pad_length);
    octets_t payload;
    octets_t subs;
    data_opts_t o;
    o = frames::default_data();
    o.inline_qos = (qos != 0);
    o.inline_extra = (qos == 2) ? 8 : 0;
    payload = frames::sedp_payload(stimulus::endpoint(a, stimulus::writer(24'h0A_0779), "Lamp",
                                                      -1, -1, -1), 1'b1);
    payload = payload[0:payload.size() - 5];
    frames::put_octets(payload, '{8'h05, 8'h00, 8'h40, 8'h00});
    subs = frames::sub_data(o, EID_PUB_READER, EID_SEDP_PUB, 64'd3, payload);
    if (qos == 1) begin
      subs[52] = 8'h00;
      subs[53] = 8'h00;
    end
    if (pad_length > 0) begin
      frames::put_octets(subs, frames::sub_pad(1'b0, pad_length));
    end
    return frames::udp_frame(frames::default_net(a.ip, 16'd7410, 32'hEFFF_0001, 16'd7400),
                             frames::rtps_message(a.prefix, subs));
  endfunction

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
    int pad_lengths[4] = '{0, 40, 64, 96};
    string keep_cases[3] = '{"whole", "bad tkeep in the DATA", "ragged last beat"};
    string runaway_cases[3] = '{"SEDP parameter", "inline QoS", "SEDP parameter behind inline QoS"};
    int writer_end = 14 + 20 + 8 + 20 + 16;  // headers and DATA up to the writer ID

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
    send_ragged(bytes);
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
    send_ragged(bytes);
    state_final(1'b0, REASON_FRAME);
    read_some('{CNT_MALFORMED});
    check_count("malformed with a bad tkeep", CNT_MALFORMED, malformed_start, 2);

    // An SEDP parameter or an inline QoS list that runs past its DATA, alone,
    // with a bad tkeep inside the DATA and with a ragged last beat behind a PAD
    for (int qos = 0; qos < 2; qos++) begin
      bytes = runaway_sedp(a, qos, 40);
      for (int keep = 0; keep < 3; keep++) begin
        malformed_start = seen_counter[CNT_MALFORMED];
        if (keep == 0) begin
          send(bytes);
        end else if (keep == 1) begin
          send_bad_keep(bytes, 11, 8'h0F);
        end else begin
          send_ragged(bytes);
        end
        state_final(1'b0, REASON_FRAME);
        read_some('{CNT_MALFORMED});
        check_count($sformatf("%s past its DATA, %s", runaway_cases[qos], keep_cases[keep]),
                    CNT_MALFORMED, malformed_start, 1);
      end
    end

    // The same with a bad tkeep, back to back with a second runaway
    // announcement and a DATA. The PADs put the runaway count from 7 cycles
    // after the frame end to 6 cycles before it.
    gap_percent = 0;
    verdict_ready_percent = 100;
    foreach (pad_lengths[p]) begin
      for (int qos = 0; qos < 3; qos++) begin
        for (int keep = 1; keep < 3; keep++) begin
          bytes = runaway_sedp(a, qos, pad_lengths[p]);
          malformed_start = seen_counter[CNT_MALFORMED];
          if (keep == 1) begin
            send_bad_keep(bytes, 11, 8'h0F);
          end else begin
            send_ragged(bytes);
          end
          state_final(1'b0, REASON_FRAME);
          send(runaway_sedp(a, 0, 0));
          state_final(1'b0, REASON_FRAME);
          send(s.message(a, s.data_sub(wa, 1)));
          read_some('{CNT_MALFORMED});
          check_count($sformatf("%s past its DATA, %s, PAD %0d, back to back", runaway_cases[qos],
                                keep_cases[keep], pad_lengths[p]),
                      CNT_MALFORMED, malformed_start, 2);
        end
      end
    end

    // A counted runaway announcement, whole or with a bad tkeep, then a frame
    // that ends right behind the writer ID of its first announcement with a
    // bad tkeep on that beat. The second frame counts in the same cycle that
    // clears the counted bit of the first.
    foreach (pad_lengths[p]) begin
      for (int keep = 0; keep < 2; keep++) begin
        malformed_start = seen_counter[CNT_MALFORMED];
        bytes = runaway_sedp(a, 0, pad_lengths[p]);
        if (keep == 0) begin
          send(bytes);
        end else begin
          send_bad_keep(bytes, 11, 8'h0F);
        end
        state_final(1'b0, REASON_FRAME);
        bytes = runaway_sedp(a, 0, 0);
        send_bad_keep(bytes[0:writer_end - 1], (writer_end - 1) / 8, 8'h2F);
        state_final(1'b0, REASON_FRAME);
        send(s.message(a, s.data_sub(wa, 1)));
        read_some('{CNT_MALFORMED});
        check_count($sformatf("announcement cut behind its writer ID after a runaway one, %s, PAD %0d",
                              keep_cases[keep], pad_lengths[p]),
                    CNT_MALFORMED, malformed_start, 2);
      end
    end

    gap_percent = 25;
    verdict_ready_percent = 70;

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
    parse_short_otiq(a, wa, wb);
    parse_counters(a, wa, wb);
    parse_random(a, wa, wb, RANDOM_FRAMES);
    parse_cut_not_dds(a);
    parse_keep_announcements(a);
    gap_percent = 0;
    verdict_ready_percent = 100;
  endtask

  // An octetsToInlineQos below 16 ends the walk at its DATA, which gives no
  // check record, and counts once in counter 10
  task automatic parse_short_otiq(part_t a, logic [31:0] wa, logic [31:0] wb);
    locator_t no_locators[$];
    octets_t subs;
    logic [31:0] start;
    data_opts_t o;

    read_some('{CNT_MALFORMED});
    start = seen_counter[CNT_MALFORMED];
    subs = s.data_sub(wa, 1);
    frames::put_octets(subs, short_otiq_sub(wb, 12, 1'b1));
    frames::put_octets(subs, s.data_sub(wb, 3));
    send(s.message(a, subs));
    state_named("octetsToInlineQos 12 behind a permitted DATA", 1'b0, REASON_FRAME);
    send(s.message(a, short_otiq_sub(wa, 0, 1'b0)));
    state_named_bare("octetsToInlineQos 0, big-endian", 1'b0, REASON_FRAME);
    o = frames::default_data();
    o.inline_qos = 1'b1;
    o.otiq_override = 15;
    send(s.message(a, frames::sub_data(o, 32'h0, wa, 64'd4, s.small_payload(20))));
    state_named_bare("octetsToInlineQos 15 with an inline QoS list", 1'b0, REASON_FRAME);
    o = frames::default_data();
    o.otiq_override = 4;
    send(s.message(a, frames::sub_data(o, EID_SPDP_READER, EID_SPDP_WRITER, 64'd5,
                                       frames::spdp_payload(a.prefix, 1'b1, no_locators, 1'b0, 32'd0, 32'd0))));
    state_named_bare("octetsToInlineQos 4 in an SPDP announcement", 1'b0, REASON_FRAME);
    read_some('{CNT_MALFORMED});
    check_count("octetsToInlineQos below 16", CNT_MALFORMED, start, 4);
  endtask

  // One frame with its final record and the changes of counters 10, 11 and
  // 12 stated. A tkeep fault on the last beat is a ragged one.
  task automatic fault_case(string name, octets_t bytes, int keep_beat, int malformed,
                            int truncated);
    int counted[$];
    logic [31:0] start[COUNTERS];
    counted = '{CNT_MALFORMED, CNT_TRUNCATED, CNT_FRAGMENT};
    read_some(counted);
    start = seen_counter;
    if (keep_beat < 0) begin
      send(bytes);
    end else if (keep_beat >= (bytes.size() - 1) / 8) begin
      send_ragged(bytes);
    end else begin
      send_bad_keep(bytes, keep_beat, 8'h0F);
    end
    state_named(name, 1'b0, REASON_FRAME);
    read_some(counted);
    check_count(name, CNT_MALFORMED, start[CNT_MALFORMED], malformed);
    check_count(name, CNT_TRUNCATED, start[CNT_TRUNCATED], truncated);
    check_count(name, CNT_FRAGMENT, start[CNT_FRAGMENT], 0);
  endtask

  // Counter 10 counts a malformed frame and counter 11 a frame that ends
  // before its IPv4 total length, each once, so a frame that is both counts
  // in both. A frame stopped after its EtherType showed IPv4 and before the
  // IPv4 first word counts as cut there.
  task automatic parse_counters(part_t a, logic [31:0] wa, logic [31:0] wb);
    octets_t subs;
    octets_t more;
    octets_t bytes;
    octets_t announcement;
    net_t n;
    data_opts_t o;
    endpoint_desc_t e;
    int plain[$];
    int data_end;

    subs = s.data_sub(wa, 1);
    frames::put_octets(subs, s.data_sub(wb, 2));
    frames::put_octets(subs, s.data_sub(wa, 3));

    // Rejected IPv4 headers, whole and cut
    n = stimulus::net_from(a, a.ip, a.port);
    n.ihl_override = 4;
    fault_case("IHL 4, whole", frames::udp_frame(n, frames::rtps_message(a.prefix, subs)), -1, 1, 0);
    n.cut = 12;
    fault_case("IHL 4, cut", frames::udp_frame(n, frames::rtps_message(a.prefix, subs)), -1, 1, 1);
    n.cut = 0;
    n.ip_length_delta = 40;
    fault_case("IHL 4, total length past the frame", frames::udp_frame(n, frames::rtps_message(a.prefix, subs)),
               -1, 1, 1);
    n = stimulus::net_from(a, a.ip, a.port);
    n.ip_version = 6;
    fault_case("IPv4 version 6, whole", frames::udp_frame(n, frames::rtps_message(a.prefix, subs)), -1, 1, 0);
    n.cut = 30;
    fault_case("IPv4 version 6, cut", frames::udp_frame(n, frames::rtps_message(a.prefix, subs)), -1, 1, 1);

    // A bad tkeep on the beat of the EtherType stops the parse before the
    // IPv4 first word. Before the EtherType, or on the beat of the IPv4
    // first word, the frame is malformed alone.
    bytes = s.message(a, subs);
    fault_case("bad tkeep on the EtherType beat", bytes, 1, 1, 1);
    fault_case("bad tkeep on the IPv4 first word", bytes, 2, 1, 0);
    fault_case("bad tkeep before the EtherType", bytes, 0, 1, 0);
    n = stimulus::net_from(a, a.ip, a.port);
    n.vlans = 2;
    n.outer_tpid = 16'h88A8;
    bytes = frames::udp_frame(n, frames::rtps_message(a.prefix, subs));
    fault_case("bad tkeep on the EtherType beat behind two tags", bytes, 2, 1, 1);
    fault_case("bad tkeep on the IPv4 first word behind two tags", bytes, 3, 1, 0);
    n.vlans = 1;
    bytes = frames::udp_frame(n, frames::rtps_message(a.prefix, subs));
    fault_case("bad tkeep on the tag beat before the EtherType", bytes, 1, 1, 0);
    fault_case("bad tkeep on the EtherType and IPv4 first word behind one tag", bytes, 2, 1, 0);
    fault_case("bad tkeep on an ARP EtherType beat", frames::raw_frame(16'h0806, 60), 1, 1, 0);

    // Parser faults in a frame that is cut as well
    n = stimulus::net_from(a, a.ip, a.port);
    n.cut = 12;
    bytes = frames::udp_frame(n, frames::rtps_message(a.prefix, subs));
    fault_case("bad tkeep and a cut", bytes, 5, 1, 1);
    fault_case("ragged last beat of a cut frame", bytes, (bytes.size() - 1) / 8, 1, 1);
    more = s.data_sub(wa, 1);
    frames::put_octets(more, frames::sub_raw(8'h07, 1'b1, 2000, 28));
    frames::put_octets(more, s.data_sub(wb, 3));
    fault_case("submessage past the message and a cut",
               frames::udp_frame(n, frames::rtps_message(a.prefix, more)), -1, 1, 1);
    more = s.data_sub(wa, 1);
    frames::put_octets(more, short_otiq_sub(wb, 8, 1'b1));
    frames::put_octets(more, s.data_sub(wa, 3));
    fault_case("octetsToInlineQos 8 and a cut", frames::udp_frame(n, frames::rtps_message(a.prefix, more)),
               -1, 1, 1);
    o = frames::default_data();
    o.length_override = 16;
    more = s.data_sub(wa, 1);
    frames::put_octets(more, frames::sub_data(o, 32'h0, wb, 64'd2, s.small_payload(8)));
    frames::put_octets(more, s.data_sub(wa, 3));
    fault_case("DATA of 16 octets and a cut", frames::udp_frame(n, frames::rtps_message(a.prefix, more)),
               -1, 1, 1);
    more = frames::sub_raw(SUB_INFO_SRC, 1'b0, 16, 16);
    frames::put_octets(more, s.data_sub(wa, 3));
    fault_case("INFO_SRC of 16 octets and a cut", frames::udp_frame(n, frames::rtps_message(a.prefix, more)),
               -1, 1, 1);
    n.udp_length_delta = 8;
    fault_case("UDP length past the IPv4 payload and a cut",
               frames::udp_frame(n, frames::rtps_message(a.prefix, subs)), -1, 1, 1);
    n.udp_length_delta = 0;
    bytes = frames::rtps_message(a.prefix, subs);
    bytes[4] = 8'h01;
    fault_case("RTPS version 1 and a cut", frames::udp_frame(n, bytes), -1, 1, 1);
    n.more_fragments = 1'b1;
    n.fragment_offset = 1;
    bytes = frames::ip_frame(n, frames::rtps_message(a.prefix, subs));
    fault_case("fragment at offset 1 with a bad tkeep and a cut", bytes, 6, 1, 1);

    // Runaway lists in a frame cut behind a later writer ID count in both,
    // and a cut inside the runaway DATA leaves the announcement ignored
    e = stimulus::endpoint(a, stimulus::writer(24'h0A_0D11), "Lamp", -1, -1, -1);
    announcement = sedp_sub(e, 1'b1, 1'b1, 0, plain, 0, 1'b1);
    data_end = 14 + 20 + 8 + 20 + announcement.size();
    more = announcement;
    frames::put_octets(more, s.data_sub(wb, 3));
    bytes = s.message(a, more);
    fault_case("runaway SEDP list, cut behind a later writer ID", bytes[0:data_end + 19], -1, 1, 1);
    fault_case("runaway SEDP list, cut inside its DATA", bytes[0:data_end - 41], -1, 0, 1);
    announcement = runaway_inline_sub(e, 1'b0);
    data_end = 14 + 20 + 8 + 20 + announcement.size();
    more = announcement;
    frames::put_octets(more, s.data_sub(wb, 3));
    bytes = s.message(a, more);
    fault_case("runaway inline QoS list, cut behind a later writer ID", bytes[0:data_end + 19], -1, 1, 1);
  endtask

  // Frames that are not DDS, cut after 70 of the 122 octets of their IPv4
  // total length, count as truncated all the same
  task automatic parse_cut_not_dds(part_t a);
    octets_t text;
    net_t n;
    for (int i = 0; i < 80; i++) begin
      text.push_back(8'h61 + 8'(i % 26));
    end
    n = stimulus::net_from(a, a.ip, a.port);
    n.protocol = 8'd6;
    n.cut = 52;
    fault_case("TCP, cut", frames::udp_frame(n, text), -1, 0, 1);
    n = frames::default_net(a.ip, a.port, 32'h0A63_0001, 16'd9999);
    n.cut = 52;
    fault_case("UDP to port 9999 without RTPS, cut", frames::udp_frame(n, text), -1, 0, 1);
  endtask

  // Beat ahead of the one that holds the PID_SENTINEL at the end of a frame
  function automatic int beat_before_sentinel(octets_t bytes);
    int at;
    at = bytes.size() - 4;
    if (!({bytes[at], bytes[at + 1]} inside {16'h0001, 16'h0100}) || bytes[at + 2] != 8'h00 ||
        bytes[at + 3] != 8'h00) begin
      fail("bench: the frame does not end with PID_SENTINEL");
    end
    return at / 8 - 1;
  endfunction

  // An SPDP and an SEDP announcement whose parameter list runs on past a
  // beat with a bad tkeep, the beat ahead of PID_SENTINEL. The parse stops
  // behind that beat, so the announcement is cut and neither reaches the
  // tables. The SEDP writer is compatible with the stored reader of b.
  task automatic parse_keep_announcements(part_t a);
    logic [7:0] keeps[4] = '{8'h00, 8'h0F, 8'hFE, 8'h7F};
    part_t fresh[4];
    logic [31:0] writers[4];
    octets_t bytes;
    logic [31:0] start[COUNTERS];
    int counted[$];
    string name;

    counted = '{CNT_MALFORMED, CNT_TRUNCATED, CNT_PART_LEARNED, CNT_EP_STORED};
    read_some(counted);
    start = seen_counter;
    foreach (keeps[k]) begin
      fresh[k] = s.make_part(1, 24 + k);
      bytes = s.spdp(fresh[k]);
      send_bad_keep(bytes, beat_before_sentinel(bytes), keeps[k]);
      state_named($sformatf("SPDP list past a tkeep of %h", keeps[k]), 1'b0, REASON_FRAME);
      writers[k] = stimulus::writer(24'h0A_0D31 + 24'(k));
      bytes = s.sedp(a, stimulus::endpoint(a, writers[k], "Lamp", -1, -1, -1), 1'b1);
      send_bad_keep(bytes, beat_before_sentinel(bytes), keeps[k]);
      state_named($sformatf("SEDP list past a tkeep of %h", keeps[k]), 1'b0, REASON_FRAME);
    end
    settle();

    // Neither the participants nor the writers are known
    foreach (keeps[k]) begin
      send(s.one(fresh[k], EID_MESSAGE_W));
      state_named($sformatf("participant of the SPDP list past a tkeep of %h", keeps[k]), 1'b0,
                  REASON_UNKNOWN);
      send(s.one(a, writers[k]));
      state_named($sformatf("writer of the SEDP list past a tkeep of %h", keeps[k]), 1'b0,
                  REASON_NO_PERMIT);
    end
    read_some(counted);
    name = "announcements past a bad tkeep";
    check_count(name, CNT_MALFORMED, start[CNT_MALFORMED], 8);
    check_count(name, CNT_TRUNCATED, start[CNT_TRUNCATED], 0);
    check_count(name, CNT_PART_LEARNED, start[CNT_PART_LEARNED], 0);
    check_count(name, CNT_EP_STORED, start[CNT_EP_STORED], 0);
  endtask

  // Random frames of one to four submessages from a known participant: user
  // and built-in DATA, SPDP and SEDP announcements with unpadded parameter
  // lengths and inline QoS lists of odd lengths in both byte orders, runaway
  // lists, octetsToInlineQos below 16, submessages past the message and
  // skipped ones. A frame may be cut and may carry a bad tkeep two beats or
  // more behind its last announcement. Every newcomer is probed at the end.
  task automatic parse_random(part_t a, logic [31:0] wa, logic [31:0] wb, int frames_count);
    part_t fresh[$];
    part_t p;
    octets_t subs;
    octets_t bytes;
    endpoint_desc_t e;
    int inline_lengths[$];
    int announce_end;
    int subs_count;
    int queued;
    int cut;
    int keep_beat;
    int lowest;
    int last_beat;
    int serial;
    bit spdp_used;
    bit little;
    bit is_writer;
    logic [31:0] writers[3];

    writers = '{wa, wb, EID_MESSAGE_W};
    queued = 0;
    serial = 0;
    for (int i = 0; i < frames_count; i++) begin
      subs.delete();
      announce_end = 0;
      spdp_used = 1'b0;
      subs_count = 1 + s.rng.below(4);
      for (int k = 0; k < subs_count; k++) begin
        little = s.rng.next()[0];
        inline_lengths.delete();
        if (s.rng.percent(40)) begin
          repeat (1 + s.rng.below(3)) inline_lengths.push_back(1 + s.rng.below(9));
        end
        serial++;
        is_writer = s.rng.next()[0];
        e = stimulus::endpoint(a, is_writer ? stimulus::writer(24'h0E_0000 + 24'(serial)) :
                                              stimulus::reader(24'h0E_0000 + 24'(serial)),
                               $sformatf("Rand%0d", s.rng.below(4)), s.rng.below(4) - 1,
                               s.rng.below(5) - 1, s.rng.below(3) - 1);
        case (s.rng.below(12))
          0, 1: begin
            if (spdp_used) begin
              frames::put_octets(subs, s.data_sub(wa, k));
            end else begin
              p = s.make_part(4, 1 + fresh.size() % 250);
              fresh.push_back(p);
              spdp_used = 1'b1;
              frames::put_octets(subs, spdp_sub(p, little, s.rng.percent(50) ? 1 + s.rng.below(7) : 0,
                                                inline_lengths, s.rng.below(4), 1'b0));
              announce_end = 62 + subs.size();
            end
          end
          2: begin
            frames::put_octets(subs, sedp_sub(e, is_writer, little, s.rng.percent(50) ? 1 + s.rng.below(7) : 0,
                                              inline_lengths, s.rng.below(4), 1'b0));
            announce_end = 62 + subs.size();
            queued++;
          end
          3: begin
            case (s.rng.below(3))
              0: frames::put_octets(subs, sedp_sub(e, 1'b1, little, s.rng.below(4), inline_lengths,
                                                   s.rng.below(4), 1'b1));
              1: frames::put_octets(subs, spdp_sub(s.make_part(4, 251), little, s.rng.below(4),
                                                   inline_lengths, s.rng.below(4), 1'b1));
              default: frames::put_octets(subs, runaway_inline_sub(e, little));
            endcase
          end
          4: frames::put_octets(subs, short_otiq_sub(writers[s.rng.below(3)], s.rng.below(16), little));
          5: frames::put_octets(subs, frames::sub_raw(8'h07, little, 2000, 28));
          6: begin
            frames::put_octets(subs, frames::sub_pad(little, 4 * s.rng.below(3)));
            frames::put_octets(subs, frames::sub_heartbeat(little, wa, 3));
          end
          default: frames::put_octets(subs, s.data_sub(writers[s.rng.below(3)], k));
        endcase
      end
      bytes = s.message(a, subs);

      // A cut, mostly behind the RTPS header
      if (s.rng.percent(35)) begin
        cut = 13 + s.rng.below(bytes.size() - 13);
        if (cut < 62 && s.rng.percent(70)) begin
          cut = 62 + s.rng.below(bytes.size() - 62);
        end
        bytes = bytes[0:cut - 1];
      end

      // A bad tkeep clear of every announcement
      keep_beat = -1;
      last_beat = (bytes.size() - 1) / 8;
      if (s.rng.percent(25)) begin
        lowest = (announce_end > 0) ? announce_end / 8 + 2 : 0;
        if (lowest <= last_beat) begin
          keep_beat = lowest + s.rng.below(last_beat - lowest + 1);
        end
      end
      if (keep_beat < 0) begin
        send(bytes);
      end else if (keep_beat == last_beat) begin
        send_ragged(bytes);
      end else begin
        send_bad_keep(bytes, keep_beat, s.rng.percent(50) ? 8'h0F : 8'h00);
      end
      if (queued >= 3) begin
        settle();
        queued = 0;
      end
    end
    settle();
    foreach (fresh[i]) begin
      send(s.one(fresh[i], EID_SEDP_PUB));
    end
    drain();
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
    send_ragged(bytes);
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
  // burst: the endpoint table filled and cleared, then 40 announcements at
  // line rate with the ingress ready throughout
  // ---------------------------------------------------------------------------

  task automatic test_burst();
    part_t a;
    part_t b;
    logic [31:0] writers[$];
    slot_t pidx;
    bit used[SET_SPACE];
    logic [31:0] eid;
    int accepted;
    int earlier;
    int refused_before;

    a = s.make_part(1, 30);
    b = s.make_part(2, 31);
    learn('{a, b});
    burst_full(a, b);
    burst_clear(a, b);

    // The owners of the full table come back with new generations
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
      if (!used[set_of(pidx, eid)]) begin
        used[set_of(pidx, eid)] = 1'b1;
        writers.push_back(eid);
      end
    end
    earlier = m.sedp_accepted_total;
    refused_before = m.refused_total;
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
    $display("burst: %0d announcements accepted, %0d refused", accepted,
             m.refused_total - refused_before);
    if (m.refused_total - refused_before < 1 || accepted < SAFE_QUEUE_DEPTH) begin
      fail($sformatf("burst: %0d accepted and %0d refused of 40", accepted,
                     m.refused_total - refused_before));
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
    burst_depth(a);
  endtask

  // As many announcements as the queue holds, sent back to back to an idle
  // queue, are all taken, and one more right behind them is refused. The
  // frames end well inside a wrap of the scan, so no record leaves first.
  task automatic burst_depth(part_t a);
    int counted[$];
    logic [31:0] start[COUNTERS];

    counted = '{CNT_EP_STORED, CNT_QUEUE_FULL};
    read_some(counted);
    start = seen_counter;
    tolerant_mode = 1'b1;
    for (int i = 0; i <= SAFE_QUEUE_DEPTH; i++) begin
      announce(a, stimulus::endpoint(a, stimulus::reader(24'h1E_0200 + 24'(i)),
                                     $sformatf("Depth%0d", i), -1, -1, -1), 1'b0);
      if (i < SAFE_QUEUE_DEPTH) begin
        state_final(1'b1, REASON_BUILTIN);
      end else begin
        state_final(1'b0, REASON_FRAME);
      end
    end
    wait_sent();
    tolerant_mode = 1'b0;
    drain();
    settle();
    read_some(counted);
    check_count("full match queue", CNT_EP_STORED, start[CNT_EP_STORED], SAFE_QUEUE_DEPTH);
    check_count("full match queue", CNT_QUEUE_FULL, start[CNT_QUEUE_FULL], 1);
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

  // A writer in the given permit set. The set hash takes the entity ID's
  // bits from bit 8 up as they are, so those bits are solved for.
  function automatic logic [31:0] writer_for_set(slot_t pidx, set_t set, logic [7:0] key);
    logic [31:0] eid;
    eid = {key, 24'h00_0002};
    eid |= 32'(set ^ set_of(pidx, eid)) << 8;
    if (set_of(pidx, eid) != set) begin
      fail($sformatf("bench: writer %h is not in permit set %0d", eid, set));
    end
    return eid;
  endfunction

  // Checks of writers in messages of up to 32, each counting the endpoint
  // that its permit came from
  function automatic void probe_writers(part_t owner, logic [31:0] writers[$]);
    logic [31:0] chunk[$];
    foreach (writers[i]) begin
      chunk.push_back(writers[i]);
      if (chunk.size() == 32 || i == writers.size() - 1) begin
        send(s.dense(owner, chunk, chunk.size()));
        mark_probe(PROBE_ENDPOINT);
        chunk.delete();
      end
    end
  endfunction

  // The endpoint table filled to EP_ENTRIES with writers of one topic, each
  // in a permit set of its own, then write-backs, refusals, an update in
  // place, and a reader that meets every stored writer
  task automatic burst_full(part_t a, part_t b);
    part_t owner;
    slot_t pidx[2];
    int index;
    logic [31:0] eid;
    logic [31:0] filled[2][$];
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
    pidx[0] = m.find_participant(a.prefix);
    pidx[1] = m.find_participant(b.prefix);
    tick_origin = NO_TICKS;
    tolerant_mode = 1'b1;
    index = 0;
    while (m.endpoints.size() < EP_ENTRIES) begin
      for (int k = 0; k < SAFE_QUEUE_DEPTH && m.endpoints.size() + k < EP_ENTRIES; k++) begin
        owner = (index % 2 == 0) ? a : b;
        eid = writer_for_set(pidx[index % 2], set_t'(index % PERMIT_SETS),
                             8'(8'h60 + index / PERMIT_SETS));
        announce(owner, stimulus::endpoint(owner, eid, "Fill", -1, -1, -1), 1'b1);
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
    $display("burst: %0d writers announced to fill the endpoint table", index);
    foreach (m.endpoints[i]) begin
      if (m.endpoints[i].is_writer) begin
        filled[(m.endpoints[i].pidx == pidx[0]) ? 0 : 1].push_back(m.endpoints[i].eid);
      end
    end
    counted = '{CNT_EP_STORED, CNT_EP_UPDATED, CNT_EP_TABLE_FULL, CNT_PERMIT_INSTALL, CNT_PARITY,
                CNT_SCRUB_CLEARED};
    read_some(counted);
    start = seen_counter;

    // Writers announced again while a scrub pass reads the full table, so
    // that write-backs meet the scrub's requests on the endpoint port. Every
    // entry is current and survives the pass.
    run_ticks(1, FAST_TICK_CYCLES);
    for (int i = 0; i < WRITEBACK_ROUNDS; i++) begin
      if (i % SAFE_QUEUE_DEPTH == 0) begin
        send_marker();
      end
      owner = (i % 2 == 0) ? a : b;
      announce(owner, stimulus::endpoint(owner, filled[i % 2][i / 2], "Fill", -1, -1, -1), 1'b1);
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
    mark_probe(PROBE_ENDPOINT);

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
    start = seen_counter;

    // A reader of the fill topic, refused for want of an entry, meets every
    // stored writer, whose check then passes on the new permit
    announce(b, stimulus::endpoint(b, stimulus::reader(24'h1F_0103), "Fill", -1, -1, -1), 1'b0);
    settle();
    idle(INSTALL_WAIT);
    probe_writers(a, filled[0]);
    probe_writers(b, filled[1]);
    drain();
    read_some(counted);
    check_count("reader of a full table", CNT_EP_TABLE_FULL, start[CNT_EP_TABLE_FULL], 1);
    check_count("reader of a full table", CNT_PERMIT_INSTALL, start[CNT_PERMIT_INSTALL],
                filled[0].size() + filled[1].size());
    report_capacity("endpoint", endpoints_found, EP_ENTRIES);
  endtask

  // Read a counter until it has moved by the given change, for at most the
  // given number of cycles. The model's value holds only at the end.
  task automatic await_count(string what, int index, logic [31:0] start, int change, int limit);
    longint since;
    since = cycle;
    m.loose[index] = 1'b1;
    read_some('{index});
    while (seen_counter[index] - start != 32'(change) && cycle - since < limit) begin
      idle(POLL_CYCLES);
      read_some('{index});
    end
    m.loose[index] = 1'b0;
    check_count(what, index, start, change);
  endtask

  // Both owners of the full table leave with a lease of 0 ms, and the walk
  // of the next tick retires them. A second tick, which may fall in the
  // first pass, gives a pass that starts after the walk and clears every
  // entry, the last index included, and every permit.
  task automatic burst_clear(part_t a, part_t b);
    int ways;
    logic [31:0] start[COUNTERS];

    ways = 0;
    for (int set = 0; set < SET_SPACE; set++) begin
      ways += m.ways_used(set_t'(set));
    end
    read_some('{CNT_PART_RETIRED, CNT_SCRUB_CLEARED});
    start = seen_counter;
    send(s.spdp_lease(a, 32'd0, 32'd0));
    send(s.spdp_lease(b, 32'd0, 32'd0));
    drain();
    idle(100);
    m.loose[CNT_SCRUB_OVERRUN] = 1'b1;
    run_ticks(1, FAST_TICK_CYCLES);
    idle(WALK_WAIT);
    run_ticks(1, FAST_TICK_CYCLES);
    await_count("full tables left stale", CNT_SCRUB_CLEARED, start[CNT_SCRUB_CLEARED],
                EP_ENTRIES + ways, 2 * SCRUB_PASS);
    read_some('{CNT_PART_RETIRED, CNT_SCRUB_CLEARED});
    check_count("full tables left stale", CNT_PART_RETIRED, start[CNT_PART_RETIRED], 2);
  endtask

  // ---------------------------------------------------------------------------
  // collide: prefixes sharing one, two and three candidate slots
  // ---------------------------------------------------------------------------

  // A prefix whose first k candidate slots are taken and the rest free, or
  // all three taken for k = 3
  function automatic logic [95:0] colliding_prefix(int k);
    logic [95:0] prefix;
    bit ok;
    for (int tries = 0; tries < 4_000_000; tries++) begin
      prefix = {8'h01, 8'h0F, s.rng.next()[15:0], s.rng.next(), s.rng.next()};
      ok = 1'b1;
      for (int j = 0; j < 3; j++) begin
        ok &= (m.part_valid[candidate(prefix, j)] == (j < k));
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
    collide_fill();
  endtask

  // A new prefix whose first candidate is the given slot. The first fold is
  // the XOR of all octets, so the last octet aims it at the slot, and the
  // draw is repeated until the whole candidate fits.
  function automatic logic [95:0] prefix_at(int slot);
    logic [95:0] prefix;
    logic [7:0] fold;
    for (int tries = 0; tries < 10_000; tries++) begin
      prefix = {8'h01, 8'h0F, s.rng.next()[15:0], s.rng.next(), s.rng.next()};
      fold = 8'h00;
      for (int i = 0; i < 12; i++) begin
        fold ^= prefix[8*i +: 8];
      end
      prefix[7:0] ^= fold ^ 8'(slot);
      if (int'(candidate(prefix, 0)) == slot && m.find_participant(prefix) < 0) begin
        return prefix;
      end
    end
    fail($sformatf("bench: no prefix for participant slot %0d", slot));
    return prefix;
  endfunction

  // A built-in DATA from every participant that the model holds, in
  // messages of up to 32 from each stored locator
  function automatic void probe_slots();
    part_t held[$];
    part_t p;
    octets_t subs;
    int first;
    for (int slot = 0; slot < SLOT_SPACE; slot++) begin
      if (m.part_valid[slot]) begin
        p.prefix = m.part_prefix[slot];
        p.ip = m.part_ip[slot];
        p.port = m.part_port[slot];
        p.little = slot[0];
        held.push_back(p);
      end
    end
    first = 0;
    foreach (held[i]) begin
      frames::put_octets(subs, frames::sub_info_src(held[i].prefix, held[i].little));
      frames::put_octets(subs, frames::sub_data_short(held[i].little, EID_SEDP_PUB, 64'(i + 1)));
      if (i == held.size() - 1 || i - first == 31 || held[i + 1].ip != held[i].ip ||
          held[i + 1].port != held[i].port) begin
        send(s.message(held[first], subs));
        mark_probe(PROBE_PARTICIPANT);
        subs.delete();
        first = i + 1;
      end
    end
  endfunction

  // The participant table filled to PART_SLOTS from one locator: random
  // prefixes for three quarters of the slots, which the hash refuses in
  // part, then one prefix aimed at each slot left free, then prefixes that
  // the full table refuses. Every participant held is then probed.
  task automatic collide_fill();
    part_t site;
    int offered;
    int free_slots[$];
    int counted[$];
    logic [31:0] start[COUNTERS];

    tick_origin = NO_TICKS;
    counted = '{CNT_PART_LEARNED, CNT_PART_REFUSED};
    read_some(counted);
    start = seen_counter;
    site = s.make_part(4, 10);
    offered = PART_SLOTS * 3 / 4;
    for (int i = 0; i < offered; i++) begin
      site.prefix = {8'h01, 8'h0F, s.rng.next()[15:0], s.rng.next(), s.rng.next()};
      send(s.spdp(site));
    end
    drain();
    idle(100);
    read_some(counted);
    if (seen_counter[CNT_PART_LEARNED] - start[CNT_PART_LEARNED] +
        seen_counter[CNT_PART_REFUSED] - start[CNT_PART_REFUSED] != 32'(offered)) begin
      fail($sformatf("random prefixes: %0d learned and %0d refused of %0d",
                     seen_counter[CNT_PART_LEARNED] - start[CNT_PART_LEARNED],
                     seen_counter[CNT_PART_REFUSED] - start[CNT_PART_REFUSED], offered));
    end
    for (int slot = 0; slot < SLOT_SPACE; slot++) begin
      if (!m.part_valid[slot]) begin
        free_slots.push_back(slot);
      end
    end
    $display("collide: %0d random prefixes, %0d refused, %0d slots left free", offered,
             seen_counter[CNT_PART_REFUSED] - start[CNT_PART_REFUSED], free_slots.size());
    start = seen_counter;

    // Aimed prefixes fill the table, and a full table refuses any prefix
    foreach (free_slots[i]) begin
      site.prefix = prefix_at(free_slots[i]);
      send(s.spdp(site));
    end
    for (int i = 0; i < 8; i++) begin
      site.prefix = {8'h01, 8'h0F, s.rng.next()[15:0], s.rng.next(), s.rng.next()};
      send(s.spdp(site));
    end
    drain();
    idle(100);
    read_some(counted);
    check_count("participant table filled", CNT_PART_LEARNED, start[CNT_PART_LEARNED],
                free_slots.size());
    check_count("participant table filled", CNT_PART_REFUSED, start[CNT_PART_REFUSED], 8);
    probe_slots();
    drain();
    report_capacity("participant", participants_found, PART_SLOTS);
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
    slot_t pidx;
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
      far[k] = writer_in_set(pidx, set_of(pidx, near[k]), avoid);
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
    cut_after_clear();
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

  // Power-up of the cut run, whose clear a core reset cut. Each participant
  // takes a first candidate slot of its own, so none can be refused, and
  // the scrub pass of the next tick finds no word with bad parity or stale.
  task automatic cut_after_clear();
    bit taken[SLOT_SPACE];
    part_t p;
    logic [31:0] start[COUNTERS];
    int counted[$];
    int saved_period;
    string name;

    counted = '{CNT_PART_LEARNED, CNT_PART_REFUSED, CNT_PARITY, CNT_SCRUB_CLEARED,
                CNT_SCRUB_OVERRUN};
    read_some(counted);
    start = seen_counter;
    foreach (taken[i]) begin
      taken[i] = 1'b0;
    end

    // Participants in first candidate slots of their own
    for (int i = 0; i < CLEAR_LEARNED; i++) begin
      p = s.make_part(5, 1 + i);
      while (taken[candidate(p.prefix, 0)]) begin
        p = s.make_part(5, 1 + i);
      end
      taken[candidate(p.prefix, 0)] = 1'b1;
      send(s.spdp(p));
    end
    drain();
    idle(100);

    // A scrub pass between two ticks
    saved_period = tick_period;
    tick_period = QUIET_PASS_CYCLES;
    tick_limit = tick_count + 2;
    tick_origin = cycle + 10 - tick_period;
    wait_tick(tick_limit, 2);
    tick_origin = NO_TICKS;
    tick_limit = 32'h7FFF_FFFF;
    tick_period = saved_period;
    read_some(counted);
    name = "start-up behind a core reset inside the power-up clear";
    check_count(name, CNT_PART_LEARNED, start[CNT_PART_LEARNED], CLEAR_LEARNED);
    check_count(name, CNT_PART_REFUSED, start[CNT_PART_REFUSED], 0);
    check_count(name, CNT_PARITY, start[CNT_PARITY], 0);
    check_count(name, CNT_SCRUB_CLEARED, start[CNT_SCRUB_CLEARED], 0);
    check_count(name, CNT_SCRUB_OVERRUN, start[CNT_SCRUB_OVERRUN], 0);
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
    config_wildcard(a);
    config_bad_keep();
  endtask

  // Two wildcard permits in one frame with a bad tkeep on beat 6, inside the
  // first command (payload octets 42 to 69 and 70 to 97). The parse stops
  // behind that beat, so the first command is cut, which makes it bad, and
  // the second never runs. Both prefixes are unknown to the table.
  task automatic config_bad_keep();
    logic [7:0] keeps[4] = '{8'h00, 8'h0F, 8'hFE, 8'h7F};
    logic [31:0] writer;
    part_t first;
    part_t second;
    octets_t commands;
    logic [31:0] start[COUNTERS];
    int counted[$];

    writer = stimulus::writer(24'h0D_0101);
    counted = '{CNT_MALFORMED, CNT_CONFIG_BAD};
    read_some(counted);
    start = seen_counter;
    foreach (keeps[k]) begin
      first = s.make_part(4, 1 + 2 * k);
      second = s.make_part(4, 2 + 2 * k);
      commands.delete();
      frames::put_write_permit(commands, 8'd1, 1'b1, first.prefix, WILDCARD_EID, first.ip, first.port);
      frames::put_write_permit(commands, 8'd2, 1'b1, second.prefix, WILDCARD_EID, second.ip,
                               second.port);
      send_bad_keep(stimulus::config_frame(commands), 6, keeps[k]);
      state_named_bare($sformatf("two permits with a tkeep of %h on beat 6", keeps[k]), 1'b0,
                       REASON_FRAME);
      drain();
      send(s.one(first, writer));
      state_named($sformatf("first permit, cut by a tkeep of %h", keeps[k]), 1'b0, REASON_UNKNOWN);
      send(s.one(second, writer));
      state_named($sformatf("second permit, behind a tkeep of %h", keeps[k]), 1'b0, REASON_UNKNOWN);
      drain();
    end
    read_some(counted);
    check_count("permits with a bad tkeep", CNT_MALFORMED, start[CNT_MALFORMED], 4);
    check_count("permits with a bad tkeep", CNT_CONFIG_BAD, start[CNT_CONFIG_BAD], 4);
  endtask

  // Wildcard static permits, writer entity ID 0, for a participant that is
  // unknown and for the known one. Each frame states its final record, and
  // the reason-4 records are counted here as well as by the model.
  task automatic config_wildcard(part_t a);
    localparam logic [31:0] EID_C3_WRITER = 32'h0003_00C3;
    part_t u;
    part_t other;
    part_t moved;
    logic [31:0] wx;
    logic [31:0] wy;
    logic [31:0] wz;
    logic [31:0] reason4_start;
    octets_t subs;

    // Two prefixes at one address and port
    u = s.make_part(3, 102);
    other = s.make_part(3, 102);
    wx = stimulus::writer(24'h0D_0001);
    wy = stimulus::writer(24'h0D_0002);
    wz = stimulus::writer(24'h0D_0003);
    read_some('{CNT_REASON_BASE + REASON_STATIC});
    reason4_start = seen_counter[CNT_REASON_BASE + REASON_STATIC];

    // Every writer of the prefix at the permit's address and port
    write_static(4, 1'b1, u.prefix, WILDCARD_EID, u.ip, u.port);
    send(s.one(u, wx));
    state_named("wildcard permit, first user writer", 1'b1, REASON_STATIC);
    send(s.one(u, wy));
    state_named("wildcard permit, second user writer", 1'b1, REASON_STATIC);
    send(s.user(u, '{wy, wx}));
    state_named("wildcard permit, both writers in one message", 1'b1, REASON_STATIC);
    subs = frames::sub_data_frag(frames::default_data(), 32'h0, wy, 64'd3, s.small_payload(5));
    send(s.message(u, subs));
    state_named("wildcard permit, DATA_FRAG", 1'b1, REASON_STATIC);
    send(earliest(u, EID_SEDP_PUB));
    state_named("wildcard permit, SEDP writer", 1'b1, REASON_STATIC);
    send(earliest(u, EID_C3_WRITER));
    state_named("wildcard permit, built-in writer of kind C3", 1'b1, REASON_STATIC);
    send(earliest(u, WILDCARD_EID));
    state_named("wildcard permit, writer entity ID 0", 1'b1, REASON_STATIC);
    send(earliest(u, EID_SPDP_WRITER));
    state_named("wildcard permit, SPDP writer", 1'b1, REASON_SPDP);

    // Another port, address or prefix
    send(s.one_from(u, wx, u.ip, u.port + 16'd1));
    state_named("wildcard permit, wrong UDP port", 1'b0, REASON_UNKNOWN);
    send(s.one_from(u, wx, u.ip ^ 32'h0000_0100, u.port));
    state_named("wildcard permit, wrong IPv4 address", 1'b0, REASON_UNKNOWN);
    send(s.one(other, wx));
    state_named("wildcard permit, another prefix", 1'b0, REASON_UNKNOWN);
    drain();

    // Exact again for one writer, then a wildcard again, then invalid
    write_static(4, 1'b1, u.prefix, wx, u.ip, u.port);
    send(s.one(u, wx));
    state_named("wildcard permit rewritten exact, its writer", 1'b1, REASON_STATIC);
    send(s.one(u, wy));
    state_named("wildcard permit rewritten exact, other writer", 1'b0, REASON_UNKNOWN);
    send(earliest(u, EID_SEDP_PUB));
    state_named("wildcard permit rewritten exact, SEDP writer", 1'b0, REASON_UNKNOWN);
    write_static(4, 1'b1, u.prefix, WILDCARD_EID, u.ip, u.port);
    send(s.one(u, wy));
    state_named("wildcard permit written again, other writer", 1'b1, REASON_STATIC);
    write_static(4, 1'b0, u.prefix, WILDCARD_EID, u.ip, u.port);
    send(s.one(u, wx));
    state_named("wildcard permit with valid 0, user writer", 1'b0, REASON_UNKNOWN);
    send(earliest(u, EID_SEDP_PUB));
    state_named("wildcard permit with valid 0, SEDP writer", 1'b0, REASON_UNKNOWN);
    drain();

    // An SEDP announcement from an address other than the stored one is
    // taken on a wildcard permit, and its writer meets a reader
    moved = a;
    moved.ip = a.ip ^ 32'h0000_0080;
    write_static(6, 1'b1, a.prefix, WILDCARD_EID, moved.ip, 16'd7410);
    announce(moved, stimulus::endpoint(a, wz, "Wild", -1, -1, -1), 1'b1);
    state_named("wildcard permit, SEDP announcement from another address", 1'b1,
                REASON_STATIC);
    announce(a, stimulus::endpoint(a, stimulus::reader(24'h0D_0004), "Wild", -1, -1, -1),
             1'b0);
    settle();
    send(s.one(a, wz));
    state_named("wildcard permit, writer announced from another address", 1'b1,
                REASON_PERMIT);

    // A wildcard permit of a known participant ranks above rules 3 and 4
    write_static(5, 1'b1, a.prefix, WILDCARD_EID, a.ip, a.port);
    send(earliest(a, EID_SEDP_SUB));
    state_named("wildcard permit of a known participant, SEDP writer", 1'b1, REASON_STATIC);
    send(s.one(a, stimulus::writer(24'h0D_0005)));
    state_named("wildcard permit of a known participant, writer without a permit", 1'b1,
                REASON_STATIC);
    read_some('{CNT_REASON_BASE + REASON_STATIC});
    check_count("wildcard permit, reason 4 records", CNT_REASON_BASE + REASON_STATIC,
                reason4_start, 25);
  endtask

  // ---------------------------------------------------------------------------
  // lease: expiry, retire by generation, scrub of stale entries
  // ---------------------------------------------------------------------------

  // A prefix whose candidate slots are all free, or whose first candidate
  // is the given slot
  function automatic logic [95:0] prefix_for_slot(int slot);
    logic [95:0] prefix;
    for (int tries = 0; tries < 1_000_000; tries++) begin
      prefix = {8'h01, 8'h0F, s.rng.next()[15:0], s.rng.next(), s.rng.next()};
      if ((slot < 0) ? (!m.part_valid[candidate(prefix, 0)] &&
                        !m.part_valid[candidate(prefix, 1)] &&
                        !m.part_valid[candidate(prefix, 2)])
                     : (int'(candidate(prefix, 0)) == slot)) begin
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
    for (int k = 0; k < 2; k++) begin
      filler[k] = s.make_part(2, 116 + k);
      filler[k].prefix = prefix_for_slot(int'(candidate(third.prefix, k)));
    end
    learn('{filler[0], filler[1]});
    send(s.spdp_lease(third, 32'd0, 32'h0060_0000));
    drain();
    idle(50);
    if (m.find_participant(third.prefix) != int'(candidate(third.prefix, 2))) begin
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
    // tick, which falls early in a flood of back-to-back INFO_SRC. The walk
    // must reach the slot before the flood ends, which it does only if the
    // ingress gives the participant port its share under that load.
    for (int host = 120; host < 200; host++) begin
      gone = s.make_part(2, host);
      if (m.slot_for(gone.prefix) >= LATE_SLOT) begin
        break;
      end
    end
    send(s.spdp_lease(gone, 32'd0, 32'd0));
    drain();
    idle(50);
    send(s.one(gone, EID_SEDP_PUB));
    drain();
    flood.delete();
    for (int i = 0; i < FLOOD_FRAME_SOURCES; i++) begin
      frames::put_octets(flood, frames::sub_info_src((i % 2 == 1) ? a.prefix : l.prefix, i[0]));
    end
    next_tick = tick_origin + longint'(tick_count + 1) * tick_period;
    while (cycle < next_tick - 150) begin
      @(negedge clk_core);
    end
    for (int sent = FLOOD_FRAME_SOURCES; sent < FLOOD_SOURCES; sent += FLOOD_FRAME_SOURCES) begin
      send(s.message(a, flood));
    end
    frames::put_octets(flood, frames::sub_data_short(1'b1, EID_SEDP_PUB, 64'd1));
    send(s.message(a, flood));
    send(s.one(gone, EID_SEDP_PUB));
    state_named("participant retired by a walk under a source-prefix load", 1'b0, REASON_UNKNOWN);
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
    slot_t pidx;
    logic [31:0] wa;
    logic [31:0] avoid[$];
    int graced;

    a = s.make_part(1, 150);
    b = s.make_part(2, 151);
    tick_origin = NO_TICKS;
    learn('{a, b});

    // Two permits in the last set, which the scrub clears after the retire
    pidx = m.find_participant(a.prefix);
    wa = writer_in_set(pidx, set_t'(PERMIT_SETS - 1), avoid);
    avoid.push_back(wa);
    announce(a, stimulus::endpoint(a, wa, "Grace", -1, -1, -1), 1'b1);
    announce(a, stimulus::endpoint(a, writer_in_set(pidx, set_t'(PERMIT_SETS - 1), avoid), "Grace",
                                   -1, -1, -1), 1'b1);
    announce(b, stimulus::endpoint(b, stimulus::reader(24'h0B_F002), "Grace", -1, -1, -1), 1'b0);
    settle();
    connect(b, stimulus::writer(24'h0B_F003), a, stimulus::reader(24'h0A_F004), "Grace2");

    core_reset_pulse(4);
    wait_startup();
    m.loose[CNT_SCRUB_OVERRUN] = 1'b1;
    send(frames::raw_frame(16'h0806, 60));
    drain();
    graced = 0;
    for (int i = 0; i < SLOT_SPACE; i++) begin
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
    participants_found = 0;
    endpoints_found = 0;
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
    $display("test %s seed %0d clk_core %0.3f ns, %0d slots, %0d entries, %0d sets", test_name,
             seed, period_ns, PART_SLOTS, EP_ENTRIES, PERMIT_SETS);
    check_hashes();
    power_up(test_name == "cut");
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
