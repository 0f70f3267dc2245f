// =============================================================================
// ddsfw_access_monitor.sv  SRAM accesses of the table group by requester
// =============================================================================

// Bound into the table group, so the tables are reached by name from here
module ddsfw_access_monitor (
  input logic clk
);

  // ---------------------------------------------------------------------------
  // Requesters and macros
  // ---------------------------------------------------------------------------

  typedef enum int {
    NONE,
    CHECK,
    LOOKUP,
    INSTALL,
    SCRUB,
    WALK,
    SCAN,
    SPDP,
    CLEAR,
    SIGNATURE,
    REQUESTERS
  } requester_t;

  localparam int MACROS       = 9;
  localparam int PARTICIPANT  = 0;
  localparam int ENDPOINT     = 3;
  localparam int PERMIT       = 5;

  localparam string NAMES [MACROS] = '{
    "u_tables.u_participants.g_macro[0].u_sram.u_macro",
    "u_tables.u_participants.g_macro[1].u_sram.u_macro",
    "u_tables.u_participants.g_macro[2].u_sram.u_macro",
    "u_tables.u_endpoints.g_macro[0].u_sram.u_macro",
    "u_tables.u_endpoints.g_macro[1].u_sram.u_macro",
    "u_tables.u_permits.g_way[0].u_sram.u_macro",
    "u_tables.u_permits.g_way[1].u_sram.u_macro",
    "u_tables.u_permits.g_way[2].u_sram.u_macro",
    "u_tables.u_permits.g_way[3].u_sram.u_macro"
  };

  requester_t   participant_next;
  requester_t   endpoint_next;
  requester_t   permit_next;
  logic         participant_write;
  logic         endpoint_write;
  logic         permit_write;
  logic [3:0]   permit_ways;
  logic [MACROS-1:0] check_ways;

  requester_t   owner   [MACROS];
  logic         granted [MACROS];
  logic         written [MACROS];
  logic         enable  [MACROS];
  logic         write   [MACROS];

  longint       grants [MACROS][REQUESTERS][2];
  longint       pins   [MACROS][2];
  longint       strays [MACROS];
  longint       edges;

  // ---------------------------------------------------------------------------
  // Participant table
  // ---------------------------------------------------------------------------

  // Generation reads before the tables are ready belong to the signature
  // check, later ones to the scrub.
  always_comb begin
    participant_next  = NONE;
    participant_write = 1'b0;
    if (u_participants.use_clear) begin
      participant_next  = CLEAR;
      participant_write = 1'b1;
    end else if (u_participants.use_lookup) begin
      participant_next  = LOOKUP;
    end else if (u_participants.use_token || u_participants.use_spare_gen) begin
      participant_next  = u_sweeper.tables_ready ? SCRUB : SIGNATURE;
    end else if (u_participants.use_rmw) begin
      participant_write = u_participants.rmw_write;
      case (u_participants.rmw_state)
        u_participants.R_SP_READ, u_participants.R_SP_WRITE: participant_next = SPDP;
        u_participants.R_WK_READ, u_participants.R_WK_WRITE: participant_next = WALK;
        default:                                             participant_next = NONE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Endpoint table
  // ---------------------------------------------------------------------------

  // The enable comes from the arbiter too, because a scan read above the
  // top of the written words is left off

  always_comb begin
    endpoint_next  = NONE;
    endpoint_write = 1'b0;
    if (u_endpoints.clr_valid) begin
      endpoint_next  = CLEAR;
      endpoint_write = 1'b1;
    end else if (u_endpoints.sc_gnt) begin
      endpoint_next  = SCRUB;
      endpoint_write = u_endpoints.sc_write;
    end else if (u_endpoints.me_gnt) begin
      endpoint_next  = u_endpoints.me_write ? INSTALL : SCAN;
      endpoint_write = u_endpoints.me_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Permit table
  // ---------------------------------------------------------------------------

  // The ways come from the arbiter, because a probe or a write may leave
  // some of them off
  assign permit_ways = u_permits.next_enable;

  // The large tables select a check's ways from its way code in the cycle
  // after the grant, so they are taken when the grant is counted
  assign check_ways = {ddsfw_pkg::LATE_WAY_SELECT ? u_permits.probe_ways : 4'b1111, 5'b11111};

  always_comb begin
    permit_next  = NONE;
    permit_write = 1'b0;
    if (u_permits.clr_valid) begin
      permit_next  = CLEAR;
      permit_write = 1'b1;
    end else if (u_permits.pp_valid) begin
      permit_next  = CHECK;
    end else if (u_permits.sc_take) begin
      permit_next  = SCRUB;
      permit_write = u_permits.sc_write;
    end else if (u_permits.inst_gnt) begin
      permit_next  = INSTALL;
      permit_write = u_permits.cnt_installed;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------

  assign enable[0] = u_participants.g_macro[0].u_sram.enable;
  assign enable[1] = u_participants.g_macro[1].u_sram.enable;
  assign enable[2] = u_participants.g_macro[2].u_sram.enable;
  assign enable[3] = u_endpoints.g_macro[0].u_sram.enable;
  assign enable[4] = u_endpoints.g_macro[1].u_sram.enable;
  assign enable[5] = u_permits.g_way[0].u_sram.enable;
  assign enable[6] = u_permits.g_way[1].u_sram.enable;
  assign enable[7] = u_permits.g_way[2].u_sram.enable;
  assign enable[8] = u_permits.g_way[3].u_sram.enable;

  assign write[0]  = u_participants.g_macro[0].u_sram.write;
  assign write[1]  = u_participants.g_macro[1].u_sram.write;
  assign write[2]  = u_participants.g_macro[2].u_sram.write;
  assign write[3]  = u_endpoints.g_macro[0].u_sram.write;
  assign write[4]  = u_endpoints.g_macro[1].u_sram.write;
  assign write[5]  = u_permits.g_way[0].u_sram.write;
  assign write[6]  = u_permits.g_way[1].u_sram.write;
  assign write[7]  = u_permits.g_way[2].u_sram.write;
  assign write[8]  = u_permits.g_way[3].u_sram.write;

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------

  initial begin
    edges = 0;
    foreach (grants[m, r, w]) begin
      grants[m][r][w] = 0;
    end
    foreach (pins[m, w]) begin
      pins[m][w] = 0;
    end
    foreach (strays[m]) begin
      strays[m] = 0;
    end
    foreach (granted[m]) begin
      granted[m] = 1'b0;
      owner[m]   = NONE;
    end
  end

  // A grant reaches the macro pins one edge later, which is when the macro
  // takes it, so each grant is held for one cycle before it is counted.
  always @(posedge clk) begin
    edges <= edges + 1;

    for (int m = 0; m < MACROS; m++) begin
      logic taken;
      taken = granted[m] && ((owner[m] != CHECK) || check_ways[m]);
      if (enable[m] === 1'b1) begin
        pins[m][write[m] === 1'b1] <= pins[m][write[m] === 1'b1] + 1;
      end
      if (taken) begin
        grants[m][owner[m]][written[m]] <= grants[m][owner[m]][written[m]] + 1;
      end
      if ((taken != (enable[m] === 1'b1)) || (taken && (written[m] != (write[m] === 1'b1)))) begin
        strays[m] <= strays[m] + 1;
      end
    end

    for (int m = PARTICIPANT; m < ENDPOINT; m++) begin
      owner[m]   <= participant_next;
      granted[m] <= (participant_next != NONE);
      written[m] <= participant_write;
    end
    for (int m = ENDPOINT; m < PERMIT; m++) begin
      owner[m]   <= endpoint_next;
      granted[m] <= (endpoint_next != NONE) && u_endpoints.next_enable;
      written[m] <= endpoint_write;
    end
    for (int m = PERMIT; m < MACROS; m++) begin
      owner[m]   <= permit_next;
      granted[m] <= (permit_next != NONE) && permit_ways[m - PERMIT];
      written[m] <= permit_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  final begin
    requester_t requester;
    longint     reads;
    longint     writes;

    $display("SRAM_EDGES %0d", edges);
    for (int m = 0; m < MACROS; m++) begin
      reads  = 0;
      writes = 0;
      for (int r = CHECK; r < REQUESTERS; r++) begin
        requester = requester_t'(r);
        $display("SRAM_ACCESS %s %s %0d %0d", NAMES[m], requester.name().tolower(),
                 grants[m][r][0], grants[m][r][1]);
        reads  += grants[m][r][0];
        writes += grants[m][r][1];
      end
      $display("SRAM_PINS %s %0d %0d", NAMES[m], pins[m][0], pins[m][1]);
      if ((reads != pins[m][0]) || (writes != pins[m][1])) begin
        $error("%s: requesters give %0d reads and %0d writes, its pins %0d and %0d", NAMES[m],
               reads, writes, pins[m][0], pins[m][1]);
      end
      if (strays[m] != 0) begin
        $error("%s: pins and grants differ on %0d edges", NAMES[m], strays[m]);
      end
    end
  end

endmodule

bind ddsfw_tables ddsfw_access_monitor u_access_monitor (.clk(clk));
