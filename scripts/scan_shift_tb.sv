// Shift through every scan chain of the rse netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 256;

  logic clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  rse dut (
    .core_clk     (clock),
    .fab_clk      (clock),
    .core_rst_n   (1'b1),
    .ahb_hresetn  (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ig_evt_valid (1'b0),
    .ig_evt_data  ('0),
    .eg_evt_valid (1'b0),
    .eg_evt_data  ('0),
    .rpt_ready    (1'b0),
    .ahb_hsel     (1'b0),
    .ahb_haddr    ('0),
    .ahb_htrans   ('0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    ('0),
    .ahb_hwdata   ('0),
    .ahb_hready   (1'b1),
    .ig_evt_ready (),
    .eg_evt_ready (),
    .rpt_valid    (),
    .rpt_data     (),
    .ahb_hreadyout(),
    .ahb_hresp    (),
    .ahb_hrdata   ()
  );

  int length [CHAINS];
  int errors [CHAINS];
  bit sent [CHAINS][$];
  int cycles;
  int failed;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
      errors[chain] = 0;
    end
    cycles += EXTRA_CYCLES;

    // Each chain of N flops shows its input N cycles later, inverted when N
    // is odd, because every SDFH passes the inverse of its scan input.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = 1'($urandom);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          bit expected;
          expected = sent[chain][cycle - length[chain]] ^ 1'(length[chain] % 2);
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("scan: chain %0d of %0d flops: scan_out %b, expected %b at shift %0d",
                       chain, length[chain], scan_out[chain], expected, cycle);
            end
            errors[chain]++;
          end
        end
      end
      #3 clock = 1'b1;
      #5 clock = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d shifts checked, %0d wrong", chain, length[chain],
               cycles - length[chain], errors[chain]);
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan: %0d chains broken", failed);
    end
    $finish;
  end

endmodule
