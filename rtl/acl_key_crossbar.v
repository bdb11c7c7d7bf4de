// Key crossbar

module acl_key_crossbar (
  input          clk,
  input          core_reset,
  input          scan_en,
  input  [383:0] header,
  input  [15:0]  profile_hot,
  input          profile_write,
  input  [1:0]   profile_number,
  input  [107:0] profile_data,
  output [143:0] key
);

  reg [107:0] profile0;
  reg [107:0] profile1;
  reg [107:0] profile2;
  reg [107:0] profile3;

  wire [3:0] profile_clock;
  wire [3:0] profile_hit = {4{profile_write}} & (4'b0001 << profile_number);
  wire [107:0] profile_next = core_reset ? 108'd0 : profile_data;

  // Gate each profile, so that its flops need no hold mux
  genvar p;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_profile_gate
      acl_clock_gate u_profile_gate (
        .clk         (clk),
        .enable      (core_reset || profile_hit[p]),
        .test_enable (scan_en),
        .gated_clk   (profile_clock[p])
      );
    end
  endgenerate

  // Key profiles
  always @(posedge profile_clock[0]) begin
    profile0 <= profile_next;
  end

  always @(posedge profile_clock[1]) begin
    profile1 <= profile_next;
  end

  always @(posedge profile_clock[2]) begin
    profile2 <= profile_next;
  end

  always @(posedge profile_clock[3]) begin
    profile3 <= profile_next;
  end

  // Key bytes
  genvar j;

  generate
    for (j = 0; j < 18; j = j + 1) begin : g_key_byte
      localparam integer COPY = 4 * j / 18;

      // Pick the select of the named profile
      wire [3:0] hot = profile_hot[4*COPY+3:4*COPY];
      wire [5:0] select = ({6{hot[0]}} & profile0[6*j+5:6*j])
                        | ({6{hot[1]}} & profile1[6*j+5:6*j])
                        | ({6{hot[2]}} & profile2[6*j+5:6*j])
                        | ({6{hot[3]}} & profile3[6*j+5:6*j]);

      acl_byte_select u_byte_select (
        .header   (header),
        .select   (select),
        .key_byte (key[8*j+7:8*j])
      );
    end
  endgenerate

endmodule
