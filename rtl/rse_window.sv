// Window of the last inserts, with the lookups still ahead of the test. Each lookup
// is pushed into the entry after the newest one at the edge where its decision is
// registered in dec, and the entry stays valid only for a miss, so the pointer moves
// on inserts alone. While a lookup sits in ra, its four indices are compared with
// every valid entry of its generation, the newest being the lookup in dec, and with
// the two undecided lookups ahead of it, which are qualified later by their decisions.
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
  input  logic             rb_valid,
  input  logic             rb_insert,
  input  logic             rb_generation,
  input  logic [3:0][13:0] rb_index,
  input  logic             dec_insert,
  input  logic             invalidate,
  input  logic             invalidate_generation,
  output logic [3:0]       match,
  output logic [3:0]       match_previous
);

  localparam int PointerWidth = $clog2(WINDOW_DEPTH);

  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] pointer_step;
  logic [PointerWidth-1:0] push_slot;
  logic [WINDOW_DEPTH-1:0] entry_valid;
  logic [WINDOW_DEPTH-1:0] entry_generation;
  logic [WINDOW_DEPTH-1:0] entry_load;
  logic [3:0][13:0]        entry_index [WINDOW_DEPTH];

  logic [3:0] window_hit;
  logic [3:0] window_match;
  logic [3:0] two_ahead_match;
  logic [3:0] one_ahead_match;

  // push slot
  assign pointer_step = (write_pointer == PointerWidth'(WINDOW_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
  assign push_slot = dec_insert ? pointer_step : write_pointer;

  // The pointer holds the entry of the lookup in dec and steps past it one edge
  // later, on that lookup's registered insert. This keeps the hit being decided in
  // rb out of the pointer, so that hit drives only the entry valid bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end
    else begin
      write_pointer <= push_slot;
    end
  end

  for (genvar k = 0; k < WINDOW_DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic             generation_q;
    logic [3:0][13:0] index_q;

    assign entry_load[k] = rb_valid & (push_slot == PointerWidth'(k));

    // A hit is loaded as an invalid entry, which the next lookup overwrites. A sweep
    // start drops every entry of the swept generation, because a one-bit tag would
    // match again in that generation's next epoch. The lookup pushed at that edge was
    // granted after the swap, so it never belongs to the swept generation.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[k] <= 1'b0;
      end
      else if (entry_load[k]) begin
        entry_valid[k] <= rb_insert;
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
      generation_q <= rb_generation;
      index_q <= rb_index;
    end

    assign entry_generation[k] = generation_q;
    assign entry_index[k] = index_q;
  end

  // compare in ra
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      window_hit[h] = 1'b0;
      for (int k = 0; k < WINDOW_DEPTH; k++) begin
        window_hit[h] = window_hit[h] | (entry_valid[k] & (entry_generation[k] == ra_generation) & (entry_index[k][h] == ra_index[h]));
      end
    end
  end

  always_ff @(posedge clk) begin
    window_match <= window_hit;
    for (int h = 0; h < 4; h++) begin
      two_ahead_match[h] <= (rb_generation == ra_generation) & (rb_index[h] == ra_index[h]);
      one_ahead_match[h] <= (macro_generation == ra_generation) & (macro_index[h] == ra_index[h]);
    end
  end

  // The lookup two ahead has just been decided.
  always_ff @(posedge clk) begin
    match <= window_match | (two_ahead_match & {4{dec_insert}});
    match_previous <= one_ahead_match;
  end

endmodule
