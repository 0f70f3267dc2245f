// =============================================================================
// ddsfw_top.sv  DDS discovery pinhole filter top level
// =============================================================================

module ddsfw_top
  import ddsfw_pkg::*;
#(
  parameter int MATCH_QUEUE_DEPTH = MATCH_QUEUE_DEPTH_DEFAULT
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         tick_1ms,

  input  logic [63:0]  s_axis_ingress_tdata,
  input  logic [7:0]   s_axis_ingress_tkeep,
  input  logic         s_axis_ingress_tlast,
  input  logic [11:0]  s_axis_ingress_tuser,
  input  logic         s_axis_ingress_tvalid,
  output logic         s_axis_ingress_tready,

  output logic [15:0]  m_axis_verdict_tdata,
  output logic         m_axis_verdict_tlast,
  output logic         m_axis_verdict_tvalid,
  input  logic         m_axis_verdict_tready,

  output logic [31:0]  m_axis_reply_tdata,
  output logic         m_axis_reply_tlast,
  output logic         m_axis_reply_tvalid,
  input  logic         m_axis_reply_tready,

  input  logic         clk_pt,
  input  logic         rst_pt_n,
  input  logic [143:0] pt_in_data,
  output logic [143:0] pt_out_data,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets and tick
  // ---------------------------------------------------------------------------

  logic rst_n;
  logic rst_port_n;
  logic rst_pt_sync_n;
  logic tick_level;

  // The core logic takes the clocked reset, which asserts on a clock edge,
  // so that no SRAM input changes between edges when rst_core_n falls.
  // The ports take the asynchronous one and go quiet at once.
  ddsfw_reset_sync #(
    .CLOCKED_ASSERT (1'b1)
  ) u_core_reset (
    .clk         (clk_core),
    .rst_in_n    (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_out_n   (rst_n),
    .rst_async_n (rst_port_n)
  );

  ddsfw_reset_sync u_pt_reset (
    .clk         (clk_pt),
    .rst_in_n    (rst_pt_n),
    .scan_mode   (scan_mode),
    .rst_out_n   (rst_pt_sync_n),
    .rst_async_n ()
  );

  ddsfw_sync u_tick_sync (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .async_in (tick_1ms),
    .sync_out (tick_level)
  );

  // Scan stitching replaces these
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Internal nets
  // ---------------------------------------------------------------------------

  // Ingress to parser
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic [11:0] beat_tag;
  logic        beat_cut;
  logic        credit_ok;
  logic        tables_ready;

  // Participant lookup
  logic                       lk_valid;
  logic [95:0]                lk_prefix;
  logic [2:0]                 lk_seq;
  logic                       pr_valid;
  logic [2:0]                 pr_seq;
  logic                       pr_hit;
  logic [PART_INDEX_BITS-1:0] pr_index;
  logic [7:0]                 pr_gen;
  logic [31:0]                pr_ip;
  logic [15:0]                pr_port;

  // Checks and frame ends
  logic        chk_valid;
  logic [2:0]  chk_seq;
  logic [31:0] chk_eid;
  logic [95:0] chk_prefix;
  logic [31:0] chk_src_ip;
  logic [15:0] chk_src_port;
  logic [11:0] chk_tag;
  logic        chk_sedp;
  logic        fe_valid;
  logic [11:0] fe_tag;
  logic        fe_drop;
  logic        fe_await;

  // Discovery payload
  logic                       dp_valid;
  logic [63:0]                dp_data;
  logic [7:0]                 dp_keep;
  logic                       dp_first;
  logic                       dp_last;
  logic [1:0]                 dp_kind;
  logic [31:0]                dp_src_ip;
  logic [95:0]                dp_src_prefix;
  logic                       dp_error;
  logic                       fd_valid;
  logic                       ex_done;
  logic                       ex_refused;
  logic                       ex_malformed;
  logic                       dr_valid;
  logic                       dr_known;
  logic [PART_INDEX_BITS-1:0] dr_pidx;
  logic [7:0]                 dr_gen;

  // Learning
  logic        sp_valid;
  logic [95:0] sp_prefix;
  logic [31:0] sp_ip;
  logic [15:0] sp_port;
  logic [31:0] sp_lease_ms;
  logic        ep_valid;
  endpoint_t   ep_record;
  logic        ep_ready;

  // Permit probe
  logic                       pp_valid;
  logic [PART_INDEX_BITS-1:0] pp_pidx;
  logic [7:0]                 pp_gen;
  logic [31:0]                pp_eid;
  logic                       pp_res_valid;
  logic                       pp_res_hit;

  // Configuration
  logic        cf_valid;
  logic [63:0] cf_data;
  logic [7:0]  cf_keep;
  logic        cf_first;
  logic        cf_last;
  logic        cf_busy;

  logic [STATIC_PERMITS-1:0]       static_valid;
  logic [STATIC_PERMITS-1:0][95:0] static_prefix;
  logic [STATIC_PERMITS-1:0][31:0] static_eid;
  logic [STATIC_PERMITS-1:0][31:0] static_ip;
  logic [STATIC_PERMITS-1:0][15:0] static_port;

  // Counters
  logic [COUNTERS-1:0] ingress_events;
  logic [COUNTERS-1:0] parser_events;
  logic [COUNTERS-1:0] extractor_events;
  logic [COUNTERS-1:0] tables_events;
  logic [COUNTERS-1:0] checker_events;
  logic [COUNTERS-1:0] config_events;
  logic [COUNTERS-1:0] cnt_event;
  logic [4:0]          rd_index;
  logic [31:0]         rd_value;

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------

  ddsfw_ingress u_ingress (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .rst_port_n            (rst_port_n),
    .s_axis_ingress_tdata  (s_axis_ingress_tdata),
    .s_axis_ingress_tkeep  (s_axis_ingress_tkeep),
    .s_axis_ingress_tlast  (s_axis_ingress_tlast),
    .s_axis_ingress_tuser  (s_axis_ingress_tuser),
    .s_axis_ingress_tvalid (s_axis_ingress_tvalid),
    .s_axis_ingress_tready (s_axis_ingress_tready),
    .credit_ok             (credit_ok),
    .tables_ready          (tables_ready),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_keep             (beat_keep),
    .beat_last             (beat_last),
    .beat_tag              (beat_tag),
    .beat_cut              (beat_cut),
    .cnt_event             (ingress_events)
  );

  ddsfw_parser u_parser (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_tag      (beat_tag),
    .beat_cut      (beat_cut),
    .lk_valid      (lk_valid),
    .lk_prefix     (lk_prefix),
    .lk_seq        (lk_seq),
    .chk_valid     (chk_valid),
    .chk_seq       (chk_seq),
    .chk_eid       (chk_eid),
    .chk_prefix    (chk_prefix),
    .chk_src_ip    (chk_src_ip),
    .chk_src_port  (chk_src_port),
    .chk_tag       (chk_tag),
    .chk_sedp      (chk_sedp),
    .fe_valid      (fe_valid),
    .fe_tag        (fe_tag),
    .fe_drop       (fe_drop),
    .fe_await      (fe_await),
    .dp_valid      (dp_valid),
    .dp_data       (dp_data),
    .dp_keep       (dp_keep),
    .dp_first      (dp_first),
    .dp_last       (dp_last),
    .dp_kind       (dp_kind),
    .dp_src_ip     (dp_src_ip),
    .dp_src_prefix (dp_src_prefix),
    .dp_error      (dp_error),
    .fd_valid      (fd_valid),
    .cf_valid      (cf_valid),
    .cf_data       (cf_data),
    .cf_keep       (cf_keep),
    .cf_first      (cf_first),
    .cf_last       (cf_last),
    .cf_busy       (cf_busy),
    .ex_malformed  (ex_malformed),
    .cnt_event     (parser_events)
  );

  ddsfw_extractor u_extractor (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .dp_valid      (dp_valid),
    .dp_data       (dp_data),
    .dp_keep       (dp_keep),
    .dp_first      (dp_first),
    .dp_last       (dp_last),
    .dp_kind       (dp_kind),
    .dp_src_ip     (dp_src_ip),
    .dp_src_prefix (dp_src_prefix),
    .dp_error      (dp_error),
    .fd_valid      (fd_valid),
    .dr_valid      (dr_valid),
    .dr_known      (dr_known),
    .dr_pidx       (dr_pidx),
    .dr_gen        (dr_gen),
    .sp_valid      (sp_valid),
    .sp_prefix     (sp_prefix),
    .sp_ip         (sp_ip),
    .sp_port       (sp_port),
    .sp_lease_ms   (sp_lease_ms),
    .ep_valid      (ep_valid),
    .ep_record     (ep_record),
    .ep_ready      (ep_ready),
    .ex_done       (ex_done),
    .ex_refused    (ex_refused),
    .ex_malformed  (ex_malformed),
    .cnt_event     (extractor_events)
  );

  // ---------------------------------------------------------------------------
  // Table group
  // ---------------------------------------------------------------------------

  ddsfw_tables #(
    .MATCH_QUEUE_DEPTH (MATCH_QUEUE_DEPTH)
  ) u_tables (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tick_level   (tick_level),
    .tables_ready (tables_ready),
    .lk_valid     (lk_valid),
    .lk_prefix    (lk_prefix),
    .lk_seq       (lk_seq),
    .pr_valid     (pr_valid),
    .pr_seq       (pr_seq),
    .pr_hit       (pr_hit),
    .pr_index     (pr_index),
    .pr_gen       (pr_gen),
    .pr_ip        (pr_ip),
    .pr_port      (pr_port),
    .sp_valid     (sp_valid),
    .sp_prefix    (sp_prefix),
    .sp_ip        (sp_ip),
    .sp_port      (sp_port),
    .sp_lease_ms  (sp_lease_ms),
    .ep_valid     (ep_valid),
    .ep_record    (ep_record),
    .ep_ready     (ep_ready),
    .pp_valid     (pp_valid),
    .pp_pidx      (pp_pidx),
    .pp_gen       (pp_gen),
    .pp_eid       (pp_eid),
    .pp_res_valid (pp_res_valid),
    .pp_res_hit   (pp_res_hit),
    .cnt_event    (tables_events)
  );

  // ---------------------------------------------------------------------------
  // Back end
  // ---------------------------------------------------------------------------

  ddsfw_checker u_checker (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .rst_port_n            (rst_port_n),
    .scan_en               (scan_en),
    .chk_valid             (chk_valid),
    .chk_seq               (chk_seq),
    .chk_eid               (chk_eid),
    .chk_prefix            (chk_prefix),
    .chk_src_ip            (chk_src_ip),
    .chk_src_port          (chk_src_port),
    .chk_tag               (chk_tag),
    .chk_sedp              (chk_sedp),
    .fe_valid              (fe_valid),
    .fe_tag                (fe_tag),
    .fe_drop               (fe_drop),
    .fe_await              (fe_await),
    .pr_valid              (pr_valid),
    .pr_seq                (pr_seq),
    .pr_hit                (pr_hit),
    .pr_index              (pr_index),
    .pr_gen                (pr_gen),
    .pr_ip                 (pr_ip),
    .pr_port               (pr_port),
    .pp_valid              (pp_valid),
    .pp_pidx               (pp_pidx),
    .pp_gen                (pp_gen),
    .pp_eid                (pp_eid),
    .pp_res_valid          (pp_res_valid),
    .pp_res_hit            (pp_res_hit),
    .static_valid          (static_valid),
    .static_prefix         (static_prefix),
    .static_eid            (static_eid),
    .static_ip             (static_ip),
    .static_port           (static_port),
    .ex_done               (ex_done),
    .ex_refused            (ex_refused),
    .dr_valid              (dr_valid),
    .dr_known              (dr_known),
    .dr_pidx               (dr_pidx),
    .dr_gen                (dr_gen),
    .credit_ok             (credit_ok),
    .m_axis_verdict_tdata  (m_axis_verdict_tdata),
    .m_axis_verdict_tlast  (m_axis_verdict_tlast),
    .m_axis_verdict_tvalid (m_axis_verdict_tvalid),
    .m_axis_verdict_tready (m_axis_verdict_tready),
    .cnt_event             (checker_events)
  );

  ddsfw_config u_config (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .rst_port_n          (rst_port_n),
    .scan_en             (scan_en),
    .cf_valid            (cf_valid),
    .cf_data             (cf_data),
    .cf_keep             (cf_keep),
    .cf_first            (cf_first),
    .cf_last             (cf_last),
    .cf_busy             (cf_busy),
    .static_valid        (static_valid),
    .static_prefix       (static_prefix),
    .static_eid          (static_eid),
    .static_ip           (static_ip),
    .static_port         (static_port),
    .rd_index            (rd_index),
    .rd_value            (rd_value),
    .m_axis_reply_tdata  (m_axis_reply_tdata),
    .m_axis_reply_tlast  (m_axis_reply_tlast),
    .m_axis_reply_tvalid (m_axis_reply_tvalid),
    .m_axis_reply_tready (m_axis_reply_tready),
    .cnt_event           (config_events)
  );

  assign cnt_event = ingress_events
                   | parser_events
                   | extractor_events
                   | tables_events
                   | checker_events
                   | config_events;

  ddsfw_counters u_counters (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .cnt_event (cnt_event),
    .rd_index  (rd_index),
    .rd_value  (rd_value)
  );

  // ---------------------------------------------------------------------------
  // Pass-through
  // ---------------------------------------------------------------------------

  ddsfw_passthrough u_passthrough (
    .clk         (clk_pt),
    .rst_n       (rst_pt_sync_n),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data)
  );

endmodule
