// =============================================================================
// ddsfw_endpoint_table.sv  Endpoint entries and their port control
// =============================================================================

module ddsfw_endpoint_table
  import ddsfw_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       clr_valid,
  input  logic [CLEAR_ADDR_BITS-1:0] clr_addr,

  input  logic                       sc_req,
  input  logic                       sc_write,
  input  logic [EP_ADDR_BITS-1:0]    sc_addr,
  input  logic                       sc_hold,
  output logic                       sc_gnt,
  output logic                       sc_rd_valid,

  input  logic                       me_req,
  input  logic                       me_write,
  input  logic [EP_ADDR_BITS-1:0]    me_addr,
  input  logic [127:0]               me_data,
  output logic                       me_gnt,

  output endpoint_t    rd_record,
  output logic         rd_live,
  output logic         rd_bad
);

  logic                    pin_enable;
  logic                    pin_write;
  logic [EP_ADDR_BITS-1:0] pin_address;
  logic [127:0]            pin_data;
  logic [127:0]            sram_out;
  logic [127:0]            rd_q;

  logic                    next_enable;
  logic                    next_write;
  logic [EP_ADDR_BITS-1:0] next_address;
  logic [127:0]            next_data;

  logic                    me_blocked;
  logic [2:0]              sc_tag;

  logic [EP_ADDR_BITS:0]   used_top;
  logic                    me_skip;
  logic                    skip_pin;
  logic                    skip_q;
  logic                    skip_rd;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < 2; m++) begin : g_macro
`ifdef DDSFW_LARGE
    ddsfw_sram_1024x64 u_sram (
`else
    ddsfw_sram_512x64 u_sram (
`endif
      .clk        (clk),
      .enable     (pin_enable),
      .write      (pin_write),
      .address    (pin_address),
      .write_data (pin_data[64*m +: 64]),
      .write_mask ({64{1'b1}}),
      .read_data  (sram_out[64*m +: 64])
    );
  end

  always_ff @(posedge clk) begin
    rd_q <= sram_out;
  end

  // ---------------------------------------------------------------------------
  // Port arbiter
  // ---------------------------------------------------------------------------

  // The scrub holds an entry between its read and its clear. A match engine
  // write to that entry waits, so the clear cannot remove a fresh endpoint.
  assign me_blocked = me_write && sc_hold && (me_addr == sc_addr);
  assign sc_gnt     = !clr_valid && sc_req;
  assign me_gnt     = !clr_valid && !sc_req && me_req && !me_blocked;

  // A scan read of a word at or above the top is not made, because no
  // entry there has been written since the start-up clear. It reaches the
  // match engine as a word that is not live, as the cleared word would.
  assign me_skip    = me_gnt && !me_write && ({1'b0, me_addr} >= used_top);

  always_comb begin
    next_enable  = 1'b0;
    next_write   = 1'b0;
    next_address = me_addr;
    next_data    = me_data;
    if (clr_valid) begin
      next_enable  = 1'b1;
      next_write   = 1'b1;
      next_address = EP_ADDR_BITS'(clr_addr);
      next_data    = '0;
    end else if (sc_gnt) begin
      next_enable  = 1'b1;
      next_write   = sc_write;
      next_address = sc_addr;
      next_data    = '0;
    end else if (me_gnt) begin
      next_enable  = !me_skip;
      next_write   = me_write;
    end
  end

  always_ff @(posedge clk) begin
    pin_enable  <= next_enable;
    pin_write   <= next_write;
    pin_address <= next_address;
    pin_data    <= next_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sc_tag <= 3'd0;
    end else begin
      sc_tag <= {sc_tag[1:0], sc_gnt && !sc_write};
    end
  end

  // ---------------------------------------------------------------------------
  // Top of the written entries
  // ---------------------------------------------------------------------------

  // A warm reset keeps the table, so the top starts past the last entry and
  // every word is read until the next start-up clear. The reset is taken on
  // the clock edge, since the top reaches SRAM inputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_top <= (EP_ADDR_BITS+1)'(EP_ENTRIES);
    end else if (clr_valid) begin
      used_top <= '0;
    end else if (me_gnt && me_write && ({1'b0, me_addr} >= used_top)) begin
      used_top <= {1'b0, me_addr} + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_pin <= 1'b0;
      skip_q   <= 1'b0;
      skip_rd  <= 1'b0;
    end else begin
      skip_pin <= me_skip;
      skip_q   <= skip_pin;
      skip_rd  <= skip_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  assign sc_rd_valid = sc_tag[2];
  assign rd_record   = rd_q[EE_SPARE_LO-1:0];
  assign rd_bad      = ^{rd_q[EE_VALID:EE_PARITY], rd_q[EE_SPARE_LO-1:0]};
  assign rd_live     = rd_q[EE_VALID] && !rd_bad && !skip_rd;

endmodule
