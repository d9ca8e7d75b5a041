// Reports leave through an output register with a one-entry hold register
// behind it and a 64-entry FIFO in four macros behind that. A formatted report
// goes straight to the output register only when the FIFO, its read in flight
// and the hold register are empty, so no report can overtake another. The FIFO
// reads an entry only when the output and hold registers will have room for
// it, so the output register, the hold register and the read in flight never
// hold more than two reports between them.
module rse_report_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fmt_valid,
  input  logic [255:0] fmt_data,
  output logic         rpt_valid_q,
  input  logic         rpt_ready,
  output logic [255:0] rpt_data,
  output logic [6:0]   fifo_count
);

  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic         read_pending;
  logic         hold_valid;
  logic [255:0] hold_data;
  logic [255:0] read_data;

  logic         fifo_empty;
  logic         output_taking;
  logic         bypass;
  logic         fifo_write;
  logic         fifo_read;
  logic         output_load;
  logic         hold_load;
  logic         output_clk;
  logic         hold_clk;

  // Control
  assign fifo_empty = (fifo_count == 7'd0);
  assign output_taking = !rpt_valid_q || rpt_ready;
  assign bypass = fmt_valid && fifo_empty && !read_pending && !hold_valid && output_taking;
  assign fifo_write = fmt_valid && !bypass;
  assign fifo_read = !fifo_empty && (output_taking || !(hold_valid || read_pending));

  // The output register takes the hold register first, then the read data, then the bypass
  assign output_load = output_taking && (hold_valid || read_pending || bypass);

  // A read is issued only when its data will find room, so the hold register
  // is empty whenever read data arrives
  assign hold_load = read_pending && !output_taking;

  // Pointers and state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      fifo_count <= 7'd0;
      read_pending <= 1'b0;
      hold_valid <= 1'b0;
      rpt_valid_q <= 1'b0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      if (fifo_write && !fifo_read) begin
        fifo_count <= fifo_count + 7'd1;
      end else if (fifo_read && !fifo_write) begin
        fifo_count <= fifo_count - 7'd1;
      end
      read_pending <= fifo_read;
      if (output_taking) begin
        hold_valid <= 1'b0;
      end else if (read_pending) begin
        hold_valid <= 1'b1;
      end
      if (output_taking) begin
        rpt_valid_q <= hold_valid || read_pending || bypass;
      end
    end
  end

  // FIFO macros
  for (genvar k = 0; k < 4; k++) begin : g_bank
    rse_sram_64x64 u_mem (
      .clk          (clk),
      .read_enable  (fifo_read),
      .read_address (read_pointer),
      .read_data    (read_data[64*k +: 64]),
      .write_enable (fifo_write),
      .write_address(write_pointer),
      .write_data   (fmt_data[64*k +: 64]),
      .write_mask   ({64{1'b1}})
    );
  end

  // Hold register
  rse_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_load),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= read_data;
  end

  // Output register
  rse_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (hold_valid) begin
      rpt_data <= hold_data;
    end else if (read_pending) begin
      rpt_data <= read_data;
    end else begin
      rpt_data <= fmt_data;
    end
  end

endmodule
