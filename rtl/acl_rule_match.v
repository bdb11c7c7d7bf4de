// Rule match

module acl_rule_match (
  input  [143:0] key,
  input  [255:0] rule,
  output         match,
  output         match_class,
  output [9:0]   rule_priority,
  output [7:0]   rule_action
);

  wire [31:0] key_source           = key[143:112];
  wire [31:0] key_destination      = key[111:80];
  wire [15:0] key_source_port      = key[79:64];
  wire [15:0] key_destination_port = key[63:48];
  wire [47:0] key_other            = key[47:0];

  wire        rule_valid            = rule[255];
  wire        rule_class            = rule[254];
  wire [31:0] source_address        = rule[235:204];
  wire [5:0]  source_length         = rule[203:198];
  wire [31:0] destination_address   = rule[197:166];
  wire [5:0]  destination_length    = rule[165:160];
  wire [15:0] source_port_low       = rule[159:144];
  wire [15:0] source_port_high      = rule[143:128];
  wire [15:0] destination_port_low  = rule[127:112];
  wire [15:0] destination_port_high = rule[111:96];
  wire [47:0] other_value           = rule[95:48];
  wire [47:0] other_mask            = rule[47:0];

  // Build prefix masks from the lengths
  wire [31:0] source_mask;
  wire [31:0] destination_mask;

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : prefix_bit
      assign source_mask[i]      = source_length > 31 - i;
      assign destination_mask[i] = destination_length > 31 - i;
    end
  endgenerate

  // Compare the five fields
  wire source_match           = ~|((key_source ^ source_address) & source_mask);
  wire destination_match      = ~|((key_destination ^ destination_address) & destination_mask);
  wire source_port_match      = (key_source_port >= source_port_low) & (key_source_port <= source_port_high);
  wire destination_port_match = (key_destination_port >= destination_port_low) & (key_destination_port <= destination_port_high);
  wire other_match            = ~|((key_other ^ other_value) & other_mask);

  assign match = rule_valid & source_match & destination_match & source_port_match & destination_port_match & other_match;

  // Carry class only for a match
  assign match_class   = rule_class & match;
  assign rule_priority = rule[253:244];
  assign rule_action   = rule[243:236];

endmodule
