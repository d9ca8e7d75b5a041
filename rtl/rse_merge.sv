// Order-and-merge: picks the lookup that enters sel from the two heads. The head
// accepted earlier wins, a round-robin pointer decides between heads accepted at
// the same edge, and equal messages are taken together as one merged lookup that
// reports the earlier copy. A grant also needs a report FIFO entry for itself and
// for every lookup still between sel and fmt.
module rse_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ig_accept,
  input  logic             eg_accept,
  output logic [3:0]       accept_tag,
  input  logic             ig_head_valid,
  input  logic [191:0]     ig_head_event,
  input  logic [3:0]       ig_head_tag,
  input  logic [3:0][13:0] ig_head_index,
  input  logic             eg_head_valid,
  input  logic [191:0]     eg_head_event,
  input  logic [3:0]       eg_head_tag,
  input  logic [3:0][13:0] eg_head_index,
  output logic             ig_grant,
  output logic             eg_grant,
  input  logic             generation,
  input  logic [15:0]      epoch,
  input  logic [6:0]       fifo_count,
  output logic             sel_valid,
  output logic [191:0]     sel_event,
  output logic             sel_source,
  output logic             sel_merged,
  output logic [3:0][13:0] sel_index,
  output logic             sel_generation,
  output logic [15:0]      sel_epoch
);

  logic       pointer;
  logic [4:0] granted_before;
  logic [2:0] in_flight;
  logic       credit;
  logic       both;
  logic       equal;
  logic [3:0] tag_distance;
  logic       tie;
  logic       ig_older;
  logic       egress_first;
  logic       grant;
  logic       merged;
  logic       egress_reported;
  logic       sel_clk;

  // acceptance tag, shared by both ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_tag <= 4'd0;
    end
    else if (ig_accept | eg_accept) begin
      accept_tag <= accept_tag + 4'd1;
    end
  end

  // Credit: lookups granted at the last six edges are between sel and fmt.
  always_comb begin
    in_flight = {2'd0, sel_valid};
    for (int k = 0; k < 5; k++) begin
      in_flight = in_flight + {2'd0, granted_before[k]};
    end
  end

  assign credit = (fifo_count + {4'd0, in_flight}) < 7'd64;

  // order and merge
  assign both = ig_head_valid & eg_head_valid;
  assign equal = ig_head_event[155:0] == eg_head_event[155:0];
  assign tag_distance = eg_head_tag - ig_head_tag;
  assign tie = tag_distance == 4'd0;
  assign ig_older = ~tag_distance[3] & ~tie;
  assign egress_first = tie ? pointer : ~ig_older;

  assign grant = credit & (ig_head_valid | eg_head_valid);
  assign merged = both & equal;
  assign ig_grant = credit & ig_head_valid & (merged | ~eg_head_valid | ~egress_first);
  assign eg_grant = credit & eg_head_valid & (merged | ~ig_head_valid | egress_first);
  assign egress_reported = eg_head_valid & (~ig_head_valid | egress_first);

  // The pointer moves only when it has decided between two heads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 1'b0;
    end
    else if (grant & both & tie) begin
      pointer <= ~pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      granted_before <= 5'd0;
    end
    else begin
      sel_valid <= grant;
      granted_before <= {granted_before[3:0], sel_valid};
    end
  end

  // sel payload, the reported copy
  rse_clock_gate u_sel_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .gated_clk   (sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    sel_source <= egress_reported;
    sel_event <= egress_reported ? eg_head_event : ig_head_event;
    sel_index <= egress_reported ? eg_head_index : ig_head_index;
    sel_merged <= merged;
    sel_generation <= generation;
    sel_epoch <= epoch;
  end

endmodule
