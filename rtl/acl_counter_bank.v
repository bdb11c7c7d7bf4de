// Counter bank

module acl_counter_bank (
  input clk,
  input reset_n,
  input scan_en,
  input lookup_valid,
  input [8:0] lookup_index,
  input [15:0] lookup_length,
  input command_write,
  input command_read,
  input [8:0] command_index,
  input [63:0] command_data,
  output reg read_valid,
  output reg [63:0] read_data
);

  wire access;
  wire update;
  wire [8:0] index;
  wire match_one_ahead;
  wire match_two_ahead;
  wire [3:0] bank_select;
  wire [63:0] bank0_data;
  wire [63:0] bank1_data;
  wire [63:0] bank2_data;
  wire [63:0] bank3_data;
  wire [63:0] base;
  wire [27:0] packets;
  wire [16:0] bytes_low;
  wire [19:0] bytes_high;
  wire [35:0] bytes;
  wire update_clk;
  wire written_clk;
  wire read_clk;

  reg update_15;
  reg write_15;
  reg read_15;
  reg [8:0] index_15;
  reg [15:0] length_15;
  reg [5:0] source_15;
  reg update_16;
  reg [8:0] index_16;
  reg [63:0] value_16;
  reg [63:0] value_17;

  // Select the slot index
  assign access = lookup_valid | command_write | command_read;
  assign update = lookup_valid | command_write;
  assign index = lookup_valid ? lookup_index : command_index;

  // Find updates still in flight, newest first
  assign match_one_ahead = update_15 & (index == index_15);
  assign match_two_ahead = update_16 & (index == index_16) & ~match_one_ahead;

  // Decode the bank
  assign bank_select[0] = index[8:7] == 2'd0;
  assign bank_select[1] = index[8:7] == 2'd1;
  assign bank_select[2] = index[8:7] == 2'd2;
  assign bank_select[3] = index[8:7] == 2'd3;

  // Register the access at edge 15
  always @(posedge clk) begin
    if (!reset_n) begin
      update_15 <= 1'b0;
      write_15 <= 1'b0;
      read_15 <= 1'b0;
    end
    else begin
      update_15 <= update;
      write_15 <= command_write;
      read_15 <= command_read;
    end
  end

  always @(posedge clk) begin
    index_15 <= index;
    length_15 <= lookup_length;
    source_15[3:0] <= bank_select & {4{~match_one_ahead & ~match_two_ahead}};
    source_15[4] <= match_one_ahead;
    source_15[5] <= match_two_ahead;
  end

  // Regfile banks
  acl_regfile_128x64 u_bank0 (
    .clk(clk),
    .read_enable(access & bank_select[0]),
    .read_address(index[6:0]),
    .read_data(bank0_data),
    .write_enable(update_16 & (index_16[8:7] == 2'd0)),
    .write_address(index_16[6:0]),
    .write_data(value_16)
  );

  acl_regfile_128x64 u_bank1 (
    .clk(clk),
    .read_enable(access & bank_select[1]),
    .read_address(index[6:0]),
    .read_data(bank1_data),
    .write_enable(update_16 & (index_16[8:7] == 2'd1)),
    .write_address(index_16[6:0]),
    .write_data(value_16)
  );

  acl_regfile_128x64 u_bank2 (
    .clk(clk),
    .read_enable(access & bank_select[2]),
    .read_address(index[6:0]),
    .read_data(bank2_data),
    .write_enable(update_16 & (index_16[8:7] == 2'd2)),
    .write_address(index_16[6:0]),
    .write_data(value_16)
  );

  acl_regfile_128x64 u_bank3 (
    .clk(clk),
    .read_enable(access & bank_select[3]),
    .read_address(index[6:0]),
    .read_data(bank3_data),
    .write_enable(update_16 & (index_16[8:7] == 2'd3)),
    .write_address(index_16[6:0]),
    .write_data(value_16)
  );

  // Pick the current count. The selects are one-hot and come from flops, so
  // only an AND-OR stage sits between the regfile data and the adders.
  assign base = ({64{source_15[0]}} & bank0_data)
              | ({64{source_15[1]}} & bank1_data)
              | ({64{source_15[2]}} & bank2_data)
              | ({64{source_15[3]}} & bank3_data)
              | ({64{source_15[4]}} & value_16)
              | ({64{source_15[5]}} & value_17);

  // Add the packet and its length. The length is 16 bits, so the upper byte
  // count only increments and is chosen by the carry of the low add.
  assign packets = base[63:36] + 28'd1;
  assign bytes_low = {1'b0, base[15:0]} + {1'b0, length_15};
  assign bytes_high = bytes_low[16] ? base[35:16] + 20'd1 : base[35:16];
  assign bytes = {bytes_high, bytes_low[15:0]};

  // Register the update at edge 16
  always @(posedge clk) begin
    if (!reset_n) begin
      update_16 <= 1'b0;
      read_valid <= 1'b0;
    end
    else begin
      update_16 <= update_15;
      read_valid <= read_15;
    end
  end

  always @(posedge clk) begin
    index_16 <= index_15;
  end

  acl_clock_gate u_update_gate (
    .clk(clk),
    .enable(update_15),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  // Replace the sum with the data of a counter write. The write then passes
  // through both bypass stages, so a packet one slot behind counts on top.
  always @(posedge update_clk) begin
    if (write_15) begin
      value_16 <= command_data;
    end
    else begin
      value_16 <= {packets, bytes};
    end
  end

  acl_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_15),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= base;
  end

  // Keep the word written at edge 17
  acl_clock_gate u_written_gate (
    .clk(clk),
    .enable(update_16),
    .test_enable(scan_en),
    .gated_clk(written_clk)
  );

  always @(posedge written_clk) begin
    value_17 <= value_16;
  end

endmodule
