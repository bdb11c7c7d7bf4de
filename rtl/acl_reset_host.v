// Host reset control

module acl_reset_host (
  input  hclk,
  input  hresetn,
  input  rst_n,
  input  core_reset,
  input  core_up,
  output hreset,
  output reg core_hold_h,
  output link_hold_h
);

  wire core_request_h;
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
    .reset    (hreset),
    .data_in  (core_up),
    .data_out (core_up_h)
  );

  // Hold the core until it confirms its reset
  // An AHB reset keeps a hold that the core has not yet confirmed, so that CORE_READY cannot
  // rise before a core reset in progress has reached the end of its pipeline.
  always @(posedge hclk) begin
    if (hreset)
      core_hold_h <= core_request_h | (core_hold_h & ~core_reset_h);
    else if (core_request_h)
      core_hold_h <= 1'b1;
    else if (core_reset_h)
      core_hold_h <= 1'b0;
  end

  assign link_hold_h = hreset | core_request_h | core_hold_h | core_reset_h | ~core_up_h;

endmodule
