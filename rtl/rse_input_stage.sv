// Input stage of one pipeline: a two-entry buffer behind the port, the two CRC
// stages h1 and head, and the head waiting for its grant. Every stage moves when
// the one after it is empty or moving, so one pipeline alone takes an event every
// cycle. Ready is a flop, set when the buffer will have a free entry at the next
// edge, and is ANDed with the core reset for the port.
module rse_input_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             clear_busy_next,
  input  logic             evt_valid,
  output logic             evt_ready,
  input  logic [191:0]     evt_data,
  output logic             accept,
  input  logic [3:0]       accept_tag,
  output logic             head_valid,
  output logic [191:0]     head_event,
  output logic [3:0]       head_tag,
  output logic [3:0][13:0] head_index,
  input  logic             grant
);

  logic             ready;
  logic [1:0]       in_count;
  logic [1:0]       in_count_next;
  logic             in_write_pointer;
  logic             in_read_pointer;
  logic [191:0]     in_event [2];
  logic [3:0]       in_tag [2];
  logic             in_pop;
  logic [191:0]     front_event;
  logic [3:0]       front_tag;

  logic             h1_valid;
  logic             h1_take;
  logic [191:0]     h1_event;
  logic [3:0]       h1_tag;
  logic [3:0][55:0] partials;
  logic [3:0][55:0] h1_partials;
  logic [3:0][13:0] index;
  logic             head_take;
  logic             h1_clk;
  logic             head_clk;

  assign evt_ready = ready & rst_n;
  assign accept = evt_valid & evt_ready;

  // stage moves
  assign head_take = h1_valid & (~head_valid | grant);
  assign h1_take = (in_count != 2'd0) & (~h1_valid | head_take);
  assign in_pop = h1_take;

  // input buffer
  assign in_count_next = in_count + {1'b0, accept} - {1'b0, in_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_count <= 2'd0;
      in_write_pointer <= 1'b0;
      in_read_pointer <= 1'b0;
      ready <= 1'b0;
    end
    else begin
      in_count <= in_count_next;
      in_write_pointer <= in_write_pointer ^ accept;
      in_read_pointer <= in_read_pointer ^ in_pop;
      ready <= enable & ~clear_busy_next & (in_count_next != 2'd2);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic         entry_clk;
    logic [191:0] entry_event;
    logic [3:0]   entry_tag;

    // The free entry at the write pointer takes the port's data at every edge
    // while ready is high, accepted or not, so the gate's enable comes from
    // flops alone. A port input has no time left ahead of a clock gate that
    // sits early in the clock tree.
    rse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (ready & (in_write_pointer == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_event <= evt_data;
      entry_tag <= accept_tag;
    end

    assign in_event[k] = entry_event;
    assign in_tag[k] = entry_tag;
  end

  assign front_event = in_event[in_read_pointer];
  assign front_tag = in_tag[in_read_pointer];

  // CRC
  rse_hash u_hash (
    .message     (front_event[155:0]),
    .partials    (partials),
    .h1_partials (h1_partials),
    .index       (index)
  );

  // h1 and head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
      head_valid <= 1'b0;
    end
    else begin
      h1_valid <= h1_take | (h1_valid & ~head_take);
      head_valid <= head_take | (head_valid & ~grant);
    end
  end

  rse_clock_gate u_h1_gate (
    .clk         (clk),
    .enable      (h1_take),
    .test_enable (scan_en),
    .gated_clk   (h1_clk)
  );

  always_ff @(posedge h1_clk) begin
    h1_event <= front_event;
    h1_tag <= front_tag;
    h1_partials <= partials;
  end

  rse_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_event <= h1_event;
    head_tag <= h1_tag;
    head_index <= index;
  end

endmodule
