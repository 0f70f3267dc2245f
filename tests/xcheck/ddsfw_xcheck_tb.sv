// =============================================================================
// ddsfw_xcheck_tb.sv  Unknown outputs through reset and start-up
// =============================================================================

`timescale 1ns/1ps

module ddsfw_xcheck_tb;

  import ddsfw_frames::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam real CORE_PERIOD_NS = 7.5;
  localparam real PT_PERIOD_NS   = 8.0;
  localparam int  IDLE_CYCLES    = 5;
  localparam int  RESET_CYCLES   = 8;
  localparam int  STARTUP_LIMIT  = 4_000;
  localparam int  DRAIN_CYCLES   = 400;
  localparam int  TICK_CYCLES    = 150;
  localparam int  REPORT_LIMIT   = 20;

  // A settled value is one that holds 1 ps after the event that set it, so
  // the zero-delay models' delta steps are never judged.
  localparam real SETTLE_NS      = 0.001;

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
  // Fault for the bad case
  // ---------------------------------------------------------------------------

  // +fault=no_core_reset leaves rst_core_n high throughout
  string fault;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    $timeformat(-9, 3, " ns", 0);
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  int core_cycle;

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_pt = 1'b0;
    forever #(PT_PERIOD_NS / 2.0) clk_pt = ~clk_pt;
  end

  always @(posedge clk_core) core_cycle++;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The core window opens at the assertion of rst_core_n and the pass-through
  // window at the assertion of rst_pt_n. From then on each output is judged
  // at every change and every edge of its clock.
  typedef enum int {
    INGRESS_TREADY, VERDICT_TVALID, VERDICT_TLAST, REPLY_TVALID, REPLY_TLAST,
    VERDICT_TDATA, REPLY_TDATA, PT_OUT_DATA, OUTPUTS
  } output_t;

  localparam string OUTPUT_NAMES [OUTPUTS] = '{
    "s_axis_ingress_tready", "m_axis_verdict_tvalid", "m_axis_verdict_tlast",
    "m_axis_reply_tvalid",   "m_axis_reply_tlast",    "m_axis_verdict_tdata",
    "m_axis_reply_tdata",    "pt_out_data"
  };

  bit      core_window;
  bit      pt_window;
  realtime core_opened;
  realtime pt_opened;
  int      unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown  [OUTPUTS];
  int      reports;
  int      verdict_records;
  int      reply_beats;
  int      scan_out_unknown;

  function automatic void judge(output_t which, bit unknown);
    if (!unknown) return;
    if (unknown_count[which] == 0) first_unknown[which] = $realtime;
    unknown_count[which]++;
    last_unknown[which] = $realtime;
    if (reports < REPORT_LIMIT) begin
      reports++;
      $display("XCHECK X  %0t, core cycle %0d: %s", $realtime, core_cycle, OUTPUT_NAMES[which]);
    end
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  task automatic judge_later();
    #(SETTLE_NS);
    if (core_window) begin
      judge(INGRESS_TREADY, $isunknown(in_tready));
      judge(VERDICT_TVALID, $isunknown(verdict_tvalid));
      judge(VERDICT_TLAST,  $isunknown(verdict_tlast));
      judge(REPLY_TVALID,   $isunknown(reply_tvalid));
      judge(REPLY_TLAST,    $isunknown(reply_tlast));
      judge(VERDICT_TDATA,  verdict_tvalid === 1'b1 && $isunknown(verdict_tdata));
      judge(REPLY_TDATA,    reply_tvalid === 1'b1 && $isunknown(reply_tdata));
    end
    if (pt_window) judge(PT_OUT_DATA, $isunknown(pt_out_data));
  endtask

  always @(in_tready, verdict_tvalid, verdict_tlast, reply_tvalid, reply_tlast,
           verdict_tdata, reply_tdata, pt_out_data, clk_core, clk_pt, core_window, pt_window) begin
    fork judge_later(); join_none
  end

  // Transfers counted, to show that the frames reached both streams
  always @(posedge clk_core) begin
    if (core_window && verdict_tvalid === 1'b1 && verdict_tready === 1'b1 && verdict_tlast === 1'b1) verdict_records++;
    if (core_window && reply_tvalid === 1'b1 && reply_tready === 1'b1) reply_beats++;
    if (core_window && $isunknown(scan_out)) scan_out_unknown++;
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  bit stalled;

  task automatic send(octets_t bytes, logic [11:0] tag);
    int beats;
    beats = (bytes.size() + 7) / 8;
    for (int beat = 0; beat < beats; beat++) begin
      in_tvalid = 1'b1;
      in_tlast  = (beat == beats - 1);
      in_tuser  = tag;
      for (int lane = 0; lane < 8; lane++) begin
        in_tdata[8*lane +: 8] = (8*beat + lane < bytes.size()) ? bytes[8*beat + lane] : 8'h00;
        in_tkeep[lane]        = (8*beat + lane < bytes.size());
      end
      for (int wait_cycles = 0; in_tready !== 1'b1; wait_cycles++) begin
        if (wait_cycles == STARTUP_LIMIT) begin
          $display("XCHECK FAIL  beat %0d of frame %h not taken", beat, tag);
          stalled = 1'b1;
          break;
        end
        @(negedge clk_core);
      end
      @(negedge clk_core);
      if (stalled) break;
    end
    in_tvalid = 1'b0;
    in_tlast  = 1'b0;
  endtask

  // Known pass-through data on every clk_pt cycle
  always @(negedge clk_pt) pt_in_data <= {9{pt_in_data[15:0] + 16'h1357}};

  // tick_1ms toggles through start-up and the frames
  always @(negedge clk_core) begin
    if (core_cycle % TICK_CYCLES == 0) tick_1ms <= ~tick_1ms;
  end

  initial begin
    stimulus sender;
    part_t   participant;
    int      startup_cycles;
    int      released;
    int      errors;

    // Known inputs, resets inactive
    rst_core_n     = 1'b1;
    rst_pt_n       = 1'b1;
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

    sender      = new(32'h5EED_0001);
    participant = sender.make_part(1, 7);

    // Both resets asserted between edges, released after RESET_CYCLES
    repeat (IDLE_CYCLES) @(negedge clk_core);
    #(CORE_PERIOD_NS / 4.0);
    if (fault != "no_core_reset") rst_core_n = 1'b0;
    rst_pt_n    = 1'b0;
    core_window = 1'b1;
    pt_window   = 1'b1;
    core_opened = $realtime;
    pt_opened   = $realtime;

    repeat (RESET_CYCLES) @(negedge clk_core);
    #(CORE_PERIOD_NS / 4.0);
    rst_core_n = 1'b1;
    rst_pt_n   = 1'b1;
    released   = core_cycle;

    // Start-up
    while (in_tready !== 1'b1 && core_cycle - released < STARTUP_LIMIT) @(negedge clk_core);
    startup_cycles = core_cycle - released;

    // The first frame only gets its drop record, the others are handled
    if (in_tready === 1'b1) begin
      send(stimulus::config_frame(stimulus::read_commands(0, 2)), 12'h101);
      send(stimulus::config_frame(stimulus::read_commands(0, 4)), 12'h102);
      send(sender.spdp(participant), 12'h103);
      send(stimulus::config_frame(stimulus::read_commands(13, 2)), 12'h104);
    end
    repeat (DRAIN_CYCLES) @(negedge clk_core);

    // Results
    errors = 0;
    $display("XCHECK fault %s", fault);
    $display("XCHECK core window from %0t, pass-through window from %0t", core_opened, pt_opened);
    $display("XCHECK start-up %0d cycles after the release, %0d verdict records, %0d reply beats",
             startup_cycles, verdict_records, reply_beats);
    $display("XCHECK output                  samples X  first X (ns)  last X (ns)  result");
    for (int which = 0; which < OUTPUTS; which++) begin
      $display("XCHECK %s  %9d  %12s  %11s  %s", padded(OUTPUT_NAMES[which], 22), unknown_count[which],
               unknown_count[which] ? $sformatf("%0.3f", first_unknown[which]) : "-",
               unknown_count[which] ? $sformatf("%0.3f", last_unknown[which]) : "-",
               unknown_count[which] ? "FAIL" : "pass");
      if (unknown_count[which] != 0) errors++;
    end
    $display("XCHECK scan_out not judged, unknown in %0d core cycles", scan_out_unknown);

    if (startup_cycles >= STARTUP_LIMIT) begin
      $display("XCHECK FAIL  s_axis_ingress_tready not high %0d cycles after the release", STARTUP_LIMIT);
      errors++;
    end
    if (stalled) errors++;
    if (verdict_records == 0 || reply_beats == 0) begin
      $display("XCHECK FAIL  no verdict record or no reply came out");
      errors++;
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL (%0d errors)", errors);
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
