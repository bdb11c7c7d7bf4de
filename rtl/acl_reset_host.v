// Host reset control

module acl_reset_host (
  input  hclk,
  input  hresetn,
  input  rst_n,
  input  core_reset,
  input  core_up,
  output hreset,
  output hreset_s,
  output reg core_hold_h,
  output link_hold_h
);

  wire core_request_h;
  wire core_request_s;
  wire core_reset_h;
  wire core_up_h;

  // Synchronise both resets
  acl_reset_sync u_reset_sync_host (
    .clk     (hclk),
    .reset_n (hresetn),
    .reset   (hreset)
  );

  acl_reset_sync u_reset_sync_core_request (
    .clk     (hclk),
    .reset_n (rst_n),
    .reset   (core_request_h)
  );

  // Pass each reset through two more flops
  // The reset synchronisers' outputs are preset at any moment, so they may only reset flops.
  // These copies steer the rest, so that every flop sees one value on one edge. The delayed AHB
  // reset also leaves the words that the clk domain reads in place until that domain is held.
  acl_sync u_sync_hreset (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (hreset),
    .data_out (hreset_s)
  );

  acl_sync u_sync_core_request (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (core_request_h),
    .data_out (core_request_s)
  );

  // Watch the core side
  acl_sync u_sync_core_reset (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (core_reset),
    .data_out (core_reset_h)
  );

  // Clear this synchroniser during the AHB reset, so that a core_up left over from before the
  // reset can never release the host half while the core half is still held.
  acl_sync u_sync_core_up (
    .clk      (hclk),
    .reset    (hreset_s),
    .data_in  (core_up),
    .data_out (core_up_h)
  );

  // Hold the core until it confirms its reset
  // The AHB reset leaves this hold alone, so that CORE_READY cannot rise before a core reset in
  // progress has reached the end of its pipeline.
  always @(posedge hclk) begin
    core_hold_h <= core_request_s | (core_hold_h & ~core_reset_h);
  end

  assign link_hold_h = hreset_s | core_request_s | core_hold_h | core_reset_h | ~core_up_h;

endmodule
