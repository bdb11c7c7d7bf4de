// Core status word

module acl_status (
  input            clk,
  input            core_reset,
  input            link_hold_c,
  input            result_valid,
  input            result_hit,
  input            copy_ack_h,
  input      [7:0] clear_transfer,
  output reg       copy_request_c,
  output     [7:0] status_out
);

  // Bits 7:2 have no set term in this revision. They stay as real flops on both sides of the
  // crossing so that a later metal-only change can give bit 2 one from spare cells.
  (* keep *) reg [7:0] status_word;
  (* keep *) reg [7:0] status_transfer;

  wire copy_ack_c;

  acl_sync u_sync_copy_ack (
    .clk      (clk),
    .reset    (link_hold_c),
    .data_in  (copy_ack_h),
    .data_out (copy_ack_c)
  );

  // Apply the clear that rides on each acknowledge
  wire copy_turn = !link_hold_c && copy_ack_c == copy_request_c;
  wire [7:0] status_set = {6'd0, result_valid && result_hit, result_valid};
  wire [7:0] status_clear = copy_turn ? clear_transfer : 8'd0;
  wire [7:0] status_next = (status_word & ~status_clear) | status_set;

  always @(posedge clk) begin
    if (core_reset)
      status_word <= 8'd0;
    else
      status_word <= status_next;
  end

  // Capture and send the next copy
  always @(posedge clk) begin
    if (link_hold_c) begin
      copy_request_c <= 1'b0;
      status_transfer <= 8'd0;
    end else if (copy_turn) begin
      copy_request_c <= !copy_request_c;
      status_transfer <= status_next;
    end
  end

  assign status_out = status_transfer;

endmodule
