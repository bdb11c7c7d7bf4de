// Update engine

module acl_update_engine (
  input              clk,
  input              core_reset,
  input              link_hold_c,
  input              command_request_h,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [31:0]  command_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [127:0] command_data_h,
  input              counter_request_h,
  input      [8:0]   counter_number_h,
  input              slot_idle,
  output             tree_command_valid,
  output     [143:0] tree_command_word,
  output             profile_write,
  output     [1:0]   profile_number,
  output     [107:0] profile_data,
  output reg         merge_command_valid,
  output reg [1:0]   merge_command_kind,
  output reg [8:0]   merge_command_address,
  output     [127:0] merge_command_data,
  input              merge_command_done,
  input              merge_read_valid,
  input      [63:0]  merge_read_data,
  output reg         command_ack_c,
  output reg         counter_ack_c,
  output reg [63:0]  snapshot
);

  localparam KIND_PROFILE = 4'd5;
  localparam KIND_ACTION = 4'd6;
  localparam KIND_COUNTER_WRITE = 4'd7;
  localparam KIND_DEFAULT_ACTION = 4'd8;

  localparam MERGE_ACTION = 2'd0;
  localparam MERGE_COUNTER_WRITE = 2'd1;
  localparam MERGE_COUNTER_READ = 2'd2;
  localparam MERGE_DEFAULT_ACTION = 2'd3;

  wire command_request_c;
  wire counter_request_c;

  reg         command_pending;
  reg         command_issued;
  reg [3:0]   command_kind;
  reg [1:0]   command_tree;
  reg [2:0]   command_slot;
  reg [8:0]   command_address;
  reg [127:0] command_data;

  reg         counter_pending;
  reg         counter_issued;
  reg [8:0]   counter_address;

  reg         merge_busy;

  // Synchronise the requests
  acl_sync u_sync_command_request (
    .clk      (clk),
    .reset    (link_hold_c),
    .data_in  (command_request_h),
    .data_out (command_request_c)
  );

  acl_sync u_sync_counter_request (
    .clk      (clk),
    .reset    (link_hold_c),
    .data_in  (counter_request_h),
    .data_out (counter_request_c)
  );

  // Decode the pending command
  wire tree_kind = command_kind <= 4'd4;
  wire profile_kind = command_kind == KIND_PROFILE;
  wire merge_kind = command_kind == KIND_ACTION || command_kind == KIND_COUNTER_WRITE || command_kind == KIND_DEFAULT_ACTION;
  wire other_kind = !tree_kind && !profile_kind && !merge_kind;

  // Issue one merge command at a time
  wire merge_free = !merge_busy && !merge_command_valid;
  wire command_to_merge = command_pending && merge_kind && !command_issued && merge_free;
  wire counter_to_merge = counter_pending && !counter_issued && merge_free && !command_to_merge;

  assign tree_command_valid = command_pending && tree_kind && slot_idle;
  assign tree_command_word = {command_tree, command_kind[2:0], command_slot, command_address[7:0], command_data};

  assign profile_write = command_pending && profile_kind && slot_idle;
  assign profile_number = command_address[1:0];
  assign profile_data = command_data[107:0];

  assign merge_command_data = command_data;

  wire command_accept = command_request_c && !command_ack_c && !command_pending;
  wire command_finished = tree_command_valid || profile_write || (command_issued && merge_command_done) || (command_pending && other_kind);

  wire counter_accept = counter_request_c && !counter_ack_c && !counter_pending;
  wire counter_finished = counter_issued && merge_command_done;

  // Command handshake
  always @(posedge clk) begin
    if (link_hold_c) begin
      command_pending <= 1'b0;
      command_issued <= 1'b0;
      command_ack_c <= 1'b0;
    end else if (command_accept) begin
      command_pending <= 1'b1;
    end else if (command_finished) begin
      command_pending <= 1'b0;
      command_issued <= 1'b0;
      command_ack_c <= 1'b1;
    end else begin
      if (command_to_merge)
        command_issued <= 1'b1;
      if (!command_request_c)
        command_ack_c <= 1'b0;
    end
  end

  // Capture the command fields
  always @(posedge clk) begin
    if (command_accept) begin
      command_kind <= command_word[3:0];
      command_tree <= command_word[5:4];
      command_slot <= command_word[10:8];
      command_address <= command_word[24:16];
      command_data <= command_data_h;
    end
  end

  // Counter snapshot handshake
  always @(posedge clk) begin
    if (link_hold_c) begin
      counter_pending <= 1'b0;
      counter_issued <= 1'b0;
      counter_ack_c <= 1'b0;
    end else if (counter_accept) begin
      counter_pending <= 1'b1;
    end else if (counter_finished) begin
      counter_pending <= 1'b0;
      counter_issued <= 1'b0;
      counter_ack_c <= 1'b1;
    end else begin
      if (counter_to_merge)
        counter_issued <= 1'b1;
      if (!counter_request_c)
        counter_ack_c <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (counter_accept)
      counter_address <= counter_number_h;
  end

  // Snapshot register
  always @(posedge clk) begin
    if (link_hold_c)
      snapshot <= 64'd0;
    else if (counter_issued && merge_read_valid)
      snapshot <= merge_read_data;
  end

  // Merge command port
  always @(posedge clk) begin
    if (link_hold_c)
      merge_command_valid <= 1'b0;
    else
      merge_command_valid <= command_to_merge || counter_to_merge;
  end

  always @(posedge clk) begin
    if (command_to_merge) begin
      merge_command_address <= command_address;
      case (command_kind)
        KIND_ACTION:        merge_command_kind <= MERGE_ACTION;
        KIND_COUNTER_WRITE: merge_command_kind <= MERGE_COUNTER_WRITE;
        default:            merge_command_kind <= MERGE_DEFAULT_ACTION;
      endcase
    end else if (counter_to_merge) begin
      merge_command_address <= counter_address;
      merge_command_kind <= MERGE_COUNTER_READ;
    end
  end

  // Track the merge command apart from the crossing
  // Only the core reset clears this flag, because a command that the merge has loaded still
  // completes after an AHB reset and the next one must wait for its command_done.
  always @(posedge clk) begin
    if (core_reset)
      merge_busy <= 1'b0;
    else if (merge_command_valid)
      merge_busy <= 1'b1;
    else if (merge_command_done)
      merge_busy <= 1'b0;
  end

endmodule
