// Two four-phase handshakes run continuously: the configuration from the fabric
// to the core and a snapshot of the counters from the core to the fabric. The
// sender loads its bundle only at the edge where it raises its request, and
// the receiver captures it only at the edge where it raises its acknowledge,
// so a captured bundle has been stable since before the request was seen.
// After its own reset a side does nothing until its wait ends (the fabric 16
// cycles, the core until its clear has ended), which outlasts the capture and
// the acknowledge of the other side's handshake in flight.
module rse_cdc (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        clear_busy,
  input  logic [47:0] events,
  input  logic [47:0] reports,
  input  logic [47:0] suppressed,
  input  logic [31:0] epoch,
  input  logic        active_generation,
  output logic [1:0]  core_ctrl,
  output logic [31:0] core_epoch_length,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic [1:0]  fab_ctrl,
  input  logic [31:0] fab_epoch_length,
  output logic        fab_stale,
  output logic [47:0] fab_events,
  output logic [47:0] fab_reports,
  output logic [47:0] fab_suppressed,
  output logic [31:0] fab_epoch,
  output logic        fab_active_generation,
  output logic        fab_clear_busy
);

  localparam int CONFIG_WIDTH = 34;
  localparam int SNAPSHOT_WIDTH = 177;

  // Fabric wait after reset
  logic [4:0] fab_wait_count;
  logic       fab_active;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_wait_count <= 5'd0;
    end else if (!fab_active) begin
      fab_wait_count <= fab_wait_count + 5'd1;
    end
  end

  assign fab_active = fab_wait_count[4];

  // Core wait until the clear has ended
  logic core_active;

  assign core_active = !clear_busy;

  // The core takes configuration 16 cycles after its reset, long before the
  // clear ends and the epoch timer first loads
  logic [4:0] core_wait_count;
  logic       core_listening;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_wait_count <= 5'd0;
    end else if (!core_listening) begin
      core_wait_count <= core_wait_count + 5'd1;
    end
  end

  assign core_listening = core_wait_count[4];

  // Configuration, fabric side
  logic                    config_request;
  logic                    config_acknowledge;
  logic                    config_acknowledge_sync;
  logic                    config_request_sync;
  logic                    config_load;
  logic                    config_capture;
  logic [CONFIG_WIDTH-1:0] config_bundle;
  logic                    config_clk;

  assign config_load = fab_rst_n && fab_active && !config_request && !config_acknowledge_sync;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      config_request <= 1'b0;
    end else if (config_load) begin
      config_request <= 1'b1;
    end else if (config_acknowledge_sync) begin
      config_request <= 1'b0;
    end
  end

  rse_clock_gate u_config_gate (
    .clk        (fab_clk),
    .enable     (config_load),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_bundle <= {fab_ctrl, fab_epoch_length};
  end

  rse_sync u_config_acknowledge_sync (
    .clk  (fab_clk),
    .rst_n(fab_rst_n),
    .d    (config_acknowledge),
    .q    (config_acknowledge_sync)
  );

  // Configuration, core side
  rse_sync u_config_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (config_request),
    .q    (config_request_sync)
  );

  assign config_capture = core_listening && config_request_sync && !config_acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_acknowledge <= 1'b0;
      core_ctrl <= 2'b11;
      core_epoch_length <= 32'd1_000_000;
    end else begin
      if (config_capture) begin
        config_acknowledge <= 1'b1;
        core_ctrl <= config_bundle[33:32];
        core_epoch_length <= config_bundle[31:0];
      end else if (!config_request_sync) begin
        config_acknowledge <= 1'b0;
      end
    end
  end

  // Snapshot, core side
  logic                      snapshot_request;
  logic                      snapshot_acknowledge;
  logic                      snapshot_acknowledge_sync;
  logic                      snapshot_request_sync;
  logic                      snapshot_load;
  logic                      snapshot_capture;
  logic [SNAPSHOT_WIDTH-1:0] snapshot_bundle;
  logic                      snapshot_clk;

  assign snapshot_load = core_rst_n && core_active && !snapshot_request && !snapshot_acknowledge_sync;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_acknowledge_sync) begin
      snapshot_request <= 1'b0;
    end
  end

  rse_clock_gate u_snapshot_gate (
    .clk        (core_clk),
    .enable     (snapshot_load),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_bundle <= {events, reports, suppressed, epoch, active_generation};
  end

  rse_sync u_snapshot_acknowledge_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (snapshot_acknowledge),
    .q    (snapshot_acknowledge_sync)
  );

  // Snapshot, fabric side
  logic fab_snapshot_clk;

  rse_sync u_snapshot_request_sync (
    .clk  (fab_clk),
    .rst_n(fab_rst_n),
    .d    (snapshot_request),
    .q    (snapshot_request_sync)
  );

  assign snapshot_capture = fab_active && snapshot_request_sync && !snapshot_acknowledge;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_capture) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!snapshot_request_sync) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  rse_clock_gate u_fab_snapshot_gate (
    .clk        (fab_clk),
    .enable     (snapshot_capture),
    .test_enable(scan_en),
    .gated_clk  (fab_snapshot_clk)
  );

  always_ff @(posedge fab_snapshot_clk) begin
    {fab_events, fab_reports, fab_suppressed, fab_epoch, fab_active_generation} <= snapshot_bundle;
  end

  // Clear level and stale flag. The clear-busy level comes straight from a flop
  // in the epoch controller, as a synchronizer input must.
  rse_sync #(
    .RESET_VALUE(1'b1)
  ) u_clear_sync (
    .clk  (fab_clk),
    .rst_n(fab_rst_n),
    .d    (clear_busy),
    .q    (fab_clear_busy)
  );

  // The snapshot registers have no reset, so the flag covers them until the
  // first snapshot that was loaded after the core's clear
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_stale <= 1'b1;
    end else if (fab_clear_busy) begin
      fab_stale <= 1'b1;
    end else if (snapshot_capture) begin
      fab_stale <= 1'b0;
    end
  end

endmodule
