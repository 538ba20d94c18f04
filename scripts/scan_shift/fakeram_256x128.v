// ------------------------------------------------------------------
// fakeram_256x128.v
// SRAM macro model for gate-level runs
// ------------------------------------------------------------------

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] memory [0:255];

  // read data only in the cycle after a read, X otherwise
  always @(posedge clk) begin
    rd_out <= 128'bx;
    if (ce_in === 1'b1 && we_in === 1'b1)
      memory[addr_in] <= wd_in;
    else if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= memory[addr_in];
    // an unknown enable spoils the addressed word
    else if (ce_in !== 1'b0)
      memory[addr_in] <= 128'bx;
  end
endmodule
