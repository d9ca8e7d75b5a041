// One hash and one generation of the filter: two 128 x 64 macros, index bit 13
// picking the macro, bits 12:6 the word and bits 5:0 the bit. A lookup registers
// its address beside the macros, reads at the next edge and registers the selected
// bit one edge later. Inserts are blind masked writes. A write never meets a read of
// its own word: it waits in the macro's retry register instead, and the bit select
// ORs in whatever that register holds for the word it reads.
module rse_bloom_partition (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_valid,
  input  logic [13:0] read_index,
  input  logic        insert_valid,
  input  logic [13:0] insert_index,
  input  logic        sweep_valid,
  input  logic [6:0]  sweep_word,
  output logic        read_bit
);

  logic        ra_valid;
  logic [13:0] ra_index;
  logic        rs_valid;
  logic [13:0] rs_index;
  logic        wq_insert;
  logic        wq_sweep;
  logic        wq_macro;
  logic [6:0]  wq_word;
  logic [5:0]  wq_bit;
  logic [63:0] wq_mask;

  logic [1:0]       retry_valid;
  logic [1:0][6:0]  retry_word;
  logic [1:0][63:0] retry_mask;
  logic [1:0]       retry_valid_next;
  logic [1:0]       retry_load;
  logic [1:0][63:0] retry_mask_next;

  logic [1:0]       read_enable;
  logic [1:0][63:0] read_data;
  logic [1:0]       write_enable;
  logic [1:0][6:0]  write_address;
  logic [1:0][63:0] write_data;
  logic [1:0][63:0] write_mask;

  logic [1:0] retry_hit;
  logic [1:0] stored_bit;
  logic       read_bit_next;

  // read address, registered beside the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ra_valid <= 1'b0;
    end
    else begin
      ra_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    ra_index <= read_index;
  end

  // read select, for the cycle after the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
    end
    else begin
      rs_valid <= ra_valid;
    end
  end

  always_ff @(posedge clk) begin
    rs_index <= ra_index;
  end

  // write request: an insert, or a sweep of one word in both macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_insert <= 1'b0;
      wq_sweep <= 1'b0;
    end
    else begin
      wq_insert <= insert_valid;
      wq_sweep <= sweep_valid;
    end
  end

  always_ff @(posedge clk) begin
    wq_macro <= insert_index[13];
    wq_word <= sweep_valid ? sweep_word : insert_index[12:6];
    wq_bit <= insert_index[5:0];
  end

  assign wq_mask = 64'd1 << wq_bit;

  // write port and retry register of each macro
  for (genvar m = 0; m < 2; m++) begin : g_port
    logic        reading;
    logic        request;
    logic        same_word;
    logic        retry_blocked;
    logic        request_blocked;
    logic        write_retry;
    logic        write_request;
    logic        retry_clk;
    logic [6:0]  word_q;
    logic [63:0] mask_q;

    assign reading = ra_valid & (ra_index[13] == 1'(m));
    assign request = wq_insert & (wq_macro == 1'(m));
    assign same_word = request & retry_valid[m] & (wq_word == retry_word[m]);
    assign retry_blocked = reading & (retry_word[m] == ra_index[12:6]);
    assign request_blocked = reading & (wq_word == ra_index[12:6]);

    // The retry entry goes first unless its word is being read. A request to the
    // retry word is merged into its mask, and a request that cannot be written
    // takes the retry register.
    assign write_retry = retry_valid[m] & ~retry_blocked;
    assign write_request = request & ~same_word & ~write_retry & ~request_blocked;

    assign retry_load[m] = (request & ~same_word & write_retry) | (same_word & retry_blocked) | (request & ~retry_valid[m] & request_blocked);
    assign retry_valid_next[m] = write_retry ? (request & ~same_word) : (retry_valid[m] | (request & request_blocked));
    assign retry_mask_next[m] = same_word ? (wq_mask | retry_mask[m]) : wq_mask;

    assign write_enable[m] = wq_sweep | write_retry | write_request;
    assign write_address[m] = write_retry ? retry_word[m] : wq_word;
    assign write_data[m] = {64{~wq_sweep}};

    assign write_mask[m] = wq_sweep ? {64{1'b1}} : write_retry ? (retry_mask[m] | (same_word ? wq_mask : 64'd0)) : wq_mask;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        retry_valid[m] <= 1'b0;
      end
      else begin
        retry_valid[m] <= retry_valid_next[m];
      end
    end

    rse_clock_gate u_retry_gate (
      .clk         (clk),
      .enable      (retry_load[m]),
      .test_enable (scan_en),
      .gated_clk   (retry_clk)
    );

    always_ff @(posedge retry_clk) begin
      word_q <= wq_word;
      mask_q <= retry_mask_next[m];
    end

    assign retry_word[m] = word_q;
    assign retry_mask[m] = mask_q;

    assign read_enable[m] = reading;
  end

  // macros
  rse_sram_128x64 u_mem_lo (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (ra_index[12:6]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_mask    (write_mask[0])
  );

  rse_sram_128x64 u_mem_hi (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (ra_index[12:6]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_mask    (write_mask[1])
  );

  // bit select, with the retry register's pending bits
  for (genvar m = 0; m < 2; m++) begin : g_select
    assign retry_hit[m] = retry_valid[m] & (retry_word[m] == rs_index[12:6]) & retry_mask[m][rs_index[5:0]];
    assign stored_bit[m] = read_data[m][rs_index[5:0]] | retry_hit[m];
  end

  assign read_bit_next = rs_valid & stored_bit[rs_index[13]];

  always_ff @(posedge clk) begin
    read_bit <= read_bit_next;
  end

endmodule
