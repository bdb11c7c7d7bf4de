// Header byte select

module acl_byte_select (
  input  [383:0] header,
  input  [5:0]   select,
  output [7:0]   key_byte
);

  // Decode the two fields of the select
  // ASAP7 has no mux cell, so the tree is built as two AND-OR stages on one-hot selects. The
  // upper field decodes to six lines only, which gives a zero byte for selects of 48 and above.
  wire [7:0] low_hot = 8'b0000_0001 << select[2:0];
  wire [5:0] high_hot = 6'b00_0001 << select[5:3];

  wire [47:0] group_byte;

  genvar g;
  genvar b;

  generate
    for (g = 0; g < 6; g = g + 1) begin : g_group
      for (b = 0; b < 8; b = b + 1) begin : g_bit
        assign group_byte[8*g+b] = |(low_hot & {header[64*g+56+b], header[64*g+48+b], header[64*g+40+b], header[64*g+32+b],
                                                header[64*g+24+b], header[64*g+16+b], header[64*g+8+b], header[64*g+b]});
      end
    end

    for (b = 0; b < 8; b = b + 1) begin : g_key_bit
      assign key_byte[b] = |(high_hot & {group_byte[40+b], group_byte[32+b], group_byte[24+b],
                                              group_byte[16+b], group_byte[8+b], group_byte[b]});
    end
  endgenerate

endmodule
