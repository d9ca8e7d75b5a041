module rse_report (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         report_valid,
  input  logic [191:0] event_word,
  input  logic         source,
  input  logic         merged,
  input  logic [13:0]  index0,
  input  logic [15:0]  epoch,
  output logic         fmt_valid,
  output logic [255:0] fmt_data
);

  logic [31:0] sequence_number;
  logic        fmt_clk;

  // Valid and sequence number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fmt_valid <= 1'b0;
      sequence_number <= 32'd0;
    end else begin
      fmt_valid <= report_valid;
      if (report_valid) begin
        sequence_number <= sequence_number + 32'd1;
      end
    end
  end

  // Report word
  rse_clock_gate u_fmt_gate (
    .clk        (clk),
    .enable     (report_valid),
    .test_enable(scan_en),
    .gated_clk  (fmt_clk)
  );

  always_ff @(posedge fmt_clk) begin
    fmt_data <= {sequence_number, epoch, index0, merged, source, event_word};
  end

endmodule
