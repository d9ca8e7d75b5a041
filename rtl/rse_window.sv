// Window of the last WINDOW_DEPTH inserts, with the lookups still ahead of the
// test. While a lookup sits in ra, its four indices are compared with every valid
// entry of its generation and with the three lookups ahead of it. The lookup in dec
// is qualified at once by its registered insert bit, the one two ahead one cycle
// later by its decision, and the one just ahead is left to the test stage.
module rse_window #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ra_generation,
  input  logic [3:0][13:0] ra_index,
  input  logic             macro_generation,
  input  logic [3:0][13:0] macro_index,
  input  logic             rb_generation,
  input  logic [3:0][13:0] rb_index,
  input  logic             dec_insert,
  input  logic             dec_generation,
  input  logic [3:0][13:0] dec_index,
  input  logic             invalidate,
  input  logic             invalidate_generation,
  output logic [3:0]       match,
  output logic [3:0]       match_previous
);

  localparam int PointerWidth = (WINDOW_DEPTH > 8) ? 4 : 3;

  logic [PointerWidth-1:0] write_pointer;
  logic [WINDOW_DEPTH-1:0] entry_valid;
  logic [WINDOW_DEPTH-1:0] entry_generation;
  logic [WINDOW_DEPTH-1:0] entry_load;
  logic [3:0][13:0]        entry_index [WINDOW_DEPTH];

  logic [3:0] older_hit;
  logic [3:0] older_match;
  logic [3:0] two_ahead_match;
  logic [3:0] one_ahead_match;

  // push of every insert
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end
    else if (dec_insert) begin
      if (write_pointer == PointerWidth'(WINDOW_DEPTH - 1)) begin
        write_pointer <= '0;
      end
      else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  for (genvar k = 0; k < WINDOW_DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic             generation_q;
    logic [3:0][13:0] index_q;

    assign entry_load[k] = dec_insert & (write_pointer == PointerWidth'(k));

    // A sweep start drops every entry of the swept generation, because a one-bit
    // tag would match again in that generation's next epoch.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[k] <= 1'b0;
      end
      else if (entry_load[k]) begin
        entry_valid[k] <= 1'b1;
      end
      else if (invalidate & (entry_generation[k] == invalidate_generation)) begin
        entry_valid[k] <= 1'b0;
      end
    end

    rse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      generation_q <= dec_generation;
      index_q <= dec_index;
    end

    assign entry_generation[k] = generation_q;
    assign entry_index[k] = index_q;
  end

  // compare in ra
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      older_hit[h] = dec_insert & (dec_generation == ra_generation) & (dec_index[h] == ra_index[h]);
      for (int k = 0; k < WINDOW_DEPTH; k++) begin
        older_hit[h] = older_hit[h] | (entry_valid[k] & (entry_generation[k] == ra_generation) & (entry_index[k][h] == ra_index[h]));
      end
    end
  end

  always_ff @(posedge clk) begin
    older_match <= older_hit;
    for (int h = 0; h < 4; h++) begin
      two_ahead_match[h] <= (rb_generation == ra_generation) & (rb_index[h] == ra_index[h]);
      one_ahead_match[h] <= (macro_generation == ra_generation) & (macro_index[h] == ra_index[h]);
    end
  end

  // The lookup two ahead has just been decided.
  always_ff @(posedge clk) begin
    match <= older_match | (two_ahead_match & {4{dec_insert}});
    match_previous <= one_ahead_match;
  end

endmodule
