// AHB-Lite slave with zero wait states on the fabric clock. The address phase
// is registered, a write lands at the end of its data phase, and read data is
// selected from the registered address during the data phase. Reading the low
// word of a counter latches its high word from the same snapshot value.
module rse_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  // Word accesses only, so the byte address, the size and SEQ against NONSEQ are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic [1:0]  ctrl,
  output logic [31:0] epoch_length,
  input  logic        stale,
  input  logic [47:0] events,
  input  logic [47:0] reports,
  input  logic [47:0] suppressed,
  input  logic [31:0] epoch,
  input  logic        active_generation,
  input  logic        clear_busy
);

  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] CTRL_INDEX = 10'h001;
  localparam logic [9:0] EPOCH_LEN_INDEX = 10'h002;
  localparam logic [9:0] STATUS_INDEX = 10'h003;
  localparam logic [9:0] EPOCH_INDEX = 10'h004;
  localparam logic [9:0] EVENTS_LO_INDEX = 10'h005;
  localparam logic [9:0] EVENTS_HI_INDEX = 10'h006;
  localparam logic [9:0] REPORTS_LO_INDEX = 10'h007;
  localparam logic [9:0] REPORTS_HI_INDEX = 10'h008;
  localparam logic [9:0] SUPPRESSED_LO_INDEX = 10'h009;
  localparam logic [9:0] SUPPRESSED_HI_INDEX = 10'h00A;

  localparam logic [31:0] ID_VALUE = 32'h5253_4501;

  logic       phase_valid;
  logic       phase_write;
  logic [9:0] phase_index;
  logic       address_phase;
  logic       data_write;
  logic       data_read;

  logic [47:0] visible_events;
  logic [47:0] visible_reports;
  logic [47:0] visible_suppressed;
  logic [31:0] visible_epoch;
  logic [1:0]  visible_status;
  logic [15:0] events_high;
  logic [15:0] reports_high;
  logic [15:0] suppressed_high;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // Address phase
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_write <= 1'b0;
      phase_index <= 10'd0;
    end else begin
      phase_valid <= address_phase;
      if (address_phase) begin
        phase_write <= ahb_hwrite;
        phase_index <= ahb_haddr[11:2];
      end
    end
  end

  assign data_write = phase_valid && phase_write;
  assign data_read = phase_valid && !phase_write;

  // Snapshot as seen by software
  assign visible_events = stale ? 48'd0 : events;
  assign visible_reports = stale ? 48'd0 : reports;
  assign visible_suppressed = stale ? 48'd0 : suppressed;
  assign visible_epoch = stale ? 32'd0 : epoch;
  assign visible_status = stale ? 2'b01 : {active_generation, clear_busy};

  // Writable registers and latched high words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= 2'b11;
      epoch_length <= 32'h000F_4240;
      events_high <= 16'd0;
      reports_high <= 16'd0;
      suppressed_high <= 16'd0;
    end else begin
      if (data_write && phase_index == CTRL_INDEX) begin
        ctrl <= ahb_hwdata[1:0];
      end
      if (data_write && phase_index == EPOCH_LEN_INDEX) begin
        epoch_length <= ahb_hwdata;
      end
      if (data_read && phase_index == EVENTS_LO_INDEX) begin
        events_high <= visible_events[47:32];
      end
      if (data_read && phase_index == REPORTS_LO_INDEX) begin
        reports_high <= visible_reports[47:32];
      end
      if (data_read && phase_index == SUPPRESSED_LO_INDEX) begin
        suppressed_high <= visible_suppressed[47:32];
      end
    end
  end

  // Read data
  always_comb begin
    case (phase_index)
      ID_INDEX:            ahb_hrdata = ID_VALUE;
      CTRL_INDEX:          ahb_hrdata = {30'd0, ctrl};
      EPOCH_LEN_INDEX:     ahb_hrdata = epoch_length;
      STATUS_INDEX:        ahb_hrdata = {30'd0, visible_status};
      EPOCH_INDEX:         ahb_hrdata = visible_epoch;
      EVENTS_LO_INDEX:     ahb_hrdata = visible_events[31:0];
      EVENTS_HI_INDEX:     ahb_hrdata = {16'd0, events_high};
      REPORTS_LO_INDEX:    ahb_hrdata = visible_reports[31:0];
      REPORTS_HI_INDEX:    ahb_hrdata = {16'd0, reports_high};
      SUPPRESSED_LO_INDEX: ahb_hrdata = visible_suppressed[31:0];
      SUPPRESSED_HI_INDEX: ahb_hrdata = {16'd0, suppressed_high};
      default:             ahb_hrdata = 32'd0;
    endcase
  end

endmodule
