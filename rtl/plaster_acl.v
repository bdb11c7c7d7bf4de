// Plaster-ACL top level

module plaster_acl (
  input              clk,
  input              rst_n,
  input              hclk,
  input              hresetn,
  input              hdr_valid,
  input      [383:0] hdr_vec,
  output reg         res_valid,
  output reg [143:0] res_data,
  input      [527:0] body_in,
  output     [527:0] body_out,
  input              ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [31:0]  ahb_haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [1:0]   ahb_htrans,
  input              ahb_hwrite,
  input      [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [2:0]   ahb_hburst,
  input      [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [31:0]  ahb_hwdata,
  input              ahb_hready,
  output             ahb_hreadyout,
  output             ahb_hresp,
  output     [31:0]  ahb_hrdata,
  input              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [12:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output     [12:0]  scan_out
);

  wire hreset;
  wire hreset_s;
  wire core_hold_h;
  wire link_hold_h;
  wire link_hold_c;
  wire core_reset;
  wire core_up;
  wire tree0_reset_n;
  wire tree1_reset_n;
  wire tree2_reset_n;
  wire tree3_reset_n;
  wire merge_reset_n;

  wire [31:0]  command_word;
  wire [127:0] command_data_h;
  wire         command_request_h;
  wire         command_ack_c;
  wire [8:0]   counter_number;
  wire         counter_request_h;
  wire         counter_ack_c;
  wire [63:0]  snapshot;
  wire         copy_request_c;
  wire         copy_ack_h;
  wire [7:0]   status_transfer;
  wire [7:0]   clear_transfer;

  wire         tree_command_valid;
  wire [143:0] tree_command_word;
  wire         profile_write;
  wire [1:0]   profile_number;
  wire [107:0] profile_data;
  wire [143:0] key;

  wire         merge_command_valid;
  wire [1:0]   merge_command_kind;
  wire [8:0]   merge_command_address;
  wire [127:0] merge_command_data;
  wire         merge_command_done;
  wire         merge_done;
  wire         merge_read_valid;
  wire [63:0]  merge_read_data;
  wire         result_valid;
  wire [143:0] result_data;

  wire [20:0]  tree0_result;
  wire [20:0]  tree1_result;
  wire [20:0]  tree2_result;
  wire [20:0]  tree3_result;

  // Reset control
  acl_reset_host u_reset_host (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .rst_n       (rst_n),
    .core_reset  (core_reset),
    .core_up     (core_up),
    .hreset      (hreset),
    .hreset_s    (hreset_s),
    .core_hold_h (core_hold_h),
    .link_hold_h (link_hold_h)
  );

  acl_reset_core u_reset_core (
    .clk           (clk),
    .hresetn       (hresetn),
    .hreset_h      (hreset_s),
    .core_hold_h   (core_hold_h),
    .tree0_reset_n (tree0_reset_n),
    .tree1_reset_n (tree1_reset_n),
    .tree2_reset_n (tree2_reset_n),
    .tree3_reset_n (tree3_reset_n),
    .merge_reset_n (merge_reset_n),
    .core_reset    (core_reset),
    .link_hold_c   (link_hold_c),
    .core_up       (core_up)
  );

  // AHB slave
  acl_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hreset            (hreset),
    .hreset_s          (hreset_s),
    .link_hold_h       (link_hold_h),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[7:0]),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .command_word      (command_word),
    .command_data      (command_data_h),
    .command_request_h (command_request_h),
    .command_ack_c     (command_ack_c),
    .counter_number    (counter_number),
    .counter_request_h (counter_request_h),
    .counter_ack_c     (counter_ack_c),
    .snapshot          (snapshot),
    .copy_request_c    (copy_request_c),
    .status_transfer   (status_transfer),
    .copy_ack_h        (copy_ack_h),
    .clear_transfer    (clear_transfer)
  );

  // Header port register. It is not gated, because hdr_valid would reach a
  // clock gate near the root of the clock tree too late for its budget.
  reg         header_valid;
  reg [383:0] header;

  always @(posedge clk) begin
    header <= hdr_vec;
  end

  // Profile number, decoded and registered four times over. Each copy drives
  // the select muxes of four or five key bytes only, because one register
  // driving all 108 of them missed setup by 117 ps on its buffer tree.
  reg [15:0] profile_hot;

  (* keep *)
  always @(posedge clk) begin
    profile_hot <= {4{4'b0001 << hdr_vec[17:16]}};
  end

  always @(posedge clk) begin
    if (core_reset)
      header_valid <= 1'b0;
    else
      header_valid <= hdr_valid;
  end

  // Update engine
  acl_update_engine u_update_engine (
    .clk                   (clk),
    .core_reset            (core_reset),
    .link_hold_c           (link_hold_c),
    .command_request_h     (command_request_h),
    .command_word          (command_word),
    .command_data_h        (command_data_h),
    .counter_request_h     (counter_request_h),
    .counter_number_h      (counter_number),
    .slot_idle             (!header_valid),
    .tree_command_valid    (tree_command_valid),
    .tree_command_word     (tree_command_word),
    .profile_write         (profile_write),
    .profile_number        (profile_number),
    .profile_data          (profile_data),
    .merge_command_valid   (merge_command_valid),
    .merge_command_kind    (merge_command_kind),
    .merge_command_address (merge_command_address),
    .merge_command_data    (merge_command_data),
    .merge_command_done    (merge_command_done),
    .merge_read_valid      (merge_read_valid),
    .merge_read_data       (merge_read_data),
    .command_ack_c         (command_ack_c),
    .counter_ack_c         (counter_ack_c),
    .snapshot              (snapshot)
  );

  // Key crossbar
  acl_key_crossbar u_key_crossbar (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .header         (header),
    .profile_hot    (profile_hot),
    .profile_write  (profile_write),
    .profile_number (profile_number),
    .profile_data   (profile_data),
    .key            (key)
  );

  // Lookup bus register
  // Keep this a plain register with nothing after it, because it drives four distant partitions.
  reg         lookup_valid;
  reg         lookup_command;
  reg [143:0] lookup_data;
  reg         side_valid;
  reg [15:0]  side_length;

  always @(posedge clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
      lookup_command <= 1'b0;
      side_valid <= 1'b0;
    end else begin
      lookup_valid <= header_valid;
      lookup_command <= tree_command_valid;
      side_valid <= header_valid;
    end
  end

  always @(posedge clk) begin
    lookup_data <= tree_command_valid ? tree_command_word : key;
    side_length <= header[15:0];
  end

  // Tree engines
  acl_tree u_tree0 (
    .clk            (clk),
    .rst_n          (tree0_reset_n),
    .tree_id        (2'd0),
    .lookup_valid   (lookup_valid),
    .lookup_command (lookup_command),
    .lookup_data    (lookup_data),
    .tree_result    (tree0_result),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  acl_tree u_tree1 (
    .clk            (clk),
    .rst_n          (tree1_reset_n),
    .tree_id        (2'd1),
    .lookup_valid   (lookup_valid),
    .lookup_command (lookup_command),
    .lookup_data    (lookup_data),
    .tree_result    (tree1_result),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  acl_tree u_tree2 (
    .clk            (clk),
    .rst_n          (tree2_reset_n),
    .tree_id        (2'd2),
    .lookup_valid   (lookup_valid),
    .lookup_command (lookup_command),
    .lookup_data    (lookup_data),
    .tree_result    (tree2_result),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  acl_tree u_tree3 (
    .clk            (clk),
    .rst_n          (tree3_reset_n),
    .tree_id        (2'd3),
    .lookup_valid   (lookup_valid),
    .lookup_command (lookup_command),
    .lookup_data    (lookup_data),
    .tree_result    (tree3_result),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  // Merge command port register. The command crosses from the update engine
  // beside the key crossbar to the merge east of the tree array, too far for one
  // cycle, so it takes a register stage on the way. The update engine waits
  // for command_done, so the extra cycle changes nothing else.
  reg         merge_port_valid;
  reg [1:0]   merge_port_kind;
  reg [8:0]   merge_port_address;
  reg [127:0] merge_port_data;

  always @(posedge clk) begin
    if (core_reset)
      merge_port_valid <= 1'b0;
    else
      merge_port_valid <= merge_command_valid;
  end

  always @(posedge clk) begin
    merge_port_kind    <= merge_command_kind;
    merge_port_address <= merge_command_address;
    merge_port_data    <= merge_command_data;
  end

  // Merge done register. The done flag crosses back from the merge to the
  // update engine beside the key crossbar, where it meets the header valid
  // flag in the engine's decode, so it takes a register stage as well. The
  // engine then finishes a merge command one cycle later.
  reg merge_done_port;

  always @(posedge clk) begin
    if (core_reset)
      merge_done_port <= 1'b0;
    else
      merge_done_port <= merge_done;
  end

  assign merge_command_done = merge_done_port;

  // Merge partition
  acl_merge u_merge (
    .clk             (clk),
    .rst_n           (merge_reset_n),
    .tree0_result    (tree0_result),
    .tree1_result    (tree1_result),
    .tree2_result    (tree2_result),
    .tree3_result    (tree3_result),
    .side_valid      (side_valid),
    .side_length     (side_length),
    .command_valid   (merge_port_valid),
    .command_kind    (merge_port_kind),
    .command_address (merge_port_address),
    .command_data    (merge_port_data),
    .command_done    (merge_done),
    .read_valid      (merge_read_valid),
    .read_data       (merge_read_data),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  // Result port register
  always @(posedge clk) begin
    if (core_reset)
      res_valid <= 1'b0;
    else
      res_valid <= result_valid;
  end

  always @(posedge clk) begin
    res_data <= result_data;
  end

  // Core status word
  acl_status u_status (
    .clk            (clk),
    .core_reset     (core_reset),
    .link_hold_c    (link_hold_c),
    .result_valid   (result_valid),
    .result_hit     (result_data[141]),
    .copy_ack_h     (copy_ack_h),
    .clear_transfer (clear_transfer),
    .copy_request_c (copy_request_c),
    .status_out     (status_transfer)
  );

  // Packet body
  reg         body_valid1;
  reg         body_valid2;
  reg [526:0] body_data1;
  reg [526:0] body_data2;

  always @(posedge clk) begin
    if (core_reset) begin
      body_valid1 <= 1'b0;
      body_valid2 <= 1'b0;
    end else begin
      body_valid1 <= body_in[527];
      body_valid2 <= body_valid1;
    end
  end

  always @(posedge clk) begin
    body_data1 <= body_in[526:0];
    body_data2 <= body_data1;
  end

  assign body_out = {body_valid2, body_data2};

  // Tie the top chains until the flow stitches them
  assign scan_out[12:10] = 3'b000;

endmodule
