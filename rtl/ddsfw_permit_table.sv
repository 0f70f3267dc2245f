// =============================================================================
// ddsfw_permit_table.sv  Four-way permit sets, probe and install
// =============================================================================

module ddsfw_permit_table
  import ddsfw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              clr_valid,
  input  logic [8:0]        clr_addr,

  input  logic              pp_valid,
  input  logic [7:0]        pp_pidx,
  input  logic [7:0]        pp_gen,
  input  logic [31:0]       pp_eid,
  output logic              pp_res_valid,
  output logic              pp_res_hit,

  input  logic              inst_valid,
  input  logic [7:0]        inst_pidx,
  input  logic [7:0]        inst_gen,
  input  logic [31:0]       inst_eid,
  output logic              inst_done,

  input  logic              sc_req,
  input  logic              sc_write,
  input  logic [8:0]        sc_addr,
  input  logic [3:0]        sc_ways,
  input  logic              sc_hold,
  output logic              sc_gnt,
  output logic              sc_rd_valid,
  output logic [3:0][7:0]   way_pidx,
  output logic [3:0][7:0]   way_gen,
  output logic [3:0]        way_live,
  output logic [3:0]        way_bad,

  output logic              cnt_installed,
  output logic              cnt_full
);

  localparam logic [1:0] KIND_NONE    = 2'd0;
  localparam logic [1:0] KIND_PROBE   = 2'd1;
  localparam logic [1:0] KIND_INSTALL = 2'd2;
  localparam logic [1:0] KIND_SCRUB   = 2'd3;

  typedef enum logic [1:0] {
    I_IDLE,
    I_READ,
    I_WAIT,
    I_WRITE
  } install_state_t;

  logic [3:0]       pin_enable;
  logic             pin_write;
  logic [8:0]       pin_address;
  logic [63:0]      pin_data;
  logic [255:0]     sram_out;
  logic [255:0]     rd_q;

  logic [3:0]       next_enable;
  logic             next_write;
  logic [8:0]       next_address;
  logic [63:0]      next_data;
  logic [1:0]       next_kind;

  logic [1:0]       kind_a;
  logic [1:0]       kind_b;
  logic [1:0]       kind_c;
  logic [47:0]      key_a;
  logic [47:0]      key_b;
  logic [47:0]      key_c;

  install_state_t   inst_state;
  logic [8:0]       inst_set;
  logic [47:0]      inst_key;
  logic [47:0]      inst_word;
  logic             inst_req;
  logic             inst_gnt;
  logic [3:0]       inst_way;
  logic             inst_conflict;
  logic             sc_conflict;
  logic             sc_take;

  logic [47:0]      ref_key;
  logic [3:0]       way_hit;
  logic [3:0]       first_free;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  for (genvar w = 0; w < PERMIT_WAYS; w++) begin : g_way
    ddsfw_sram_512x64 u_sram (
      .clk        (clk),
      .enable     (pin_enable[w]),
      .write      (pin_write),
      .address    (pin_address),
      .write_data (pin_data),
      .write_mask ({64{1'b1}}),
      .read_data  (sram_out[64*w +: 64])
    );
  end

  always_ff @(posedge clk) begin
    rd_q <= sram_out;
  end

  // ---------------------------------------------------------------------------
  // Port arbiter
  // ---------------------------------------------------------------------------

  // Installs and scrub clears are read-modify-writes of a set, so neither
  // starts on the set that the other holds.
  assign inst_set      = permit_set(inst_pidx, inst_eid);
  assign inst_key      = {inst_pidx, inst_gen, inst_eid};
  assign inst_word     = inst_key;
  assign inst_conflict = sc_hold && (sc_addr == inst_set);
  assign sc_conflict   = !sc_write && ((inst_state == I_WAIT) || (inst_state == I_WRITE)) && (sc_addr == inst_set);
  assign sc_take       = !clr_valid && !pp_valid && sc_req && !sc_conflict;
  assign sc_gnt        = sc_take;
  assign inst_gnt      = !clr_valid && !pp_valid && !sc_take && inst_req;

  always_comb begin
    next_enable  = 4'b0000;
    next_write   = 1'b0;
    next_address = inst_set;
    next_data    = {1'b1, ~^inst_word, 14'd0, inst_word};
    next_kind    = KIND_NONE;
    if (clr_valid) begin
      next_enable  = 4'b1111;
      next_write   = 1'b1;
      next_address = clr_addr;
      next_data    = '0;
    end else if (pp_valid) begin
      next_enable  = 4'b1111;
      next_address = permit_set(pp_pidx, pp_eid);
      next_kind    = KIND_PROBE;
    end else if (sc_take) begin
      next_enable  = sc_write ? sc_ways : 4'b1111;
      next_write   = sc_write;
      next_address = sc_addr;
      next_data    = '0;
      next_kind    = sc_write ? KIND_NONE : KIND_SCRUB;
    end else if (inst_gnt) begin
      next_enable  = (inst_state == I_WRITE) ? inst_way : 4'b1111;
      next_write   = (inst_state == I_WRITE);
      next_kind    = (inst_state == I_WRITE) ? KIND_NONE : KIND_INSTALL;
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
      kind_a <= KIND_NONE;
      kind_b <= KIND_NONE;
      kind_c <= KIND_NONE;
    end else begin
      kind_a <= next_kind;
      kind_b <= kind_a;
      kind_c <= kind_b;
    end
  end

  // Probe keys travel with the read, because probes may come back to back
  always_ff @(posedge clk) begin
    key_a <= {pp_pidx, pp_gen, pp_eid};
    key_b <= key_a;
    key_c <= key_b;
  end

  // ---------------------------------------------------------------------------
  // Way compare
  // ---------------------------------------------------------------------------

  assign ref_key = (kind_c == KIND_PROBE) ? key_c : inst_key;

  always_comb begin
    for (int w = 0; w < PERMIT_WAYS; w++) begin
      way_bad[w]  = ^{rd_q[64*w + PW_VALID], rd_q[64*w + PW_PARITY], rd_q[64*w +: 48]};
      way_live[w] = rd_q[64*w + PW_VALID] && !way_bad[w];
      way_hit[w]  = way_live[w] && (rd_q[64*w +: 48] == ref_key);
      way_pidx[w] = rd_q[64*w + PW_PIDX_LO +: 8];
      way_gen[w]  = rd_q[64*w + PW_GEN_LO +: 8];
    end
  end

  always_comb begin
    first_free = 4'b0000;
    for (int w = PERMIT_WAYS - 1; w >= 0; w--) begin
      if (!way_live[w]) begin
        first_free = 4'b0000;
        first_free[w] = 1'b1;
      end
    end
  end

  assign sc_rd_valid = (kind_c == KIND_SCRUB);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_res_valid <= 1'b0;
      pp_res_hit   <= 1'b0;
    end else begin
      pp_res_valid <= (kind_c == KIND_PROBE);
      if (kind_c == KIND_PROBE) begin
        pp_res_hit <= |way_hit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Install engine
  // ---------------------------------------------------------------------------

  assign inst_req = ((inst_state == I_READ) && !inst_conflict) || (inst_state == I_WRITE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inst_state <= I_IDLE;
      inst_way   <= 4'b0000;
    end else begin
      case (inst_state)
        I_IDLE: begin
          if (inst_valid) begin
            inst_state <= I_READ;
          end
        end
        I_READ: begin
          if (inst_gnt) begin
            inst_state <= I_WAIT;
          end
        end
        I_WAIT: begin
          if (kind_c == KIND_INSTALL) begin
            inst_way <= first_free;
            if (!(|way_hit) && (|first_free)) begin
              inst_state <= I_WRITE;
            end else begin
              inst_state <= I_IDLE;
            end
          end
        end
        default: begin
          if (inst_gnt) begin
            inst_state <= I_IDLE;
          end
        end
      endcase
    end
  end

  assign inst_done     = ((inst_state == I_WAIT) && (kind_c == KIND_INSTALL) && ((|way_hit) || !(|first_free)))
                      || ((inst_state == I_WRITE) && inst_gnt);
  assign cnt_installed = (inst_state == I_WRITE) && inst_gnt;
  assign cnt_full      = (inst_state == I_WAIT) && (kind_c == KIND_INSTALL) && !(|way_hit) && !(|first_free);

endmodule
