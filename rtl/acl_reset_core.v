// Core reset control

module acl_reset_core (
  input      clk,
  input      hresetn,
  input      hreset_h,
  input      core_hold_h,
  output reg tree0_reset_n,
  output reg tree1_reset_n,
  output reg tree2_reset_n,
  output reg tree3_reset_n,
  output reg merge_reset_n,
  output reg core_reset,
  output     link_hold_c,
  output reg core_up
);

  wire core_hold_c;
  wire hreset_c;
  wire hreset_s;
  wire host_reset_c;

  reg reset_source;
  reg reset_stage1;
  reg top_reset_stage2;

  reg host_hold_c;
  reg host_seen_c;

  // Synchronise the requests
  acl_sync u_sync_core_hold (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (core_hold_h),
    .data_out (core_hold_c)
  );

  acl_reset_sync u_reset_sync_host (
    .clk     (clk),
    .reset_n (hresetn),
    .reset   (hreset_c)
  );

  // Pass the AHB reset through two more flops
  // hreset_c is preset by hresetn at any moment, so only this synchroniser samples it. The
  // crossings and the status copy turn then see one value on one edge, well before the slave
  // clears the words that they read.
  acl_sync u_sync_hreset (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (hreset_c),
    .data_out (hreset_s)
  );

  acl_sync u_sync_host_reset (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (hreset_h),
    .data_out (host_reset_c)
  );

  // Reset fanout pipeline
  always @(posedge clk) begin
    reset_source <= core_hold_c;
    reset_stage1 <= reset_source;
  end

  // Keep one stage-2 copy per load so that each can be placed beside its partition.
  (* keep *)
  always @(posedge clk) begin
    tree0_reset_n <= ~reset_stage1;
    tree1_reset_n <= ~reset_stage1;
    tree2_reset_n <= ~reset_stage1;
    tree3_reset_n <= ~reset_stage1;
    merge_reset_n <= ~reset_stage1;
    top_reset_stage2 <= reset_stage1;
  end

  // Register the top copy once more, as each partition does inside
  always @(posedge clk) begin
    core_reset <= top_reset_stage2;
  end

  // Wait for the host half after an AHB reset
  // An AHB reset releases this domain before the host flops have taken their synchronous reset,
  // so the crossings stay held until hreset_h has been seen high and then low again.
  always @(posedge clk) begin
    host_seen_c <= (hreset_s | host_hold_c) & (host_seen_c | host_reset_c);
    host_hold_c <= hreset_s | (host_hold_c & ~(host_seen_c & ~host_reset_c));
  end

  assign link_hold_c = core_reset | hreset_s | host_hold_c;

  always @(posedge clk) begin
    core_up <= ~link_hold_c;
  end

endmodule
