// Tree node step

module acl_node_step (
  input  [143:0] key,
  input  [58:0]  node_word,
  output         child_present,
  output [7:0]   child_address
);

  // Pad the key so that positions 144 to 255 read 0
  wire [255:0] key_extended = {112'd0, key};

  wire [2:0]   count        = node_word[34:32];
  wire [15:0]  child_mask   = node_word[50:35];
  wire [7:0]   child_base   = node_word[58:51];

  // Select index bits
  wire [3:0] index;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : index_bit
      wire [7:0] position = node_word[8 * i + 7:8 * i];
      assign index[i] = (count > i) & key_extended[position];
    end
  endgenerate

  // Count the child mask by nibble
  wire [2:0] nibble_count [0:3];
  wire [3:0] nibble_offset [0:3];

  generate
    for (i = 0; i < 4; i = i + 1) begin : nibble
      wire [3:0] bits = child_mask[4 * i + 3:4 * i];
      assign nibble_count[i] = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
    end
  endgenerate

  assign nibble_offset[0] = 4'd0;
  assign nibble_offset[1] = {1'b0, nibble_count[0]};
  assign nibble_offset[2] = {1'b0, nibble_count[0]} + {1'b0, nibble_count[1]};
  assign nibble_offset[3] = {1'b0, nibble_count[0]} + {1'b0, nibble_count[1]} + {1'b0, nibble_count[2]};

  // Form all 16 child addresses beside the bit select. The high nibble of
  // the base is incremented once and shared, so that each candidate needs
  // only a 4-bit add and a carry select.
  wire [3:0]   base_high_next = child_base[7:4] + 4'd1;
  wire [127:0] child_addresses;

  generate
    for (i = 0; i < 16; i = i + 1) begin : prefix
      wire [2:0] low_bits = child_mask[4 * (i / 4) + 2:4 * (i / 4)];
      wire [2:0] partial  = (i % 4 > 0 ? {2'd0, low_bits[0]} : 3'd0)
                          + (i % 4 > 1 ? {2'd0, low_bits[1]} : 3'd0)
                          + (i % 4 > 2 ? {2'd0, low_bits[2]} : 3'd0);
      wire [3:0] ones_below = nibble_offset[i / 4] + {1'b0, partial};
      wire [4:0] low_sum    = {1'b0, child_base[3:0]} + {1'b0, ones_below};
      wire [3:0] high       = low_sum[4] ? base_high_next : child_base[7:4];
      assign child_addresses[8 * i + 7:8 * i] = {high, low_sum[3:0]};
    end
  endgenerate

  // Pick the child by index
  assign child_present = child_mask[index];
  assign child_address = child_addresses[8 * index +: 8];

endmodule
