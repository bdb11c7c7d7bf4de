// Two-flop synchroniser

module acl_sync (
  input  clk,
  input  reset,
  input  data_in,
  output data_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    if (reset) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
