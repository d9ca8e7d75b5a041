// Filter array: four hashes, each with a partition per generation
module rse_bloom_array (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            lookup_valid,
  input  logic            lookup_generation,
  input  logic [3:0][13:0] lookup_index,
  input  logic            insert_valid,
  input  logic            insert_generation,
  input  logic [3:0][13:0] insert_index,
  input  logic            sweep_valid,
  input  logic [6:0]      sweep_word,
  input  logic [1:0]      sweep_generations,
  output logic [3:0]      bits
);

  logic [3:0][1:0] partition_bit;

  for (genvar h = 0; h < 4; h++) begin : g_hash
    for (genvar g = 0; g < 2; g++) begin : g_gen
      rse_bloom_partition u_part (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .read_valid   (lookup_valid & (lookup_generation == 1'(g))),
        .read_index   (lookup_index[h]),
        .insert_valid (insert_valid & (insert_generation == 1'(g))),
        .insert_index (insert_index[h]),
        .sweep_valid  (sweep_valid & sweep_generations[g]),
        .sweep_word   (sweep_word),
        .read_bit     (partition_bit[h][g])
      );
    end

    // only the partition that was read returns a one
    assign bits[h] = |partition_bit[h];
  end

endmodule
