// =============================================================================
// ddsfw_unit_harness.sv  Filter top with stimulus and table access
// =============================================================================

`timescale 1ns/1ps

module ddsfw_unit_harness;

  import ddsfw_frames::*;
  import ddsfw_unit_words::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

`ifdef DDSFW_LARGE
  localparam real CORE_PERIOD_NS = 8.333;
`else
  localparam real CORE_PERIOD_NS = 7.5;
`endif
  localparam real PT_PERIOD_NS   = 8.0;
  localparam int  RESET_CYCLES   = 8;
  localparam int  STARTUP_LIMIT  = 4_000 * TABLE_SCALE;
  localparam int  RECORD_LIMIT   = 2_000;
  localparam int  RUN_LIMIT      = 200_000 * TABLE_SCALE;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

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

  logic          scan_mode;
  logic          scan_en;
  logic [7:0]    scan_in;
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
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  longint cycle;

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_pt = 1'b0;
    forever #(PT_PERIOD_NS / 2.0) clk_pt = ~clk_pt;
  end

  initial cycle = 0;

  always @(posedge clk_core) cycle++;

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  string bench    = "unit";
  string variant  = "default";
  int    seed     = 1;
  string fault    = "none";
  int    checks   = 0;
  int    failures = 0;

  // A bad run names its fault with +fault=NAME, which the bench must know
  function automatic void start_run(string bench_name, string variant_name, string known_fault);
    bench   = bench_name;
    variant = variant_name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    $display("UNITS run %s %s seed %0d fault %s", bench, variant, seed, fault);
    if (fault != "none") begin
      check($sformatf("fault %s known to the bench", fault), fault == known_fault,
            $sformatf("this bench knows %s only", known_fault));
    end
  endfunction

  function automatic xorshift random_source();
    xorshift rng;
    rng = new(32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15);
    return rng;
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic void note(string text);
    $display("UNITS note  %s", text);
  endfunction

  function automatic void check(string name, bit ok, string detail = "");
    checks++;
    if (ok) begin
      $display("UNITS check %s pass", padded(name, 64));
    end else begin
      failures++;
      $display("UNITS check %s FAIL  %s", padded(name, 64), detail);
    end
  endfunction

  function automatic string result_line(string verdict);
    return $sformatf("UNITS RESULT %s %s seed %0d fault %s %s", bench, variant, seed, fault, verdict);
  endfunction

  task automatic finish();
    $display("UNITS %0d checks, %0d failed, %0d core cycles", checks, failures, cycle);
    if (failures == 0) begin
      $display("%s", result_line("PASS"));
    end else begin
      $display("%s", result_line("FAIL"));
      $error("%0d of %0d checks failed", failures, checks);
    end
    $finish;
  endtask

  always @(posedge clk_core) begin
    if (cycle == RUN_LIMIT) begin
      failures++;
      $display("UNITS check %s FAIL  no result after %0d core cycles", padded("run time", 64), RUN_LIMIT);
      $display("%s", result_line("FAIL"));
      $error("run time limit reached");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Table arrays
  // ---------------------------------------------------------------------------

