// Goshenite-RSE telemetry report suppression engine
module rse #(
  parameter int WINDOW_DEPTH = 12
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         ahb_hresetn,

  input  logic         ig_evt_valid,
  output logic         ig_evt_ready,
  input  logic [191:0] ig_evt_data,

  input  logic         eg_evt_valid,
  output logic         eg_evt_ready,
  input  logic [191:0] eg_evt_data,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [255:0] rpt_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic core_rst_n_sync;

  // configuration held in the core
  logic [1:0]  core_ctrl;
  logic [31:0] core_epoch_length;

  // input stages
  logic             ig_accept;
  logic             eg_accept;
  logic [3:0]       accept_tag;
  logic             ig_head_valid;
  logic [191:0]     ig_head_event;
  logic [3:0]       ig_head_tag;
  logic [3:0][13:0] ig_head_index;
  logic             ig_grant;
  logic             eg_head_valid;
  logic [191:0]     eg_head_event;
  logic [3:0]       eg_head_tag;
  logic [3:0][13:0] eg_head_index;
  logic             eg_grant;

  // epoch controller
  logic        active_generation;
  logic [31:0] epoch;
  logic        clear_busy;
  logic        clear_busy_next;
  logic        sweep_valid;
  logic [6:0]  sweep_word;
  logic [1:0]  sweep_generations;
  logic        window_invalidate;
  logic        window_invalidate_generation;

  // sel
  logic             sel_valid;
  logic [191:0]     sel_event;
  logic             sel_source;
  logic             sel_merged;
  logic [3:0][13:0] sel_index;
  logic             sel_generation;
  logic [15:0]      sel_epoch;

  // test pipeline
  logic [3:0]       bits;
  logic [3:0]       match;
  logic [3:0]       match_previous;
  logic             ra_generation;
  logic [3:0][13:0] ra_index;
  logic             macro_generation;
  logic [3:0][13:0] macro_index;
  logic             rb_generation;
  logic [3:0][13:0] rb_index;
  logic             rb_valid;
  logic             rb_insert;
  logic             dec_insert;
  logic             dec_generation;
  logic [3:0][13:0] dec_index;
  logic [191:0]     dec_event;
  logic             dec_source;
  logic             dec_merged;
  logic [15:0]      dec_epoch;
  logic [1:0]       events_increment;
  logic             reports_increment;
  logic [1:0]       suppressed_increment;

  // report path
  logic         fmt_valid;
  logic [255:0] fmt_data;
  logic         rpt_valid_q;
  logic [6:0]   fifo_count;

  // counters and crossings
  logic [47:0] events;
  logic [47:0] reports;
  logic [47:0] suppressed;
  logic [1:0]  fab_ctrl;
  logic [31:0] fab_epoch_length;
  logic        fab_stale;
  logic [47:0] fab_events;
  logic [47:0] fab_reports;
  logic [47:0] fab_suppressed;
  logic [31:0] fab_epoch;
  logic        fab_active_generation;
  logic        fab_clear_busy;

  // core reset
  rse_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // input stages
  rse_input_stage u_ig_stage (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .enable          (core_ctrl[0]),
    .clear_busy_next (clear_busy_next),
    .evt_valid       (ig_evt_valid),
    .evt_ready       (ig_evt_ready),
    .evt_data        (ig_evt_data),
    .accept          (ig_accept),
    .accept_tag      (accept_tag),
    .head_valid      (ig_head_valid),
    .head_event      (ig_head_event),
    .head_tag        (ig_head_tag),
    .head_index      (ig_head_index),
    .grant           (ig_grant)
  );

  rse_input_stage u_eg_stage (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .enable          (core_ctrl[1]),
    .clear_busy_next (clear_busy_next),
    .evt_valid       (eg_evt_valid),
    .evt_ready       (eg_evt_ready),
    .evt_data        (eg_evt_data),
    .accept          (eg_accept),
    .accept_tag      (accept_tag),
    .head_valid      (eg_head_valid),
    .head_event      (eg_head_event),
    .head_tag        (eg_head_tag),
    .head_index      (eg_head_index),
    .grant           (eg_grant)
  );

  // order and merge
  rse_merge u_merge (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .ig_accept      (ig_accept),
    .eg_accept      (eg_accept),
    .accept_tag     (accept_tag),
    .ig_head_valid  (ig_head_valid),
    .ig_head_event  (ig_head_event),
    .ig_head_tag    (ig_head_tag),
    .ig_head_index  (ig_head_index),
    .eg_head_valid  (eg_head_valid),
    .eg_head_event  (eg_head_event),
    .eg_head_tag    (eg_head_tag),
    .eg_head_index  (eg_head_index),
    .ig_grant       (ig_grant),
    .eg_grant       (eg_grant),
    .generation     (active_generation),
    .epoch          (epoch[15:0]),
    .fifo_count     (fifo_count),
    .sel_valid      (sel_valid),
    .sel_event      (sel_event),
    .sel_source     (sel_source),
    .sel_merged     (sel_merged),
    .sel_index      (sel_index),
    .sel_generation (sel_generation),
    .sel_epoch      (sel_epoch)
  );

  // filter
  rse_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n_sync),
    .scan_en               (scan_en),
    .ra_generation         (ra_generation),
    .ra_index              (ra_index),
    .macro_generation      (macro_generation),
    .macro_index           (macro_index),
    .rb_valid              (rb_valid),
    .rb_insert             (rb_insert),
    .rb_generation         (rb_generation),
    .rb_index              (rb_index),
    .dec_insert            (dec_insert),
    .invalidate            (window_invalidate),
    .invalidate_generation (window_invalidate_generation),
    .match                 (match),
    .match_previous        (match_previous)
  );

  rse_bloom_array u_array (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .lookup_valid      (sel_valid),
    .lookup_generation (sel_generation),
    .lookup_index      (sel_index),
    .insert_valid      (dec_insert),
    .insert_generation (dec_generation),
    .insert_index      (dec_index),
    .sweep_valid       (sweep_valid),
    .sweep_word        (sweep_word),
    .sweep_generations (sweep_generations),
    .bits              (bits)
  );

  rse_filter_test u_test (
    .clk                  (core_clk),
    .rst_n                (core_rst_n_sync),
    .scan_en              (scan_en),
    .sel_valid            (sel_valid),
    .sel_event            (sel_event),
    .sel_source           (sel_source),
    .sel_merged           (sel_merged),
    .sel_index            (sel_index),
    .sel_generation       (sel_generation),
    .sel_epoch            (sel_epoch),
    .bits                 (bits),
    .match                (match),
    .match_previous       (match_previous),
    .ra_generation        (ra_generation),
    .ra_index             (ra_index),
    .macro_generation     (macro_generation),
    .macro_index          (macro_index),
    .rb_generation        (rb_generation),
    .rb_index             (rb_index),
    .rb_valid             (rb_valid),
    .rb_insert            (rb_insert),
    .dec_insert           (dec_insert),
    .dec_generation       (dec_generation),
    .dec_index            (dec_index),
    .dec_event            (dec_event),
    .dec_source           (dec_source),
    .dec_merged           (dec_merged),
    .dec_epoch            (dec_epoch),
    .events_increment     (events_increment),
    .reports_increment    (reports_increment),
    .suppressed_increment (suppressed_increment)
  );

  // epoch and sweep
  rse_epoch u_epoch (
    .clk                          (core_clk),
    .rst_n                        (core_rst_n_sync),
    .epoch_length                 (core_epoch_length),
    .active_generation            (active_generation),
    .epoch                        (epoch),
    .clear_busy                   (clear_busy),
    .clear_busy_next              (clear_busy_next),
    .sweep_valid                  (sweep_valid),
    .sweep_word                   (sweep_word),
    .sweep_generations            (sweep_generations),
    .window_invalidate            (window_invalidate),
    .window_invalidate_generation (window_invalidate_generation)
  );

  // report path
  rse_report u_report (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .report_valid (dec_insert),
    .event_word   (dec_event),
    .source       (dec_source),
    .merged       (dec_merged),
    .index0       (dec_index[0]),
    .epoch        (dec_epoch),
    .fmt_valid    (fmt_valid),
    .fmt_data     (fmt_data)
  );

  rse_report_fifo u_fifo (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .scan_en     (scan_en),
    .fmt_valid   (fmt_valid),
    .fmt_data    (fmt_data),
    .rpt_valid_q (rpt_valid_q),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .fifo_count  (fifo_count)
  );

  assign rpt_valid = rpt_valid_q & core_rst_n_sync;

  // counters, crossings and registers
  rse_counters u_counters (
    .clk                  (core_clk),
    .rst_n                (core_rst_n_sync),
    .events_increment     (events_increment),
    .reports_increment    (reports_increment),
    .suppressed_increment (suppressed_increment),
    .events               (events),
    .reports              (reports),
    .suppressed           (suppressed)
  );

  rse_cdc u_cdc (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n_sync),
    .scan_en               (scan_en),
    .clear_busy            (clear_busy),
    .events                (events),
    .reports               (reports),
    .suppressed            (suppressed),
    .epoch                 (epoch),
    .active_generation     (active_generation),
    .core_ctrl             (core_ctrl),
    .core_epoch_length     (core_epoch_length),
    .fab_clk               (fab_clk),
    .fab_rst_n             (ahb_hresetn),
    .fab_ctrl              (fab_ctrl),
    .fab_epoch_length      (fab_epoch_length),
    .fab_stale             (fab_stale),
    .fab_events            (fab_events),
    .fab_reports           (fab_reports),
    .fab_suppressed        (fab_suppressed),
    .fab_epoch             (fab_epoch),
    .fab_active_generation (fab_active_generation),
    .fab_clear_busy        (fab_clear_busy)
  );

  rse_ahb_regs u_ahb (
    .clk               (fab_clk),
    .rst_n             (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ctrl              (fab_ctrl),
    .epoch_length      (fab_epoch_length),
    .stale             (fab_stale),
    .events            (fab_events),
    .reports           (fab_reports),
    .suppressed        (fab_suppressed),
    .epoch             (fab_epoch),
    .active_generation (fab_active_generation),
    .clear_busy        (fab_clear_busy)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = 8'd0;

endmodule
