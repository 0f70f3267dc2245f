// =============================================================================
// ddsfw_counters.sv  Event counter bank with read port
// =============================================================================

module ddsfw_counters
  import ddsfw_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [COUNTERS-1:0] cnt_event,
  input  logic [4:0]          rd_index,
  output logic [31:0]         rd_value
);

  logic [31:0] count [COUNTERS];

  // Each counter is clocked only on its own event, which saves the load
  // multiplexer of every bit.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        gated_clk;
    logic [31:0] value;

    ddsfw_clock_gate u_gate (
      .clk         (clk),
      .enable      (cnt_event[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  // Combinational read
  assign rd_value = count[rd_index];

endmodule
