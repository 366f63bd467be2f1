// Simulation model of the fakeram_256x128 macro
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // power-up contents are random, as in silicon
  initial begin
    for (int word = 0; word < 256; word++) begin
      mem[word] = {$urandom, $urandom, $urandom, $urandom};
    end
    rd_out = {$urandom, $urandom, $urandom, $urandom};
  end

  // a write replaces the word and leaves rd_out as it was
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
