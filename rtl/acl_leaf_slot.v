// Leaf slot

// The slot keeps its own copies of the key and of the rule staging register,
// so that only the one stage-7 data bus has to reach each compare channel
// between its two leaf memories. The hierarchy is kept to stop synthesis
// merging the copies of the four slots back into one.
(* keep_hierarchy *)
module acl_leaf_slot (
  input            clk,
  input            leaf_enable,
  input            reset,
  input            scan_en,
  input  [143:0]   data_7,
  input            key_load,
  input            staging_load,
  input            leaf_read,
  input            slot_write,
  input  [7:0]     leaf_address,
  input            alive_8,
  output reg       match_9,
  output reg       class_9,
  output reg [9:0] priority_9,
  output reg [7:0] action_9
);

  // Keep a local copy of the key for the compare
  wire key_clock;

  acl_clock_gate u_gate_key (
    .clk         (clk),
    .enable      (key_load),
    .test_enable (scan_en),
    .gated_clk   (key_clock)
  );

  reg [143:0] key_8;

  always @(posedge key_clock)
    key_8 <= data_7;

  // Keep a local copy of the staged low half. Its gate is opened during
  // reset so that the synchronous reset reaches the flops.
  wire staging_clock;

  acl_clock_gate u_gate_staging (
    .clk         (clk),
    .enable      (reset | staging_load),
    .test_enable (scan_en),
    .gated_clk   (staging_clock)
  );

  reg [127:0] staging;

  always @(posedge staging_clock) begin
    if (reset)
      staging <= 128'd0;
    else
      staging <= data_7[127:0];
  end

  // Clock the leaf memories behind a gate of their own beside them, like
  // the stage-7 registers that drive their inputs. On the free clock the
  // tree builder balanced them by delay buffers, which left them 50 ps late
  // at the fast corner, and every write data pin then took hold buffers.
  wire leaf_clock;

  acl_clock_gate u_gate_leaf (
    .clk         (clk),
    .enable      (leaf_enable),
    .test_enable (scan_en),
    .gated_clk   (leaf_clock)
  );

  // Write the staged low half with the high half
  wire [127:0] high_half;
  wire [127:0] low_half;

  acl_sram_256x128 u_leaf_high (
    .clk        (leaf_clock),
    .enable     (leaf_read | slot_write),
    .write      (slot_write),
    .address    (leaf_address),
    .write_data (data_7[127:0]),
    .read_data  (high_half)
  );

  acl_sram_256x128 u_leaf_low (
    .clk        (leaf_clock),
    .enable     (leaf_read | slot_write),
    .write      (slot_write),
    .address    (leaf_address),
    .write_data (staging),
    .read_data  (low_half)
  );

  // Compare straight from the macro outputs
  wire       rule_match;
  wire       rule_class;
  wire [9:0] rule_priority;
  wire [7:0] rule_action;

  acl_rule_match u_match (
    .key           (key_8),
    .rule          ({high_half, low_half}),
    .match         (rule_match),
    .match_class   (rule_class),
    .rule_priority (rule_priority),
    .rule_action   (rule_action)
  );

  // Register the match at edge 9
  wire match_clock;

  acl_clock_gate u_gate_match (
    .clk         (clk),
    .enable      (alive_8),
    .test_enable (scan_en),
    .gated_clk   (match_clock)
  );

  always @(posedge clk) begin
    if (reset) begin
      match_9 <= 1'b0;
      class_9 <= 1'b0;
    end else begin
      match_9 <= rule_match & alive_8;
      class_9 <= rule_class & alive_8;
    end
  end

  always @(posedge match_clock) begin
    priority_9 <= rule_priority;
    action_9   <= rule_action;
  end

endmodule
