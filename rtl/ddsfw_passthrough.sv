// =============================================================================
// ddsfw_passthrough.sv  Two-stage frame bus pipeline on clk_pt
// =============================================================================

module ddsfw_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] pt_in_data,
  output logic [143:0] pt_out_data
);

  logic [143:0] stage_one;
  logic [143:0] stage_two;

  // Stage one, a third of the way down the spine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_one <= '0;
    end else begin
      stage_one <= pt_in_data;
    end
  end

  // Stage two, two thirds of the way down
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_two <= '0;
    end else begin
      stage_two <= stage_one;
    end
  end

  assign pt_out_data = stage_two;

endmodule
