// Test stage and the lookup pipeline from ra to dec. Each lookup carries its event
// and indices down the core band while its address goes to the array. In the rb
// cycle the four filter bits from the array are ORed with the window's match
// vectors, the match on the lookup just ahead being qualified by that lookup's own
// registered decision. A miss becomes an insert, a window entry and a report.
module rse_filter_test (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sel_valid,
  input  logic [191:0]     sel_event,
  input  logic             sel_source,
  input  logic             sel_merged,
  input  logic [3:0][13:0] sel_index,
  input  logic             sel_generation,
  input  logic [15:0]      sel_epoch,
  input  logic [3:0]       bits,
  input  logic [3:0]       match,
  input  logic [3:0]       match_previous,
  output logic             ra_generation,
  output logic [3:0][13:0] ra_index,
  output logic             macro_generation,
  output logic [3:0][13:0] macro_index,
  output logic             rb_generation,
  output logic [3:0][13:0] rb_index,
  output logic             rb_valid,
  output logic             rb_insert,
  output logic             dec_insert,
  output logic             dec_generation,
  output logic [3:0][13:0] dec_index,
  output logic [191:0]     dec_event,
  output logic             dec_source,
  output logic             dec_merged,
  output logic [15:0]      dec_epoch,
  output logic [1:0]       events_increment,
  output logic             reports_increment,
  output logic [1:0]       suppressed_increment
);

  typedef struct packed {
    logic [191:0]     event_word;
    logic             source;
    logic             merged;
    logic [15:0]      epoch;
    logic             generation;
    logic [3:0][13:0] index;
  } lookup_t;

  lookup_t sel_lookup;
  lookup_t ra_lookup;
  lookup_t macro_lookup;
  lookup_t rb_lookup;
  lookup_t dec_lookup;

  logic ra_valid;
  logic macro_valid;
  logic dec_valid;
  logic ra_clk;
  logic macro_clk;
  logic rb_clk;
  logic dec_clk;

  logic [3:0] hit_bits;
  logic       hit;

  assign sel_lookup.event_word = sel_event;
  assign sel_lookup.source = sel_source;
  assign sel_lookup.merged = sel_merged;
  assign sel_lookup.epoch = sel_epoch;
  assign sel_lookup.generation = sel_generation;
  assign sel_lookup.index = sel_index;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ra_valid <= 1'b0;
      macro_valid <= 1'b0;
      rb_valid <= 1'b0;
    end
    else begin
      ra_valid <= sel_valid;
      macro_valid <= ra_valid;
      rb_valid <= macro_valid;
    end
  end

  // payload, each stage gated by the valid it loads
  rse_clock_gate u_ra_gate (
    .clk         (clk),
    .enable      (sel_valid),
    .test_enable (scan_en),
    .gated_clk   (ra_clk)
  );

  rse_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (ra_valid),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  rse_clock_gate u_rb_gate (
    .clk         (clk),
    .enable      (macro_valid),
    .test_enable (scan_en),
    .gated_clk   (rb_clk)
  );

  rse_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (rb_valid),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

  always_ff @(posedge ra_clk) begin
    ra_lookup <= sel_lookup;
  end

  always_ff @(posedge macro_clk) begin
    macro_lookup <= ra_lookup;
  end

  always_ff @(posedge rb_clk) begin
    rb_lookup <= macro_lookup;
  end

  always_ff @(posedge dec_clk) begin
    dec_lookup <= rb_lookup;
  end

  // The loop: the decision registered at this edge feeds the next lookup's test.
  assign hit_bits = bits | match | (match_previous & {4{dec_insert}});
  assign hit = &hit_bits;
  assign rb_insert = rb_valid & ~hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_insert <= 1'b0;
    end
    else begin
      dec_valid <= rb_valid;
      dec_insert <= rb_insert;
    end
  end

  // stage outputs
  assign ra_generation = ra_lookup.generation;
  assign ra_index = ra_lookup.index;
  assign macro_generation = macro_lookup.generation;
  assign macro_index = macro_lookup.index;
  assign rb_generation = rb_lookup.generation;
  assign rb_index = rb_lookup.index;
  assign dec_generation = dec_lookup.generation;
  assign dec_index = dec_lookup.index;
  assign dec_event = dec_lookup.event_word;
  assign dec_source = dec_lookup.source;
  assign dec_merged = dec_lookup.merged;
  assign dec_epoch = dec_lookup.epoch;

  // Counters move with the registered decision. A merged pair counts two events,
  // and a miss reports one of them.
  assign events_increment = dec_valid ? {dec_lookup.merged, ~dec_lookup.merged} : 2'd0;
  assign reports_increment = dec_insert;
  assign suppressed_increment = events_increment - {1'b0, dec_insert};

endmodule
