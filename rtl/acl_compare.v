// Priority compare

// The class inputs are unused. The B1 deny override masks each hit with its
// class ahead of this compare, from spare cells.
/* verilator lint_off UNUSEDSIGNAL */
module acl_compare (
  input        a_hit,
  input        a_class,
  input  [9:0] a_priority,
  input        b_hit,
  input        b_class,
  input  [9:0] b_priority,
  output       a_wins
);
/* verilator lint_on UNUSEDSIGNAL */

  wire win;

  // Higher priority, lower side on a tie
  assign win = a_hit & (~b_hit | (a_priority >= b_priority));

  assign a_wins = win;

endmodule
