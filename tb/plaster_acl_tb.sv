// Plaster-ACL top-level testbench
`timescale 1ns/1ps

package plaster_acl_tb_main_set;
`include "tests/cases/main/sizes.vh"
endpackage

package plaster_acl_tb_priority_set;
`include "tests/cases/priority/sizes.vh"
endpackage

package plaster_acl_tb_rewrite_set;
`include "tests/cases/rewrite/sizes.vh"
endpackage

package plaster_acl_tb_walk_set;
`include "tests/cases/walk/sizes.vh"
endpackage

module plaster_acl_tb;

  localparam int LATENCY = 17;
  localparam logic [31:0] ID_VALUE = 32'h4143_4C04;

  // Register offsets and STATUS bits
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] COMMAND = 8'h08;
  localparam logic [7:0] COUNTER_REQUEST = 8'h0C;
  localparam logic [7:0] DATA0 = 8'h10;
  localparam logic [7:0] COUNTER_LOW = 8'h20;
  localparam logic [7:0] COUNTER_HIGH = 8'h24;
  localparam int LOOKUP_BIT = 0;
  localparam int HIT_BIT = 1;
  localparam int BUSY_BIT = 8;
  localparam int DONE_BIT = 9;
  localparam int READY_BIT = 10;

  // Reset bounds, in rising edges after the reset edge
  localparam int TAKEN_HCLK = 2;
  localparam int REACH_CLK = 17;
  localparam int OPEN_CLK = 37;
  localparam int READY_HCLK = 18;
  localparam int AHB_LEAVE_HCLK = 4;
  localparam int AHB_READY_HCLK = 12;

  // Command kinds
  localparam int KIND_ROOT = 0;
  localparam int KIND_LEVEL1 = 1;
  localparam int KIND_LEVEL2 = 2;
  localparam int KIND_RULE_LOW = 3;
  localparam int KIND_RULE_HIGH = 4;
  localparam int KIND_PROFILE = 5;
  localparam int KIND_ACTION = 6;
  localparam int KIND_COUNTER_WRITE = 7;
  localparam int KIND_DEFAULT_ACTION = 8;

  localparam int MAIN_PROGRAM_LINES = plaster_acl_tb_main_set::PROGRAM_LINES;
  localparam int MAIN_LOOKUP_LINES = plaster_acl_tb_main_set::LOOKUP_LINES;
  localparam int PRIORITY_PROGRAM_LINES = plaster_acl_tb_priority_set::PROGRAM_LINES;
  localparam int PRIORITY_LOOKUP_LINES = plaster_acl_tb_priority_set::LOOKUP_LINES;
  localparam int REWRITE_PROGRAM_LINES = plaster_acl_tb_rewrite_set::PROGRAM_LINES;
  localparam int REWRITE_LOOKUP_LINES = plaster_acl_tb_rewrite_set::LOOKUP_LINES;
  localparam int REWRITE_LINES = plaster_acl_tb_rewrite_set::REWRITE_LINES;
  localparam int WALK_PROGRAM_LINES = plaster_acl_tb_walk_set::PROGRAM_LINES;
  localparam int WALK_LOOKUP_LINES = plaster_acl_tb_walk_set::LOOKUP_LINES;

  // Generate both clocks
  real clk_period = 1.0;
  real hclk_half = 1.251;
  localparam real HCLK_START = 0.3;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Offset hclk and stretch it by 0.08% so that its phase against clk slides through every value
  initial begin
    #(HCLK_START);
    forever #(hclk_half) hclk = ~hclk;
  end

  // Design under test
  logic hdr_valid = 1'b0;
  logic [383:0] hdr_vec = '0;
  wire res_valid;
  wire [143:0] res_data;
  logic [527:0] body_in = '0;
  wire [527:0] body_out;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [12:0] scan_in = '0;
  wire [12:0] scan_out;

  plaster_acl dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hdr_valid(hdr_valid),
    .hdr_vec(hdr_vec),
    .res_valid(res_valid),
    .res_data(res_data),
    .body_in(body_in),
    .body_out(body_out),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  longint clk_edges = 0;
  longint hclk_edges = 0;

  // Report progress and failures
  int error_count = 0;
  int error_limit = 1;
  string test_name = "workload";

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL: %s [test %s, %0.3f ns, clk edge %0d]", message, test_name, $realtime, clk_edges);
    if (error_count >= error_limit) $finish;
  endtask

  task automatic info(input string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endtask

  function automatic logic [31:0] random32();
    return $urandom;
  endfunction

  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic string describe(input logic [143:0] result);
    return $sformatf("hit %b class %b tree %0d priority %0d action %h", result[141], result[140],
                     result[139:138], result[137:128], result[127:0]);
  endfunction

  // Vector sets
  logic [159:0] main_program [MAIN_PROGRAM_LINES];
  logic [383:0] main_lookups [MAIN_LOOKUP_LINES];
  logic [143:0] main_expected [MAIN_LOOKUP_LINES];
  logic [159:0] priority_program [PRIORITY_PROGRAM_LINES];
  logic [383:0] priority_lookups [PRIORITY_LOOKUP_LINES];
  logic [143:0] priority_expected [PRIORITY_LOOKUP_LINES];
  logic [159:0] rewrite_program [REWRITE_PROGRAM_LINES];
  logic [383:0] rewrite_lookups [REWRITE_LOOKUP_LINES];
  logic [143:0] rewrite_expected [REWRITE_LOOKUP_LINES];
  logic [143:0] rewrite_expected_new [REWRITE_LOOKUP_LINES];
  logic [159:0] rewrite_commands [REWRITE_LINES];
  logic [127:0] rewritten_seen[$];
  logic [159:0] walk_program [WALK_PROGRAM_LINES];
  logic [383:0] walk_lookups [WALK_LOOKUP_LINES];
  logic [143:0] walk_expected [WALK_LOOKUP_LINES];

  // Track lookups from slot to result

  localparam int SOURCE_GIVEN = 0;
  localparam int SOURCE_BENCH = 1;
  localparam int SOURCE_REWRITE = 2;

  localparam int PHASE_NORMAL = 0;
  localparam int PHASE_RESET = 1;
  localparam int PHASE_OPENING = 2;

  localparam int ENTRY_MUST = 0;
  localparam int ENTRY_STOPPABLE = 1;
  localparam int ENTRY_OPENING = 2;
  localparam int ENTRY_CLEARED = 3;

  typedef struct {
    bit valid;
    int source;
    logic [383:0] header;
    logic [143:0] expected;
    logic [143:0] alternate;
    int index;
  } slot_t;

  typedef struct {
    longint taken;
    logic [143:0] expected;
    logic [143:0] alternate;
    int index;
    int length;
    int kind;
  } pending_t;

  typedef struct {
    longint taken;
    int counter;
    int length;
  } ledger_t;

  slot_t plan[$];
  pending_t pending[$];
  ledger_t ledger[$];
  longint idle_edges[$];
  bit ledger_on = 1'b0;

  int core_phase = PHASE_RESET;
  longint fall_edge = 0;
  longint reach_edge = REACH_CLK;
  longint last_result_after_fall = 0;
  longint rise_edge = 0;
  longint opened_edge = 0;
  bit results_stopped = 1'b0;
  bit result_checks = 1'b0;
  longint body_valid_from = 64'h7FFF_FFFF_FFFF_FFFF;
  logic [527:0] body_sent [4];

  // Result statistics
  longint results_total = 0;
  longint results_hit = 0;
  longint results_alternate = 0;
  longint results_tree [4];
  longint results_deny = 0;
  longint last_result_edge = 0;
  realtime last_result_time = 0;
  longint first_taken = 0;
  realtime first_taken_time = 0;
  longint last_taken = 0;
  longint headers_driven = 0;
  longint counter_packets [512];
  longint counter_bytes [512];

  // Rewrite state
  bit rewrite_started = 1'b0;
  bit rewrite_done = 1'b0;

  // Model the bench table
  typedef struct {
    bit valid;
    bit deny;
    int rank;
    int action;
    int tag;
  } bench_rule_t;

  bench_rule_t bench_rules [4][4];
  bit bench_live = 1'b0;
  int bench_select = 3;
  logic [127:0] action_word [256];
  bit action_known [256];
  int default_action = 0;
  bit alternate_on = 1'b0;
  int alternate_address = 0;
  logic [127:0] alternate_word = '0;

  function automatic logic [143:0] bench_result(input logic [383:0] header, input bit use_alternate);
    int key_byte;
    int winner_tree;
    int winner_slot;
    int winner_priority;
    int address;
    logic [127:0] word;
    key_byte = header[8*bench_select +: 8];
    winner_tree = -1;
    winner_slot = -1;
    winner_priority = -1;
    if (bench_live) begin
      for (int tree = 0; tree < 4; tree++) begin
        int best_slot;
        best_slot = -1;
        for (int slot = 0; slot < 4; slot++) begin
          if (bench_rules[tree][slot].valid && (bench_rules[tree][slot].tag < 0 || bench_rules[tree][slot].tag == key_byte)) begin
            if (best_slot < 0 || bench_rules[tree][slot].rank > bench_rules[tree][best_slot].rank)
              best_slot = slot;
          end
        end
        if (best_slot >= 0 && bench_rules[tree][best_slot].rank > winner_priority) begin
          winner_tree = tree;
          winner_slot = best_slot;
          winner_priority = bench_rules[tree][best_slot].rank;
        end
      end
    end
    address = winner_tree < 0 ? default_action : bench_rules[winner_tree][winner_slot].action;
    word = action_word[address];
    if (use_alternate && alternate_on && address == alternate_address) word = alternate_word;
    if (winner_tree < 0) return {2'b00, 1'b0, 1'b0, 2'd0, 10'd0, word};
    return {2'b00, 1'b1, bench_rules[winner_tree][winner_slot].deny, 2'(winner_tree), 10'(winner_priority), word};
  endfunction

  // Feed traffic while a test runs
  localparam int FEED_OFF = 0;
  localparam int FEED_BENCH = 1;
  localparam int FEED_REWRITE = 2;

  int feed_mode = FEED_OFF;
  int feed_idle_gap = 0;
  int feed_run = 0;
  int feed_tags[$];
  int feed_rewrite_next = 0;

  function automatic int packet_length();
    int pick;
    pick = $urandom_range(0, 15);
    if (pick < 7) return $urandom_range(64, 127);
    if (pick < 11) return 576;
    if (pick < 13) return 1500;
    return $urandom_range(0, 65535);
  endfunction

  function automatic logic [383:0] bench_header(input int tag, input int length);
    logic [383:0] header;
    for (int word = 0; word < 12; word++) header[32*word +: 32] = $urandom;
    header[15:0] = 16'(length);
    header[31:24] = 8'(tag);
    header[8*bench_select +: 8] = 8'(tag);
    return header;
  endfunction

  function automatic slot_t bench_slot(input int tag, input int length);
    slot_t slot;
    slot.valid = 1'b1;
    slot.source = SOURCE_BENCH;
    slot.header = bench_header(tag, length);
    slot.expected = '0;
    slot.alternate = '0;
    slot.index = -1;
    return slot;
  endfunction

  function automatic slot_t idle_slot();
    slot_t slot;
    slot.valid = 1'b0;
    slot.source = SOURCE_GIVEN;
    slot.header = '0;
    slot.expected = '0;
    slot.alternate = '0;
    slot.index = -1;
    return slot;
  endfunction

  function automatic slot_t given_slot(input logic [383:0] header, input logic [143:0] expected);
    slot_t slot;
    slot.valid = 1'b1;
    slot.source = SOURCE_GIVEN;
    slot.header = header;
    slot.expected = expected;
    slot.alternate = expected;
    slot.index = -1;
    return slot;
  endfunction

  function automatic slot_t next_feed_slot();
    slot_t slot;
    if (feed_idle_gap > 0 && feed_run <= 0) begin
      feed_run = $urandom_range(feed_idle_gap, 2 * feed_idle_gap);
      return idle_slot();
    end
    feed_run--;
    if (feed_mode == FEED_REWRITE) begin
      slot = given_slot(rewrite_lookups[feed_rewrite_next], '0);
      slot.source = SOURCE_REWRITE;
      slot.index = feed_rewrite_next;
      feed_rewrite_next = (feed_rewrite_next + 1) % REWRITE_LOOKUP_LINES;
      return slot;
    end
    return bench_slot(feed_tags[$urandom_range(0, feed_tags.size() - 1)], packet_length());
  endfunction

  always @(posedge clk) begin : feed_lookups
    while (feed_mode != FEED_OFF && plan.size() < 16) plan.push_back(next_feed_slot());
  end

  // Drive headers and body on the falling edge
  always @(negedge clk) begin : drive_lookups
    slot_t slot;
    logic [527:0] body;
    pending_t entry;
    bit in_window;
    for (int word = 0; word < 17; word++) body[32*word +: 32] = $urandom;
    if (plan.size() != 0) slot = plan.pop_front();
    else slot = idle_slot();
    if (slot.valid) begin
      if (slot.source == SOURCE_BENCH) begin
        slot.expected = bench_result(slot.header, 1'b0);
        slot.alternate = bench_result(slot.header, 1'b1);
      end else if (slot.source == SOURCE_REWRITE) begin
        slot.expected = rewrite_done ? rewrite_expected_new[slot.index] : rewrite_expected[slot.index];
        slot.alternate = rewrite_started ? rewrite_expected_new[slot.index] : rewrite_expected[slot.index];
      end
      hdr_valid = 1'b1;
      hdr_vec = slot.header;
      body[527] = 1'b1;
      headers_driven++;
      entry.taken = clk_edges + 1;
      in_window = entry.taken > fall_edge && entry.taken <= reach_edge;
      if (core_phase != PHASE_RESET || in_window) begin
        entry.expected = slot.expected;
        entry.alternate = slot.alternate;
        entry.index = slot.index;
        entry.length = slot.header[15:0];
        entry.kind = core_phase == PHASE_OPENING ? ENTRY_OPENING : ENTRY_MUST;

        // A header taken after rst_n fell may still give its result if that result leaves before the core reset must have reached the lookup path
        if (in_window) entry.kind = entry.taken + LATENCY - 1 < reach_edge ? ENTRY_STOPPABLE : ENTRY_CLEARED;
        pending.push_back(entry);
        if (first_taken == 0) begin
          first_taken = entry.taken;
          first_taken_time = $realtime + clk_period / 2.0;
        end
        last_taken = entry.taken;
      end
    end else begin
      hdr_valid = 1'b0;
      for (int word = 0; word < 12; word++) hdr_vec[32*word +: 32] = $urandom;
      body[527] = $urandom_range(0, 7) == 0;
      if (core_phase == PHASE_NORMAL) idle_edges.push_back(clk_edges + 1);
    end
    body_in = body;
    body_sent[(clk_edges + 1) % 4] = body;
  end

  task automatic accept_result(input pending_t entry);
    int counter;
    if (entry.kind == ENTRY_STOPPABLE) begin
      if (results_stopped) fail($sformatf("result for the header taken at edge %0d after results had stopped for the core reset", entry.taken));
      if (clk_edges - 1 >= reach_edge)
        fail($sformatf("result %0d edges after rst_n fell: the core reset must reach the lookup path within %0d cycles", clk_edges - 1 - fall_edge, REACH_CLK));
      last_result_after_fall = clk_edges - 1 - fall_edge;
    end
    if (entry.kind == ENTRY_CLEARED)
      fail($sformatf("result %0d edges after rst_n fell for the header taken at edge %0d: the core reset must reach the lookup path within %0d cycles",
                     clk_edges - 1 - fall_edge, entry.taken - fall_edge, REACH_CLK));
    if (entry.kind == ENTRY_OPENING) begin
      opened_edge = entry.taken;
      core_phase = PHASE_NORMAL;
      body_valid_from = entry.taken + 4;
      foreach (pending[position]) if (pending[position].kind == ENTRY_OPENING) pending[position].kind = ENTRY_MUST;
    end
    if (res_data !== entry.expected && res_data !== entry.alternate) begin
      fail($sformatf("result for the header taken at edge %0d (lookup %0d): got %s, expected %s%s", entry.taken, entry.index,
                     describe(res_data), describe(entry.expected),
                     entry.alternate !== entry.expected ? $sformatf(" or %s", describe(entry.alternate)) : ""));
    end
    if (entry.alternate !== entry.expected && res_data === entry.alternate) results_alternate++;
    if (entry.alternate !== entry.expected) begin
      bit seen;
      seen = 1'b0;
      foreach (rewritten_seen[position]) if (rewritten_seen[position] === entry.alternate[127:0]) seen = 1'b1;
      if (res_data === entry.alternate && !seen) rewritten_seen.push_back(entry.alternate[127:0]);
      if (res_data === entry.expected && seen)
        fail($sformatf("lookup %0d saw the old rule after an earlier lookup had seen the new one", entry.index));
    end
    counter = res_data[8:0];
    counter_packets[counter] += 1;
    counter_bytes[counter] += entry.length;
    if (ledger_on) ledger.push_back('{taken: entry.taken, counter: counter, length: entry.length});
    results_total++;
    if (res_data[141]) begin
      results_hit++;
      results_tree[res_data[139:138]]++;
    end
    if (res_data[140]) results_deny++;
    last_result_edge = clk_edges;
    last_result_time = $realtime;
  endtask

  task automatic miss_result(input pending_t entry);
    case (entry.kind)
      ENTRY_MUST: fail($sformatf("no result for the header taken at edge %0d", entry.taken));
      ENTRY_STOPPABLE: results_stopped = 1'b1;
      ENTRY_CLEARED: ;
      default: if (entry.taken >= rise_edge + OPEN_CLK)
        fail($sformatf("header taken %0d cycles after rst_n rose gave no result (limit %0d)", entry.taken - rise_edge, OPEN_CLK));
    endcase
  endtask

  // Check results and body on the rising edge, before the design updates them
  always @(posedge clk) begin : check_lookups
    logic [527:0] body_expected;
    pending_t entry;
    bit due;
    clk_edges++;
    if (result_checks) begin
      due = pending.size() != 0 && pending[0].taken + LATENCY == clk_edges;
      if (pending.size() != 0 && pending[0].taken + LATENCY < clk_edges) fail("result queue out of step");
      if (res_valid === 1'b1) begin
        if (!due) fail($sformatf("result %s with no header taken %0d edges before", describe(res_data), LATENCY));
        else begin
          entry = pending.pop_front();
          accept_result(entry);
        end
      end else if (res_valid !== 1'b0) begin
        fail("res_valid is unknown");
      end else if (due) begin
        entry = pending.pop_front();
        miss_result(entry);
      end
    end
    if (clk_edges > 4) begin
      body_expected = body_sent[(clk_edges - 2) % 4];
      if (body_out[526:0] !== body_expected[526:0]) fail("body_out[526:0] is not body_in of two edges before");
      if (core_phase == PHASE_NORMAL && clk_edges >= body_valid_from && body_out[527] !== body_expected[527])
        fail("body_out[527] is not body_in[527] of two edges before");
      if (!rst_n && clk_edges > reach_edge && body_out[527] !== 1'b0) fail("body_out[527] set while the core is in reset");
    end
  end

  task automatic drain_lookups();
    feed_mode = FEED_OFF;
    while (plan.size() != 0 || pending.size() != 0) @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Model an AHB-Lite master

  typedef struct {
    logic [31:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [2:0] burst;
    logic [1:0] trans;
    bit write;
    bit select;
  } ahb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit error;
    int waits;
    realtime accept_time;
    longint accept_edge;
    longint done_clk_edge;
    bit ignored;
  } ahb_result_t;

  ahb_request_t ahb_queue[$];
  ahb_result_t ahb_results [1024];
  int ahb_pushed = 0;
  int ahb_completed = 0;
  int ahb_next_drive = 0;
  bit ahb_checks = 1'b0;
  longint ahb_reset_until = AHB_LEAVE_HCLK;
  longint last_clear_edge = -100;
  logic [31:0] ahb_base = 32'h4001_2000;

  bit address_active = 1'b0;
  int address_id = 0;
  ahb_request_t address_request;
  bit data_active = 1'b0;
  int data_id = 0;
  ahb_request_t data_request;
  int data_waits = 0;
  bit data_error_first = 1'b0;
  realtime data_accept_time = 0;
  longint data_accept_edge = 0;
  bit data_ignored = 1'b0;
  bit other_data_phase = 1'b0;
  int longest_wait = 0;
  bit trace_ahb = 1'b0;
  initial trace_ahb = $test$plusargs("trace_ahb");

  // A transfer to another slave takes its ready from that slave, which never waits
  assign ahb_hready = other_data_phase ? 1'b1 : ahb_hreadyout;

  task automatic finish_transfer(input logic [31:0] rdata, input bit error);
    ahb_result_t result;
    result.rdata = rdata;
    result.error = error;
    result.waits = data_waits;
    result.accept_time = data_accept_time;
    result.accept_edge = data_accept_edge;
    result.done_clk_edge = clk_edges;
    result.ignored = data_ignored;
    ahb_results[data_id % 1024] = result;
    ahb_completed = data_id + 1;
    if (data_request.select && data_request.write && data_request.trans[1] && !error && !data_ignored &&
        data_request.address[7:0] == STATUS && data_request.size == 3'd2 && data_request.wdata[7:0] != 0)
      last_clear_edge = hclk_edges;
    if (data_waits > longest_wait) longest_wait = data_waits;

    // Check the COMMAND wait state on every write that completes with OKAY
    if (ahb_checks && hresetn && data_request.select && data_request.write && data_request.trans[1] && !error && !data_ignored &&
        data_request.address[7:0] == COMMAND && data_request.size == 3'd2 && data_waits != 1)
      fail($sformatf("COMMAND write completed after %0d wait states instead of one", data_waits));
  endtask

  // Sample the response on the rising edge, as the slave sees it
  always @(posedge hclk) begin : ahb_monitor
    logic ready;
    logic response;
    logic [31:0] rdata;
    bit bus_ready;
    hclk_edges++;
    if (trace_ahb) $display("TRACE %0.3f e%0d sel %b trans %b addr %h write %b size %0d | hready %b readyout %b resp %b rdata %h wdata %h | data %b id %0d",
      $realtime, hclk_edges, ahb_hsel, ahb_htrans, ahb_haddr[7:0], ahb_hwrite, ahb_hsize, ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_hwdata, data_active, data_id);
    ready = ahb_hreadyout;
    response = ahb_hresp;
    rdata = ahb_hrdata;
    bus_ready = other_data_phase ? 1'b1 : (ready === 1'b1);
    if (ahb_checks && !hresetn && (ready !== 1'b1 || response !== 1'b0 || rdata !== 32'h0))
      fail($sformatf("slave in AHB reset drives hreadyout %b hresp %b hrdata %h", ready, response, rdata));
    if (data_active && data_request.select && data_request.trans[1]) begin
      if (ahb_checks) begin
        if (ready === 1'b0 && response === 1'b1) begin
          if (data_error_first) fail("ERROR response held low for more than one cycle");
          data_error_first = 1'b1;
        end else if (ready === 1'b0 && response === 1'b0) begin
          data_waits++;
          if (data_ignored) fail("wait state on a transfer taken while the slave is in reset");
          // A COMMAND write takes one wait state, while its kind is checked
          if (data_request.address[7:0] == COMMAND && data_request.write) begin
            if (data_waits > 1) fail("COMMAND write waited more than one cycle");
          end else if (data_waits == 1 && data_request.address[7:0] != STATUS)
            fail($sformatf("wait state on a transfer to offset %h", data_request.address[7:0]));
          if (data_waits == 1 && data_request.address[7:0] == STATUS && hclk_edges - last_clear_edge > 24)
            fail("wait state on a STATUS transfer with no clear before it");
          if (data_waits > 16) fail("STATUS transfer waited more than 16 hclk cycles");
        end else if (ready === 1'b1 && response === 1'b1) begin
          if (!data_error_first) fail("ERROR response without its first cycle (hreadyout 0, hresp 1)");
          if (data_ignored) fail("ERROR response to a transfer taken while the slave is in reset");
        end else if (ready === 1'b1 && response === 1'b0) begin
          // An AHB reset ends an ERROR after its first cycle, because the slave drives OKAY from the fall of hresetn
          if (data_error_first && hresetn) fail("ERROR response missing its second cycle");
        end else begin
          fail($sformatf("hreadyout %b hresp %b in a data phase", ready, response));
        end
      end
      if (bus_ready) finish_transfer(rdata, response === 1'b1);
    end else begin
      if (ahb_checks && hresetn && (ready !== 1'b1 || response !== 1'b0))
        fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", ready, response));
      if (data_active && bus_ready) finish_transfer(rdata, 1'b0);
    end
    if (bus_ready) data_active = 1'b0;
    if (bus_ready && address_active) begin
      data_active = 1'b1;
      data_id = address_id;
      data_request = address_request;
      data_waits = 0;
      data_error_first = 1'b0;
      data_accept_time = $realtime;
      data_accept_edge = hclk_edges;
      data_ignored = !hresetn || hclk_edges <= ahb_reset_until;
      address_active = 1'b0;
    end
    if (!hresetn) ahb_reset_until = hclk_edges + AHB_LEAVE_HCLK;
  end

  // Drive address and data phases on the falling edge
  always @(negedge hclk) begin : ahb_driver
    if (!address_active && ahb_queue.size() != 0) begin
      address_request = ahb_queue.pop_front();
      address_id = ahb_next_drive++;
      address_active = 1'b1;
    end
    if (address_active) begin
      ahb_hsel = address_request.select;
      ahb_haddr = address_request.address;
      ahb_htrans = address_request.trans;
      ahb_hwrite = address_request.write;
      ahb_hsize = address_request.size;
      ahb_hburst = address_request.burst;
      ahb_hprot = 4'($urandom);
    end else begin
      ahb_hsel = 1'b0;
      ahb_haddr = $urandom;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'd2;
      ahb_hburst = 3'd0;
    end
    ahb_hwdata = (data_active && data_request.write) ? data_request.wdata : $urandom;
    other_data_phase = data_active && !data_request.select;
  end

  function automatic ahb_request_t transfer(input logic [7:0] offset, input bit write, input logic [31:0] wdata);
    ahb_request_t request;
    request.address = {ahb_base[31:8], offset};
    request.wdata = wdata;
    request.size = 3'd2;
    request.burst = 3'd0;
    request.trans = 2'b10;
    request.write = write;
    request.select = 1'b1;
    return request;
  endfunction

  task automatic ahb_push(input ahb_request_t request, output int id);
    id = ahb_pushed++;
    ahb_queue.push_back(request);
  endtask

  task automatic ahb_wait(input int id, output ahb_result_t result);
    wait (ahb_completed > id);
    result = ahb_results[id % 1024];
  endtask

  task automatic ahb_do(input ahb_request_t request, output ahb_result_t result);
    int id;
    ahb_push(request, id);
    ahb_wait(id, result);
  endtask

  function automatic string register_name(input logic [7:0] offset);
    case (offset)
      8'h00: return "ID";
      8'h04: return "STATUS";
      8'h08: return "COMMAND";
      8'h0C: return "COUNTER_REQUEST";
      8'h10: return "DATA0";
      8'h14: return "DATA1";
      8'h18: return "DATA2";
      8'h1C: return "DATA3";
      8'h20: return "COUNTER_LOW";
      8'h24: return "COUNTER_HIGH";
      default: return $sformatf("offset %h", offset);
    endcase
  endfunction

  task automatic check_status_word(input logic [31:0] status);
    if (status[7:2] !== 6'b0 || status[31:11] !== 21'b0) fail($sformatf("STATUS reserved bits set: %h", status));
  endtask

  task automatic reg_write(input logic [7:0] offset, input logic [31:0] value);
    ahb_result_t result;
    ahb_do(transfer(offset, 1'b1, value), result);
    if (result.error) fail($sformatf("write of %h to %s got ERROR", value, register_name(offset)));
  endtask

  task automatic reg_read(input logic [7:0] offset, output logic [31:0] value);
    ahb_result_t result;
    ahb_do(transfer(offset, 1'b0, 32'h0), result);
    if (result.error) fail($sformatf("read of %s got ERROR", register_name(offset)));
    value = result.rdata;
    if (offset == STATUS) check_status_word(value);
  endtask

  task automatic reg_expect(input logic [7:0] offset, input logic [31:0] value);
    logic [31:0] actual;
    reg_read(offset, actual);
    if (actual !== value) fail($sformatf("%s reads %h, expected %h", register_name(offset), actual, value));
  endtask

  task automatic write_expect_error(input ahb_request_t request);
    ahb_result_t result;
    ahb_do(request, result);
    if (!result.error)
      fail($sformatf("%s of %s with hsize %0d was not answered with ERROR", request.write ? "write" : "read",
                     register_name(request.address[7:0]), request.size));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(STATUS, status);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Read STATUS at every hclk edge until the limit edge after a reset rise, which must read CORE_READY 1
  task automatic expect_ready_by(input longint rise, input int limit, input string what);
    int ids[$];
    int id;
    longint position;
    longint first_ready;
    ahb_result_t result;
    first_ready = -1;
    ahb_push(transfer(STATUS, 1'b0, 32'h0), id);
    ids.push_back(id);
    do begin
      ahb_push(transfer(STATUS, 1'b0, 32'h0), id);
      ids.push_back(id);
      ahb_wait(ids.pop_front(), result);
      position = result.accept_edge - rise;
      if (result.ignored) continue;
      if (result.error) fail($sformatf("%s: STATUS read got ERROR", what));
      check_status_word(result.rdata);
      if (result.rdata[READY_BIT]) begin
        if (first_ready < 0) first_ready = position;
      end else if (first_ready >= 0) begin
        fail($sformatf("%s: CORE_READY read 0 at hclk edge %0d after the rise, after 1 at edge %0d", what, position, first_ready));
      end else if (position >= limit) begin
        fail($sformatf("%s: CORE_READY read 0 at hclk edge %0d after the rise (limit %0d)", what, position, limit));
      end
    end while (position < limit);
    ahb_wait(ids.pop_front(), result);
    if (!result.error && !result.rdata[READY_BIT])
      fail($sformatf("%s: CORE_READY read 0 at hclk edge %0d after the rise (limit %0d)", what, result.accept_edge - rise, limit));
    info($sformatf("%s: CORE_READY reads 1 from hclk edge %0d after the rise", what, first_ready));
  endtask

  // Write table commands and read counters

  longint command_post_edge = 0;
  longint command_done_edge = 0;
  longint snapshot_request_edge = 0;
  longint snapshot_done_edge = 0;
  logic [31:0] data_written [4];
  bit data_written_known = 1'b0;
  longint commands_run = 0;

  function automatic logic [31:0] command_word(input int kind, input int tree, input int slot, input int address);
    logic [31:0] word;
    word = '0;
    word[3:0] = 4'(kind);
    word[5:4] = 2'(tree);
    word[10:8] = 3'(slot);
    word[24:16] = 9'(address);
    return word;
  endfunction

  int posted_ids[$];

  // Skip DATA writes that repeat the value the register already holds
  task automatic push_table_command(input logic [31:0] command, input logic [127:0] data);
    int id;
    posted_ids.delete();
    for (int word = 0; word < 4; word++) begin
      if (!data_written_known || data_written[word] !== data[32*word +: 32]) begin
        ahb_push(transfer(DATA0 + 8'(4 * word), 1'b1, data[32*word +: 32]), id);
        posted_ids.push_back(id);
        data_written[word] = data[32*word +: 32];
      end
    end
    data_written_known = 1'b1;
    ahb_push(transfer(COMMAND, 1'b1, command), id);
    posted_ids.push_back(id);
  endtask

  task automatic check_table_command(input logic [31:0] command);
    ahb_result_t result;
    foreach (posted_ids[position]) begin
      ahb_wait(posted_ids[position], result);
      if (result.error) fail($sformatf("table command %h: transfer %0d of %0d got ERROR", command, position + 1, posted_ids.size()));
    end
    command_post_edge = result.done_clk_edge;
  endtask

  task automatic post_table_command(input logic [31:0] command, input logic [127:0] data);
    push_table_command(command, data);
    check_table_command(command);
  endtask

  // Poll STATUS with two reads in flight until the bit reads the wanted value, and leave the last read behind
  task automatic poll_status(input int bit_index, input bit value, input int limit, input string what);
    int ids[$];
    int id;
    int polls;
    ahb_result_t result;
    polls = 0;
    ahb_push(transfer(STATUS, 1'b0, 32'h0), id);
    ids.push_back(id);
    forever begin
      ahb_push(transfer(STATUS, 1'b0, 32'h0), id);
      ids.push_back(id);
      ahb_wait(ids.pop_front(), result);
      polls++;
      if (result.error) fail("STATUS read got ERROR");
      check_status_word(result.rdata);
      if (result.rdata[bit_index] === value) break;
      if (polls > limit) begin
        fail($sformatf("%s: STATUS bit %0d did not read %0d after %0d reads", what, bit_index, value, polls));
        break;
      end
    end
  endtask

  task automatic update_shadow(input logic [31:0] command, input logic [127:0] data);
    case (int'(command[3:0]))
      KIND_ACTION: begin
        action_word[command[23:16]] = data;
        action_known[command[23:16]] = 1'b1;
      end
      KIND_DEFAULT_ACTION: default_action = data[7:0];
      default: ;
    endcase
  endtask

  task automatic table_command(input logic [31:0] command, input logic [127:0] data);
    push_table_command(command, data);
    poll_status(BUSY_BIT, 1'b0, 4000, $sformatf("command %h", command));
    check_table_command(command);
    command_done_edge = clk_edges;
    update_shadow(command, data);
    commands_run++;
  endtask

  task automatic run_program(input string name, input logic [159:0] lines [$]);
    info($sformatf("writing %0d table commands of set %s", lines.size(), name));
    foreach (lines[line]) begin
      table_command(lines[line][159:128], lines[line][127:0]);
      if (line % 1000 == 999) info($sformatf("%0d commands written", line + 1));
    end
  endtask

  task automatic counter_snapshot(input int counter, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(COUNTER_REQUEST, 32'(counter));
    snapshot_request_edge = clk_edges;
    poll_status(DONE_BIT, 1'b1, 4000, $sformatf("snapshot of counter %0d", counter));
    snapshot_done_edge = clk_edges;
    reg_read(COUNTER_LOW, low);
    reg_read(COUNTER_HIGH, high);
    value = {high, low};
  endtask

  function automatic logic [63:0] counter_value(input longint packets, input longint bytes);
    return {28'(packets), 36'(bytes)};
  endfunction

  task automatic clear_counter(input int counter, input logic [63:0] value);
    table_command(command_word(KIND_COUNTER_WRITE, 0, 0, counter), {64'h0, value});
    counter_packets[counter] = value[63:36];
    counter_bytes[counter] = value[35:0];
  endtask

  task automatic check_counter(input int counter);
    logic [63:0] value;
    logic [63:0] expected;
    counter_snapshot(counter, value);
    expected = counter_value(counter_packets[counter], counter_bytes[counter]);
    if (value !== expected)
      fail($sformatf("counter %0d reads %0d packets %0d bytes, expected %0d packets %0d bytes", counter,
                     value[63:36], value[35:0], expected[63:36], expected[35:0]));
    else info($sformatf("counter %0d: %0d packets, %0d bytes", counter, value[63:36], value[35:0]));
  endtask

  // Find an idle slot in the window at which the counter value splits the ledger
  task automatic check_split(input int counter, input logic [63:0] value, input logic [63:0] base, input bit after,
                             input longint posted, input longint high, input string what);
    longint packets;
    longint bytes;
    longint low;
    int candidates;
    bit found;
    // An idle slot can already be inside the pipeline when the command reaches the counters
    low = posted - LATENCY;
    candidates = 0;
    found = 1'b0;
    foreach (idle_edges[position]) begin
      longint split;
      split = idle_edges[position];
      if (split < low || split > high) continue;
      candidates++;
      packets = base[63:36];
      bytes = base[35:0];
      foreach (ledger[entry]) begin
        if (ledger[entry].counter != counter) continue;
        if (after ? ledger[entry].taken > split : ledger[entry].taken < split) begin
          packets++;
          bytes += ledger[entry].length;
        end
      end
      if (counter_value(packets, bytes) === value) begin
        info($sformatf("%s: counter %0d = %0d packets, %0d bytes, consistent with the idle slot at edge %0d (window %0d to %0d)",
                       what, counter, value[63:36], value[35:0], split, low, high));
        found = 1'b1;
        break;
      end
    end
    if (!found) begin
      foreach (idle_edges[position]) begin
        longint split;
        split = idle_edges[position];
        if (split < low - 20 || split > high + 20) continue;
        packets = base[63:36];
        bytes = base[35:0];
        foreach (ledger[entry]) begin
          if (ledger[entry].counter != counter) continue;
          if (after ? ledger[entry].taken > split : ledger[entry].taken < split) begin
            packets++;
            bytes += ledger[entry].length;
          end
        end
        $display("  idle slot at edge %0d: %0d packets, %0d bytes", split, packets, bytes);
      end
    end
    if (candidates == 0) fail($sformatf("%s: no idle slot between edges %0d and %0d", what, low, high));
    else if (!found)
      fail($sformatf("%s: counter %0d = %0d packets, %0d bytes matches no idle slot between edges %0d and %0d",
                     what, counter, value[63:36], value[35:0], low, high));
  endtask

  // Build a small table of the bench's own

  localparam int TAG_TREE = 'h10;
  localparam int TAG_TIE_TREES = 'h20;
  localparam int TAG_TIE_SLOTS = 'h21;
  localparam int TAG_INVALID = 'h22;
  localparam int TAG_LOW = 'h23;
  localparam int TAG_TOP = 'h24;
  localparam int TAG_MISS = 'h5A;
  localparam int BENCH_ACTIONS [15] = '{0, 3, 10, 11, 12, 13, 20, 21, 22, 23, 24, 25, 26, 27, 28};

  function automatic int action_counter(input int action);
    return (action * 37 + 11) % 512;
  endfunction

  function automatic bench_rule_t make_rule(input bit valid, input bit deny, input int rank, input int action, input int tag);
    bench_rule_t rule;
    rule.valid = valid;
    rule.deny = deny;
    rule.rank = rank;
    rule.action = action;
    rule.tag = tag;
    return rule;
  endfunction

  function automatic logic [255:0] rule_bits(input bench_rule_t rule);
    logic [255:0] bits;
    bits = '0;
    bits[255] = rule.valid;
    bits[254] = rule.deny;
    bits[253:244] = 10'(rule.rank);
    bits[243:236] = 8'(rule.action);
    bits[235:204] = $urandom;
    bits[197:166] = $urandom;
    bits[143:128] = 16'hFFFF;
    bits[111:96] = 16'hFFFF;
    bits[95:48] = {$urandom, 8'($urandom), 8'(rule.tag)};
    bits[47:0] = 48'hFF;
    return bits;
  endfunction

  function automatic logic [63:0] node_word(input int base);
    logic [63:0] word;
    word = '0;
    word[31:0] = $urandom;
    word[34:32] = 3'd0;
    word[50:35] = 16'h0001;
    word[58:51] = 8'(base);
    return word;
  endfunction

  function automatic logic [107:0] bench_profile();
    logic [107:0] word;
    word = '1;
    word[5:0] = 6'd3;
    return word;
  endfunction

  task automatic write_bench_roots();
    for (int tree = 0; tree < 4; tree++)
      table_command(command_word(KIND_ROOT, tree, 0, 0), {64'h0, node_word(5 + 3 * tree)});
    bench_live = 1'b1;
  endtask

  task automatic write_bench_profiles();
    for (int profile = 0; profile < 4; profile++)
      table_command(command_word(KIND_PROFILE, 0, 0, profile), {20'h0, bench_profile()});
    bench_select = 3;
  endtask

  task automatic write_bench_rule(input int tree, input int slot, input bench_rule_t rule);
    logic [255:0] bits;
    bits = rule_bits(rule);
    table_command(command_word(KIND_RULE_LOW, tree, slot, 0), bits[127:0]);
    table_command(command_word(KIND_RULE_HIGH, tree, slot, 200 + tree), bits[255:128]);
    bench_rules[tree][slot] = rule;
  endtask

  task automatic program_bench_table();
    logic [127:0] word;
    logic [255:0] bits;
    info("writing the bench table");
    for (int tree = 0; tree < 4; tree++) begin
      bench_rules[tree][0] = make_rule(1, tree % 2, 100 + tree, 10 + tree, TAG_TREE + tree);
      bench_rules[tree][3] = make_rule(0, 0, 900, 28, TAG_INVALID);
    end
    bench_rules[0][1] = make_rule(1, 0, 300, 20, TAG_TIE_TREES);
    bench_rules[1][1] = make_rule(1, 1, 50, 21, TAG_TIE_SLOTS);
    bench_rules[2][1] = make_rule(1, 1, 300, 22, TAG_TIE_TREES);
    bench_rules[3][1] = make_rule(1, 0, 299, 23, TAG_TIE_TREES);
    bench_rules[0][2] = make_rule(1, 0, 7, 25, TAG_LOW);
    bench_rules[1][2] = make_rule(1, 0, 50, 24, TAG_TIE_SLOTS);
    bench_rules[2][2] = make_rule(1, 1, 9, 26, TAG_LOW);
    bench_rules[3][2] = make_rule(1, 0, 1023, 27, TAG_TOP);

    foreach (BENCH_ACTIONS[position]) begin
      word = random128();
      word[8:0] = 9'(action_counter(BENCH_ACTIONS[position]));
      table_command(command_word(KIND_ACTION, 0, 0, BENCH_ACTIONS[position]), word);
    end
    table_command(command_word(KIND_DEFAULT_ACTION, 0, 0, 0), 128'h0);

    // Write leaves and nodes before the roots that point to them
    for (int tree = 0; tree < 4; tree++) begin
      for (int slot = 0; slot < 4; slot++) begin
        bits = rule_bits(bench_rules[tree][slot]);
        table_command(command_word(KIND_RULE_LOW, tree, slot, 0), bits[127:0]);
        table_command(command_word(KIND_RULE_HIGH, tree, slot, 200 + tree), bits[255:128]);
      end
      table_command(command_word(KIND_LEVEL2, tree, 0, 40 + 5 * tree), {64'h0, node_word(200 + tree)});
      table_command(command_word(KIND_LEVEL1, tree, 0, 5 + 3 * tree), {64'h0, node_word(40 + 5 * tree)});
    end
    write_bench_profiles();
    write_bench_roots();
  endtask

  // Check a batch of bench lookups, one for each tag, with gaps
  task automatic bench_batch(input int count, input int gap_chance);
    int tags [9] = '{TAG_TREE, TAG_TREE + 1, TAG_TREE + 2, TAG_TREE + 3, TAG_TIE_TREES, TAG_TIE_SLOTS, TAG_INVALID, TAG_LOW, TAG_TOP};
    for (int position = 0; position < count; position++) begin
      plan.push_back(bench_slot(position % 10 == 9 ? TAG_MISS : tags[position % 10 % 9], packet_length()));
      if ($urandom_range(0, 99) < gap_chance) plan.push_back(idle_slot());
    end
    drain_lookups();
  endtask

  function automatic void feed_all_tags();
    feed_tags.delete();
    for (int tree = 0; tree < 4; tree++) feed_tags.push_back(TAG_TREE + tree);
    feed_tags.push_back(TAG_TIE_TREES);
    feed_tags.push_back(TAG_TIE_SLOTS);
    feed_tags.push_back(TAG_INVALID);
    feed_tags.push_back(TAG_LOW);
    feed_tags.push_back(TAG_TOP);
    feed_tags.push_back(TAG_MISS);
  endfunction

  function automatic void feed_one_tag(input int tag);
    feed_tags.delete();
    feed_tags.push_back(tag);
  endfunction

  // Bring both domains out of reset

  task automatic start_up();
    info("both resets asserted");
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(8);
    ahb_checks = 1'b1;
    wait_hclk(8);
    result_checks = 1'b1;
    wait_hclk(4);

    // Release the AHB side first, then the core, away from both clock edges
    @(negedge hclk);
    #0.2;
    hresetn = 1'b1;
    wait_clk(3);
    #(clk_period * 0.15);
    rst_n = 1'b1;
    rise_edge = clk_edges;
    core_phase = PHASE_OPENING;
    poll_status(READY_BIT, 1'b1, 40, "start-up");
    reg_expect(ID, ID_VALUE);
    info("out of reset");
  endtask

  // Run the sustained workload

  task automatic test_workload();
    logic [159:0] lines [$];
    int chosen [$];
    int hits [512];
    int cycles;
    int figure;
    int count;
    longint results_before;
    longint window_results;

    $readmemh("tests/cases/main/program.hex", main_program);
    $readmemh("tests/cases/main/lookups.hex", main_lookups);
    $readmemh("tests/cases/main/expected.hex", main_expected);
    foreach (main_program[line]) lines.push_back(main_program[line]);
    run_program("main", lines);

    // Pick the busiest counters and the one a miss uses
    foreach (hits[counter]) hits[counter] = 0;
    foreach (main_expected[index]) hits[main_expected[index][8:0]]++;
    foreach (main_expected[index]) begin
      if (!main_expected[index][141]) begin
        chosen.push_back(main_expected[index][8:0]);
        break;
      end
    end
    while (chosen.size() < 6) begin
      int best;
      best = -1;
      foreach (hits[counter]) begin
        bit taken;
        taken = 1'b0;
        foreach (chosen[position]) if (chosen[position] == counter) taken = 1'b1;
        if (!taken && (best < 0 || hits[counter] > hits[best])) best = counter;
      end
      chosen.push_back(best);
    end
    foreach (chosen[position]) clear_counter(chosen[position], 64'h0);
    info($sformatf("cleared counters %p", chosen));

    // Run every lookup back to back, and at least 10,000 of them
    count = MAIN_LOOKUP_LINES > 10000 ? MAIN_LOOKUP_LINES : 10000;
    info($sformatf("sustained traffic: %0d lookups, one header per cycle", count));
    results_before = results_total;
    first_taken = 0;
    for (int position = 0; position < count; position++) begin
      slot_t slot;
      slot = given_slot(main_lookups[position % MAIN_LOOKUP_LINES], main_expected[position % MAIN_LOOKUP_LINES]);
      slot.index = position % MAIN_LOOKUP_LINES;
      plan.push_back(slot);
    end
    while (plan.size() != 0) begin
      wait_clk(2000);
      info($sformatf("%0d results checked", results_total - results_before));
    end
    drain_lookups();
    window_results = results_total - results_before;
    cycles = last_taken - first_taken + 1;
    figure = (window_results * 1000) / cycles;
    info($sformatf("%0d results over %0d cycles, %0d hits (tree 0 to 3: %0d %0d %0d %0d), %0d deny", window_results, cycles,
                   results_hit, results_tree[0], results_tree[1], results_tree[2], results_tree[3], results_deny));
    $display("FIGURE lookups_per_kcycle %0d", figure);
    $display("FIGURE traffic_start_ns %0d", longint'(first_taken_time));
    $display("FIGURE traffic_end_ns %0d", longint'(last_result_time));
    if (window_results != count) fail($sformatf("%0d results for %0d lookups", window_results, count));

    foreach (chosen[position]) check_counter(chosen[position]);
  endtask

  // Rewrite rules under traffic

  task automatic test_rewrite();
    logic [159:0] lines [$];
    int changed;
    longint before_alternate;

    $readmemh("tests/cases/rewrite/program.hex", rewrite_program);
    $readmemh("tests/cases/rewrite/lookups.hex", rewrite_lookups);
    $readmemh("tests/cases/rewrite/expected.hex", rewrite_expected);
    $readmemh("tests/cases/rewrite/expected_new.hex", rewrite_expected_new);
    $readmemh("tests/cases/rewrite/rewrite.hex", rewrite_commands);
    foreach (rewrite_program[line]) lines.push_back(rewrite_program[line]);
    run_program("rewrite", lines);
    changed = 0;
    foreach (rewrite_expected[index]) if (rewrite_expected[index] !== rewrite_expected_new[index]) changed++;
    info($sformatf("%0d of %0d lookups change with the rewrite", changed, REWRITE_LOOKUP_LINES));
    if (changed == 0) fail("the rewrite set changes no lookup");

    info("old table, every lookup once");
    for (int index = 0; index < REWRITE_LOOKUP_LINES; index++) begin
      slot_t slot;
      slot = given_slot(rewrite_lookups[index], '0);
      slot.source = SOURCE_REWRITE;
      slot.index = index;
      plan.push_back(slot);
      if ($urandom_range(0, 9) == 0) plan.push_back(idle_slot());
    end
    drain_lookups();

    info($sformatf("rewriting %0d rule halves under traffic", REWRITE_LINES));
    feed_rewrite_next = $urandom_range(0, REWRITE_LOOKUP_LINES - 1);
    feed_idle_gap = 8;
    feed_run = 8;
    feed_mode = FEED_REWRITE;
    wait_clk(300);
    before_alternate = results_alternate;
    rewrite_started = 1'b1;
    foreach (rewrite_commands[line]) begin
      table_command(rewrite_commands[line][159:128], rewrite_commands[line][127:0]);
      wait_clk($urandom_range(20, 200));
    end
    rewrite_done = 1'b1;
    wait_clk(REWRITE_LOOKUP_LINES + 500);
    drain_lookups();
    feed_idle_gap = 0;
    info($sformatf("%0d results carried the new rule during and after the rewrite", results_alternate - before_alternate));

    info("new table, every lookup once, back to back");
    for (int index = 0; index < REWRITE_LOOKUP_LINES; index++) begin
      slot_t slot;
      slot = given_slot(rewrite_lookups[index], rewrite_expected_new[index]);
      slot.index = index;
      plan.push_back(slot);
    end
    drain_lookups();
  endtask

  // Check counters under traffic

  task automatic test_counters();
    int lengths [8] = '{0, 1, 64, 65, 1500, 9216, 65535, 40000};
    int tree_counters [4];
    int first;
    int second;
    logic [63:0] value;
    logic [63:0] written;
    logic [63:0] base;
    logic [31:0] status;
    slot_t slots [$];

    program_bench_table();
    bench_batch(40, 20);
    foreach (BENCH_ACTIONS[position]) clear_counter(action_counter(BENCH_ACTIONS[position]), 64'h0);

    info("byte and packet counts for every tree, ties and misses");
    for (int tree = 0; tree < 4; tree++) begin
      tree_counters[tree] = action_counter(10 + tree);
      foreach (lengths[position]) slots.push_back(bench_slot(TAG_TREE + tree, lengths[position]));
    end
    foreach (lengths[position]) begin
      slots.push_back(bench_slot(TAG_TIE_TREES, lengths[position]));
      slots.push_back(bench_slot(TAG_TIE_SLOTS, lengths[position]));
      slots.push_back(bench_slot(TAG_MISS, lengths[position]));
      slots.push_back(bench_slot(TAG_TOP, lengths[position]));
    end
    slots.shuffle();
    foreach (slots[position]) begin
      plan.push_back(slots[position]);
      if ($urandom_range(0, 3) == 0) plan.push_back(idle_slot());
    end
    drain_lookups();
    foreach (BENCH_ACTIONS[position]) check_counter(action_counter(BENCH_ACTIONS[position]));

    info("one counter at slot distances 1, 2 and 3");
    first = tree_counters[0];
    second = tree_counters[1];
    clear_counter(first, 64'h0);
    clear_counter(second, 64'h0);
    for (int distance = 1; distance <= 3; distance++) begin
      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
        plan.push_back(bench_slot(TAG_TREE, packet_length()));
        for (int gap = 1; gap < distance; gap++)
          plan.push_back(repeat_count % 2 ? bench_slot(TAG_TREE + 1, packet_length()) : idle_slot());
      end
      plan.push_back(bench_slot(TAG_TREE, packet_length()));
      repeat (5) plan.push_back(idle_slot());
    end
    repeat (12) plan.push_back(bench_slot(TAG_TREE, packet_length()));
    drain_lookups();
    check_counter(first);
    check_counter(second);

    info("packet and byte counts wrap at their widths");
    clear_counter(first, {28'hFFF_FFFE, 36'hF_FFFF_FF00});
    repeat (3) plan.push_back(bench_slot(TAG_TREE, 16'h0080));
    plan.push_back(bench_slot(TAG_TREE, 16'hFFFF));
    drain_lookups();
    check_counter(first);

    // Clear and write under traffic, with isolated idle slots
    for (int round = 0; round < 2; round++) begin
      written = round == 0 ? 64'h0 : {28'h0AB_CDEF, 36'h1_2345_6789};
      info(round == 0 ? "counter clear under traffic" : "counter write under traffic");
      clear_counter(first, 64'h0);
      ledger.delete();
      idle_edges.delete();
      ledger_on = 1'b1;
      feed_one_tag(TAG_TREE);
      feed_idle_gap = 4;
      feed_run = 4;
      feed_mode = FEED_BENCH;
      wait_clk(150 + $urandom_range(0, 20));
      table_command(command_word(KIND_COUNTER_WRITE, 0, 0, first), {64'h0, written});
      wait_clk(150);
      drain_lookups();
      ledger_on = 1'b0;
      counter_snapshot(first, value);
      check_split(first, value, written, 1'b1, command_post_edge - 1, command_done_edge, "write under traffic");
      counter_packets[first] = value[63:36];
      counter_bytes[first] = value[35:0];
    end

    info("snapshots under traffic");
    clear_counter(first, 64'h0);
    ledger.delete();
    idle_edges.delete();
    ledger_on = 1'b1;
    feed_one_tag(TAG_TREE);
    feed_idle_gap = 4;
    feed_run = 4;
    feed_mode = FEED_BENCH;
    for (int round = 0; round < 3; round++) begin
      wait_clk(100 + $urandom_range(0, 30));
      counter_snapshot(first, value);
      check_split(first, value, 64'h0, 1'b0, snapshot_request_edge - 1, snapshot_done_edge, "snapshot under traffic");
    end
    drain_lookups();
    ledger_on = 1'b0;
    check_counter(first);

    info("command at full rate: BUSY holds until idle slots return");
    clear_counter(first, 64'h0);
    ledger.delete();
    ledger_on = 1'b1;
    feed_idle_gap = 0;
    feed_mode = FEED_BENCH;
    wait_clk(40);
    idle_edges.delete();
    written = {28'h000_0100, 36'h0_0000_1000};
    post_table_command(command_word(KIND_COUNTER_WRITE, 0, 0, first), {64'h0, written});
    for (int poll = 0; poll < 40; poll++) begin
      read_status(status);
      if (!status[BUSY_BIT]) fail("BUSY cleared with a header on every cycle");
      if (poll % 8 == 0) reg_expect(DATA0, written[31:0]);
    end
    if (idle_edges.size() != 0) fail("idle slots appeared at full rate");
    feed_idle_gap = 6;
    feed_run = 0;
    poll_status(BUSY_BIT, 1'b0, 400, "command after idle slots return");
    command_done_edge = clk_edges;
    wait_clk(100);
    drain_lookups();
    ledger_on = 1'b0;
    counter_snapshot(first, value);
    check_split(first, value, written, 1'b1, command_post_edge - 1, command_done_edge, "write after full rate");
    base = value;

    info("snapshot at full rate: COUNTER_DONE holds until idle slots return");
    ledger.delete();
    idle_edges.delete();
    ledger_on = 1'b1;
    feed_idle_gap = 0;
    feed_mode = FEED_BENCH;
    wait_clk(40);
    reg_write(COUNTER_REQUEST, 32'(first));
    snapshot_request_edge = clk_edges;
    for (int poll = 0; poll < 40; poll++) begin
      read_status(status);
      if (status[DONE_BIT]) fail("COUNTER_DONE set with a header on every cycle");
    end
    feed_idle_gap = 6;
    feed_run = 0;
    poll_status(DONE_BIT, 1'b1, 400, "snapshot after idle slots return");
    snapshot_done_edge = clk_edges;
    reg_read(COUNTER_LOW, value[31:0]);
    reg_read(COUNTER_HIGH, value[63:32]);
    drain_lookups();
    ledger_on = 1'b0;
    check_split(first, value, base, 1'b0, snapshot_request_edge - 1, snapshot_done_edge, "snapshot after full rate");
    feed_idle_gap = 0;
    info($sformatf("longest AHB wait: %0d cycles", longest_wait));
  endtask

  // Check STATUS bits and clears

  task automatic expect_status_bits(input logic [31:0] status, input bit lookup, input bit hit, input string when);
    if (status[LOOKUP_BIT] !== lookup || status[HIT_BIT] !== hit)
      fail($sformatf("%s: STATUS LOOKUP %b HIT %b, expected %b %b", when, status[LOOKUP_BIT], status[HIT_BIT], lookup, hit));
  endtask

  // Clear and read back on the very next transfer
  task automatic clear_then_read(input logic [31:0] clear, output logic [31:0] status, output int waits);
    int write_id;
    int read_id;
    ahb_result_t result;
    ahb_push(transfer(STATUS, 1'b1, clear), write_id);
    ahb_push(transfer(STATUS, 1'b0, 32'h0), read_id);
    ahb_wait(write_id, result);
    if (result.error) fail("STATUS clear got ERROR");
    ahb_wait(read_id, result);
    if (result.error) fail("STATUS read after a clear got ERROR");
    status = result.rdata;
    waits = result.waits;
    check_status_word(status);
  endtask

  // Send one lookup and read STATUS 16 hclk cycles after its result
  task automatic single_lookup_status(input int tag, output logic [31:0] status);
    longint results_before;
    results_before = results_total;
    plan.push_back(bench_slot(tag, packet_length()));
    while (results_total == results_before) @(posedge clk);
    @(posedge hclk);
    wait_hclk(14);
    read_status(status);
  endtask

  task automatic test_status();
    logic [31:0] status;
    int waits;
    int most_waits;
    int read_ones;

    program_bench_table();
    bench_batch(20, 30);

    info("clear, then read on the next transfer");
    clear_then_read(32'hFF, status, waits);
    expect_status_bits(status, 0, 0, "after clearing with no traffic");
    if (!status[READY_BIT] || status[BUSY_BIT] || status[DONE_BIT]) fail($sformatf("STATUS %h after start-up", status));
    info($sformatf("read after the clear waited %0d cycles", waits));

    info("a miss sets LOOKUP within 16 hclk cycles");
    single_lookup_status(TAG_MISS, status);
    expect_status_bits(status, 1, 0, "after a miss");
    info("a hit sets HIT");
    single_lookup_status(TAG_TREE + 2, status);
    expect_status_bits(status, 1, 1, "after a hit");

    info("each bit clears on its own");
    clear_then_read(32'h1, status, waits);
    expect_status_bits(status, 0, 1, "after clearing LOOKUP");
    clear_then_read(32'h2, status, waits);
    expect_status_bits(status, 0, 0, "after clearing HIT");
    single_lookup_status(TAG_TREE + 3, status);
    expect_status_bits(status, 1, 1, "after a second hit");
    clear_then_read(32'hFFFF_FF00, status, waits);
    expect_status_bits(status, 1, 1, "after writing zeros to bits 7:0");

    info("a STATUS write held behind a clear still clears its own bits");
    single_lookup_status(TAG_TREE, status);
    expect_status_bits(status, 1, 1, "after a hit");
    begin
      int ids[3];
      ahb_result_t result;
      ahb_push(transfer(STATUS, 1'b1, 32'h1), ids[0]);
      ahb_push(transfer(STATUS, 1'b1, 32'h2), ids[1]);
      ahb_push(transfer(STATUS, 1'b0, 32'h0), ids[2]);
      for (int position = 0; position < 3; position++) begin
        ahb_wait(ids[position], result);
        if (result.error) fail("STATUS transfer after a clear got ERROR");
      end
      check_status_word(result.rdata);
      expect_status_bits(result.rdata, 0, 0, "after clearing LOOKUP, then HIT on the next transfer");
    end

    info("write of STATUS right after a clear");
    begin
      int ids[3];
      ahb_result_t result;
      ahb_push(transfer(STATUS, 1'b1, 32'h3), ids[0]);
      ahb_push(transfer(STATUS, 1'b1, 32'h0), ids[1]);
      ahb_push(transfer(STATUS, 1'b0, 32'h0), ids[2]);
      for (int position = 0; position < 3; position++) begin
        ahb_wait(ids[position], result);
        if (result.error) fail("STATUS transfer after a clear got ERROR");
      end
      check_status_word(result.rdata);
      expect_status_bits(result.rdata, 0, 0, "after clear and write");
    end

    info("clears while a result arrives on every cycle");
    feed_one_tag(TAG_TREE + 1);
    feed_idle_gap = 0;
    feed_mode = FEED_BENCH;
    wait_clk(40);
    most_waits = 0;
    read_ones = 0;
    for (int round = 0; round < 24; round++) begin
      clear_then_read(32'h3, status, waits);
      if (waits > most_waits) most_waits = waits;
      expect_status_bits(status, 1, 1, "clear with a hit result on every cycle");
      wait_hclk($urandom_range(0, 5));
    end
    info($sformatf("24 clears, reads waited up to %0d cycles", most_waits));

    info("clears while only misses arrive");
    feed_one_tag(TAG_MISS);
    wait_clk(40);
    for (int round = 0; round < 8; round++) begin
      clear_then_read(32'h3, status, waits);
      expect_status_bits(status, 1, 0, "clear with a miss on every cycle");
    end

    info("clears with sparse results");
    feed_all_tags();
    feed_idle_gap = 1;
    for (int round = 0; round < 16; round++) begin
      clear_then_read(32'h3, status, waits);
      read_ones += status[LOOKUP_BIT];
      wait_hclk(20);
      read_status(status);
      if (!status[LOOKUP_BIT]) fail("LOOKUP not set 20 hclk cycles after a clear with traffic running");
    end
    drain_lookups();
    info($sformatf("16 clears with sparse results, %0d reads right after them showed LOOKUP set", read_ones));
    feed_idle_gap = 0;
    wait_hclk(20);
    clear_then_read(32'h3, status, waits);
    expect_status_bits(status, 0, 0, "clear after the traffic stopped");
    wait_hclk(20);
    read_status(status);
    expect_status_bits(status, 0, 0, "20 cycles after the last clear");
  endtask

  // Reset the core alone

  realtime fall_time = 0;
  realtime rise_time = 0;
  longint fall_hclk_edge = 0;
  longint rise_hclk_edge = 0;
  bit probe_on = 1'b0;
  bit probe_running = 1'b0;
  int probe_not_ready = 0;
  int probe_errors = 0;
  int probe_taken_early = 0;
  longint probe_first_held = 0;
  longint probe_ready_edge = 0;
  bit probe_ready_again = 1'b1;
  bit probe_checked_first = 1'b1;

  // Keep the bus busy across a core reset and judge every response
  task automatic probe_bus();
    int ids[4];
    ahb_request_t requests[4];
    ahb_result_t result;
    probe_running = 1'b1;
    while (probe_on) begin
      requests[0] = transfer(STATUS, 1'b0, 32'h0);
      requests[1] = transfer(STATUS, 1'b1, 32'hFFFF_FF00);
      requests[2] = transfer(ID, 1'b0, 32'h0);
      requests[3] = transfer(8'h1C, 1'b0, 32'h0);
      foreach (requests[position]) ahb_push(requests[position], ids[position]);
      foreach (requests[position]) begin
        ahb_wait(ids[position], result);
        judge_probe(position, result);
      end
    end
    probe_running = 1'b0;
  endtask

  // Responses after rst_n falls: taken at the first two hclk edges, not ready from the third, ready again within 18 edges of the rise
  task automatic judge_probe(input int position, input ahb_result_t result);
    string name;
    bit ready;
    longint after_fall;
    bit before_rise;
    name = position == 0 ? "STATUS read" : position == 1 ? "STATUS write" : position == 2 ? "ID read" : "DATA3 read";
    after_fall = result.accept_edge - fall_hclk_edge;
    before_rise = result.accept_time < rise_time;
    if (position == 2) begin
      if (result.error || result.rdata !== ID_VALUE) fail($sformatf("ID read around a core reset: error %b value %h", result.error, result.rdata));
      return;
    end
    if (position == 0 && result.error) fail("STATUS read got ERROR around a core reset");
    if (position == 0) check_status_word(result.rdata);
    ready = position == 0 ? result.rdata[READY_BIT] : !result.error;
    if (after_fall >= 1 && after_fall <= TAKEN_HCLK && !probe_ready_again) begin
      if (!ready) fail($sformatf("%s sampled at hclk edge %0d after rst_n fell was not taken as before", name, after_fall));
      probe_taken_early++;
    end else if (after_fall > TAKEN_HCLK && !probe_ready_again) begin
      if (ready) begin
        if (before_rise) fail($sformatf("%s shows the core ready while rst_n is low", name));
        if (!probe_checked_first)
          fail($sformatf("%s sampled at hclk edge %0d after rst_n fell shows the core ready with no ERROR or CORE_READY 0 before it", name, after_fall));
        probe_ready_again = 1'b1;
        probe_ready_edge = result.accept_edge - rise_hclk_edge;
      end else begin
        if (position == 0) probe_not_ready++;
        else probe_errors++;
        if (!probe_checked_first) probe_first_held = after_fall;
        if (result.accept_edge >= rise_hclk_edge + READY_HCLK)
          fail($sformatf("%s: core not ready at hclk edge %0d after rst_n rose (limit %0d)", name, result.accept_edge - rise_hclk_edge, READY_HCLK));
      end
      probe_checked_first = 1'b1;
    end else if (!ready) begin
      fail($sformatf("%s shows the core not ready %s", name, after_fall >= 1 ? "after it was ready again" : "before rst_n fell"));
    end
    if (position == 3 && ready && result.rdata !== data_written[3])
      fail($sformatf("DATA3 reads %h, last written %h", result.rdata, data_written[3]));
  endtask

  // Keep rst_n edges away from both clock edges
  task automatic away_from_edges();
    @(posedge clk);
    #(clk_period * 0.15);
  endtask

  task automatic drop_rst_n();
    fall_time = $realtime;
    rise_time = 1.0e12;
    rise_hclk_edge = 64'h7FFF_FFFF;
    rst_n = 1'b0;
    fall_edge = clk_edges;
    reach_edge = fall_edge + REACH_CLK;
    fall_hclk_edge = hclk_edges;
    core_phase = PHASE_RESET;
    results_stopped = 1'b0;
    last_result_after_fall = 0;
    probe_ready_again = 1'b0;
    probe_checked_first = 1'b0;
    probe_taken_early = 0;
    probe_first_held = 0;
    probe_ready_edge = 0;
    foreach (pending[position]) pending[position].kind = ENTRY_STOPPABLE;
    body_valid_from = 64'h7FFF_FFFF_FFFF_FFFF;
    bench_live = 1'b0;
    bench_select = 0;
    default_action = 0;
  endtask

  task automatic raise_rst_n();
    rst_n = 1'b1;
    rise_time = $realtime;
    rise_edge = clk_edges;
    rise_hclk_edge = hclk_edges;
    core_phase = PHASE_OPENING;
  endtask

  task automatic core_reset_pulse(input real width);
    away_from_edges();
    drop_rst_n();
    #(width);
    raise_rst_n();
  endtask

  task automatic recover_from_core_reset(input string what, input bit traffic);
    int not_ready_before;
    logic [31:0] status;
    // Wait for the probe to see the core ready, then stop it
    while (!probe_ready_again) @(posedge hclk);
    wait_hclk(24);
    probe_on = 1'b0;
    while (probe_running) @(posedge hclk);
    info($sformatf("%s: %0d STATUS reads with CORE_READY 0, %0d transfers answered with ERROR", what, probe_not_ready, probe_errors));
    info($sformatf("%s: %0d transfers sampled at hclk edges 1 and 2 after the fall, first held at edge %0d, ready again at edge %0d after the rise",
                   what, probe_taken_early, probe_first_held, probe_ready_edge));
    if (probe_not_ready == 0 && probe_errors == 0) fail($sformatf("%s: CORE_READY never read 0", what));
    if (traffic && core_phase != PHASE_NORMAL) fail($sformatf("%s: no result after the core reset", what));
    else if (traffic) info($sformatf("%s: last result %0d edges after rst_n fell, headers taken again %0d cycles after rst_n rose", what,
                                     last_result_after_fall, opened_edge - rise_edge));
    read_status(status);
    if (status[BUSY_BIT] || status[DONE_BIT] || !status[READY_BIT]) fail($sformatf("%s: STATUS %h after the core reset", what, status));
  endtask

  // Drop rst_n 1 ps before or after the hclk edge that samples a DATA0 write, with the core idle
  task automatic reset_beside_write(input bit fall_after);
    string names [4] = '{"DATA0 write", "DATA1 write", "first STATUS read", "second STATUS read"};
    logic [31:0] data1_value;
    logic [31:0] status;
    int ids[4];
    ahb_result_t result;
    realtime fall_at;
    realtime phase;
    longint after_fall;
    bit taken;
    string sampled;
    string answer;

    data1_value = 32'h5A5A_C3C3;
    reg_write(DATA0, 32'h0);
    reg_write(8'h14, 32'h0);
    read_status(status);
    if (!status[READY_BIT] || status[BUSY_BIT]) fail($sformatf("STATUS %h before the core reset beside a DATA0 write", status));

    // Pick an edge whose fall time is clear of both clk edges, to avoid a race in the bench
    do begin
      @(posedge hclk);
      fall_at = $realtime + 2.0 * hclk_half + (fall_after ? 0.001 : -0.001);
      phase = fall_at - clk_period / 2.0 * $floor(fall_at / (clk_period / 2.0));
    end while (phase < 0.05 || phase > clk_period / 2.0 - 0.05);

    // Queue the writes and two STATUS reads back to back, then drop rst_n beside the first address phase
    ahb_push(transfer(DATA0, 1'b1, 32'hA5A5_A5A5), ids[0]);
    ahb_push(transfer(8'h14, 1'b1, data1_value), ids[1]);
    ahb_push(transfer(STATUS, 1'b0, 32'h0), ids[2]);
    ahb_push(transfer(STATUS, 1'b0, 32'h0), ids[3]);
    #(fall_at - $realtime);
    drop_rst_n();
    #(20 * clk_period);
    raise_rst_n();

    // Expect the first two hclk edges after the fall to take their transfers, and the third to see the core held
    for (int position = 0; position < 4; position++) begin
      ahb_wait(ids[position], result);
      after_fall = result.accept_edge - fall_hclk_edge;
      if (position == 0 && (after_fall != (fall_after ? 0 : 1) || result.accept_time - fall_time > 0.0015 || fall_time - result.accept_time > 0.0015))
        fail($sformatf("bench: DATA0 write sampled at %0.3f ns, rst_n fell at %0.3f ns", result.accept_time, fall_time));
      if (position >= 2 && result.error) fail($sformatf("%s got ERROR", names[position]));
      taken = position < 2 ? !result.error : result.rdata[READY_BIT];
      if (after_fall < 1) sampled = "1 ps before rst_n fell";
      else sampled = $sformatf("at hclk edge %0d after rst_n fell", after_fall);
      answer = "OKAY";
      if (result.error) answer = "ERROR";
      if (position >= 2) answer = $sformatf("CORE_READY %0d", result.rdata[READY_BIT]);
      if (after_fall <= TAKEN_HCLK && !taken) fail($sformatf("%s sampled %s got %s", names[position], sampled, answer));
      if (after_fall > TAKEN_HCLK && taken) fail($sformatf("%s sampled %s got %s with the core held", names[position], sampled, answer));
      info($sformatf("%s sampled %s: %s", names[position], sampled, answer));
    end

    // Check both writes once the core is ready again, and leave the probe state as after a finished reset
    expect_ready_by(rise_hclk_edge, READY_HCLK, "core reset beside a DATA0 write");
    probe_ready_again = 1'b1;
    reg_expect(DATA0, 32'hA5A5_A5A5);
    reg_expect(8'h14, data1_value);
    read_status(status);
    if (status[BUSY_BIT] || status[DONE_BIT] || !status[READY_BIT]) fail($sformatf("STATUS %h after the core reset beside a DATA0 write", status));
    data_written_known = 1'b0;
  endtask

  task automatic test_core_reset();
    logic [255:0] staged_rule;
    logic [127:0] staged_high;
    logic [31:0] status;
    logic [63:0] value;
    logic [127:0] discarded;
    int ids[2];
    ahb_result_t result;

    info("rst_n falls 1 ps before the hclk edge that samples a DATA0 write");
    reset_beside_write(1'b0);
    info("rst_n falls 1 ps after that edge");
    reset_beside_write(1'b1);

    program_bench_table();
    table_command(command_word(KIND_DEFAULT_ACTION, 0, 0, 0), 128'h3);
    bench_batch(30, 20);
    counter_snapshot(action_counter(3), value);
    staged_rule = rule_bits(make_rule(1, 1, 5, 3, TAG_MISS + 1));
    staged_high = staged_rule[255:128];
    table_command(command_word(KIND_RULE_LOW, 3, 3, 0), staged_rule[127:0]);

    info("core reset in mid-traffic with a command and a snapshot pending");
    feed_all_tags();
    feed_idle_gap = 0;
    feed_mode = FEED_BENCH;
    wait_clk(60);
    discarded = random128();
    post_table_command(command_word(KIND_ACTION, 0, 0, 0), discarded);
    reg_write(COUNTER_REQUEST, action_counter(10));
    read_status(status);
    if (!status[BUSY_BIT] || status[DONE_BIT]) fail($sformatf("STATUS %h with a command and a snapshot pending at full rate", status));
    probe_not_ready = 0;
    probe_errors = 0;
    probe_on = 1'b1;
    fork probe_bus(); join_none
    wait_clk($urandom_range(20, 40));
    info("rst_n low for 40 cycles");
    core_reset_pulse(40 * clk_period);
    wait_clk(300);
    recover_from_core_reset("long reset", 1'b1);

    info("command and snapshot were discarded, DATA registers kept");
    wait_clk(50);
    drain_lookups();
    wait_clk(100);
    read_status(status);
    if (status[BUSY_BIT] || status[DONE_BIT]) fail($sformatf("STATUS %h: a discarded command or snapshot came back", status));
    reg_expect(8'h10, data_written[0]);
    reg_expect(8'h14, data_written[1]);
    reg_expect(8'h18, data_written[2]);
    bench_batch(30, 20);

    info("tables kept, roots rewritten, profiles still at reset");
    write_bench_roots();
    bench_batch(40, 20);
    info("profiles rewritten");
    write_bench_profiles();
    bench_batch(40, 20);

    // The low half staged before the reset must be gone, so this rule matches every key
    info("rule high half alone after the reset");
    table_command(command_word(KIND_RULE_HIGH, 3, 3, 203), staged_high);
    bench_rules[3][3] = make_rule(1, 1, 5, 3, -1);
    bench_batch(40, 20);
    write_bench_rule(3, 3, make_rule(0, 0, 900, 28, TAG_INVALID));
    bench_batch(20, 20);
    info("a new snapshot completes");
    counter_snapshot(action_counter(10), value);

    info("core reset pulse of 0.3 clk periods in mid-traffic");
    feed_all_tags();
    feed_idle_gap = 3;
    feed_mode = FEED_BENCH;
    wait_clk(40);
    probe_not_ready = 0;
    probe_errors = 0;
    probe_on = 1'b1;
    fork probe_bus(); join_none
    wait_clk($urandom_range(10, 30));
    core_reset_pulse(0.3 * clk_period);
    wait_clk(200);
    recover_from_core_reset("short pulse", 1'b1);
    drain_lookups();
    bench_batch(20, 20);
    write_bench_roots();
    write_bench_profiles();
    bench_batch(30, 0);

    info("core reset with no traffic after a finished snapshot");
    counter_snapshot(action_counter(11), value);
    probe_not_ready = 0;
    probe_errors = 0;
    probe_on = 1'b1;
    fork probe_bus(); join_none
    wait_hclk(6);
    core_reset_pulse(7 * clk_period);
    recover_from_core_reset("idle reset", 1'b0);
    bench_batch(10, 0);
    write_bench_roots();
    write_bench_profiles();
    bench_batch(20, 10);
  endtask

  // Reset the AHB side alone

  // Accept either word for one action until a probe shows which one the table holds
  task automatic settle_alternate(input string what);
    longint alternate_before;
    int tag;
    tag = -1;
    for (int tree = 0; tree < 4; tree++) if (bench_rules[tree][0].action == alternate_address) tag = TAG_TREE + tree;
    alternate_before = results_alternate;
    plan.push_back(bench_slot(tag, 64));
    drain_lookups();
    if (results_alternate != alternate_before) begin
      info($sformatf("%s: the command took full effect", what));
      action_word[alternate_address] = alternate_word;
    end else begin
      info($sformatf("%s: the command took no effect", what));
    end
    alternate_on = 1'b0;
    bench_batch(30, 10);
  endtask

  longint ahb_rise_edge = 0;

  task automatic assert_hresetn(input real delay = 0.4);
    @(negedge hclk);
    #(delay);
    hresetn = 1'b0;
    data_written_known = 1'b0;
  endtask

  task automatic release_hresetn();
    @(negedge hclk);
    #0.3;
    hresetn = 1'b1;
    ahb_rise_edge = hclk_edges;
  endtask

  task automatic ahb_reset_pulse(input int cycles);
    assert_hresetn();
    wait_hclk(cycles);
    release_hresetn();
  endtask

  // Check the register file after an AHB reset
  task automatic expect_register_file_reset();
    for (int offset = 8'h08; offset <= 8'h24; offset += 4) reg_expect(8'(offset), 32'h0);
  endtask

  task automatic test_ahb_reset();
    logic [31:0] status;
    logic [63:0] value;
    logic [127:0] word;
    int ids[$];
    int id;
    ahb_result_t result;
    longint edge_released;

    program_bench_table();
    bench_batch(30, 20);
    counter_snapshot(action_counter(12), value);
    reg_write(8'h10, 32'h1111_1111);
    reg_write(8'h14, 32'h2222_2222);
    reg_write(8'h18, 32'h3333_3333);
    reg_write(8'h1C, 32'h4444_4444);
    data_written_known = 1'b0;

    info("AHB reset in mid-traffic with a command waiting for an idle slot");
    feed_all_tags();
    feed_idle_gap = 0;
    feed_mode = FEED_BENCH;
    wait_clk(40);
    word = random128();
    word[8:0] = 9'(action_counter(11));
    alternate_on = 1'b1;
    alternate_address = 11;
    alternate_word = word;
    post_table_command(command_word(KIND_ACTION, 0, 0, 11), word);
    read_status(status);
    if (!status[BUSY_BIT]) fail("BUSY not set for a command posted at full rate");

    // Send transfers that the reset must ignore
    assert_hresetn();
    wait_hclk(2);
    for (int position = 0; position < 3; position++) begin
      ahb_push(transfer(8'h10, 1'b1, 32'hDEAD_0000 + position), id);
      ids.push_back(id);
      ahb_push(transfer(COMMAND, 1'b1, command_word(KIND_ACTION, 0, 0, 12)), id);
      ids.push_back(id);
      ahb_push(transfer(ID, 1'b0, 32'h0), id);
      ids.push_back(id);
    end
    while (ids.size() != 0) begin
      ahb_wait(ids.pop_front(), result);
      if (result.error) fail("transfer during the AHB reset got ERROR");
      if (!result.ignored) fail("bench: transfer of the reset batch taken after the AHB reset");
    end
    wait_hclk(2);
    release_hresetn();
    edge_released = hclk_edges;

    // Address phase at the fourth edge is ignored, at the fifth it is taken
    wait_hclk(AHB_LEAVE_HCLK - 1);
    ahb_push(transfer(8'h14, 1'b1, 32'h5555_5555), id);
    ids.push_back(id);
    @(posedge hclk);
    ahb_push(transfer(ID, 1'b0, 32'h0), id);
    ids.push_back(id);
    ahb_wait(ids.pop_front(), result);
    if (result.error || result.accept_edge != edge_released + AHB_LEAVE_HCLK)
      fail("write at the fourth edge after the AHB reset: wrong response or edge");
    ahb_wait(ids.pop_front(), result);
    if (result.accept_edge != edge_released + AHB_LEAVE_HCLK + 1) fail("bench: ID read not at the fifth edge");
    if (result.error || result.rdata !== ID_VALUE)
      fail($sformatf("ID read in the first address phase after the AHB reset: error %b value %h", result.error, result.rdata));

    expect_ready_by(edge_released, AHB_READY_HCLK, "AHB reset at full rate");
    feed_idle_gap = 5;
    wait_clk(200);
    read_status(status);
    if (status[BUSY_BIT] || status[DONE_BIT]) fail($sformatf("STATUS %h after the AHB reset", status));
    expect_register_file_reset();
    drain_lookups();
    settle_alternate("command pending at full rate");

    info("AHB reset right after a command write, with idle slots");
    for (int round = 0; round < 4; round++) begin
      feed_all_tags();
      feed_idle_gap = 3;
      feed_mode = FEED_BENCH;
      wait_clk(30);
      word = random128();
      word[8:0] = 9'(action_counter(10 + round));
      alternate_on = 1'b1;
      alternate_address = 10 + round;
      alternate_word = word;
      post_table_command(command_word(KIND_ACTION, 0, 0, 10 + round), word);
      wait_hclk(round);
      ahb_reset_pulse(3);
      wait_hclk(3);
      expect_ready_by(ahb_rise_edge, AHB_READY_HCLK, $sformatf("AHB reset %0d hclk cycles after a command", round));
      wait_clk(100);
      read_status(status);
      if (status[BUSY_BIT]) fail("BUSY after the AHB reset");
      drain_lookups();
      settle_alternate($sformatf("reset %0d hclk cycles after the command", round));
    end

    info("STATUS word survives an AHB reset with no traffic");
    bench_batch(10, 0);
    wait_hclk(20);
    read_status(status);
    expect_status_bits(status, 1, 1, "before the AHB reset");
    ahb_reset_pulse(5);
    wait_hclk(3);
    expect_ready_by(ahb_rise_edge, AHB_READY_HCLK, "AHB reset with no traffic");
    wait_hclk(20);
    read_status(status);
    expect_status_bits(status, 1, 1, "after the AHB reset");
    expect_register_file_reset();
    table_command(command_word(KIND_ACTION, 0, 0, 13), action_word[13]);
    bench_batch(20, 10);

    info("STATUS clear cut short by an AHB reset");
    begin
      int applied;
      int discarded;
      applied = 0;
      discarded = 0;
      for (int round = 0; round < 16; round++) begin
        single_lookup_status(TAG_TREE + 1, status);
        expect_status_bits(status, 1, 1, "before the clear");
        ahb_push(transfer(STATUS, 1'b1, 32'h3), id);

        // Drop hresetn in the data phase of the clear, or up to six hclk cycles after it, at a random point of the cycle
        if (round % 8 == 0) begin
          wait (data_active && data_id == id);
        end else begin
          ahb_wait(id, result);
          wait_hclk(round % 8 - 1);
        end
        assert_hresetn($urandom_range(50, 1150) / 1000.0);
        ahb_wait(id, result);
        wait_hclk(3);
        release_hresetn();
        wait_hclk(3);
        expect_ready_by(ahb_rise_edge, AHB_READY_HCLK, $sformatf("AHB reset beside a STATUS clear, round %0d", round));
        wait_hclk(20);
        read_status(status);
        if (status[1:0] == 2'b00) applied++;
        else if (status[1:0] == 2'b11) discarded++;
        else fail($sformatf("round %0d: STATUS LOOKUP %b HIT %b after a clear of both cut by an AHB reset", round, status[LOOKUP_BIT], status[HIT_BIT]));
      end
      info($sformatf("16 clears cut by an AHB reset: %0d applied, %0d discarded", applied, discarded));
    end
  endtask

  // Overlap both resets in mid-traffic

  localparam logic [7:0] DATA2 = 8'h18;
  localparam logic [7:0] DATA3 = 8'h1C;
  localparam logic [7:0] UNMAPPED = 8'h40;
  localparam int KEPT_COUNTER = 500;
  localparam longint NEVER = 64'h7FFF_FFFF;

  localparam int PLACE_EXACT = 0;
  localparam int PLACE_AWAY = 1;
  localparam int PLACE_BEFORE_HCLK = 2;
  localparam int PLACE_AFTER_HCLK = 3;
  localparam int PLACE_BEFORE_CLK = 4;
  localparam int PLACE_AFTER_CLK = 5;
  localparam real AWAY_NS = 0.1;
  localparam real NEAR_NS = 0.002;

  // A reset edge this close before an hclk edge is taken as inside its setup or recovery window
  localparam real WINDOW_NS = 0.02;

  localparam int PROBE_STATUS = 0;
  localparam int PROBE_DATA2_WRITE = 1;
  localparam int PROBE_ID = 2;
  localparam int PROBE_DATA2_READ = 3;
  localparam int PROBE_UNMAPPED_WRITE = 4;

  longint ahb_fall_edge = NEVER;
  longint ahb_rise_clk_edge = NEVER;
  bit core_fall_near = 1'b0;
  bit ahb_rise_near = 1'b0;
  bit busy_pending = 1'b0;
  bit data2_clear_pending = 1'b0;
  logic [31:0] data2_model = '0;
  int data2_kept = 0;
  int probe_ignored = 0;
  int probe_unsure = 0;
  int probe_sequence = 0;
  longint ready_after_ahb_rise = 0;
  longint first_ready_clk_edge = 0;
  longint okay_clk_edges[$];

  function automatic real edge_distance(input realtime moment, input real first, input real spacing);
    real phase;
    phase = moment - first - spacing * $floor((moment - first) / spacing);
    return phase < spacing - phase ? phase : spacing - phase;
  endfunction

  function automatic real to_hclk_rise(input realtime moment);
    real first;
    real period;
    real phase;
    first = HCLK_START + hclk_half;
    period = 2.0 * hclk_half;
    phase = moment - first - period * $floor((moment - first) / period);
    return phase == 0.0 ? 0.0 : period - phase;
  endfunction

  // Move to the next moment that suits the placement of a reset edge
  task automatic place_edge(input int placement);
    case (placement)
      PLACE_AWAY:
        while (edge_distance($realtime, 0.0, clk_period / 2.0) < AWAY_NS || edge_distance($realtime, HCLK_START, hclk_half) < AWAY_NS) #0.01;
      PLACE_BEFORE_HCLK, PLACE_AFTER_HCLK:
        do begin
          @(posedge hclk);
          #(placement == PLACE_BEFORE_HCLK ? 2.0 * hclk_half - NEAR_NS : NEAR_NS);
        end while (edge_distance($realtime, 0.0, clk_period / 2.0) < 0.05);
      PLACE_BEFORE_CLK, PLACE_AFTER_CLK:
        do begin
          @(posedge clk);
          #(placement == PLACE_BEFORE_CLK ? clk_period - NEAR_NS : NEAR_NS);
        end while (edge_distance($realtime, HCLK_START, hclk_half) < 0.05);
      default: ;
    endcase
  endtask

  function automatic string probe_name(input int kind);
    case (kind)
      PROBE_STATUS: return "STATUS read";
      PROBE_DATA2_WRITE: return "DATA2 write";
      PROBE_ID: return "ID read";
      PROBE_DATA2_READ: return "DATA2 read";
      default: return "write to an unmapped offset";
    endcase
  endfunction

  // Judge one probe transfer by the state of both resets at its address phase
  task automatic judge_overlap(input int kind, input logic [31:0] value, input ahb_result_t result);
    longint sampled;
    longint after_fall;
    longint limit;
    bit ready;
    sampled = result.accept_edge;

    // Skip transfers cut by the fall of hresetn or sampled before the slave takes address phases again
    if (sampled > ahb_fall_edge && data2_clear_pending) begin
      data2_model = 32'h0;
      data2_clear_pending = 1'b0;
    end
    if (sampled + 2 > ahb_fall_edge && sampled <= ahb_rise_edge + AHB_LEAVE_HCLK + ahb_rise_near) begin
      if (sampled > ahb_fall_edge && (result.error || result.waits != 0))
        fail($sformatf("%s sampled at hclk edge %0d after hresetn fell got %s", probe_name(kind), sampled - ahb_fall_edge,
                       result.error ? "ERROR" : "a wait state"));
      probe_ignored++;
      return;
    end

    if (kind == PROBE_ID) begin
      if (result.error || result.rdata !== ID_VALUE) fail($sformatf("ID read around both resets: error %b value %h", result.error, result.rdata));
      return;
    end
    if (kind == PROBE_STATUS) begin
      if (result.error) fail("STATUS read got ERROR around both resets");
      check_status_word(result.rdata);
    end
    ready = kind == PROBE_STATUS ? result.rdata[READY_BIT] : !result.error;
    after_fall = sampled - fall_hclk_edge;

    if (after_fall <= TAKEN_HCLK) begin
      // The posted command still refuses DATA writes at the first two edges after the fall
      if (kind == PROBE_DATA2_WRITE && busy_pending) begin
        if (!result.error) fail("DATA2 write completed with OKAY while a command was posted");
      end else if (!ready) begin
        fail($sformatf("%s sampled at hclk edge %0d after rst_n fell was not taken as before", probe_name(kind), after_fall));
      end
      if (after_fall >= 1) probe_taken_early++;
    end else if (after_fall == TAKEN_HCLK + 1 && core_fall_near && !probe_ready_again) begin
      probe_unsure++;
    end else if (ready) begin
      if (result.accept_time < rise_time) fail($sformatf("%s shows the core ready while rst_n is low", probe_name(kind)));
      if (!probe_ready_again) begin
        probe_ready_again = 1'b1;
        probe_ready_edge = sampled - rise_hclk_edge;
        ready_after_ahb_rise = sampled - ahb_rise_edge;
        first_ready_clk_edge = result.done_clk_edge;
        busy_pending = 1'b0;
      end
      if (kind == PROBE_STATUS && (result.rdata[BUSY_BIT] || result.rdata[DONE_BIT]))
        fail($sformatf("STATUS %h once the core is ready again: BUSY and COUNTER_DONE must read 0", result.rdata));
    end else begin
      if (probe_ready_again) fail($sformatf("%s shows the core not ready after it was ready again", probe_name(kind)));
      if (kind == PROBE_STATUS) probe_not_ready++;
      else probe_errors++;
      limit = NEVER;
      if (rise_hclk_edge != NEVER && ahb_rise_edge != NEVER)
        limit = rise_hclk_edge + READY_HCLK > ahb_rise_edge + AHB_READY_HCLK ? rise_hclk_edge + READY_HCLK : ahb_rise_edge + AHB_READY_HCLK;
      if (sampled >= limit)
        fail($sformatf("%s: core not ready at hclk edge %0d after rst_n rose and %0d after hresetn rose (limits %0d and %0d)",
                       probe_name(kind), sampled - rise_hclk_edge, sampled - ahb_rise_edge, READY_HCLK, AHB_READY_HCLK));
    end

    // Track DATA2 and every OKAY that needs the core
    if (!result.error && kind != PROBE_STATUS) okay_clk_edges.push_back(result.done_clk_edge);
    if (kind == PROBE_DATA2_WRITE && !result.error) begin
      data2_model = value;
      data2_kept++;
    end
    if (kind == PROBE_DATA2_READ && !result.error && result.rdata !== data2_model)
      fail($sformatf("DATA2 reads %h, last written with OKAY %h", result.rdata, data2_model));
  endtask

  // Keep two probe transfers in flight until stopped
  task automatic overlap_probe();
    int ids[$];
    int kinds[$];
    logic [31:0] values[$];
    int id;
    int kind;
    logic [31:0] value;
    ahb_result_t result;
    probe_running = 1'b1;
    while (probe_on || ids.size() != 0) begin
      while (probe_on && ids.size() < 2) begin
        kind = probe_sequence % 5;
        probe_sequence++;
        value = {8'hD2, 24'(probe_sequence)};
        case (kind)
          PROBE_STATUS: ahb_push(transfer(STATUS, 1'b0, 32'h0), id);
          PROBE_DATA2_WRITE: ahb_push(transfer(DATA2, 1'b1, value), id);
          PROBE_ID: ahb_push(transfer(ID, 1'b0, 32'h0), id);
          PROBE_DATA2_READ: ahb_push(transfer(DATA2, 1'b0, 32'h0), id);
          default: ahb_push(transfer(UNMAPPED, 1'b1, value), id);
        endcase
        ids.push_back(id);
        kinds.push_back(kind);
        values.push_back(value);
      end
      ahb_wait(ids.pop_front(), result);
      judge_overlap(kinds.pop_front(), values.pop_front(), result);
    end
    probe_running = 1'b0;
  endtask

  // Send a write at the fourth hclk edge after hresetn rises and ID reads at the fifth and sixth, then restart the probe
  task automatic check_first_address_phase();
    int ids[3];
    ahb_result_t result;
    repeat (AHB_LEAVE_HCLK - 1) @(posedge hclk);
    ahb_push(transfer(DATA3, 1'b1, 32'hD3D3_D3D3), ids[0]);
    @(posedge hclk);
    ahb_push(transfer(ID, 1'b0, 32'h0), ids[1]);
    @(posedge hclk);
    ahb_push(transfer(ID, 1'b0, 32'h0), ids[2]);
    probe_on = 1'b1;
    fork overlap_probe(); join_none
    for (int position = 0; position < 3; position++) begin
      ahb_wait(ids[position], result);
      if (result.accept_edge != ahb_rise_edge + AHB_LEAVE_HCLK + position)
        fail($sformatf("bench: transfer %0d after the hresetn rise sampled at hclk edge %0d", position, result.accept_edge - ahb_rise_edge));
      if (position == 0 && (result.error || result.waits != 0))
        fail($sformatf("DATA3 write sampled at hclk edge %0d after hresetn rose got %s, but the slave must still ignore it",
                       AHB_LEAVE_HCLK, result.error ? "ERROR" : "a wait state"));
      if (position == 1 && (result.error || (result.rdata !== ID_VALUE && !(ahb_rise_near && result.rdata === 32'h0))))
        fail($sformatf("ID read in the first address phase after hresetn rose: error %b value %h", result.error, result.rdata));
      if (position == 2 && (result.error || result.rdata !== ID_VALUE))
        fail($sformatf("ID read at hclk edge %0d after hresetn rose: error %b value %h", AHB_LEAVE_HCLK + 2, result.error, result.rdata));
    end
  endtask

  // Drive one reset edge at its placement
  task automatic overlap_edge(input bit core, input bit rise, input int placement);
    if (core && !rise) begin
      place_edge(placement);
      core_fall_near = to_hclk_rise($realtime) < WINDOW_NS;
      drop_rst_n();
      info($sformatf("rst_n falls %0.3f ns before an hclk edge", to_hclk_rise($realtime)));
    end else if (core) begin
      place_edge(placement);
      raise_rst_n();
      info($sformatf("rst_n rises %0.3f ns before an hclk edge", to_hclk_rise($realtime)));
    end else if (!rise) begin
      place_edge(placement);
      hresetn = 1'b0;
      ahb_fall_edge = hclk_edges;
      ahb_rise_edge = NEVER;
      data_written_known = 1'b0;
      data2_clear_pending = 1'b1;
      info($sformatf("hresetn falls %0.3f ns before an hclk edge", to_hclk_rise($realtime)));
    end else begin
      // Stop the probe while the slave still ignores it, so that the bus is idle for the first address phases
      probe_on = 1'b0;
      while (probe_running) @(posedge hclk);
      place_edge(placement);
      ahb_rise_near = to_hclk_rise($realtime) < WINDOW_NS;
      hresetn = 1'b1;
      ahb_rise_edge = hclk_edges;
      ahb_rise_clk_edge = clk_edges;
      info($sformatf("hresetn rises %0.3f ns before an hclk edge", to_hclk_rise($realtime)));
      fork check_first_address_phase(); join_none
    end
  endtask

  task automatic overlap_round(input string what, input bit core_first, input bit core_rises_first, input real fall_gap,
                               input real low_time, input real rise_gap, input int place_first, input int place_second,
                               input int place_third, input int place_fourth, input bit expect_held);
    logic [255:0] staged_rule;
    logic [31:0] status;
    longint timeout;
    info(what);

    // Stage a rule low half for the core reset to clear
    staged_rule = rule_bits(make_rule(1, 1, 5, 3, TAG_MISS + 1));
    table_command(command_word(KIND_RULE_LOW, 3, 3, 0), staged_rule[127:0]);

    // Post a command and a snapshot at full rate, where they stay pending
    feed_all_tags();
    feed_idle_gap = 0;
    feed_mode = FEED_BENCH;
    wait_clk(40);
    post_table_command(command_word(KIND_ACTION, 0, 0, 40), random128());
    reg_write(COUNTER_REQUEST, action_counter(10));
    read_status(status);
    if (!status[BUSY_BIT] || status[DONE_BIT]) fail($sformatf("STATUS %h with a command and a snapshot pending at full rate", status));

    // Start the probe
    busy_pending = 1'b1;
    data2_model = data_written[2];
    data2_clear_pending = 1'b0;
    data2_kept = 0;
    ahb_fall_edge = NEVER;
    ahb_rise_edge = NEVER;
    ahb_rise_clk_edge = NEVER;
    fall_hclk_edge = NEVER;
    core_fall_near = 1'b0;
    ahb_rise_near = 1'b0;
    probe_ready_again = 1'b1;
    probe_not_ready = 0;
    probe_errors = 0;
    probe_ignored = 0;
    probe_unsure = 0;
    okay_clk_edges.delete();
    probe_on = 1'b1;
    fork overlap_probe(); join_none
    wait_clk($urandom_range(10, 30));

    // Drive both falls, then both rises
    overlap_edge(core_first, 1'b0, place_first);
    #(fall_gap);
    overlap_edge(!core_first, 1'b0, place_second);
    #(low_time);
    overlap_edge(core_rises_first, 1'b1, place_third);
    #(rise_gap);
    overlap_edge(!core_rises_first, 1'b1, place_fourth);

    // Wait for the probe to see the core ready, then stop it
    timeout = hclk_edges + 200;
    while (!probe_ready_again && hclk_edges < timeout) @(posedge hclk);
    if (!probe_ready_again) fail("CORE_READY did not read 1 within 200 hclk cycles of the last reset edge");
    wait_hclk(24);
    probe_on = 1'b0;
    while (probe_running) @(posedge hclk);
    info($sformatf("%0d transfers taken at hclk edges 1 and 2 after rst_n fell, %0d ignored in the AHB reset, %0d in the window of the third edge",
                   probe_taken_early, probe_ignored, probe_unsure));
    info($sformatf("%0d STATUS reads with CORE_READY 0, %0d transfers answered with ERROR, CORE_READY 1 from hclk edge %0d after rst_n rose and %0d after hresetn rose",
                   probe_not_ready, probe_errors, probe_ready_edge, ready_after_ahb_rise));
    if (expect_held && probe_not_ready + probe_errors == 0)
      fail("no ERROR or CORE_READY 0 seen while the slave was out of its own reset and the core was in reset");

    // Check the lookup path against the transfers that completed with OKAY
    if (core_phase != PHASE_NORMAL) begin
      fail("no result after the core reset");
    end else begin
      info($sformatf("last result %0d edges after rst_n fell, headers taken again %0d cycles after rst_n rose, %s", last_result_after_fall,
                     opened_edge - rise_edge, opened_edge < ahb_rise_clk_edge ? string'("hresetn still low") : string'("after hresetn rose")));
      if (first_ready_clk_edge + 1 < opened_edge)
        fail($sformatf("CORE_READY read 1 at clk edge %0d, before the core took headers again at edge %0d", first_ready_clk_edge, opened_edge));
      foreach (okay_clk_edges[position])
        if (okay_clk_edges[position] > reach_edge && okay_clk_edges[position] + 1 < opened_edge)
          fail($sformatf("transfer completed with OKAY at clk edge %0d, while the core was in reset (edges %0d to %0d)",
                         okay_clk_edges[position], reach_edge, opened_edge));
    end

    // Check STATUS once the copy is fresh, and the register file
    wait_hclk(20);
    read_status(status);
    if (!status[READY_BIT] || status[BUSY_BIT] || status[DONE_BIT]) fail($sformatf("STATUS %h after both resets", status));
    expect_status_bits(status, 1, 0, "after both resets, with every lookup missing");
    reg_expect(COMMAND, 32'h0);
    reg_expect(COUNTER_REQUEST, 32'h0);
    reg_expect(DATA0, 32'h0);
    reg_expect(8'h14, 32'h0);
    reg_expect(DATA2, data2_model);
    reg_expect(DATA3, 32'h0);
    info($sformatf("register file cleared, %0d DATA2 writes completed with OKAY and the last one kept", data2_kept));

    // Check that nothing pending came back and that memories and counters were kept
    drain_lookups();
    wait_clk(100);
    read_status(status);
    if (status[BUSY_BIT] || status[DONE_BIT]) fail($sformatf("STATUS %h: a discarded command or snapshot came back", status));
    check_counter(KEPT_COUNTER);
    table_command(command_word(KIND_DEFAULT_ACTION, 0, 0, 0), 128'h3);
    write_bench_roots();
    write_bench_profiles();
    bench_batch(30, 20);

    // Write the high half alone, which matches every key once the staged low half is gone
    table_command(command_word(KIND_RULE_HIGH, 3, 3, 203), staged_rule[255:128]);
    bench_rules[3][3] = make_rule(1, 1, 5, 3, -1);
    bench_batch(30, 20);
    write_bench_rule(3, 3, make_rule(0, 0, 900, 28, TAG_INVALID));
  endtask

  task automatic test_overlap_reset();
    program_bench_table();
    table_command(command_word(KIND_DEFAULT_ACTION, 0, 0, 0), 128'h3);
    clear_counter(KEPT_COUNTER, counter_value(77, 123_456));
    bench_batch(30, 20);

    overlap_round("rst_n falls first and rises first", 1, 1, 3.2, 40.0, 75.0,
                  PLACE_AWAY, PLACE_AWAY, PLACE_AWAY, PLACE_AWAY, 1'b0);
    overlap_round("rst_n falls first, hresetn rises first", 1, 0, 15.0, 30.0, 30.0,
                  PLACE_AWAY, PLACE_AWAY, PLACE_AWAY, PLACE_AWAY, 1'b1);
    overlap_round("hresetn falls first, rst_n rises first", 0, 1, 2.5, 40.0, 50.0,
                  PLACE_AWAY, PLACE_AWAY, PLACE_AWAY, PLACE_AWAY, 1'b0);
    overlap_round("hresetn falls first and rises first", 0, 0, 8.0, 30.0, 30.0,
                  PLACE_AWAY, PLACE_AWAY, PLACE_AWAY, PLACE_AWAY, 1'b1);
    overlap_round("rst_n first both ways, edges beside clock edges", 1, 1, 10.0, 40.0, 75.0,
                  PLACE_BEFORE_HCLK, PLACE_AFTER_CLK, PLACE_BEFORE_CLK, PLACE_BEFORE_HCLK, 1'b0);
    overlap_round("hresetn first both ways, edges beside clock edges", 0, 0, 2.0, 30.0, 2.5,
                  PLACE_BEFORE_HCLK, PLACE_AFTER_CLK, PLACE_AFTER_HCLK, PLACE_BEFORE_HCLK, 1'b0);
    overlap_round("rst_n pulse of 0.3 ns inside the AHB reset", 0, 1, 7.5, 0.3, 60.0,
                  PLACE_AWAY, PLACE_AWAY, PLACE_EXACT, PLACE_AWAY, 1'b0);
    overlap_round("both resets 0.2 ns apart, rst_n falls first and rises last", 1, 0, 0.2, 35.0, 0.2,
                  PLACE_AWAY, PLACE_EXACT, PLACE_AWAY, PLACE_EXACT, 1'b0);
  endtask

  // Check priorities, ties and the default action

  task automatic priority_pass(input string what, input int gap_chance, input bit remap_misses, input int new_default);
    int profiles [4];
    int misses;
    int deny;
    foreach (profiles[profile]) profiles[profile] = 0;
    misses = 0;
    deny = 0;
    for (int index = 0; index < PRIORITY_LOOKUP_LINES; index++) begin
      logic [143:0] expected;
      slot_t slot;
      expected = priority_expected[index];
      if (!expected[141]) begin
        misses++;
        if (remap_misses) expected[127:0] = action_word[new_default];
      end
      if (expected[140]) deny++;
      profiles[priority_lookups[index][17:16]]++;
      slot = given_slot(priority_lookups[index], expected);
      slot.index = index;
      plan.push_back(slot);
      if ($urandom_range(0, 99) < gap_chance) plan.push_back(idle_slot());
    end
    drain_lookups();
    info($sformatf("%s: %0d lookups, %0d misses, %0d deny, profiles %0d %0d %0d %0d", what, PRIORITY_LOOKUP_LINES, misses, deny,
                   profiles[0], profiles[1], profiles[2], profiles[3]));
  endtask

  // Walk every select value through every key byte

  function automatic logic [143:0] crossbar_key(input logic [107:0] profile, input logic [383:0] header);
    logic [143:0] key;
    for (int j = 0; j < 18; j++) begin
      int select;
      select = profile[6*j +: 6];
      key[8*j +: 8] = select < 48 ? header[8*select +: 8] : 8'h00;
    end
    return key;
  endfunction

  // Match exactly one key: both prefixes at length 32, single-value port ranges, every other bit compared
  function automatic logic [255:0] exact_rule(input logic [143:0] key, input int rank, input bit deny, input int action);
    logic [255:0] bits;
    bits[255] = 1'b1;
    bits[254] = deny;
    bits[253:244] = 10'(rank);
    bits[243:236] = 8'(action);
    bits[235:204] = key[143:112];
    bits[203:198] = 6'd32;
    bits[197:166] = key[111:80];
    bits[165:160] = 6'd32;
    bits[159:144] = key[79:64];
    bits[143:128] = key[79:64];
    bits[127:112] = key[63:48];
    bits[111:96] = key[63:48];
    bits[95:48] = key[47:0];
    bits[47:0] = '1;
    return bits;
  endfunction

  function automatic logic [63:0] pass_node(input int child);
    logic [63:0] word;
    word = '0;
    word[50:35] = 16'h0001;
    word[58:51] = 8'(child);
    return word;
  endfunction

  task automatic write_rule_bits(input int tree, input int slot, input int row, input logic [255:0] bits);
    table_command(command_word(KIND_RULE_LOW, tree, slot, 0), bits[127:0]);
    table_command(command_word(KIND_RULE_HIGH, tree, slot, row), bits[255:128]);
  endtask

  task automatic test_crossbar();
    logic [107:0] profile;
    logic [383:0] header;
    logic [143:0] key;
    logic [255:0] bits;
    logic [143:0] expected [8];
    logic [383:0] headers [8];
    int action;
    int row;

    info("key crossbar: every select value in every key byte, in all four profiles");

    // Give each tree a straight walk to its own leaf row, with slots 2 and 3 empty
    for (int tree = 0; tree < 4; tree++) begin
      row = 240 + tree;
      for (int slot = 0; slot < 2; slot++) begin
        action = 240 + 2 * tree + slot;
        table_command(command_word(KIND_ACTION, 0, 0, action), random128());
      end
      for (int slot = 2; slot < 4; slot++) write_rule_bits(tree, slot, row, 256'h0);
      table_command(command_word(KIND_LEVEL2, tree, 0, 150 + tree), {64'h0, pass_node(row)});
      table_command(command_word(KIND_LEVEL1, tree, 0, 100 + tree), {64'h0, pass_node(150 + tree)});
      table_command(command_word(KIND_ROOT, tree, 0, 0), {64'h0, pass_node(100 + tree)});
    end

    // Rotate the selects by one per profile, so that 64 profiles give each key byte every value once.
    // A header and its complement load both values into every bit of the select path.
    for (int round = 0; round < 16; round++) begin
      for (int number = 0; number < 4; number++) begin
        int rotation;
        rotation = 4 * round + number;
        for (int j = 0; j < 18; j++) profile[6*j +: 6] = 6'((rotation + j) % 64);
        table_command(command_word(KIND_PROFILE, 0, 0, number), {20'h0, profile});
        for (int word = 0; word < 12; word++) header[32*word +: 32] = $urandom;
        for (int slot = 0; slot < 2; slot++) begin
          logic [383:0] variant;
          variant = slot == 0 ? header : ~header;
          variant[17:16] = 2'(number);
          key = crossbar_key(profile, variant);
          action = 240 + 2 * number + slot;
          bits = exact_rule(key, 500 + 100 * slot + number, slot, action);
          write_rule_bits(number, slot, 240 + number, bits);
          headers[2 * number + slot] = variant;
          expected[2 * number + slot] = {2'b00, 1'b1, 1'(slot), 2'(number), 10'(500 + 100 * slot + number), action_word[action]};
        end
      end
      for (int position = 0; position < 8; position++) begin
        slot_t slot;
        slot = given_slot(headers[position], expected[position]);
        slot.index = 8 * round + position;
        plan.push_back(slot);
        if ($urandom_range(0, 1) == 0) plan.push_back(idle_slot());
      end
      drain_lookups();
      if (round % 4 == 3) info($sformatf("select rotations 0 to %0d checked", 4 * round + 3));
    end
  endtask

  task automatic test_priority();
    logic [159:0] lines [$];
    int original;
    int replacement;

    $readmemh("tests/cases/priority/program.hex", priority_program);
    $readmemh("tests/cases/priority/lookups.hex", priority_lookups);
    $readmemh("tests/cases/priority/expected.hex", priority_expected);
    foreach (priority_program[line]) lines.push_back(priority_program[line]);
    run_program("priority", lines);

    priority_pass("with gaps", 30, 1'b0, 0);
    priority_pass("back to back", 0, 1'b0, 0);
    info($sformatf("hits by tree %0d %0d %0d %0d", results_tree[0], results_tree[1], results_tree[2], results_tree[3]));

    original = default_action;
    replacement = -1;
    foreach (action_known[address])
      if (replacement < 0 && action_known[address] && action_word[address] !== action_word[original]) replacement = address;
    if (replacement < 0) fail("the priority set writes no second action");
    info($sformatf("DEFAULT_ACTION %0d to %0d", original, replacement));
    table_command(command_word(KIND_DEFAULT_ACTION, 0, 0, 0), 128'(replacement));
    priority_pass("new default action", 10, 1'b1, replacement);
    table_command(command_word(KIND_DEFAULT_ACTION, 0, 0, 0), 128'(original));
    priority_pass("default action restored", 0, 1'b0, 0);

    test_crossbar();
  endtask

  // Check tree walks and rule compares

  task automatic walk_pass(input string what, input int gap_chance);
    int misses;
    misses = 0;
    for (int index = 0; index < WALK_LOOKUP_LINES; index++) begin
      slot_t slot;
      if (!walk_expected[index][141]) misses++;
      slot = given_slot(walk_lookups[index], walk_expected[index]);
      slot.index = index;
      plan.push_back(slot);
      if ($urandom_range(0, 99) < gap_chance) plan.push_back(idle_slot());
    end
    drain_lookups();
    info($sformatf("%s: %0d lookups, %0d misses", what, WALK_LOOKUP_LINES, misses));
  endtask

  task automatic test_walk();
    logic [159:0] lines [$];

    $readmemh("tests/cases/walk/program.hex", walk_program);
    $readmemh("tests/cases/walk/lookups.hex", walk_lookups);
    $readmemh("tests/cases/walk/expected.hex", walk_expected);
    foreach (walk_program[line]) lines.push_back(walk_program[line]);
    run_program("walk", lines);

    // Run back to back first, so that a dead walk follows a live one
    walk_pass("back to back", 0);
    walk_pass("with gaps", 30);
    info($sformatf("hits by tree %0d %0d %0d %0d", results_tree[0], results_tree[1], results_tree[2], results_tree[3]));
  endtask

  // Check ERROR responses and decoding

  task automatic test_errors();
    logic [31:0] status;
    logic [31:0] value;
    logic [63:0] snapshot;
    logic [127:0] word;
    logic [127:0] rejected;
    ahb_request_t request;
    ahb_result_t result;
    int ids[$];
    int id;
    int counter;
    int offsets [7] = '{8'h28, 8'h2C, 8'h30, 8'h40, 8'h80, 8'hC4, 8'hFC};

    program_bench_table();
    bench_batch(20, 20);

    info("ID, address decode and read-back");
    reg_expect(ID, ID_VALUE);
    for (int round = 0; round < 4; round++) begin
      request = transfer(ID, 1'b0, 32'h0);
      request.address[31:8] = 24'($urandom);
      ahb_do(request, result);
      if (result.error || result.rdata !== ID_VALUE) fail($sformatf("ID at address %h reads %h", request.address, result.rdata));
    end
    for (int word_index = 0; word_index < 4; word_index++) begin
      value = random32();
      reg_write(DATA0 + 8'(4 * word_index), value);
      reg_expect(DATA0 + 8'(4 * word_index), value);
    end
    data_written_known = 1'b0;
    table_command(command_word(KIND_ACTION, 0, 0, 12), action_word[12]);
    reg_expect(COMMAND, command_word(KIND_ACTION, 0, 0, 12));
    counter_snapshot(action_counter(12), snapshot);
    reg_expect(COUNTER_REQUEST, action_counter(12));

    info("unmapped offsets read 0 and ignore writes");
    foreach (offsets[position]) begin
      reg_write(8'(offsets[position]), 32'hFFFF_FFFF);
      reg_expect(8'(offsets[position]), 32'h0);
      request = transfer(8'(offsets[position]), 1'b0, 32'h0);
      request.size = 3'd0;
      ahb_do(request, result);
      if (result.error || result.rdata !== 32'h0) fail($sformatf("byte read of offset %h: error %b value %h", offsets[position], result.error, result.rdata));
    end

    info("writes to read-only registers are ignored");
    reg_write(ID, 32'h0);
    reg_write(COUNTER_LOW, 32'hFFFF_FFFF);
    reg_write(COUNTER_HIGH, 32'hFFFF_FFFF);
    reg_write(STATUS, 32'hFFFF_FF00);
    reg_expect(ID, ID_VALUE);
    reg_expect(COUNTER_LOW, snapshot[31:0]);
    reg_expect(COUNTER_HIGH, snapshot[63:32]);
    read_status(status);
    if (status[BUSY_BIT] || !status[DONE_BIT] || !status[READY_BIT]) fail($sformatf("STATUS %h after writes to read-only bits", status));

    info("wrong hsize on every register");
    plan.push_back(bench_slot(TAG_TREE, 64));
    drain_lookups();
    wait_hclk(20);
    for (int offset = 0; offset <= 8'h24; offset += 4) begin
      for (int size = 0; size < 4; size++) begin
        if (size == 2) continue;
        request = transfer(8'(offset), 1'b0, 32'h0);
        request.size = 3'(size);
        write_expect_error(request);
        request.write = 1'b1;
        request.wdata = offset == 8'h08 ? command_word(KIND_ACTION, 0, 0, 13) : 32'hFFFF_FFFF;
        write_expect_error(request);
      end
    end
    data_written_known = 1'b0;
    reg_expect(COMMAND, command_word(KIND_ACTION, 0, 0, 12));
    reg_expect(COUNTER_REQUEST, action_counter(12));
    for (int word_index = 0; word_index < 4; word_index++) reg_expect(DATA0 + 8'(4 * word_index), action_word[12][32*word_index +: 32]);
    read_status(status);
    if (status[BUSY_BIT] || !status[DONE_BIT]) fail($sformatf("STATUS %h: a wrong-size write started a command or snapshot", status));
    expect_status_bits(status, 1, 1, "after wrong-size writes of STATUS");
    reg_expect(COUNTER_LOW, snapshot[31:0]);
    bench_batch(20, 0);

    info("command kinds 9 to 15");
    for (int kind = 9; kind < 16; kind++) begin
      write_expect_error(transfer(COMMAND, 1'b1, command_word(kind, 0, 0, 13)));
      read_status(status);
      if (status[BUSY_BIT]) fail($sformatf("command kind %0d set BUSY", kind));
    end
    reg_expect(COMMAND, command_word(KIND_ACTION, 0, 0, 12));

    info("RULE_HIGH with a slot of 4 or more changes nothing");
    for (int slot = 4; slot < 8; slot++) begin
      logic [255:0] bits;
      bits = rule_bits(make_rule(1, 1, 1000, 25, TAG_TREE + slot % 4));
      table_command(command_word(KIND_RULE_LOW, slot % 4, slot, 0), bits[127:0]);
      table_command(command_word(KIND_RULE_HIGH, slot % 4, slot, 200 + slot % 4), bits[255:128]);
    end
    bench_batch(40, 10);

    info("command and data writes while BUSY");
    feed_all_tags();
    feed_idle_gap = 0;
    feed_mode = FEED_BENCH;
    wait_clk(40);
    word = random128();
    word[8:0] = 9'(action_counter(13));
    rejected = random128();
    alternate_on = 1'b1;
    alternate_address = 13;
    alternate_word = word;
    begin
      int write_ids[5];
      for (int word_index = 0; word_index < 4; word_index++)
        ahb_push(transfer(DATA0 + 8'(4 * word_index), 1'b1, word[32*word_index +: 32]), write_ids[word_index]);
      ahb_push(transfer(COMMAND, 1'b1, command_word(KIND_ACTION, 0, 0, 13)), write_ids[4]);
      ahb_push(transfer(STATUS, 1'b0, 32'h0), id);
      for (int position = 0; position < 5; position++) begin
        ahb_wait(write_ids[position], result);
        if (result.error) fail("command write got ERROR");
      end
      ahb_wait(id, result);
      if (!result.rdata[BUSY_BIT]) fail("BUSY not set on the transfer right after the COMMAND write");
    end
    for (int word_index = 0; word_index < 4; word_index++)
      write_expect_error(transfer(DATA0 + 8'(4 * word_index), 1'b1, rejected[32*word_index +: 32]));
    write_expect_error(transfer(COMMAND, 1'b1, command_word(KIND_ACTION, 0, 0, 12)));
    write_expect_error(transfer(COMMAND, 1'b1, command_word(KIND_COUNTER_WRITE, 0, 0, 5)));
    for (int word_index = 0; word_index < 4; word_index++) reg_expect(DATA0 + 8'(4 * word_index), word[32*word_index +: 32]);
    reg_expect(COMMAND, command_word(KIND_ACTION, 0, 0, 13));
    read_status(status);
    if (!status[BUSY_BIT]) fail("BUSY cleared at full rate");
    feed_idle_gap = 4;
    poll_status(BUSY_BIT, 1'b0, 400, "command after idle slots return");
    action_word[13] = word;
    alternate_on = 1'b0;
    data_written[0] = word[31:0];
    data_written[1] = word[63:32];
    data_written[2] = word[95:64];
    data_written[3] = word[127:96];
    data_written_known = 1'b1;
    drain_lookups();
    bench_batch(40, 10);

    info("counter request while a snapshot is in progress");
    counter = action_counter(10);
    clear_counter(counter, 64'h0);
    clear_counter(action_counter(11), {28'h000_0007, 36'h0_0000_0007});
    ledger.delete();
    idle_edges.delete();
    ledger_on = 1'b1;
    feed_one_tag(TAG_TREE);
    feed_idle_gap = 0;
    feed_mode = FEED_BENCH;
    wait_clk(40);
    reg_write(COUNTER_REQUEST, 32'(counter));
    snapshot_request_edge = clk_edges;
    read_status(status);
    if (status[DONE_BIT]) fail("COUNTER_DONE set right after a request at full rate");
    write_expect_error(transfer(COUNTER_REQUEST, 1'b1, 32'(action_counter(11))));
    reg_expect(COUNTER_REQUEST, counter);
    feed_idle_gap = 4;
    poll_status(DONE_BIT, 1'b1, 400, "snapshot after idle slots return");
    snapshot_done_edge = clk_edges;
    reg_read(COUNTER_LOW, snapshot[31:0]);
    reg_read(COUNTER_HIGH, snapshot[63:32]);
    drain_lookups();
    ledger_on = 1'b0;
    check_split(counter, snapshot, 64'h0, 1'b0, snapshot_request_edge - 1, snapshot_done_edge, "snapshot with a rejected request");
    check_counter(action_counter(11));

    info("deselected and idle transfers are ignored");
    request = transfer(8'h10, 1'b1, 32'h0BAD_0BAD);
    request.select = 1'b0;
    ahb_do(request, result);
    request.select = 1'b1;
    request.trans = 2'b00;
    ahb_do(request, result);
    request = transfer(COMMAND, 1'b1, command_word(KIND_ACTION, 0, 0, 13));
    request.select = 1'b0;
    ahb_do(request, result);
    request.address[7:0] = STATUS;
    request.wdata = 32'hFF;
    request.select = 1'b1;
    request.trans = 2'b00;
    ahb_do(request, result);
    reg_expect(DATA0, data_written[0]);
    read_status(status);
    if (status[BUSY_BIT]) fail("a deselected COMMAND write posted a command");

    info("INCR4 burst write taken beat by beat");
    ids.delete();
    for (int beat = 0; beat < 4; beat++) begin
      request = transfer(DATA0 + 8'(4 * beat), 1'b1, 32'hB000_0000 + beat);
      request.burst = 3'b011;
      request.trans = beat == 0 ? 2'b10 : 2'b11;
      ahb_push(request, id);
      ids.push_back(id);
    end
    foreach (ids[position]) begin
      ahb_wait(ids[position], result);
      if (result.error) fail("burst beat got ERROR");
    end
    for (int beat = 0; beat < 4; beat++) reg_expect(DATA0 + 8'(4 * beat), 32'hB000_0000 + beat);
    data_written_known = 1'b0;
    bench_batch(20, 10);
  endtask

  // Start the watchdog and the test named by +test

  initial begin : watchdog
    realtime limit;
    #1;
    case (test_name)
      "workload": limit = 400_000;
      "rewrite": limit = 200_000;
      default: limit = 100_000;
    endcase
    #(limit);
    error_limit = 1;
    fail($sformatf("watchdog: the run did not finish in %0.0f ns", limit));
  end

  initial begin : main
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("errors=%d", error_limit));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    foreach (results_tree[tree]) results_tree[tree] = 0;
    foreach (counter_packets[counter]) begin
      counter_packets[counter] = 0;
      counter_bytes[counter] = 0;
    end
    foreach (action_known[address]) action_known[address] = 1'b0;
    info($sformatf("clk period %0.3f ns, hclk period %0.3f ns", clk_period, 2.0 * hclk_half));

    start_up();
    case (test_name)
      "workload": test_workload();
      "rewrite": test_rewrite();
      "counters": test_counters();
      "status": test_status();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "overlap_reset": test_overlap_reset();
      "priority": test_priority();
      "errors": test_errors();
      "walk": test_walk();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain_lookups();
    info($sformatf("%0d headers, %0d results, %0d table commands, %0d AHB transfers", headers_driven, results_total,
                   commands_run, ahb_completed));
    $display("FIGURE cycles %0d", clk_edges);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
