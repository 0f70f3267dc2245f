// =============================================================================
// ddsfw_tables.sv  Table group: participants, endpoints, permits, sweeper
// =============================================================================

module ddsfw_tables
  import ddsfw_pkg::*;
#(
  parameter int MATCH_QUEUE_DEPTH = MATCH_QUEUE_DEPTH_DEFAULT
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       tick_level,
  output logic                       tables_ready,

  input  logic                       lk_valid,
  input  logic [95:0]                lk_prefix,
  input  logic [2:0]                 lk_seq,
  output logic                       pr_valid,
  output logic [2:0]                 pr_seq,
  output logic                       pr_hit,
  output logic [PART_INDEX_BITS-1:0] pr_index,
  output logic [7:0]                 pr_gen,
  output logic [31:0]                pr_ip,
  output logic [15:0]                pr_port,

  input  logic                       sp_valid,
  input  logic [95:0]                sp_prefix,
  input  logic [31:0]                sp_ip,
  input  logic [15:0]                sp_port,
  input  logic [31:0]                sp_lease_ms,

  input  logic                       ep_valid,
  input  endpoint_t    ep_record,
  output logic                       ep_ready,

  input  logic                       pp_valid,
  input  logic [PART_INDEX_BITS-1:0] pp_pidx,
  input  logic [7:0]                 pp_gen,
  input  logic [31:0]                pp_eid,
  output logic                       pp_res_valid,
  output logic                       pp_res_hit,

  output logic [31:0]                cnt_event
);

  // ---------------------------------------------------------------------------
  // Internal nets
  // ---------------------------------------------------------------------------

  logic [31:0]                     now_ms;
  logic                            start_done;
  logic                            ingress_pause;
  logic                            clr_valid;
  logic [CLEAR_ADDR_BITS-1:0]      clr_addr;
  logic                            walk_start;
  logic                            walk_refresh;
  logic                            walk_busy;

  logic                            sg_req;
  logic [PART_INDEX_BITS-1:0]      sg_index;
  logic                            sg_gnt;
  logic                            sg_valid;
  logic                            sg_live;
  logic [7:0]                      sg_gen;
  logic [5:0]                      sg_spare;
  logic                            pt_parity_event;

  logic [EP_ADDR_BITS-1:0]         scrub_addr;
  logic                            et_sc_req;
  logic                            et_sc_write;
  logic                            et_sc_hold;
  logic                            et_sc_gnt;
  logic                            et_sc_rd_valid;
  endpoint_t                       et_rd_record;
  logic                            et_rd_live;
  logic                            et_rd_bad;

  logic                            me_req;
  logic                            me_write;
  logic [EP_ADDR_BITS-1:0]         me_addr;
  logic [127:0]                    me_data;
  logic                            me_gnt;

  logic                            pm_sc_req;
  logic                            pm_sc_write;
  logic [3:0]                      pm_sc_ways;
  logic                            pm_sc_hold;
  logic                            pm_sc_gnt;
  logic                            pm_sc_rd_valid;
  logic [3:0][PART_INDEX_BITS-1:0] pm_way_pidx;
  logic [3:0][7:0]                 pm_way_gen;
  logic [3:0]                      pm_way_live;
  logic [3:0]                      pm_way_bad;

  logic                            inst_valid;
  logic [PART_INDEX_BITS-1:0]      inst_pidx;
  logic [7:0]                      inst_gen;
  logic [31:0]                     inst_eid;
  logic                            inst_done;

  logic                            cnt_learned;
  logic                            cnt_refreshed;
  logic                            cnt_refused;
  logic                            cnt_retired;
  logic                            cnt_stored;
  logic                            cnt_updated;
  logic                            cnt_table_full;
  logic                            cnt_queue_full;
  logic                            cnt_duplicate;
  logic                            cnt_installed;
  logic                            cnt_set_full;
  logic                            cnt_parity;
  logic                            cnt_cleared;
  logic                            cnt_overrun;

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  ddsfw_participant_table u_participants (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lk_valid      (lk_valid),
    .lk_prefix     (lk_prefix),
    .lk_seq        (lk_seq),
    .pr_valid      (pr_valid),
    .pr_seq        (pr_seq),
    .pr_hit        (pr_hit),
    .pr_index      (pr_index),
    .pr_gen        (pr_gen),
    .pr_ip         (pr_ip),
    .pr_port       (pr_port),
    .sp_valid      (sp_valid),
    .sp_prefix     (sp_prefix),
    .sp_ip         (sp_ip),
    .sp_port       (sp_port),
    .sp_lease_ms   (sp_lease_ms),
    .now_ms        (now_ms),
    .clr_valid     (clr_valid),
    .clr_addr      (clr_addr),
    .walk_start    (walk_start),
    .walk_refresh  (walk_refresh),
    .walk_busy     (walk_busy),
    .ingress_pause (ingress_pause),
    .sg_req        (sg_req),
    .sg_index      (sg_index),
    .sg_gnt        (sg_gnt),
    .sg_valid      (sg_valid),
    .sg_live       (sg_live),
    .sg_gen        (sg_gen),
    .sg_spare      (sg_spare),
    .parity_event  (pt_parity_event),
    .cnt_learned   (cnt_learned),
    .cnt_refreshed (cnt_refreshed),
    .cnt_refused   (cnt_refused),
    .cnt_retired   (cnt_retired)
  );

  ddsfw_endpoint_table u_endpoints (
    .clk         (clk),
    .rst_n       (rst_n),
    .clr_valid   (clr_valid),
    .clr_addr    (clr_addr),
    .sc_req      (et_sc_req),
    .sc_write    (et_sc_write),
    .sc_addr     (scrub_addr),
    .sc_hold     (et_sc_hold),
    .sc_gnt      (et_sc_gnt),
    .sc_rd_valid (et_sc_rd_valid),
    .me_req      (me_req),
    .me_write    (me_write),
    .me_addr     (me_addr),
    .me_data     (me_data),
    .me_gnt      (me_gnt),
    .rd_record   (et_rd_record),
    .rd_live     (et_rd_live),
    .rd_bad      (et_rd_bad)
  );

  ddsfw_match_engine #(
    .MATCH_QUEUE_DEPTH (MATCH_QUEUE_DEPTH)
  ) u_match (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ep_valid       (ep_valid),
    .ep_record      (ep_record),
    .ep_ready       (ep_ready),
    .me_req         (me_req),
    .me_write       (me_write),
    .me_addr        (me_addr),
    .me_data        (me_data),
    .me_gnt         (me_gnt),
    .rd_record      (et_rd_record),
    .rd_live        (et_rd_live),
    .inst_valid     (inst_valid),
    .inst_pidx      (inst_pidx),
    .inst_gen       (inst_gen),
    .inst_eid       (inst_eid),
    .inst_done      (inst_done),
    .cnt_stored     (cnt_stored),
    .cnt_updated    (cnt_updated),
    .cnt_table_full (cnt_table_full),
    .cnt_queue_full (cnt_queue_full),
    .cnt_duplicate  (cnt_duplicate)
  );

  ddsfw_permit_table u_permits (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clr_valid     (clr_valid),
    .clr_addr      (clr_addr),
    .pp_valid      (pp_valid),
    .pp_pidx       (pp_pidx),
    .pp_gen        (pp_gen),
    .pp_eid        (pp_eid),
    .pp_res_valid  (pp_res_valid),
    .pp_res_hit    (pp_res_hit),
    .inst_valid    (inst_valid),
    .inst_pidx     (inst_pidx),
    .inst_gen      (inst_gen),
    .inst_eid      (inst_eid),
    .inst_done     (inst_done),
    .sc_req        (pm_sc_req),
    .sc_write      (pm_sc_write),
    .sc_addr       (scrub_addr),
    .sc_ways       (pm_sc_ways),
    .sc_hold       (pm_sc_hold),
    .sc_gnt        (pm_sc_gnt),
    .sc_rd_valid   (pm_sc_rd_valid),
    .way_pidx      (pm_way_pidx),
    .way_gen       (pm_way_gen),
    .way_live      (pm_way_live),
    .way_bad       (pm_way_bad),
    .cnt_installed (cnt_installed),
    .cnt_full      (cnt_set_full)
  );

  ddsfw_lease_sweeper u_sweeper (
    .clk             (clk),
    .rst_n           (rst_n),
    .tick_level      (tick_level),
    .now_ms          (now_ms),
    .tables_ready    (start_done),
    .clr_valid       (clr_valid),
    .clr_addr        (clr_addr),
    .walk_start      (walk_start),
    .walk_refresh    (walk_refresh),
    .walk_busy       (walk_busy),
    .sg_req          (sg_req),
    .sg_index        (sg_index),
    .sg_gnt          (sg_gnt),
    .sg_valid        (sg_valid),
    .sg_live         (sg_live),
    .sg_gen          (sg_gen),
    .sg_spare        (sg_spare),
    .pt_parity_event (pt_parity_event),
    .scrub_addr      (scrub_addr),
    .et_req          (et_sc_req),
    .et_write        (et_sc_write),
    .et_hold         (et_sc_hold),
    .et_gnt          (et_sc_gnt),
    .et_rd_valid     (et_sc_rd_valid),
    .et_rd_live      (et_rd_live),
    .et_rd_bad       (et_rd_bad),
    .et_rd_pidx      (et_rd_record.pidx),
    .et_rd_gen       (et_rd_record.gen),
    .pm_req          (pm_sc_req),
    .pm_write        (pm_sc_write),
    .pm_ways         (pm_sc_ways),
    .pm_hold         (pm_sc_hold),
    .pm_gnt          (pm_sc_gnt),
    .pm_rd_valid     (pm_sc_rd_valid),
    .pm_way_live     (pm_way_live),
    .pm_way_bad      (pm_way_bad),
    .pm_way_pidx     (pm_way_pidx),
    .pm_way_gen      (pm_way_gen),
    .cnt_parity      (cnt_parity),
    .cnt_cleared     (cnt_cleared),
    .cnt_overrun     (cnt_overrun)
  );

  // A lookup that gave its first cycle to another port user is answered late.
  // Holding the ingress for one beat opens a gap in the lookup stream, so the
  // next lookup is back to the regular latency.
  assign tables_ready = start_done && !ingress_pause;

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------

  always_comb begin
    cnt_event                     = 32'd0;
    cnt_event[CNT_PART_LEARNED]   = cnt_learned;
    cnt_event[CNT_PART_REFRESHED] = cnt_refreshed;
    cnt_event[CNT_PART_REFUSED]   = cnt_refused;
    cnt_event[CNT_PART_RETIRED]   = cnt_retired;
    cnt_event[CNT_EP_STORED]      = cnt_stored;
    cnt_event[CNT_EP_UPDATED]     = cnt_updated;
    cnt_event[CNT_EP_TABLE_FULL]  = cnt_table_full;
    cnt_event[CNT_QUEUE_FULL]     = cnt_queue_full;
    cnt_event[CNT_QUEUE_DUP]      = cnt_duplicate;
    cnt_event[CNT_PERMIT_INSTALL] = cnt_installed;
    cnt_event[CNT_PERMIT_FULL]    = cnt_set_full;
    cnt_event[CNT_PARITY]         = cnt_parity;
    cnt_event[CNT_SCRUB_CLEARED]  = cnt_cleared;
    cnt_event[CNT_SCRUB_OVERRUN]  = cnt_overrun;
  end

endmodule
