// fakeram_256x64 simulation model

module fakeram_256x64 (
  output reg [63:0]  rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [63:0]  wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] memory [0:255];

  // Read before write, and a write replaces the word
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      // Return the inverted word while disabled, so that a read taken
      // without ce_in fails even in a 2-state simulator.
      rd_out <= ~memory[addr_in];
    end
  end

endmodule
