// =============================================================================
// ddsfw_scan_tb.sv  Scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns/1ps

module ddsfw_scan_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int  CHAINS          = 8;
  localparam real SHIFT_PERIOD_NS = 40.0;

  // Each phase shifts one pattern for longer than any chain, so the longest
  // chain that can be measured is PHASE_CYCLES - 1.
  localparam int  PHASE_CYCLES    = 2048;
  localparam int  PHASE_ZEROS     = 0;
  localparam int  PHASE_ONES      = 1;
  localparam int  PHASE_RANDOM    = 2;
  localparam int  PHASE_FLUSH     = 3;
  localparam int  PHASES          = 4;
  localparam int  CYCLES          = PHASES * PHASE_CYCLES;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic          shift_clock;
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
    .clk_core              (shift_clock),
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
    .clk_pt                (shift_clock),
    .rst_pt_n              (rst_pt_n),
    .pt_in_data            (pt_in_data),
    .pt_out_data           (pt_out_data),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // Chain lengths and flop list counted from the same netlist
  ddsfw_scan_chains chains ();

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  bit   in_bits  [CHAINS][CYCLES];
  logic out_bits [CHAINS][CYCLES];

  // Each chain gets its own seed, so a short between two chains shows
  function automatic void make_patterns();
    bit [30:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 31'h2A5D_1C03 ^ (31'h0111_0F1F * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        case (cycle / PHASE_CYCLES)
          PHASE_ZEROS:  in_bits[chain][cycle] = 1'b0;
          PHASE_ONES:   in_bits[chain][cycle] = 1'b1;
          PHASE_RANDOM: begin
            in_bits[chain][cycle] = lfsr[30];
            lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
          end
          default:      in_bits[chain][cycle] = 1'b0;
        endcase
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Length measurement
  // ---------------------------------------------------------------------------

  // A chain of length L shows at cycle t exactly the bit shifted in at t - L,
  // for every t from L on. The random phase is compared first, because a
  // wrong delay fails there within a few cycles.
  function automatic bit shows_pattern(int chain, int delay, int first, int last);
    for (int cycle = last; cycle >= first; cycle--) begin
      if (cycle >= delay && out_bits[chain][cycle] !== in_bits[chain][cycle - delay]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int measured_length(int chain);
    for (int delay = 1; delay < PHASE_CYCLES; delay++) begin
      if (shows_pattern(chain, delay, PHASE_RANDOM * PHASE_CYCLES, (PHASE_RANDOM + 1) * PHASE_CYCLES - 1)
          && shows_pattern(chain, delay, delay, CYCLES - 1)) return delay;
    end
    return -1;
  endfunction

  function automatic string first_mismatch(int chain, int delay);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (out_bits[chain][cycle] !== in_bits[chain][cycle - delay]) begin
        return $sformatf("first mismatch at cycle %0d (phase %0d): %b for %b", cycle,
                         cycle / PHASE_CYCLES, out_bits[chain][cycle], in_bits[chain][cycle - delay]);
      end
    end
    return "";
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Inputs change and scan_out is sampled a quarter period before each
  // rising edge.
  initial begin
    int  errors;
    int  counted_total;
    int  measured;
    int  unknown;
    string verdict;

    make_patterns();

    shift_clock    = 1'b0;
    rst_core_n     = 1'b1;
    rst_pt_n       = 1'b1;
    tick_1ms       = 1'b0;
    in_tdata       = '0;
    in_tkeep       = '0;
    in_tlast       = 1'b0;
    in_tuser       = '0;
    in_tvalid      = 1'b0;
    verdict_tready = 1'b0;
    reply_tready   = 1'b0;
    pt_in_data     = '0;
    scan_mode      = 1'b1;
    scan_en        = 1'b1;
    scan_in        = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(SHIFT_PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bits[chain][cycle] = scan_out[chain];
        scan_in[chain]         = in_bits[chain][cycle];
      end
      #(SHIFT_PERIOD_NS / 4.0);
      shift_clock = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      shift_clock = 1'b0;
    end

    // Results
    errors = 0;
    counted_total = 0;
    $display("SCAN %0d cycles of %0.1f ns, %0d phases (zeros, ones, random, zeros)",
             CYCLES, SHIFT_PERIOD_NS, PHASES);
    $display("SCAN chain   planned  counted  measured  inversions  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = measured_length(chain);
      counted_total += chains.COUNTED_LENGTH[chain];
      verdict = "pass";
      if (measured < 0) begin
        verdict = $sformatf("FAIL, pattern not seen, %s", first_mismatch(chain, chains.PLANNED_LENGTH[chain]));
      end else if (measured != chains.PLANNED_LENGTH[chain] || measured != chains.COUNTED_LENGTH[chain]) begin
        verdict = "FAIL, length";
      end
      if (verdict != "pass") errors++;
      $display("SCAN %5d  %8d  %7d  %8d  %10d  %s", chain, chains.PLANNED_LENGTH[chain],
               chains.COUNTED_LENGTH[chain], measured, chains.COUNTED_INVERSIONS[chain], verdict);
    end

    if (counted_total != chains.SCAN_FLOPS) begin
      $display("SCAN FAIL  %0d scan flops in the netlist, %0d in chains", chains.SCAN_FLOPS, counted_total);
      errors++;
    end

    unknown = chains.unknown_flops();
    $display("SCAN %0d of %0d scan flops unknown after the flush", unknown, chains.SCAN_FLOPS);
    if (unknown != 0) errors++;

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL (%0d errors)", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
