`timescale 1ns/1ps

`include "rse_model_pkg.sv"

module rse_tb;
  import rse_model_pkg::*;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_EPOCH_LEN = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_EPOCH = 12'h010;
  localparam logic [11:0] ADDRESS_EVENTS_LO = 12'h014;
  localparam logic [11:0] ADDRESS_EVENTS_HI = 12'h018;
  localparam logic [11:0] ADDRESS_REPORTS_LO = 12'h01C;
  localparam logic [11:0] ADDRESS_REPORTS_HI = 12'h020;
  localparam logic [11:0] ADDRESS_SUPPRESSED_LO = 12'h024;
  localparam logic [11:0] ADDRESS_SUPPRESSED_HI = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h5253_4501;

  // a read returns a snapshot taken within 64 core cycles before its data phase,
  // which is sampled up to one fabric cycle later, plus the edge the snapshot was loaded at
  localparam int SNAPSHOT_AGE = 68;
  // a register write reaches the core within 64 core cycles
  localparam int CROSSING_CYCLES = 65;
  // the view is stale within four fabric cycles of the first core edge in reset
  localparam int STALE_SET = 12;
  // the fabric captures no snapshot until 16 fabric edges after its reset, in core cycles
  localparam int FABRIC_CAPTURE_WAIT = 41;
  // sixteen fabric cycles of wait after a fabric reset, in core cycles
  localparam int FABRIC_WAIT = 43;
  // the core leaves reset two edges after core_rst_n is first sampled high and waits 16 more
  localparam int CORE_CONFIG_WAIT = 18;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         fab_clk;
  logic         ahb_hresetn;
  logic         ig_evt_valid;
  logic         ig_evt_ready;
  logic [191:0] ig_evt_data;
  logic         eg_evt_valid;
  logic         eg_evt_ready;
  logic [191:0] eg_evt_data;
  logic         rpt_valid;
  logic         rpt_ready;
  logic [255:0] rpt_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rse dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fab_clk      (fab_clk),
    .ahb_hresetn  (ahb_hresetn),
    .ig_evt_valid (ig_evt_valid),
    .ig_evt_ready (ig_evt_ready),
    .ig_evt_data  (ig_evt_data),
    .eg_evt_valid (eg_evt_valid),
    .eg_evt_ready (eg_evt_ready),
    .eg_evt_data  (eg_evt_data),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string  test_name;
  longint seed;
  real    period_ns;
  int     core_period_ps;
  int     fab_period_ps;

  // results
  int     error_count;
  bit     finishing;
  longint watchdog_edge;

  // reference model
  bit            model_trace;
  config_tracker tracker;
  rse_model      model;
  index_solver   solver;

  // random numbers of the bench's own, so that a run repeats from its seed
  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_below(int limit);
    logic [63:0] value;
    value = random64();
    return int'(value[62:32] % limit);
  endfunction

  function automatic logic [155:0] random_message();
    logic [63:0] low;
    logic [63:0] middle;
    logic [63:0] high;
    low = random64();
    middle = random64();
    high = random64();
    return {high[27:0], middle, low};
  endfunction

  function automatic void error(string text);
    error_count++;
    $display("ERROR core edge %0d (%0t): %s", core_edge, $time, text);
    if (error_count >= 40 && !finishing) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // core domain

  longint core_edge;
  event   core_sampled;
  bit     core_checks_armed;
  bit     core_in_reset;
  longint core_release_edge;
  longint clear_end_edge;

  // samples just before the edge
  bit           before_ig_valid;
  bit           before_ig_ready;
  logic [191:0] before_ig_data;
  bit           before_eg_valid;
  bit           before_eg_ready;
  logic [191:0] before_eg_data;
  bit           before_rpt_valid;
  bit           before_rpt_ready;
  bit           before_core_rst_n;

  // samples after the edge
  bit           after_rpt_valid;
  logic [255:0] after_rpt_data;

  // event drivers, 0 ingress and 1 egress
  typedef struct packed {
    logic [191:0] word;
    logic [7:0]   gap;
  } offer_t;

  offer_t send_ingress [$];
  offer_t send_egress [$];
  bit     offering [2];
  int     gap_count [2];
  longint serial;
  longint accept_edge_of [longint];
  longint accepted_total [2];
  longint accept_edges [$];
  bit     record_accepts;

  // report port
  int     rpt_ready_percent;
  longint reports_seen;
  bit     measure_latency;
  int     longest_latency;
  int     latency_samples;

  // traffic generator
  bit           traffic_enable [2];
  int           traffic_valid_percent [2];
  int           traffic_new_percent;
  int           traffic_same_percent;
  int           traffic_pool_size;
  bit           traffic_collide;
  logic [155:0] pool [64];
  logic [13:0]  collide_index [4][64];
  int           collide_choices;

  // counter history for the AHB snapshot checks
  typedef struct packed {
    logic [63:0] edge_number;
    logic [47:0] events;
    logic [47:0] reports;
    logic [47:0] suppressed;
    logic [31:0] epoch;
  } history_t;

  history_t history [$];

  // windows in which the fabric may, or must, show no snapshot
  longint core_stale_may_from;
  longint core_stale_may_until;
  longint core_stale_must_from;
  longint core_stale_must_until;
  longint fab_stale_may_from;
  longint fab_stale_may_until;
  longint fab_stale_must_until;
  int     stale_required_reads;

  function automatic int pipeline_queue_size(int pipeline);
    return pipeline == 0 ? send_ingress.size() : send_egress.size();
  endfunction

  function automatic void history_update();
    history_t entry;
    entry.edge_number = core_edge;
    entry.events = model.events[47:0];
    entry.reports = model.reports[47:0];
    entry.suppressed = model.suppressed[47:0];
    entry.epoch = model.epoch;
    if (history.size() > 0) begin
      if (history[$].events == entry.events && history[$].reports == entry.reports &&
          history[$].suppressed == entry.suppressed && history[$].epoch == entry.epoch) begin
        return;
      end
      if (history[$].edge_number == entry.edge_number) begin
        history[$] = entry;
        return;
      end
    end
    history.push_back(entry);
    while (history.size() > 2 && longint'(history[1].edge_number) < core_edge - 600) begin
      void'(history.pop_front());
    end
  endfunction

  // field: 0 events, 1 reports, 2 suppressed, 3 epoch, 4 active generation
  function automatic bit history_holds(int field, logic [47:0] value, longint from_edge, longint to_edge);
    logic [47:0] held;
    for (int i = 0; i < history.size(); i++) begin
      bit in_window;
      in_window = longint'(history[i].edge_number) <= to_edge &&
                  (i == history.size() - 1 || longint'(history[i + 1].edge_number) > from_edge);
      if (in_window) begin
        case (field)
          0: held = history[i].events;
          1: held = history[i].reports;
          2: held = history[i].suppressed;
          3: held = 48'(history[i].epoch);
          default: held = 48'(history[i].epoch[0]);
        endcase
        if (held == value) return 1;
      end
    end
    return 0;
  endfunction

  function automatic void report_model_problems();
    while (model.problems.size() > 0) begin
      error({"model: ", model.problems.pop_front()});
    end
  endfunction

  function automatic logic [191:0] noise_word();
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    first = random64();
    second = random64();
    third = random64();
    return {first, second, third};
  endfunction

  // at the edge: handshakes, model step, then the outputs after the edge
  function automatic void core_after_edge();
    bit accept_ingress;
    bit accept_egress;
    bit report_handshake;
    bit ready_now [2];
    bit predicted;
    logic [255:0] seen;

    accept_ingress = before_ig_valid && before_ig_ready;
    accept_egress = before_eg_valid && before_eg_ready;
    report_handshake = before_rpt_valid && before_rpt_ready;

    if (core_checks_armed && !before_core_rst_n) begin
      if (before_ig_ready || before_eg_ready || before_rpt_valid) begin
        error("a port offers a handshake at an edge with core_rst_n low");
      end
    end

    if (accept_ingress) begin
      offer_t offer;
      offer = send_ingress.pop_front();
      accept_edge_of[longint'(offer.word[191:156])] = core_edge;
      offering[0] = 0;
      accepted_total[0]++;
      if (record_accepts) accept_edges.push_back(core_edge);
    end
    if (accept_egress) begin
      offer_t offer;
      offer = send_egress.pop_front();
      accept_edge_of[longint'(offer.word[191:156])] = core_edge;
      offering[1] = 0;
      accepted_total[1]++;
      if (record_accepts) accept_edges.push_back(core_edge);
    end
    if (report_handshake) begin
      reports_seen++;
    end
    if (model_trace && (accept_ingress || accept_egress || report_handshake)) begin
      $display("bench %0d: accepted ingress %0d serial %0d, egress %0d serial %0d, report taken %0d",
               core_edge, accept_ingress, before_ig_data[191:156], accept_egress, before_eg_data[191:156], report_handshake);
    end

    model.step(core_edge, accept_ingress, before_ig_data, accept_egress, before_eg_data, before_rpt_ready);

    ready_now[0] = ig_evt_ready;
    ready_now[1] = eg_evt_ready;
    if (core_checks_armed && ($isunknown({ig_evt_ready, eg_evt_ready, rpt_valid}) || (rpt_valid && $isunknown(rpt_data)))) begin
      error("X on a core port");
    end

    // the clear has ended at the edge after which an event port first shows ready
    if (core_checks_armed && model.clearing && !core_in_reset && core_rst_n && (ready_now[0] || ready_now[1])) begin
      clear_end_edge = core_edge;
      $display("core clear ended at edge %0d, %0d edges after core_rst_n rose", core_edge, core_edge - core_release_edge);
      if (core_edge != core_release_edge + 130) begin
        error($sformatf("the clear ended %0d edges after the first edge with core_rst_n high, expected 130",
                        core_edge - core_release_edge));
      end
      model.end_clear(core_edge);
      core_stale_must_until = core_edge;
      core_stale_may_until = core_edge + SNAPSHOT_AGE;
    end

    if (core_checks_armed) begin
      for (int p = 0; p < 2; p++) begin
        if (!core_rst_n && ready_now[p]) begin
          error($sformatf("%s ready is high while core_rst_n is low", p == 0 ? "ingress" : "egress"));
        end
        else if (model.ready_known(core_edge, p, predicted)) begin
          if (predicted != ready_now[p]) begin
            error($sformatf("%s ready is %0d, expected %0d (input entries %0d, clearing %0d)",
                            p == 0 ? "ingress" : "egress", ready_now[p], predicted, model.in_count(p), model.clearing));
          end
        end
      end

      // report port against the model's output register
      seen = rpt_data;
      if (rpt_valid != model.out_valid) begin
        error($sformatf("rpt_valid is %0d, expected %0d", rpt_valid, model.out_valid));
      end
      else if (rpt_valid && seen != model.out.data) begin
        error($sformatf("rpt_data differs: seen seq %0d epoch %0d index0 %h merged %0d source %0d word %h, expected seq %0d epoch %0d index0 %h merged %0d source %0d word %h",
                        seen[255:224], seen[223:208], seen[207:194], seen[193], seen[192], seen[191:0],
                        model.out.data[255:224], model.out.data[223:208], model.out.data[207:194],
                        model.out.data[193], model.out.data[192], model.out.data[191:0]));
      end

      // a report that was not taken stays
      if (after_rpt_valid && !report_handshake && core_rst_n && before_core_rst_n) begin
        if (!rpt_valid || seen != after_rpt_data) begin
          error("rpt_valid or rpt_data changed while a report waited for rpt_ready");
        end
      end

      // latency of each report when it first shows
      if (rpt_valid && (!after_rpt_valid || report_handshake)) begin
        longint serial_number;
        serial_number = longint'(seen[191:156]);
        if (accept_edge_of.exists(serial_number)) begin
          int latency;
          latency = int'(core_edge - accept_edge_of[serial_number]);
          if (measure_latency) begin
            latency_samples++;
            if (latency > longest_latency) longest_latency = latency;
          end
        end
      end
    end

    after_rpt_valid = rpt_valid && core_rst_n;
    after_rpt_data = rpt_data;
    report_model_problems();
    history_update();

    if (core_edge >= watchdog_edge && !finishing) begin
      error($sformatf("watchdog: the test did not end within %0d core edges", watchdog_edge));
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void generate_traffic();
    for (int p = 0; p < 2; p++) begin
      if (traffic_enable[p] && pipeline_queue_size(p) < 3) begin
        logic [155:0] message;
        int gap;
        gap = random_below(100) < traffic_valid_percent[p] ? 0 : 1 + random_below(4);
        message = traffic_message();
        send(p, message, gap);
        if (traffic_enable[1 - p] && random_below(100) < traffic_same_percent && pipeline_queue_size(1 - p) < 3) begin
          send(1 - p, message, gap);
        end
      end
    end
  endfunction

  function automatic void core_drive();
    generate_traffic();
    for (int p = 0; p < 2; p++) begin
      if (!offering[p] && pipeline_queue_size(p) > 0) begin
        offer_t front;
        front = p == 0 ? send_ingress[0] : send_egress[0];
        if (gap_count[p] >= int'(front.gap)) begin
          offering[p] = 1;
          gap_count[p] = 0;
        end
        else begin
          gap_count[p]++;
        end
      end
    end
    ig_evt_valid = offering[0];
    ig_evt_data = offering[0] ? send_ingress[0].word : noise_word();
    eg_evt_valid = offering[1];
    eg_evt_data = offering[1] ? send_egress[0].word : noise_word();
    rpt_ready = random_below(100) < rpt_ready_percent;
  endfunction

  function automatic void core_before_edge();
    before_ig_valid = ig_evt_valid;
    before_ig_ready = ig_evt_ready;
    before_ig_data = ig_evt_data;
    before_eg_valid = eg_evt_valid;
    before_eg_ready = eg_evt_ready;
    before_eg_data = eg_evt_data;
    before_rpt_valid = rpt_valid;
    before_rpt_ready = rpt_ready;
    before_core_rst_n = core_rst_n;
  endfunction

  initial begin : core_clock
    int first;
    int second;
    int third;
    int fourth;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    core_period_ps = int'(period_ns * 1000.0 + 0.5);
    first = core_period_ps / 4;
    second = core_period_ps / 2 - first - 1;
    third = core_period_ps * 9 / 10 - core_period_ps / 2;
    fourth = core_period_ps - core_period_ps * 9 / 10;
    core_clk = 0;
    #(0.2);
    forever begin
      core_clk = 1;
      core_edge++;
      #(first / 1000.0);
      core_after_edge();
      ->core_sampled;
      #(0.001);
      core_drive();
      #(second / 1000.0);
      core_clk = 0;
      #(third / 1000.0);
      core_before_edge();
      #(fourth / 1000.0);
    end
  end

  // ------------------------------------------------------------------
  // fabric domain and AHB-Lite master

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic        select;
    logic [1:0]  trans;
    logic        reset_in_data_phase;
    logic [7:0]  reset_cycles;
    logic [3:0]  wait_states;
    logic [31:0] id;
  } ahb_transfer_t;

  longint        fab_edge;
  event          fab_sampled;
  bit            fab_checks_armed;
  ahb_transfer_t ahb_queue [$];
  int            ahb_next_id;
  logic [31:0]   ahb_result [int];
  longint        ahb_data_edge [int];
  bit            ahb_complete [int];
  bit            address_phase_valid;
  ahb_transfer_t address_phase;
  bit            data_phase_valid;
  ahb_transfer_t data_phase;
  bit            before_hresetn;
  int            fab_reset_remaining;
  bit            fab_reset_request;
  int            fab_reset_cycles;
  bit            fab_in_reset;
  bit            fab_drive_in_reset;
  bit            before_hready;
  bit            hold_address;
  int            foreign_wait;
  longint        fab_release_edge;
  longint        first_transfer_edge;

  // the registers as the fabric holds them
  logic [1:0]    fabric_control;
  logic [31:0]   fabric_length;

  function automatic void tracker_change();
    if (!core_in_reset) begin
      tracker.change(core_edge + 1, core_edge + CROSSING_CYCLES, fabric_control, fabric_length);
    end
  endfunction

  function automatic void check_read(ahb_transfer_t transfer, logic [31:0] data);
    bit stale_may;
    bit stale_must;
    longint now;
    longint from_edge;
    int field;
    now = core_edge;
    from_edge = now - SNAPSHOT_AGE;
    stale_may = (now >= core_stale_may_from && now <= core_stale_may_until) ||
                (now >= fab_stale_may_from && now <= fab_stale_may_until);
    stale_must = (now >= core_stale_must_from && now <= core_stale_must_until) ||
                 (now >= fab_stale_may_from && now <= fab_stale_must_until);
    if (stale_must && transfer.address[11:2] >= 10'h003 && transfer.address[11:2] <= 10'h00A) begin
      stale_required_reads++;
    end
    case (transfer.address[11:2])
      10'h000: begin
        if (data != ID_VALUE) error($sformatf("ID reads %h", data));
      end
      10'h001: begin
        if (data != {30'b0, fabric_control}) error($sformatf("CTRL reads %h, expected %h", data, fabric_control));
      end
      10'h002: begin
        if (data != fabric_length) error($sformatf("EPOCH_LEN reads %h, expected %h", data, fabric_length));
      end
      10'h003: begin
        bit ok;
        ok = 0;
        if (stale_may && data == 32'h1) ok = 1;
        if (!stale_must && data[31:2] == 0 && data[0] == 0 && history_holds(4, 48'(data[1]), from_edge, now)) ok = 1;

        // After a core reset the synchronized clear level reaches CLEAR_BUSY one fabric
        // cycle before the view turns stale, so ACTIVE_GEN still shows the last snapshot.
        if (!stale_must && now >= core_stale_may_from && now <= core_stale_may_until &&
            data[31:2] == 0 && data[0] == 1 && history_holds(4, 48'(data[1]), from_edge, now)) ok = 1;
        if (!ok) error($sformatf("STATUS reads %h (stale allowed %0d, required %0d)", data, stale_may, stale_must));
      end
      10'h004: begin
        bit ok;
        ok = 0;
        if (stale_may && data == 0) ok = 1;
        if (!stale_must && history_holds(3, 48'(data), from_edge, now)) ok = 1;
        if (!ok) error($sformatf("EPOCH reads %0d, model epoch %0d (stale allowed %0d, required %0d)",
                                 data, model.epoch, stale_may, stale_must));
      end
      10'h005, 10'h007, 10'h009: begin
        bit ok;
        field = (int'(transfer.address[11:2]) - 5) / 2;
        ok = 0;
        if (stale_may && data == 0) ok = 1;
        if (!stale_must && history_holds(field, 48'(data), from_edge, now)) ok = 1;
        if (!ok) begin
          error($sformatf("%s_LO reads %0d, model %0d (stale allowed %0d, required %0d)",
                          field == 0 ? "EVENTS" : field == 1 ? "REPORTS" : "SUPPRESSED", data,
                          field == 0 ? model.events : field == 1 ? model.reports : model.suppressed,
                          stale_may, stale_must));
        end
      end
      10'h006, 10'h008, 10'h00A: begin
        if (data != 0) error($sformatf("counter high word at %h reads %h", transfer.address, data));
      end
      default: begin
        if (data != 0) error($sformatf("unmapped offset %h reads %h", transfer.address, data));
      end
    endcase
  endfunction

  function automatic void fab_after_edge();
    logic [63:0] noise;

    // the data phase that ended at this edge
    if (data_phase_valid) begin
      if (before_hresetn) begin
        if (data_phase.write) begin
          case (data_phase.address[11:2])
            10'h001: begin
              fabric_control = data_phase.data[1:0];
              tracker_change();
            end
            10'h002: begin
              fabric_length = data_phase.data;
              tracker_change();
            end
            default: begin
            end
          endcase
        end
      end
      ahb_complete[int'(data_phase.id)] = 1;
      data_phase_valid = 0;
    end
    if (!before_hresetn) begin
      fabric_control = DEFAULT_CONTROL;
      fabric_length = DEFAULT_EPOCH_LENGTH;
      fab_checks_armed = 1;
    end

    // the address phase of the last cycle: taken, ignored, or held while another slave waits
    hold_address = 0;
    if (address_phase_valid && before_hresetn && !before_hready) begin
      hold_address = 1;
    end
    else if (address_phase_valid && before_hresetn && address_phase.select && address_phase.trans[1]) begin
      data_phase = address_phase;
      data_phase_valid = 1;
      address_phase_valid = 0;
      if (first_transfer_edge < 0) first_transfer_edge = fab_edge;
    end
    else if (address_phase_valid) begin
      if (before_hresetn && !address_phase.select && address_phase.trans[1]) begin
        foreign_wait = int'(address_phase.wait_states);
      end
      ahb_complete[int'(address_phase.id)] = 1;
      address_phase_valid = 0;
    end

    // reset control
    if (fab_reset_request && (!ahb_queue_pending_reset() || (data_phase_valid && data_phase.reset_in_data_phase))) begin
      fab_reset_request = 0;
      ahb_hresetn = 0;
      foreign_wait = 0;
      if (hold_address) begin
        ahb_complete[int'(address_phase.id)] = 1;
        address_phase_valid = 0;
        hold_address = 0;
      end
      fab_in_reset = 1;
      fab_reset_remaining = fab_reset_cycles;
      fab_stale_may_from = core_edge;
      fab_stale_may_until = NEVER;
      fab_stale_must_until = NEVER;
    end
    else if (fab_reset_remaining > 0) begin
      fab_reset_remaining--;
      if (fab_reset_remaining == 0) begin
        ahb_hresetn = 1;
        fab_in_reset = 0;
        fab_stale_may_until = core_edge + FABRIC_WAIT + SNAPSHOT_AGE;
        fab_stale_must_until = core_edge + FABRIC_CAPTURE_WAIT;
        fab_release_edge = fab_edge + 1;
        first_transfer_edge = -1;
        if (!core_in_reset) begin
          tracker.change(core_edge + 1, core_edge + FABRIC_WAIT + CROSSING_CYCLES, fabric_control, fabric_length);
        end
      end
    end

    // drive the data phase and the next address phase; another slave's data phase
    // holds ahb_hready low with a data bus that our slave must not take
    noise = random64();
    ahb_hwdata = data_phase_valid && data_phase.write ? data_phase.data : noise[31:0];
    ahb_hready = 1;
    if (foreign_wait > 0) begin
      ahb_hready = 0;
      ahb_hwdata = 32'h0;
      foreign_wait--;
    end
    // a held address phase stays on the bus as it is
    if (!hold_address && !ahb_hresetn && fab_drive_in_reset) begin
      // a write offered while ahb_hresetn is low, which must never be taken
      address_phase = '0;
      address_phase.write = 1;
      address_phase.address = ADDRESS_EPOCH_LEN;
      address_phase.data = 32'h0000_05A5;
      address_phase.size = 3'b010;
      address_phase.select = 1;
      address_phase.trans = 2'b10;
      address_phase.id = 32'hFFFF_FFFF;
      address_phase_valid = 1;
      ahb_hsel = 1;
      ahb_haddr = ADDRESS_EPOCH_LEN;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1;
      ahb_hsize = 3'b010;
      ahb_hwdata = 32'h0000_05A5;
    end
    else if (!hold_address && ahb_hresetn && ahb_queue.size() > 0) begin
      address_phase = ahb_queue.pop_front();
      address_phase_valid = 1;
      ahb_hsel = address_phase.select;
      ahb_haddr = address_phase.address;
      ahb_htrans = address_phase.trans;
      ahb_hwrite = address_phase.write;
      ahb_hsize = address_phase.size;
    end
    else if (!hold_address) begin
      noise = random64();
      ahb_hsel = 0;
      ahb_haddr = noise[11:0];
      ahb_htrans = 2'b00;
      ahb_hwrite = noise[12];
      ahb_hsize = 3'b010;
    end
  endfunction

  function automatic bit ahb_queue_pending_reset();
    for (int i = 0; i < ahb_queue.size(); i++) begin
      if (ahb_queue[i].reset_in_data_phase) return 1;
    end
    if (address_phase_valid && address_phase.reset_in_data_phase) return 1;
    return 0;
  endfunction

  function automatic void fab_before_edge();
    before_hresetn = ahb_hresetn;
    before_hready = ahb_hready;
    if (fab_checks_armed) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        error($sformatf("AHB hreadyout %b hresp %b, expected an OKAY with no wait state", ahb_hreadyout, ahb_hresp));
      end
    end
    if (data_phase_valid && !data_phase.write && ahb_hresetn) begin
      if ($isunknown(ahb_hrdata)) error("X on ahb_hrdata in a read's data phase");
      ahb_result[int'(data_phase.id)] = ahb_hrdata;
      ahb_data_edge[int'(data_phase.id)] = fab_edge;
      check_read(data_phase, ahb_hrdata);
    end
  endfunction

  initial begin : fabric_clock
    int offset;
    fab_period_ps = 2500;
    fab_clk = 0;
    #(0.5);
    offset = int'(seed % 2500);
    #(offset / 1000.0);
    forever begin
      fab_clk = 1;
      fab_edge++;
      #(0.625);
      fab_after_edge();
      ->fab_sampled;
      #(0.624);
      fab_clk = 0;
      #(1.000);
      fab_before_edge();
      #(0.250);
    end
  end

  function automatic int ahb_push(bit write, logic [11:0] address, logic [31:0] data,
                                  logic [2:0] size = 3'b010, bit select = 1, logic [1:0] trans = 2'b10,
                                  bit reset_in_data_phase = 0);
    ahb_transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.size = size;
    transfer.select = select;
    transfer.trans = trans;
    transfer.reset_in_data_phase = reset_in_data_phase;
    transfer.reset_cycles = 0;
    transfer.wait_states = 0;
    transfer.id = ahb_next_id;
    ahb_next_id++;
    ahb_complete[int'(transfer.id)] = 0;
    ahb_queue.push_back(transfer);
    return int'(transfer.id);
  endfunction

  // a transfer to another slave on the bus, whose data phase has wait states
  function automatic int ahb_push_foreign(int wait_states);
    int id;
    id = ahb_push(0, ADDRESS_CTRL, 0, 3'b010, 0, 2'b10);
    ahb_queue[$].wait_states = 4'(wait_states);
    return id;
  endfunction

  task automatic ahb_wait(int id);
    int limit;
    limit = 0;
    while (!ahb_complete[id]) begin
      @(fab_sampled);
      limit++;
      if (limit > 2000) begin
        error("an AHB transfer did not complete");
        return;
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    int id;
    id = ahb_push(1, address, data);
    ahb_wait(id);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    int id;
    id = ahb_push(0, address, 0);
    ahb_wait(id);
    data = ahb_result.exists(id) ? ahb_result[id] : 32'hDEAD_BEEF;
  endtask

  // a fabric reset of this many edges, released so that the queue's next transfer
  // has its address phase in the first cycle after ahb_hresetn rises
  task automatic fabric_reset(int cycles);
    fab_reset_cycles = cycles;
    fab_reset_request = 1;
    while (fab_reset_request || fab_in_reset) begin
      @(fab_sampled);
    end
  endtask

  // ------------------------------------------------------------------
  // test helpers

  function automatic void send(int pipeline, logic [155:0] message, int gap);
    offer_t offer;
    offer.word = {serial[35:0], message};
    offer.gap = 8'(gap);
    serial++;
    if (pipeline == 0) begin
      send_ingress.push_back(offer);
    end
    else begin
      send_egress.push_back(offer);
    end
  endfunction

  function automatic logic [155:0] craft(logic [13:0] index0, logic [13:0] index1, logic [13:0] index2, logic [13:0] index3);
    logic [155:0] message;
    message = solver.craft(random_message(), {index3, index2, index1, index0});
    if (message_indices(message) != {index3, index2, index1, index0}) begin
      error("bench: crafted message has the wrong indices");
    end
    return message;
  endfunction

  function automatic logic [155:0] traffic_message();
    if (random_below(100) < traffic_new_percent) begin
      if (traffic_collide) begin
        return craft(collide_index[0][random_below(collide_choices)], collide_index[1][random_below(collide_choices)],
                     collide_index[2][random_below(collide_choices)], collide_index[3][random_below(collide_choices)]);
      end
      return random_message();
    end
    return pool[random_below(traffic_pool_size)];
  endfunction

  // a pool of flows; with collide, indices come from a small set per hash
  function automatic void new_pool(int size, bit collide);
    traffic_pool_size = size;
    traffic_collide = collide;
    collide_choices = 48;
    for (int h = 0; h < 4; h++) begin
      logic [6:0] words [2];
      words[0] = 7'(random_below(128));
      words[1] = 7'(random_below(128));
      for (int c = 0; c < 64; c++) begin
        collide_index[h][c] = {1'(random_below(2)), words[random_below(2)], 6'(random_below(64))};
      end
    end
    for (int i = 0; i < 64; i++) begin
      if (collide) begin
        pool[i] = craft(collide_index[0][random_below(collide_choices)], collide_index[1][random_below(collide_choices)],
                        collide_index[2][random_below(collide_choices)], collide_index[3][random_below(collide_choices)]);
      end
      else begin
        pool[i] = random_message();
      end
    end
  endfunction

  function automatic void traffic(int ingress_percent, int egress_percent, int new_percent, int same_percent);
    traffic_enable[0] = ingress_percent > 0;
    traffic_enable[1] = egress_percent > 0;
    traffic_valid_percent[0] = ingress_percent;
    traffic_valid_percent[1] = egress_percent;
    traffic_new_percent = new_percent;
    traffic_same_percent = same_percent;
  endfunction

  function automatic void traffic_stop();
    traffic_enable[0] = 0;
    traffic_enable[1] = 0;
  endfunction

  function automatic void phase(string name);
    $display("edge %0d: %s", core_edge, name);
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(core_sampled);
  endtask

  task automatic wait_edge(longint target);
    if (core_edge > target) begin
      error($sformatf("bench: edge %0d has already passed", target));
    end
    while (core_edge < target) @(core_sampled);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(fab_sampled);
  endtask

  // queues drained, the model empty and every report taken
  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (send_ingress.size() != 0 || send_egress.size() != 0 || !model.idle() || model.clearing) begin
      @(core_sampled);
      waited++;
      if (waited > limit) begin
        error($sformatf("bench: not idle after %0d edges (queues %0d %0d, FIFO %0d, output %0d)",
                        limit, send_ingress.size(), send_egress.size(), model.fifo.size(), model.out_valid));
        return;
      end
    end
  endtask

  task automatic wait_clear_end();
    int waited;
    waited = 0;
    while (model.clearing) begin
      @(core_sampled);
      waited++;
      if (waited > 400) begin
        error("the core clear did not end (no event port became ready)");
        return;
      end
    end
  endtask

  task automatic wait_swap();
    longint count;
    int waited;
    count = model.swaps;
    waited = 0;
    while (model.swaps == count) begin
      @(core_sampled);
      waited++;
      if (waited > 20000) begin
        error("bench: no epoch swap came");
        return;
      end
    end
  endtask

  function automatic longint last_swap();
    if (model.swap_edges.size() == 0) return model.clear_end;
    return model.swap_edges[$];
  endfunction

  // core_rst_n falls mid-cycle, is held for cycles edges, and rises mid-cycle
  task automatic core_reset(int cycles, bit late);
    @(core_sampled);
    if (late) #(core_period_ps * 0.45 / 1000.0);
    else #(0.003);
    core_rst_n = 0;
    core_in_reset = 1;
    model.core_reset();
    tracker.reset_to_defaults();
    core_stale_may_from = core_edge;
    core_stale_must_from = core_edge + STALE_SET;
    core_stale_must_until = NEVER;
    core_stale_may_until = NEVER;
    history_update();
    #(0.001);
    if (ig_evt_ready || eg_evt_ready || rpt_valid) begin
      error("a ready or rpt_valid stays high after core_rst_n falls");
    end
    repeat (cycles) @(core_sampled);
    if (late) #(core_period_ps * 0.45 / 1000.0);
    else #(0.003);
    core_rst_n = 1;
    core_in_reset = 0;
    core_release_edge = core_edge + 1;
    tracker.change(core_edge + 1, core_edge + 1 + CORE_CONFIG_WAIT + CROSSING_CYCLES, fabric_control, fabric_length);
  endtask

  // both resets from time zero, registers written while the core is held, then the core clear
  task automatic start(logic [31:0] epoch_length, logic [1:0] control);
    wait_fab(4);
    fab_reset_remaining = 1;
    wait_fab(2);
    if (epoch_length != DEFAULT_EPOCH_LENGTH) ahb_write(ADDRESS_EPOCH_LEN, epoch_length);
    if (control != DEFAULT_CONTROL) ahb_write(ADDRESS_CTRL, control);
    wait_core(8);
    @(core_sampled);
    #(0.003);
    core_rst_n = 1;
    core_in_reset = 0;
    core_release_edge = core_edge + 1;
    tracker.change(core_edge + 1, core_edge + 1 + CORE_CONFIG_WAIT + CROSSING_CYCLES, fabric_control, fabric_length);
    wait_clear_end();
  endtask

  // counters, epoch and status read once traffic has been quiet, exactly
  task automatic quiet_counter_check();
    logic [31:0] value;
    longint swaps;
    traffic_stop();
    wait_idle();

    // no swap may fall between the last snapshot and the reads
    do begin
      if (model.next_swap - core_edge < SNAPSHOT_AGE + 2 * STALE_SET + 150) begin
        wait_swap();
      end
      swaps = model.swaps;
      wait_core(SNAPSHOT_AGE + 2 * STALE_SET);
    end while (model.swaps != swaps);
    ahb_read(ADDRESS_EVENTS_LO, value);
    if (value != model.events[31:0]) error($sformatf("quiet EVENTS reads %0d, expected %0d", value, model.events));
    ahb_read(ADDRESS_EVENTS_HI, value);
    ahb_read(ADDRESS_REPORTS_LO, value);
    if (value != model.reports[31:0]) error($sformatf("quiet REPORTS reads %0d, expected %0d", value, model.reports));
    ahb_read(ADDRESS_REPORTS_HI, value);
    ahb_read(ADDRESS_SUPPRESSED_LO, value);
    if (value != model.suppressed[31:0]) error($sformatf("quiet SUPPRESSED reads %0d, expected %0d", value, model.suppressed));
    ahb_read(ADDRESS_SUPPRESSED_HI, value);
    ahb_read(ADDRESS_EPOCH, value);
    if (value != model.epoch) error($sformatf("quiet EPOCH reads %0d, expected %0d", value, model.epoch));
    ahb_read(ADDRESS_STATUS, value);
    if (value != {30'b0, model.epoch[0], 1'b0}) error($sformatf("quiet STATUS reads %h", value));
    if (model.events != model.reports + model.suppressed) error("model: EVENTS differs from REPORTS plus SUPPRESSED");
    if (model.swaps != swaps) error("bench: a swap fell into the quiet counter reads");
    $display("counters at edge %0d: events %0d reports %0d suppressed %0d epoch %0d",
             core_edge, model.events, model.reports, model.suppressed, model.epoch);
  endtask

  // snapshot registers read during traffic, each checked against the recent model values
  task automatic busy_reads();
    logic [31:0] value;
    int id [7];
    id[0] = ahb_push(0, ADDRESS_STATUS, 0);
    id[1] = ahb_push(0, ADDRESS_EVENTS_LO, 0);
    id[2] = ahb_push(0, ADDRESS_REPORTS_LO, 0);
    id[3] = ahb_push(0, ADDRESS_SUPPRESSED_LO, 0);
    id[4] = ahb_push(0, ADDRESS_EPOCH, 0);
    id[5] = ahb_push(0, ADDRESS_EVENTS_HI, 0);
    id[6] = ahb_push(0, ADDRESS_CTRL, 0);
    ahb_wait(id[6]);
  endtask

  // a register write started now lands and crosses before the next epoch timer load
  function automatic bit write_is_safe();
    return !model.clearing && model.next_swap - core_edge > CROSSING_CYCLES + 40 &&
           core_edge - last_swap() > 4;
  endfunction

  task automatic wait_write_window();
    while (!write_is_safe()) @(core_sampled);
  endtask

  task automatic finish_test();
    finishing = 0;
    traffic_stop();
    rpt_ready_percent = 100;
    wait_idle();
    quiet_counter_check();
    finishing = 1;
    $display("run %s: %0d core edges, %0d events accepted (%0d ingress, %0d egress), %0d reports, %0d merges, %0d swaps",
             test_name, core_edge, accepted_total[0] + accepted_total[1], accepted_total[0], accepted_total[1],
             reports_seen, model.merges, model.swaps);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  `include "rse_tb_tests.svh"

  // ------------------------------------------------------------------
  // run

  initial begin : main
    core_rst_n = 0;
    ahb_hresetn = 0;
    ig_evt_valid = 0;
    eg_evt_valid = 0;
    ig_evt_data = '0;
    eg_evt_data = '0;
    rpt_ready = 1;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    error_count = 0;
    finishing = 0;
    core_edge = 0;
    fab_edge = 0;
    core_checks_armed = 0;
    fab_checks_armed = 0;
    core_in_reset = 1;
    core_release_edge = 0;
    clear_end_edge = -1;
    before_ig_valid = 0;
    before_ig_ready = 0;
    before_ig_data = '0;
    before_eg_valid = 0;
    before_eg_ready = 0;
    before_eg_data = '0;
    before_rpt_valid = 0;
    before_rpt_ready = 0;
    before_core_rst_n = 0;
    after_rpt_valid = 0;
    after_rpt_data = '0;
    offering[0] = 0;
    offering[1] = 0;
    gap_count[0] = 0;
    gap_count[1] = 0;
    serial = 1;
    accepted_total[0] = 0;
    accepted_total[1] = 0;
    record_accepts = 0;
    rpt_ready_percent = 100;
    reports_seen = 0;
    measure_latency = 0;
    longest_latency = 0;
    latency_samples = 0;
    traffic_enable[0] = 0;
    traffic_enable[1] = 0;
    traffic_valid_percent[0] = 0;
    traffic_valid_percent[1] = 0;
    traffic_new_percent = 0;
    traffic_same_percent = 0;
    traffic_pool_size = 1;
    traffic_collide = 0;
    collide_choices = 1;
    core_stale_may_from = 0;
    core_stale_may_until = NEVER;
    core_stale_must_from = STALE_SET;
    core_stale_must_until = NEVER;
    fab_stale_may_from = NEVER;
    fab_stale_may_until = NEVER;
    fab_stale_must_until = NEVER;
    stale_required_reads = 0;
    fab_release_edge = -1;
    first_transfer_edge = -1;
    ahb_next_id = 0;
    address_phase_valid = 0;
    data_phase_valid = 0;
    before_hresetn = 0;
    fab_reset_remaining = 0;
    fab_reset_request = 0;
    fab_reset_cycles = 0;
    fab_in_reset = 1;
    fab_drive_in_reset = 0;
    before_hready = 1;
    hold_address = 0;
    foreign_wait = 0;
    fabric_control = DEFAULT_CONTROL;
    fabric_length = DEFAULT_EPOCH_LENGTH;
    watchdog_edge = 30000;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    model_trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;

    tracker = new();
    model = new(tracker);
    model.trace = model_trace;
    solver = new();
    for (int i = 0; i < 64; i++) pool[i] = '0;

    if (crc_bytes(72'h31_32_33_34_35_36_37_38_39) != 64'h6C40_DF5F_0B49_7347) begin
      error("bench: CRC-64/ECMA-182 check value differs");
    end
    if (!solver.usable) begin
      error("bench: key bits do not reach every index bit");
    end

    // checks start once both resets have acted on an edge
    wait_core(3);
    core_checks_armed = 1;

    case (test_name)
      "workload": test_workload();
      "filter": test_filter();
      "epoch": test_epoch();
      "merge": test_merge();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "random": test_random();
      "crossing_reset": test_crossing_reset();
      default: begin
        error({"unknown test ", test_name});
      end
    endcase
    finish_test();
  end

endmodule
