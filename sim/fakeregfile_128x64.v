// Regfile macro, simulation model

module fakeregfile_128x64 (
  input rclk,
  input ren_in,
  input [6:0] raddr_in,
  output reg [63:0] rdata_out,
  input wclk,
  input wen_in,
  input [6:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // Write under mask
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the stored word. The macro gives no valid data when the row is
  // written on the same edge or when the port is idle, so the model returns
  // the word inverted in those cases to make any use of it fail a test.
  always @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in)) begin
      rdata_out <= memory[raddr_in];
    end
    else begin
      rdata_out <= ~memory[raddr_in];
    end
  end

endmodule
