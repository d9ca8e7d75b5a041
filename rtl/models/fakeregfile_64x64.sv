// Simulation model of the fakeregfile_64x64 macro
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  logic read_unknown;
  logic write_unknown;
  logic collision;

  // X or Z on an enable, or on the address of an enabled port
  assign read_unknown = ((^ren_in) === 1'bx) || (ren_in === 1'b1 && ((^raddr_in) === 1'bx));
  assign write_unknown = ((^wen_in) === 1'bx) || (wen_in === 1'b1 && ((^waddr_in) === 1'bx));

  // Both clocks are one net in the design, so the write port seen at a read edge is the write of that edge
  assign collision = (ren_in === 1'b1) && (wen_in === 1'b1) && (raddr_in === waddr_in);

  // Read port
  always_ff @(posedge rclk) begin
    if (read_unknown || collision) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Write port
  always_ff @(posedge wclk) begin
    if (write_unknown) begin
      for (int word = 0; word < 64; word++) begin
        memory[word] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
