// Leaf slot select

module acl_leaf_select (
  input  [99:0] slot_entries,
  output        hit,
  output        hit_class,
  output [9:0]  hit_priority,
  output [7:0]  hit_action
);

  // Unpack five slots of {match, class, priority, action}
  wire [4:0]  slot_hit;
  wire [4:0]  slot_class;
  wire [9:0]  slot_priority [0:4];
  wire [7:0]  slot_action [0:4];

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 5; i = i + 1) begin : slot
      assign slot_hit[i]      = slot_entries[20 * i + 19];
      assign slot_class[i]    = slot_entries[20 * i + 18];
      assign slot_priority[i] = slot_entries[20 * i + 17:20 * i + 8];
      assign slot_action[i]   = slot_entries[20 * i + 7:20 * i];
    end
  endgenerate

  // Play every pair in parallel, lower slot on the a side. The tournament
  // rounds below only select among these results, so that a single compare
  // sits between the match register and the tree result register.
  wire [4:0] beats [0:4];

  generate
    for (i = 0; i < 5; i = i + 1) begin : lower
      for (j = i + 1; j < 5; j = j + 1) begin : higher
        acl_compare u_compare (
          .a_hit      (slot_hit[i]),
          .a_class    (slot_class[i]),
          .a_priority (slot_priority[i]),
          .b_hit      (slot_hit[j]),
          .b_class    (slot_class[j]),
          .b_priority (slot_priority[j]),
          .a_wins     (beats[i][j])
        );
      end
    end
  endgenerate

  // Round one: slot 0 against 1, slot 2 against 3
  wire first_is_0  = beats[0][1];
  wire second_is_2 = beats[2][3];

  // Round two: the two winners
  wire first_wins = first_is_0 ? (second_is_2 ? beats[0][2] : beats[0][3])
                               : (second_is_2 ? beats[1][2] : beats[1][3]);

  // Round three: that winner against slot 4
  wire [4:0] winner;

  assign winner[0] = first_wins & first_is_0 & beats[0][4];
  assign winner[1] = first_wins & ~first_is_0 & beats[1][4];
  assign winner[2] = ~first_wins & second_is_2 & beats[2][4];
  assign winner[3] = ~first_wins & ~second_is_2 & beats[3][4];
  assign winner[4] = ~|winner[3:0];

  // Select the winner, zero on a miss
  reg       best_class;
  reg [9:0] best_priority;
  reg [7:0] best_action;
  integer   s;

  always @* begin
    best_class    = 1'b0;
    best_priority = 10'd0;
    best_action   = 8'd0;
    for (s = 0; s < 5; s = s + 1) begin
      best_class    = best_class | (winner[s] & slot_class[s]);
      best_priority = best_priority | ({10{winner[s] & slot_hit[s]}} & slot_priority[s]);
      best_action   = best_action | ({8{winner[s] & slot_hit[s]}} & slot_action[s]);
    end
  end

  assign hit          = |slot_hit;
  assign hit_class    = best_class;
  assign hit_priority = best_priority;
  assign hit_action   = best_action;

endmodule