`define UNIT_SLOT_ARRAY(m)  dut.u_tables.u_participants.g_macro[m].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`define UNIT_ENTRY_ARRAY(m) dut.u_tables.u_endpoints.g_macro[m].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`define UNIT_WAY_ARRAY(w)   dut.u_tables.u_permits.g_way[w].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory

  // A slot spans three macros and an entry two, low bits in macro 0
  function automatic logic [191:0] slot_get(int slot);
    return {`UNIT_SLOT_ARRAY(2)[slot], `UNIT_SLOT_ARRAY(1)[slot], `UNIT_SLOT_ARRAY(0)[slot]};
  endfunction

  function automatic void slot_put(int slot, logic [191:0] word);
    `UNIT_SLOT_ARRAY(0)[slot] = word[63:0];
    `UNIT_SLOT_ARRAY(1)[slot] = word[127:64];
    `UNIT_SLOT_ARRAY(2)[slot] = word[191:128];
  endfunction

  function automatic logic [127:0] entry_get(int entry);
    return {`UNIT_ENTRY_ARRAY(1)[entry], `UNIT_ENTRY_ARRAY(0)[entry]};
  endfunction

  function automatic void entry_put(int entry, logic [127:0] word);
    `UNIT_ENTRY_ARRAY(0)[entry] = word[63:0];
    `UNIT_ENTRY_ARRAY(1)[entry] = word[127:64];
  endfunction

  function automatic logic [63:0] way_get(int way, int set);
    case (way)
      0:       return `UNIT_WAY_ARRAY(0)[set];
      1:       return `UNIT_WAY_ARRAY(1)[set];
      2:       return `UNIT_WAY_ARRAY(2)[set];
      default: return `UNIT_WAY_ARRAY(3)[set];
    endcase
  endfunction

  // A probe reads only the ways that the permit table's code for the set's
  // group of eight covers. A live word put in by backdoor widens that code
  // as an install would, so that probes still find it. Force and release
  // leave the value in the code flops, which keep it until their bank, one
  // of two, is next written.
  localparam int GROUP_SETS  = ddsfw_pkg::WAY_GROUP_SETS;
  localparam int BANK_GROUPS = SETS / GROUP_SETS / 2;

`define UNIT_GROUP_CODES(b) dut.u_tables.u_permits.g_summary[b].codes
`define UNIT_GROUP_FLOPS(b) dut.u_tables.u_permits.g_summary[b].codes_inverted
`define UNIT_WIDEN(b) \
      b: begin \
        widened = `UNIT_GROUP_CODES(b); \
        widened[slot] = (widened[slot] > code) ? widened[slot] : code; \
        force `UNIT_GROUP_FLOPS(b) = ~widened; \
        release `UNIT_GROUP_FLOPS(b); \
      end

  logic [BANK_GROUPS-1:0][1:0] widened;

  function automatic void widen_code(int way, int set);
    logic [1:0] code;
    int         group;
    int         slot;
    code  = (way == 0) ? 2'd1 : ((way == 1) ? 2'd2 : 2'd3);
    group = set / GROUP_SETS;
    slot  = group % BANK_GROUPS;
    case (group / BANK_GROUPS)
      `UNIT_WIDEN(0)
      `UNIT_WIDEN(1)
    endcase
  endfunction

  function automatic void way_put(int way, int set, logic [63:0] word);
    case (way)
      0:       `UNIT_WAY_ARRAY(0)[set] = word;
      1:       `UNIT_WAY_ARRAY(1)[set] = word;
      2:       `UNIT_WAY_ARRAY(2)[set] = word;
      default: `UNIT_WAY_ARRAY(3)[set] = word;
    endcase
    if (word[WAY_VALID] === 1'b1 && way_bad(word) === 1'b0) widen_code(way, set);
  endfunction

`undef UNIT_SLOT_ARRAY
`undef UNIT_ENTRY_ARRAY
`undef UNIT_WAY_ARRAY
`undef UNIT_GROUP_CODES
`undef UNIT_GROUP_FLOPS
`undef UNIT_WIDEN

  function automatic logic [63:0] random_word(xorshift rng);
    return {rng.next(), rng.next()};
  endfunction

  // Distinct draws below a limit
  function automatic void draw_distinct(xorshift rng, int count, int limit, output int drawn[$]);
    int value;
    drawn.delete();
    while (drawn.size() < count) begin
      value = rng.below(limit);
      if (!(value inside {drawn})) drawn.push_back(value);
    end
  endfunction

  function automatic void fill_random(xorshift rng);
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_put(slot, {random_word(rng), random_word(rng), random_word(rng)});
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_put(entry, {random_word(rng), random_word(rng)});
    end
    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < SETS; set++) begin
        way_put(way, set, random_word(rng));
      end
    end
  endfunction

  // Signature bits of slots 0 to 7, one slot spoilt by a non-zero mask
  function automatic void sign_slots(int spoilt_slot, logic [5:0] spoil);
    logic [191:0] word;
    for (int slot = 0; slot < SIGNED_SLOTS; slot++) begin
      word = slot_get(slot);
      word[SLOT_SPARE_LO +: 6] = signature_bits(slot) ^ ((slot == spoilt_slot) ? spoil : 6'd0);
      slot_put(slot, word);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reset and start-up
  // ---------------------------------------------------------------------------

  task automatic power_on();
    rst_core_n     = 1'b0;
    rst_pt_n       = 1'b0;
    tick_1ms       = 1'b0;
    in_tdata       = '0;
    in_tkeep       = '0;
    in_tlast       = 1'b0;
    in_tuser       = '0;
    in_tvalid      = 1'b0;
    verdict_tready = 1'b1;
    reply_tready   = 1'b1;
    pt_in_data     = '0;
    scan_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    idle(RESET_CYCLES);
  endtask

  // Releases both resets and waits for the ingress to open. It returns after
  // the first rising edge that can take a beat, because the last start-up
  // write reaches the arrays on that same edge.
  task automatic release_reset(output int cycles);
    longint released;
    rst_core_n = 1'b1;
    rst_pt_n   = 1'b1;
    released   = cycle;
    while (in_tready !== 1'b1 && cycle - released < STARTUP_LIMIT) begin
      @(negedge clk_core);
    end
    cycles = int'(cycle - released);
    check("s_axis_ingress_tready rises after the release", in_tready === 1'b1,
          $sformatf("still %b after %0d cycles", in_tready, cycles));
    @(negedge clk_core);
  endtask

  // Random tables with one signature slot spoilt, cleared by the start-up
  task automatic cold_start(xorshift rng);
    int cycles;
    power_on();
    fill_random(rng);
    sign_slots(rng.below(SIGNED_SLOTS), 6'h3F);
    release_reset(cycles);
    open_ingress();
  endtask

  // ---------------------------------------------------------------------------
  // Core reset between edges
  // ---------------------------------------------------------------------------

  // The registers that drive the SRAM pins have no reset and load their
  // next_* inputs on rising edges of clk_core, and the permit macros' enable
  // is built from them and kind_a at the large size. While a bench watches
  // them, each change of one of these with rst_core_n low, in a time step
  // without a rising edge, is recorded by name. Such a change reached the
  // inputs between edges, where it can meet a flop's setup window.
  bit      pins_watched = 1'b0;
  realtime last_rise    = -1.0;
  string   pins_moved[$];

  always @(posedge clk_core) last_rise = $realtime;

  function automatic void pin_moved(string name);
    if (pins_watched && rst_core_n !== 1'b1 && $realtime != last_rise) begin
      note($sformatf("%s changed at %0.3f ns, between rising edges of clk_core", name, $realtime));
      if (!(name inside {pins_moved})) pins_moved.push_back(name);
    end
  endfunction

`define UNIT_PIN_WATCH(table, signal) \
  always @(dut.u_tables.table.signal) pin_moved(`"table.signal`");

  `UNIT_PIN_WATCH(u_participants, next_enable)
  `UNIT_PIN_WATCH(u_participants, next_write)
  `UNIT_PIN_WATCH(u_participants, next_address)
  `UNIT_PIN_WATCH(u_participants, next_data)
  `UNIT_PIN_WATCH(u_participants, next_mask_rest)
  `UNIT_PIN_WATCH(u_participants, next_mask_parity)
  `UNIT_PIN_WATCH(u_participants, next_mask_spare)
  `UNIT_PIN_WATCH(u_participants, next_mask_deadline)
  `UNIT_PIN_WATCH(u_endpoints, next_enable)
  `UNIT_PIN_WATCH(u_endpoints, next_write)
  `UNIT_PIN_WATCH(u_endpoints, next_address)
  `UNIT_PIN_WATCH(u_endpoints, next_data)
  `UNIT_PIN_WATCH(u_permits, next_enable)
  `UNIT_PIN_WATCH(u_permits, next_write)
  `UNIT_PIN_WATCH(u_permits, next_address)
  `UNIT_PIN_WATCH(u_permits, next_data)
  `UNIT_PIN_WATCH(u_permits, way_enable)

`undef UNIT_PIN_WATCH

  // Asserts the core reset a fifth of a cycle after the falling edge, holds
  // it for the given cycles and releases it on a falling edge
  task automatic reset_between_edges(int low_cycles);
    #(CORE_PERIOD_NS * 0.2);
    pins_watched = 1'b1;
    rst_core_n   = 1'b0;
    idle(low_cycles);
    rst_core_n   = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Tick
  // ---------------------------------------------------------------------------

  // One toggle starts a lease walk and a scrub pass. The pass ends within
  // PASS_CYCLES and the walk of the participant slots well before it.
  task automatic tick_and_settle();
    @(negedge clk_core);
    tick_1ms = ~tick_1ms;
    idle(PASS_CYCLES);
  endtask

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  logic [11:0] next_tag;

  initial next_tag = 12'h100;

  task automatic send(octets_t bytes, output logic [11:0] tag);
    int beats;
    int waited;
    tag = next_tag;
    next_tag++;
    beats = (bytes.size() + 7) / 8;
    @(negedge clk_core);
    for (int beat = 0; beat < beats; beat++) begin
      in_tvalid = 1'b1;
      in_tlast  = (beat == beats - 1);
      in_tuser  = tag;
      for (int lane = 0; lane < 8; lane++) begin
        in_tdata[8*lane +: 8] = (8*beat + lane < bytes.size()) ? bytes[8*beat + lane] : 8'h00;
        in_tkeep[lane]        = (8*beat + lane < bytes.size());
      end
      waited = 0;
      while (in_tready !== 1'b1 && waited < RECORD_LIMIT) begin
        @(negedge clk_core);
        waited++;
      end
      @(negedge clk_core);
    end
    in_tvalid = 1'b0;
    in_tlast  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Verdict records
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [15:0] data;
    logic        last;
  } record_t;

  record_t records[$];

  always @(posedge clk_core) begin
    if (verdict_tvalid === 1'b1 && verdict_tready === 1'b1) begin
      records.push_back('{data: verdict_tdata, last: verdict_tlast});
    end
  end

  function automatic string record_text(record_t r);
    return $sformatf("{tag %03h %s %0d%s}", r.data[15:4], r.data[3] ? "pass" : "drop", r.data[2:0],
                     r.last ? " final" : "");
  endfunction

  function automatic bit has_final();
    foreach (records[i]) begin
      if (records[i].last === 1'b1) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Records of one frame, up to its final record
  task automatic take_frame(output record_t got[$]);
    int waited;
    got.delete();
    waited = 0;
    while (!has_final() && waited < RECORD_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    while (records.size() > 0) begin
      got.push_back(records.pop_front());
      if (got[got.size() - 1].last === 1'b1) break;
    end
  endtask

  // Sends a frame and compares its check records and final record
  task automatic expect_frame(string name, octets_t bytes, verdict_t expected[$], verdict_t final_verdict);
    logic [11:0] tag;
    record_t     got[$];
    record_t     wanted[$];
    string       seen;
    string       asked;
    bit          same;
    send(bytes, tag);
    take_frame(got);
    foreach (expected[i]) begin
      wanted.push_back('{data: {tag, expected[i].pass, expected[i].reason}, last: 1'b0});
    end
    wanted.push_back('{data: {tag, final_verdict.pass, final_verdict.reason}, last: 1'b1});
    same = (got.size() == wanted.size());
    seen = "";
    asked = "";
    foreach (got[i]) begin
      seen = {seen, record_text(got[i])};
    end
    foreach (wanted[i]) begin
      asked = {asked, record_text(wanted[i])};
      if (same && (got[i].data !== wanted[i].data || got[i].last !== wanted[i].last)) same = 1'b0;
    end
    check(name, same, $sformatf("records %s, expected %s", (seen.len() > 0) ? seen : "none", asked));
  endtask

  // The first frame after a core reset gets a drop record only
  task automatic open_ingress();
    verdict_t none[$];
    expect_frame("first frame after reset is discarded", frames::raw_frame(16'h0806, 60), none,
                 verdict(1'b0, 3'd7));
  endtask

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [32:0] replies[$];

  always @(posedge clk_core) begin
    if (reply_tvalid === 1'b1 && reply_tready === 1'b1) begin
      replies.push_back({reply_tlast, reply_tdata});
    end
  end

  // Reads counters through a configuration frame. A value that did not come
  // back whole is left unknown and fails the read check.
  task automatic read_counters(int indices[$], output logic [31:0] values[$]);
    octets_t     commands;
    logic [11:0] tag;
    record_t     got[$];
    int          waited;
    bit          whole;
    string       listed;
    foreach (indices[i]) begin
      frames::put_read_counter(commands, 8'(indices[i]));
    end
    replies.delete();
    send(stimulus::config_frame(commands), tag);
    take_frame(got);
    waited = 0;
    while ((replies.size() == 0 || replies[replies.size() - 1][32] !== 1'b1) && waited < RECORD_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    whole = (replies.size() == 1 + 2 * indices.size())
         && (replies[0][31:0] === {REPLY_HEADER, 8'(indices.size()), 8'h00});
    values.delete();
    listed = "";
    foreach (indices[i]) begin
      listed = {listed, $sformatf(" %0d", indices[i])};
      if (whole && replies[1 + 2*i][31:0] === {REPLY_READ, 8'(indices[i]), 8'h00, 8'h00}) begin
        values.push_back(replies[2 + 2*i][31:0]);
      end else begin
        values.push_back('x);
        whole = 1'b0;
      end
    end
    check($sformatf("counters%s read", listed), whole,
          $sformatf("%0d reply words for %0d reads", replies.size(), indices.size()));
  endtask

  // Start-up behind a core reset, and the frame that it discards. Records
  // and replies of frames cut by the reset are dropped first.
  task automatic restart(output int cycles);
    records.delete();
    replies.delete();
    release_reset(cycles);
    open_ingress();
  endtask

  function automatic void check_increase(string name, int index, logic [31:0] first, logic [31:0] second,
                                        int expected);
    check($sformatf("counter %0d %s", index, name), (second - first) === 32'(expected),
          $sformatf("read %0d, then %0d, expected an increase of %0d", first, second, expected));
  endfunction

endmodule
