// Simulation model of the fakeregfile_128x64 register-file macro
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // An unknown enable, or an unknown address in use, corrupts the read data.
  // A read of the word that is written at the same edge also returns X,
  // which assumes rclk and wclk are the same clock.
  always @(posedge rclk) begin
    if ((^ren_in) === 1'bx) begin
      rdata_out <= 'x;
    end
    else if (ren_in) begin
      if ((^raddr_in) === 1'bx) begin
        rdata_out <= 'x;
      end
      else if (wen_in !== 1'b0 && (waddr_in === raddr_in || (^waddr_in) === 1'bx)) begin
        rdata_out <= 'x;
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // An unknown enable, or an unknown address in use, corrupts the whole array.
  always @(posedge wclk) begin
    if ((^wen_in) === 1'bx || (wen_in && (^waddr_in) === 1'bx)) begin
      for (int word = 0; word < 128; word++) begin
        memory[word] <= 'x;
      end
    end
    else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
