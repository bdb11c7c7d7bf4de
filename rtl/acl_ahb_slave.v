// AHB-Lite slave and register file

module acl_ahb_slave (
  input              hclk,
  input              hreset,
  input              hreset_s,
  input              link_hold_h,
  input              ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [7:0]   ahb_haddr,
  input      [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input              ahb_hwrite,
  input      [2:0]   ahb_hsize,
  input      [31:0]  ahb_hwdata,
  input              ahb_hready,
  output             ahb_hreadyout,
  output             ahb_hresp,
  output     [31:0]  ahb_hrdata,
  output reg [31:0]  command_word,
  output     [127:0] command_data,
  output reg         command_request_h,
  input              command_ack_c,
  output     [8:0]   counter_number,
  output reg         counter_request_h,
  input              counter_ack_c,
  input      [63:0]  snapshot,
  input              copy_request_c,
  input      [7:0]   status_transfer,
  output reg         copy_ack_h,
  output reg [7:0]   clear_transfer
);

  localparam ID_VALUE = 32'h41434C04;

  localparam INDEX_ID = 4'd0;
  localparam INDEX_STATUS = 4'd1;
  localparam INDEX_COMMAND = 4'd2;
  localparam INDEX_COUNTER_REQUEST = 4'd3;
  localparam INDEX_DATA0 = 4'd4;
  localparam INDEX_DATA1 = 4'd5;
  localparam INDEX_DATA2 = 4'd6;
  localparam INDEX_DATA3 = 4'd7;
  localparam INDEX_COUNTER_LOW = 4'd8;
  localparam INDEX_COUNTER_HIGH = 4'd9;

  localparam STATE_READY = 3'd0;
  localparam STATE_ERROR_FIRST = 3'd1;
  localparam STATE_ERROR_SECOND = 3'd2;
  localparam STATE_STATUS_WAIT = 3'd3;
  localparam STATE_COMMAND_WAIT = 3'd4;

  reg [2:0]  state;
  reg        hreadyout_q;
  reg        hresp_q;
  reg [31:0] hrdata_q;
  reg        wait_write;
  reg        write_pending;
  reg [3:0]  write_index;

  reg [31:0] data0;
  reg [31:0] data1;
  reg [31:0] data2;
  reg [31:0] data3;

  reg [31:0] counter_word;
  reg        counter_wanted;
  reg        counter_done;
  reg [63:0] counter_value;

  (* keep *) reg [7:0] status_copy;
  reg [7:0]  clear_mask;
  reg        clear_sent;

  wire command_ack_s;
  wire counter_ack_s;
  wire copy_request_s;

  // Synchronise the returns
  acl_sync u_sync_command_ack (
    .clk      (hclk),
    .reset    (link_hold_h),
    .data_in  (command_ack_c),
    .data_out (command_ack_s)
  );

  acl_sync u_sync_counter_ack (
    .clk      (hclk),
    .reset    (link_hold_h),
    .data_in  (counter_ack_c),
    .data_out (counter_ack_s)
  );

  acl_sync u_sync_copy_request (
    .clk      (hclk),
    .reset    (link_hold_h),
    .data_in  (copy_request_c),
    .data_out (copy_request_s)
  );

  wire core_ready = !link_hold_h;
  wire busy = command_request_h || command_ack_s;
  wire clear_busy = clear_mask != 8'd0 || clear_sent;

  // Write at the end of the data phase
  wire write_now = write_pending;
  wire write_status = write_now && write_index == INDEX_STATUS;
  wire write_command = write_now && write_index == INDEX_COMMAND;
  wire write_counter = write_now && write_index == INDEX_COUNTER_REQUEST;
  wire write_data0 = write_now && write_index == INDEX_DATA0;
  wire write_data1 = write_now && write_index == INDEX_DATA1;
  wire write_data2 = write_now && write_index == INDEX_DATA2;
  wire write_data3 = write_now && write_index == INDEX_DATA3;

  wire [7:0] clear_write = write_status ? ahb_hwdata[7:0] : 8'd0;

  // Include the write that completes on this edge
  wire busy_seen = busy || write_command;
  wire counter_busy_seen = counter_wanted || write_counter;
  wire counter_done_seen = counter_done && !write_counter;
  wire clear_busy_seen = clear_busy || clear_write != 8'd0;

  wire [31:0] command_seen = write_command ? ahb_hwdata : command_word;
  wire [31:0] counter_seen = write_counter ? ahb_hwdata : counter_word;
  wire [31:0] data0_seen = write_data0 ? ahb_hwdata : data0;
  wire [31:0] data1_seen = write_data1 ? ahb_hwdata : data1;
  wire [31:0] data2_seen = write_data2 ? ahb_hwdata : data2;
  wire [31:0] data3_seen = write_data3 ? ahb_hwdata : data3;

  wire [31:0] status_value = {21'd0, core_ready, counter_done_seen, busy_seen, status_copy};

  // Decode the address phase
  wire       transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  wire [5:0] address_word = ahb_haddr[7:2];
  wire [3:0] index = address_word[3:0];
  wire       known = address_word <= 6'd9;
  wire       is_id = known && index == INDEX_ID;
  wire       is_status = known && index == INDEX_STATUS;
  wire       is_command = known && index == INDEX_COMMAND;
  wire       is_counter = known && index == INDEX_COUNTER_REQUEST;
  wire       is_data = known && index[3:2] == 2'b01;

  wire size_error = known && ahb_hsize != 3'd2;
  wire ready_error = !core_ready && !(!ahb_hwrite && (is_id || is_status));
  wire busy_error = ahb_hwrite && (is_command || is_data) && busy_seen;
  wire counter_error = ahb_hwrite && is_counter && counter_busy_seen;
  wire error = size_error || ready_error || busy_error || counter_error;

  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (known) begin
      case (index)
        INDEX_ID:              read_value = ID_VALUE;
        INDEX_STATUS:          read_value = status_value;
        INDEX_COMMAND:         read_value = command_seen;
        INDEX_COUNTER_REQUEST: read_value = counter_seen;
        INDEX_DATA0:           read_value = data0_seen;
        INDEX_DATA1:           read_value = data1_seen;
        INDEX_DATA2:           read_value = data2_seen;
        INDEX_DATA3:           read_value = data3_seen;
        INDEX_COUNTER_LOW:     read_value = counter_value[31:0];
        INDEX_COUNTER_HIGH:    read_value = counter_value[63:32];
        default:               read_value = 32'd0;
      endcase
    end
  end

  wire command_kind_bad = ahb_hwdata[3:0] >= 4'd9;

  // Hold the bus side from the AHB reset's first edge until its delayed copy falls
  // The register file takes the delayed copy alone, so the words that the clk domain reads stay
  // in place until that domain is held, and this keeps transfers off them until then.
  wire slave_reset = hreset || hreset_s;

  // Response state machine
  always @(posedge hclk) begin
    if (slave_reset) begin
      state <= STATE_READY;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= 32'd0;
      wait_write <= 1'b0;
      write_pending <= 1'b0;
      write_index <= 4'd0;
    end else begin
      write_pending <= 1'b0;
      case (state)
        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_SECOND;
          hreadyout_q <= 1'b1;
        end

        STATE_STATUS_WAIT: begin
          if (!clear_busy) begin
            state <= STATE_READY;
            hreadyout_q <= 1'b1;
            if (wait_write) begin
              write_pending <= 1'b1;
              write_index <= INDEX_STATUS;
            end else begin
              hrdata_q <= status_value;
            end
          end
        end

        STATE_COMMAND_WAIT: begin
          if (command_kind_bad) begin
            state <= STATE_ERROR_FIRST;
            hresp_q <= 1'b1;
          end else begin
            state <= STATE_READY;
            hreadyout_q <= 1'b1;
            write_pending <= 1'b1;
            write_index <= INDEX_COMMAND;
          end
        end

        default: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          hrdata_q <= 32'd0;
          state <= STATE_READY;
          if (transfer) begin
            wait_write <= ahb_hwrite;
            if (error) begin
              state <= STATE_ERROR_FIRST;
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
            end else if (is_status && clear_busy_seen) begin
              state <= STATE_STATUS_WAIT;
              hreadyout_q <= 1'b0;
            end else if (ahb_hwrite && is_command) begin
              // Hold one wait state, because the kind to check arrives with the write data.
              state <= STATE_COMMAND_WAIT;
              hreadyout_q <= 1'b0;
            end else if (ahb_hwrite) begin
              write_pending <= known;
              write_index <= index;
            end else begin
              hrdata_q <= read_value;
            end
          end
        end
      endcase
    end
  end

  // Drive the bus idle at once when the AHB reset is asserted
  assign ahb_hreadyout = hreadyout_q || hreset;
  assign ahb_hresp = hresp_q && !hreset;
  assign ahb_hrdata = hreset ? 32'd0 : hrdata_q;

  // Read-write registers
  always @(posedge hclk) begin
    if (hreset_s) begin
      command_word <= 32'd0;
      counter_word <= 32'd0;
      data0 <= 32'd0;
      data1 <= 32'd0;
      data2 <= 32'd0;
      data3 <= 32'd0;
    end else begin
      command_word <= command_seen;
      counter_word <= counter_seen;
      data0 <= data0_seen;
      data1 <= data1_seen;
      data2 <= data2_seen;
      data3 <= data3_seen;
    end
  end

  assign command_data = {data3, data2, data1, data0};
  assign counter_number = counter_word[8:0];

  // Command handshake
  always @(posedge hclk) begin
    if (link_hold_h)
      command_request_h <= 1'b0;
    else if (write_command)
      command_request_h <= 1'b1;
    else if (command_ack_s)
      command_request_h <= 1'b0;
  end

  // Counter snapshot handshake
  always @(posedge hclk) begin
    if (link_hold_h) begin
      counter_wanted <= 1'b0;
      counter_done <= 1'b0;
      counter_request_h <= 1'b0;
      counter_value <= 64'd0;
    end else if (write_counter) begin
      counter_wanted <= 1'b1;
      counter_done <= 1'b0;
    end else if (counter_request_h && counter_ack_s) begin
      counter_wanted <= 1'b0;
      counter_done <= 1'b1;
      counter_request_h <= 1'b0;
      counter_value <= snapshot;
    end else if (counter_wanted && !counter_ack_s) begin
      counter_request_h <= 1'b1;
    end
  end

  // Status copy loop and clears
  wire copy_event = copy_request_s != copy_ack_h;

  always @(posedge hclk) begin
    if (link_hold_h) begin
      copy_ack_h <= 1'b0;
      status_copy <= 8'd0;
      clear_transfer <= 8'd0;
      clear_mask <= 8'd0;
      clear_sent <= 1'b0;
    end else if (copy_event) begin
      copy_ack_h <= !copy_ack_h;
      status_copy <= status_transfer;
      clear_transfer <= clear_mask;
      clear_sent <= clear_mask != 8'd0;
      clear_mask <= clear_write;
    end else begin
      clear_mask <= clear_mask | clear_write;
    end
  end

endmodule
