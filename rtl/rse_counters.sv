module rse_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  events_increment,
  input  logic        reports_increment,
  input  logic [1:0]  suppressed_increment,
  output logic [47:0] events,
  output logic [47:0] reports,
  output logic [47:0] suppressed
);

  // The upper 40 bits are incremented from register outputs alone and then
  // selected by the carry of the low byte, so only an 8-bit add follows the
  // increment inputs.
  function automatic logic [47:0] advance(input logic [47:0] count, input logic [1:0] increment);
    logic [8:0] low_sum;
    low_sum = {1'b0, count[7:0]} + {7'd0, increment};
    if (low_sum[8]) begin
      return {count[47:8] + 40'd1, low_sum[7:0]};
    end
    return {count[47:8], low_sum[7:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= 48'd0;
      reports <= 48'd0;
      suppressed <= 48'd0;
    end else begin
      events <= advance(events, events_increment);
      reports <= advance(reports, {1'b0, reports_increment});
      suppressed <= advance(suppressed, suppressed_increment);
    end
  end

endmodule
