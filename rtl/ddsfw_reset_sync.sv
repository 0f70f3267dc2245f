// =============================================================================
// ddsfw_reset_sync.sv  Reset synchronizer with asynchronous and clocked outputs
// =============================================================================

module ddsfw_reset_sync #(
  parameter bit CLOCKED_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic rst_async_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode hands the reset to the tester
  assign rst_async_n = scan_mode ? rst_in_n : stage2;

  // With CLOCKED_ASSERT the logic's reset also asserts on a clock edge, two
  // more stages after the second, so that nothing it clears changes between
  // edges
  if (CLOCKED_ASSERT) begin : g_clocked
    logic stage3;
    logic stage4;

    always_ff @(posedge clk) begin
      stage3 <= stage2;
      stage4 <= stage3;
    end

    assign rst_out_n = scan_mode ? rst_in_n : stage4;
  end else begin : g_direct
    assign rst_out_n = scan_mode ? rst_in_n : stage2;
  end

endmodule
