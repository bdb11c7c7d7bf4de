// Reset synchroniser

module acl_reset_sync (
  input  clk,
  input  reset_n,
  output reset
);

  reg stage1;
  reg stage2;

  // Preset both stages so the output rises with reset_n and never waits for a clock.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign reset = stage2;

endmodule
