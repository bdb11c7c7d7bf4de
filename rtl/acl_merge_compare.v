// Best of four trees

module acl_merge_compare (
  input [19:0] tree0_result,
  input [19:0] tree1_result,
  input [19:0] tree2_result,
  input [19:0] tree3_result,
  input [7:0] default_action,
  output winner_hit,
  output winner_class,
  output [9:0] winner_priority,
  output [1:0] winner_tree,
  output [7:0] winner_action
);

  wire tree0_wins;
  wire tree2_wins;
  wire pair01_wins;
  wire [19:0] pair01;
  wire [19:0] pair23;
  wire [19:0] best;
  wire [1:0] best_tree;

  // Trees 0 and 1
  acl_compare u_compare01 (
    .a_hit(tree0_result[19]),
    .a_class(tree0_result[18]),
    .a_priority(tree0_result[17:8]),
    .b_hit(tree1_result[19]),
    .b_class(tree1_result[18]),
    .b_priority(tree1_result[17:8]),
    .a_wins(tree0_wins)
  );

  assign pair01 = tree0_wins ? tree0_result : tree1_result;

  // Trees 2 and 3
  acl_compare u_compare23 (
    .a_hit(tree2_result[19]),
    .a_class(tree2_result[18]),
    .a_priority(tree2_result[17:8]),
    .b_hit(tree3_result[19]),
    .b_class(tree3_result[18]),
    .b_priority(tree3_result[17:8]),
    .a_wins(tree2_wins)
  );

  assign pair23 = tree2_wins ? tree2_result : tree3_result;

  // Final round
  acl_compare u_compare_final (
    .a_hit(pair01[19]),
    .a_class(pair01[18]),
    .a_priority(pair01[17:8]),
    .b_hit(pair23[19]),
    .b_class(pair23[18]),
    .b_priority(pair23[17:8]),
    .a_wins(pair01_wins)
  );

  assign best = pair01_wins ? pair01 : pair23;
  assign best_tree = pair01_wins ? {1'b0, ~tree0_wins} : {1'b1, ~tree2_wins};

  // Report a miss as tree 0 with the default action
  assign winner_hit = best[19];
  assign winner_class = best[19] & best[18];
  assign winner_priority = {10{best[19]}} & best[17:8];
  assign winner_tree = {2{best[19]}} & best_tree;
  assign winner_action = best[19] ? best[7:0] : default_action;

endmodule
