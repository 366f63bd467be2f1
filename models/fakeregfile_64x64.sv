// Simulation model of the fakeregfile_64x64 macro
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  // power-up contents are random, as in silicon
  initial begin
    for (int word = 0; word < 64; word++) begin
      mem[word] = {$urandom, $urandom};
    end
    rdata_out = {$urandom, $urandom};
  end

  // masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read in the cycle that writes the same word returns the old word,
  // because the write above lands only after the edge.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
