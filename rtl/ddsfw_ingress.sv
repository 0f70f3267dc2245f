// =============================================================================
// ddsfw_ingress.sv  Ingress register slice with reset resynchronization
// =============================================================================

module ddsfw_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,

  input  logic [63:0] s_axis_ingress_tdata,
  input  logic [7:0]  s_axis_ingress_tkeep,
  input  logic        s_axis_ingress_tlast,
  input  logic [11:0] s_axis_ingress_tuser,
  input  logic        s_axis_ingress_tvalid,
  output logic        s_axis_ingress_tready,

  input  logic        credit_ok,
  input  logic        tables_ready,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [7:0]  beat_keep,
  output logic        beat_last,
  output logic [11:0] beat_tag,
  output logic        beat_cut,

  output logic [31:0] cnt_event
);

  import ddsfw_pkg::*;

  logic running;
  logic running_port;
  logic cut_pending;
  logic accept;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // The port's copy is cleared at the assertion of the core reset, so that
  // tready falls at once, while the logic behind it is reset on a clock edge
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      running_port <= 1'b0;
    end else begin
      running_port <= 1'b1;
    end
  end

  assign s_axis_ingress_tready = running_port & credit_ok & tables_ready;
  assign accept = s_axis_ingress_tvalid & running & credit_ok & tables_ready;

  // ---------------------------------------------------------------------------
  // Frame cut by a core reset
  // ---------------------------------------------------------------------------

  // The first frame after reset is taken to have begun before the reset, so
  // every beat up to its tlast is marked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_pending <= 1'b1;
    end else if (accept & s_axis_ingress_tlast) begin
      cut_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
      beat_cut   <= 1'b0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        beat_last <= s_axis_ingress_tlast;
        beat_cut  <= cut_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= s_axis_ingress_tdata;
      beat_keep <= s_axis_ingress_tkeep;
      beat_tag  <= s_axis_ingress_tuser;
    end
  end

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------

  always_comb begin
    cnt_event = '0;
    cnt_event[CNT_RESET_CUT] = beat_valid & beat_last & beat_cut;
  end

endmodule
