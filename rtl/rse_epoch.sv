// Epoch controller and sweeper. After reset the sweeper clears both generations,
// one word of every macro per cycle, and the event ports open when it is done.
// From then on a timer swaps the active generation every max(EPOCH_LEN, 256)
// cycles. Seven cycles after a swap, once the old generation's last insert is in
// its macro, the sweeper drops that generation's window entries and clears it.
module rse_epoch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] epoch_length,
  output logic        active_generation,
  output logic [31:0] epoch,
  output logic        clear_busy,
  output logic        clear_busy_next,
  output logic        sweep_valid,
  output logic [6:0]  sweep_word,
  output logic [1:0]  sweep_generations,
  output logic        window_invalidate,
  output logic        window_invalidate_generation
);

  logic [31:0] timer;
  logic [31:0] timer_load;
  logic        swap;
  logic        sweep_last;
  logic        clear_start;
  logic        clear_end;
  logic        sweep_pending;
  logic [2:0]  sweep_delay;
  logic        sweep_start;

  // clear after reset
  assign sweep_last = sweep_valid & (sweep_word == 7'd127);
  assign clear_start = clear_busy & ~sweep_valid;
  assign clear_end = clear_busy & sweep_last;
  assign clear_busy_next = clear_busy & ~sweep_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
    end
    else begin
      clear_busy <= clear_busy_next;
    end
  end

  // epoch timer
  assign timer_load = (epoch_length < 32'd256) ? 32'd255 : epoch_length - 32'd1;

  // The swap is decided one cycle ahead, so the compare is off the counter paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap <= 1'b0;
    end
    else begin
      swap <= ~clear_busy & (timer == 32'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= 32'd0;
    end
    else if (clear_end | swap) begin
      timer <= timer_load;
    end
    else if (~clear_busy) begin
      timer <= timer - 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_generation <= 1'b0;
      epoch <= 32'd0;
    end
    else if (swap) begin
      active_generation <= ~active_generation;
      epoch <= epoch + 32'd1;
    end
  end

  // sweep of the old generation, seven edges after the swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_pending <= 1'b0;
      sweep_delay <= 3'd0;
    end
    else if (swap) begin
      sweep_pending <= 1'b1;
      sweep_delay <= 3'd6;
    end
    else if (sweep_delay != 3'd0) begin
      sweep_delay <= sweep_delay - 3'd1;
    end
    else begin
      sweep_pending <= 1'b0;
    end
  end

  assign sweep_start = sweep_pending & (sweep_delay == 3'd0);

  // Each sweep word is registered again beside the macros and written one edge later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_valid <= 1'b0;
      sweep_word <= 7'd0;
      sweep_generations <= 2'b11;
    end
    else if (clear_start) begin
      sweep_valid <= 1'b1;
      sweep_word <= 7'd0;
      sweep_generations <= 2'b11;
    end
    else if (sweep_start) begin
      sweep_valid <= 1'b1;
      sweep_word <= 7'd0;
      sweep_generations <= {~active_generation, active_generation};
    end
    else if (sweep_valid) begin
      sweep_valid <= ~sweep_last;
      sweep_word <= sweep_word + 7'd1;
    end
  end

  assign window_invalidate = sweep_valid & ~clear_busy & (sweep_word == 7'd0);
  assign window_invalidate_generation = sweep_generations[1];

endmodule
