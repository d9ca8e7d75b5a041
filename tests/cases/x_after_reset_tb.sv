// Four-state reset check of rse, run by scripts/check_x_after_reset.py
`timescale 1ns/1ps

module x_after_reset_tb;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         ahb_hresetn = 1'bx;
  logic         ig_evt_valid = 1'bx;
  logic [191:0] ig_evt_data = 'x;
  logic         eg_evt_valid = 1'bx;
  logic [191:0] eg_evt_data = 'x;
  logic         rpt_ready = 1'bx;
  logic         ahb_hsel = 1'bx;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 'x;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready = 1'bx;
  logic         scan_en = 1'bx;
  logic         test_mode = 1'bx;
  logic [7:0]   scan_in = 'x;

  logic         ig_evt_ready;
  logic         eg_evt_ready;
  logic         rpt_valid;
  logic [255:0] rpt_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [7:0]   scan_out;

  rse dut (.*);

  always #0.4705 core_clk = ~core_clk;
  always #1.25 fab_clk = ~fab_clk;

  // Monitors
  // Outputs are sampled at falling edges, away from the flops' updates.
  logic checking = 1'b0;
  int   core_samples = 0;
  int   fabric_samples = 0;
  int   unknowns = 0;
  int   reports = 0;

  task automatic unknown(input string name);
    unknowns++;
    if (unknowns <= 10) begin
      $display("x_after_reset: X on %s at %0t ps", name, $time);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ((^ig_evt_ready) === 1'bx) unknown("ig_evt_ready");
      if ((^eg_evt_ready) === 1'bx) unknown("eg_evt_ready");
      if ((^rpt_valid) === 1'bx) unknown("rpt_valid");
      if (rpt_valid === 1'b1) begin
        if ((^rpt_data) === 1'bx) unknown("rpt_data");
        if (rpt_ready === 1'b1) reports++;
      end
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      fabric_samples++;
      if ((^ahb_hreadyout) === 1'bx) unknown("ahb_hreadyout");
      if ((^ahb_hresp) === 1'bx) unknown("ahb_hresp");
    end
  end

  // Traffic
  // A handshake happens at the rising edge after a falling edge at which
  // both valid and ready are high, since ready is a registered output.
  int message = 0;

  task automatic send(input bit egress);
    logic [191:0] word;
    message++;
    word = {36'(message), 28'h0420017, 128'(message) * 128'h9e3779b97f4a7c15_f39cc0605cedc835};
    @(negedge core_clk);
    if (egress) begin
      eg_evt_valid = 1'b1;
      eg_evt_data = word;
      while (eg_evt_ready !== 1'b1) @(negedge core_clk);
      @(negedge core_clk);
      eg_evt_valid = 1'b0;
      eg_evt_data = 'x;
    end else begin
      ig_evt_valid = 1'b1;
      ig_evt_data = word;
      while (ig_evt_ready !== 1'b1) @(negedge core_clk);
      @(negedge core_clk);
      ig_evt_valid = 1'b0;
      ig_evt_data = 'x;
    end
  endtask

  // After a reset: wait for both ports, send three events on each, take
  // the reports, then let rpt_ready go back to X
  task automatic traffic(input string phase);
    int first_report;
    int cycles;
    cycles = 0;
    while (!(ig_evt_ready === 1'b1 && eg_evt_ready === 1'b1) && cycles < 600) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles >= 600) begin
      $display("x_after_reset: %s: the event ports never opened", phase);
      unknowns++;
    end
    first_report = reports;
    rpt_ready = 1'b1;
    for (int index = 0; index < 3; index++) begin
      send(1'b0);
      send(1'b1);
    end
    repeat (40) @(negedge core_clk);
    while (rpt_valid === 1'b1) @(negedge core_clk);
    rpt_ready = 1'bx;
    $display("x_after_reset: %s: ports open %0d core cycles after the check began, %0d reports taken",
             phase, cycles, reports - first_report);
    if (reports == first_report) begin
      $display("x_after_reset: %s: no report came out, so rpt_data went unchecked", phase);
      unknowns++;
    end
  endtask

  task automatic settle(input string phase, input int core_cycles);
    int samples_before;
    samples_before = core_samples;
    repeat (core_cycles) @(negedge core_clk);
    $display("x_after_reset: %s: %0d core samples, %0d X so far", phase, core_samples - samples_before, unknowns);
  endtask

  // Every input starts at X. The reset sequence drives only the clocks, the
  // resets, the mode pins and the transfer qualifiers (valids and HSEL).
  initial begin
    // Both resets from the start
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    ig_evt_valid = 1'b0;
    eg_evt_valid = 1'b0;
    ahb_hsel = 1'b0;
    @(negedge core_clk);
    checking = 1'b1;
    repeat (8) @(negedge core_clk);
    @(posedge fab_clk);
    #0.1 ahb_hresetn = 1'b1;
    @(negedge core_clk);
    #0.2 core_rst_n = 1'b1;
    settle("both at start", 20);
    traffic("both at start");

    // Core reset alone
    #0.3 core_rst_n = 1'b0;
    settle("core alone, in reset", 6);
    #0.2 core_rst_n = 1'b1;
    settle("core alone", 20);
    traffic("core alone");

    // Fabric reset alone
    @(posedge fab_clk);
    #0.1 ahb_hresetn = 1'b0;
    repeat (4) @(posedge fab_clk);
    #0.1 ahb_hresetn = 1'b1;
    settle("fabric alone", 60);
    traffic("fabric alone");

    // Both again, in operation
    @(posedge fab_clk);
    #0.1 ahb_hresetn = 1'b0;
    #0.3 core_rst_n = 1'b0;
    settle("both again, in reset", 8);
    @(posedge fab_clk);
    #0.1 ahb_hresetn = 1'b1;
    #0.4 core_rst_n = 1'b1;
    settle("both again", 20);
    traffic("both again");

    $display("x_after_reset: %0d core and %0d fabric samples, %0d reports, %0d X or misses",
             core_samples, fabric_samples, reports, unknowns);
    if (unknowns == 0) begin
      $display("X_AFTER_RESET PASS");
    end else begin
      $display("X_AFTER_RESET FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("x_after_reset: time-out at %0t ps", $time);
    $display("X_AFTER_RESET FAIL");
    $finish;
  end

endmodule
