// chambray-pce top-level testbench

`timescale 1ns/1ps

module chambray_pce_tb;

  localparam int CREDITS = 40;
  localparam int LATENCY = 33;
  localparam int LATENCY_AFTER_BACKPRESSURE = 39;
  localparam int LATENCY_BOUND = 44;
  localparam int WINDOW_CYCLES = 2000;
  localparam int PROGRAM_DEPTH = 8192;
  localparam int KEY_DEPTH = 16384;
  localparam int ERROR_LIMIT = 20;
  localparam int CYCLE_LIMIT = 400000;
  localparam int REQUEST_LIMIT = 1000;
  localparam int DRAIN_LIMIT = 5000;
  localparam real MGMT_PERIOD = 5.0;
  localparam real RESET_MINIMUM = 4 * MGMT_PERIOD;

  // program opcodes and hooks, as written by model/make_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_REG_READ = 8'h02;
  localparam logic [7:0] OP_KEYS = 8'h03;
  localparam logic [7:0] OP_DRAIN = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_READY = 8'h06;
  localparam logic [7:0] OP_HOOK = 8'h07;
  localparam logic [7:0] OP_WINDOW = 8'h08;
  localparam logic [7:0] OP_SKIP = 8'h09;
  localparam logic [7:0] OP_GROUPS = 8'h0A;
  localparam int HOOK_CORE_RESET = 1;
  localparam int HOOK_MGMT_RESET = 2;
  localparam int HOOK_BOTH_RESETS = 3;
  localparam int HOOK_TRANSFER_SWEEP = 4;
  localparam int HOOK_RESET_RELEASE = 5;
  localparam int HOOK_COMMAND_RESET = 6;
  localparam int HOOK_CYCLE_SWEEP = 7;
  localparam int HOOK_MINIMUM_RESET = 8;
  localparam int FLAG_TRACKED = 1;
  localparam int FLAG_SEED = 2;
  localparam int WRITE_TRACKED = 1;
  localparam int WRITE_AFTER_GAP = 2;

  localparam logic [15:0] ADDR_CONTROL = 16'h0000;
  localparam logic [15:0] ADDR_SEED0_LOW = 16'h0002;
  localparam logic [15:0] ADDR_GROUPS = 16'h0006;
  localparam logic [15:0] SWEEP_TILE = 16'h2600;

  localparam int TRAFFIC_LEAD = 40;

  // Under full traffic tile 7's level-0 and bitmap SRAMs are idle only 3 and 8 cycles after a key_ready gap.
  localparam int TILE7_TRIE_SLOT = 3;
  localparam int TILE7_BITMAP_SLOT = 8;

  // ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          key_valid = 1'b0;
  logic          key_ready;
  logic [143:0]  key_data = '0;
  logic          result_valid;
  logic          result_ready = 1'b0;
  logic [34:0]   result_data;
  logic          mgmt_clk = 1'b0;
  logic          mgmt_rst_n = 1'b1;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [35:0]   scan_in = '0;
  logic [35:0]   scan_out;

  chambray_pce dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .key_data     (key_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .mgmt_clk     (mgmt_clk),
    .mgmt_rst_n   (mgmt_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run selection, and the group count the cases were generated for
  string test_name;
  int groups = 0;
  int unsigned seed = 1;
  real period_ns = 1.0;
  logic [127:0] program_records [PROGRAM_DEPTH];
  logic [223:0] key_records [KEY_DEPTH];

  // error reporting
  int errors = 0;
  longint cycle = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("run %s: %0d keys checked, %0d requests, %0d cycles", test_name, checked_keys, request_count, cycle);
      $display("BENCH PASS");
    end
    else begin
      $display("run %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, text);
    if (errors >= ERROR_LIMIT) begin
      $display("run %s: stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(0.31);
    forever begin
      #(MGMT_PERIOD / 2.0) mgmt_clk = ~mgmt_clk;
    end
  end

  // random numbers from the run's seed
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state ^ (random_state >> 15);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_next() % limit;
  endfunction

  // key source and result checker state
  typedef struct {
    int     index;
    longint accepted;
    longint offered;
  } flight_t;

  flight_t      flight [$];
  int           key_pointer = 0;
  int           send_limit = 0;
  int           valid_percent = 100;
  int           ready_percent = 100;
  bit           skip_keys = 1'b0;
  int           checked_keys = 0;
  int           max_latency = 0;
  int           max_latency_bounded = 0;
  int           bounded_keys = 0;
  longint       ready_low_cycle = -1;
  bit           backlog = 1'b0;
  bit           hold_pending = 1'b0;
  logic [34:0]  hold_data;
  longint       last_progress = 0;

  // lookup enable as last written: 0, 1, or 2 while a write is in flight
  int           enable_state = 0;
  int           gap_count = 0;
  bit           gap_visible = 1'b1;
  bit           command_open = 1'b0;
  longint       gap_allowed_until = -1;
  longint       reset_seen_cycle = -1000;

  // A command lost to a management reset may still make its gap after the loss.
  bit           orphan_gap = 1'b0;
  longint       gap_watch_from = -1;
  longint       gap_cycles [$];

  // tracked table write: keys done before it see old words, keys after its acknowledge new ones
  longint       tracked_start = -1;
  longint       tracked_end = -1;

  // measured window
  bit           window_armed = 1'b0;
  longint       window_first = -1;
  int           window_keys = 0;

  function automatic logic [34:0] expected_for(flight_t entry, output logic [34:0] alternative, output bit either);
    logic [223:0] record;
    logic [7:0]   flags;
    longint       margin;
    record = key_records[entry.index];
    flags = record[223:216];
    alternative = record[214:180];
    either = 1'b0;
    if (flags[0]) begin
      // a table write may land in any idle slot, so only keys whose reads all ended are sure to see the old word
      margin = flags[1] ? 24 : 33;
      if (tracked_start < 0 || entry.accepted < tracked_start - margin) begin
        return record[178:144];
      end
      if (tracked_end >= 0 && entry.accepted > tracked_end) begin
        return record[214:180];
      end
      either = 1'b1;
    end
    return record[178:144];
  endfunction

  function automatic string show_result(logic [34:0] value);
    return $sformatf("handle %04h hit %0d second %0d no_group %0d rule %03h action %01h",
                     value[34:19], value[18], value[17], value[16], value[15:4], value[3:0]);
  endfunction

  // core-side checks and drivers
  always @(posedge clk) begin
    bit          accepted;
    bit          returned;
    int          outstanding;
    logic [34:0] expected;
    logic [34:0] alternative;
    bit          either;
    int          latency;
    cycle++;
    outstanding = flight.size();
    accepted = key_valid && key_ready;
    returned = result_valid && result_ready;

    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: run is too long");
      finish_run();
    end

    // Check the ports while the core is in reset.
    if (!rst_n) begin
      if (key_ready) fail("key_ready high while rst_n is low");
      if (result_valid) fail("result_valid high while rst_n is low");
      accepted = 1'b0;
      returned = 1'b0;
      flight.delete();
      hold_pending = 1'b0;
      backlog = 1'b0;
      if (!((request_busy || request_go) && request_is_write && request_address == ADDR_CONTROL)) enable_state = 0;
      reset_seen_cycle = cycle;
    end
    else begin
      // Check key_ready against the enable, the credits and the command gaps.
      if (enable_state == 0 && key_ready) begin
        fail("key_ready high while lookups are disabled");
      end
      if (enable_state == 1 && outstanding >= CREDITS && key_ready) begin
        fail($sformatf("key_ready high with %0d keys in flight", outstanding));
      end
      if (enable_state == 1 && outstanding < CREDITS && !key_ready && cycle > reset_seen_cycle + 4) begin
        if (command_open || cycle <= gap_allowed_until) begin
          gap_count++;
          if (gap_watch_from >= 0 && cycle >= gap_watch_from) gap_cycles.push_back(cycle);
        end
        else begin
          fail($sformatf("key_ready low with %0d keys in flight and no table command", outstanding));
        end
      end
      if (enable_state != 1 || outstanding >= CREDITS) begin
        gap_visible = 1'b0;
      end

      // Check that the ports stay closed while the synchronizer still holds the reset.
      if (cycle <= reset_seen_cycle + 2) begin
        if (key_ready) fail($sformatf("key_ready high %0d cycles after rst_n rose", cycle - reset_seen_cycle));
        if (result_valid) fail($sformatf("result_valid high %0d cycles after rst_n rose", cycle - reset_seen_cycle));
      end

      // Check that a held result stays.
      if (hold_pending) begin
        if (!result_valid) fail("result_valid fell before the result was taken");
        else if (result_data !== hold_data) fail("result_data changed while result_ready was low");
      end
      hold_pending = result_valid && !result_ready;
      hold_data = result_data;

      // Check the result in order, and its latency.
      if (result_valid) begin
        if (flight.size() == 0) begin
          fail($sformatf("result offered with no key in flight: %s", show_result(result_data)));
          returned = 1'b0;
        end
        else begin
          if (flight[0].offered < 0) begin
            flight[0].offered = cycle;
            latency = int'(cycle - flight[0].accepted);
            if (latency > max_latency) max_latency = latency;
            if (latency < LATENCY) begin
              fail($sformatf("key %0d offered %0d cycles after acceptance, under %0d", flight[0].index, latency, LATENCY));
            end
            if (!backlog && latency != LATENCY) begin
              fail($sformatf("key %0d offered %0d cycles after acceptance with an empty queue, not %0d",
                             flight[0].index, latency, LATENCY));
            end
            if (ready_low_cycle < flight[0].accepted) begin
              bounded_keys++;
              if (latency > max_latency_bounded) max_latency_bounded = latency;
              if (latency > LATENCY_BOUND) begin
                fail($sformatf("key %0d offered %0d cycles after acceptance, over the bound of %0d",
                               flight[0].index, latency, LATENCY_BOUND));
              end
              else if (latency > LATENCY_AFTER_BACKPRESSURE) begin
                fail($sformatf("key %0d offered %0d cycles after acceptance, over %0d",
                               flight[0].index, latency, LATENCY_AFTER_BACKPRESSURE));
              end
            end
          end
          if (returned) begin
            expected = expected_for(flight[0], alternative, either);
            if (result_data !== expected && !(either && result_data === alternative)) begin
              if (either) begin
                fail($sformatf("key %0d: result %s, expected %s or %s", flight[0].index, show_result(result_data),
                               show_result(expected), show_result(alternative)));
              end
              else begin
                fail($sformatf("key %0d accepted in cycle %0d: result %s, expected %s", flight[0].index, flight[0].accepted,
                               show_result(result_data), show_result(expected)));
              end
            end
            checked_keys++;
            last_progress = cycle;
            void'(flight.pop_front());
          end
        end
      end
      if (result_valid && !result_ready) backlog = 1'b1;
      if (!result_ready) ready_low_cycle = cycle;

      // Take the accepted key.
      if (accepted) begin
        if (key_pointer >= send_limit) begin
          fail("key accepted that was not offered");
        end
        else begin
          flight.push_back('{index: key_pointer, accepted: cycle, offered: -1});
          key_pointer++;
          last_progress = cycle;
          if (window_armed && window_first < 0) window_first = cycle;
          if (window_first >= 0 && cycle < window_first + WINDOW_CYCLES) window_keys++;
        end
      end
      if (flight.size() == 0 && !result_valid) backlog = 1'b0;
    end

    // Drive the next key and the result ready.
    if (skip_keys) begin
      key_pointer = send_limit;
      skip_keys = 1'b0;
    end
    if (key_valid && !accepted && key_pointer < send_limit) begin
      key_valid <= 1'b1;
    end
    else if (key_pointer < send_limit && random_below(100) < valid_percent) begin
      key_valid <= 1'b1;
      key_data <= key_records[key_pointer][143:0];
    end
    else begin
      key_valid <= 1'b0;
      key_data <= {random_next(), random_next(), random_next(), random_next(), random_next()};
    end
    result_ready <= random_below(100) < ready_percent;
  end

  // register port driver and checks
  bit           request_go = 1'b0;
  bit           request_busy = 1'b0;
  bit           request_done = 1'b0;
  bit           request_aborted = 1'b0;
  bit           request_early = 1'b0;
  bit           request_is_write;
  logic [15:0]  request_address;
  logic [31:0]  request_data;
  logic [31:0]  request_rdata;
  longint       request_start;
  longint       request_end;
  int           request_count = 0;
  int           request_age = 0;
  bit           ack_previous = 1'b0;
  longint       mgmt_edge = 0;
  longint       request_raise_edge;
  longint       request_ack_edge;

  always @(posedge mgmt_clk) begin
    mgmt_edge++;
    if (reg_ack) begin
      if (!mgmt_rst_n || !rst_n) fail("reg_ack high while a reset is active");
      if (!reg_req) fail("reg_ack without a request");
      if (ack_previous) fail("reg_ack high for more than one cycle");
    end
    ack_previous = reg_ack;

    if (!mgmt_rst_n && !(request_go && request_early)) begin
      // A request not yet raised is lost with the management side, as one in progress is.
      reg_req <= 1'b0;
      if (request_busy || request_go) begin
        request_go = 1'b0;
        request_busy = 1'b0;
        request_aborted = 1'b1;
        request_done = 1'b1;
      end
    end
    else if (request_busy) begin
      request_age++;
      if (reg_ack && reg_req) begin
        request_rdata = reg_rdata;
        request_end = cycle;
        request_ack_edge = mgmt_edge;
        request_busy = 1'b0;
        request_done = 1'b1;
        reg_req <= 1'b0;
        reg_write <= 1'b0;
        reg_addr <= 16'(random_next());
        reg_wdata <= random_next();
      end
      else if (request_age > REQUEST_LIMIT) begin
        fail($sformatf("watchdog: request to %04h not acknowledged", request_address));
        finish_run();
      end
    end
    else if (request_go) begin
      request_go = 1'b0;
      request_early = 1'b0;
      request_busy = 1'b1;
      request_age = 0;
      request_start = cycle;
      request_raise_edge = mgmt_edge;
      request_count++;
      reg_req <= 1'b1;
      reg_write <= request_is_write;
      reg_addr <= request_address;
      reg_wdata <= request_data;
    end
  end

  task automatic request_begin(bit is_write, logic [15:0] address, logic [31:0] data);
    request_is_write = is_write;
    request_address = address;
    request_data = data;
    request_done = 1'b0;
    request_aborted = 1'b0;
    if (is_write && address == ADDR_CONTROL) enable_state = 2;
    if (is_write && address[15:12] != 4'h0 && address[7:0] == 8'h09) begin
      command_open = 1'b1;
      gap_count = 0;
      gap_visible = 1'b1;
    end
    request_go = 1'b1;
  endtask

  task automatic request_wait(output logic [31:0] rdata, output bit aborted);
    wait (request_done);
    rdata = request_rdata;
    aborted = request_aborted;
    if (request_is_write && request_address == ADDR_CONTROL) begin
      enable_state = aborted ? 2 : int'(request_data[0]);
    end
    if (command_open) begin
      command_open = 1'b0;
      if (aborted) begin
        gap_allowed_until = cycle + 400;
        orphan_gap = gap_count == 0;
      end
      else begin
        if (gap_count > (orphan_gap && request_start <= gap_allowed_until ? 2 : 1)) begin
          fail($sformatf("%0d key_ready gaps for one table command", gap_count));
        end
        orphan_gap = 1'b0;
        if (gap_visible && gap_count == 0 && request_data[31:30] <= 2'd1 && table_present(request_data[11:8])) begin
          fail("no key_ready gap for a table command under traffic");
        end
      end
    end
  endtask

  // Tell whether a COMMAND table number names a table at this group count
  function automatic bit table_present(logic [3:0] table_number);
    if (table_number <= 4'd3 || table_number == 4'd8) return 1'b1;
    if (table_number >= 4'd4 && table_number <= 4'd7) return int'(table_number) - 4 < groups / 256;
    return table_number == 4'd9 && groups / 256 == 5;
  endfunction

  task automatic register_access(bit is_write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata);
    bit aborted;
    request_begin(is_write, address, data);
    request_wait(rdata, aborted);
    if (aborted) fail($sformatf("request to %04h aborted", address));
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] rdata;
    register_access(1'b0, address, 32'h0, rdata);
    if ((rdata & mask) !== (expected & mask)) begin
      fail($sformatf("read %04h: %08h, expected %08h (mask %08h)", address, rdata, expected, mask));
    end
  endtask

  // resets
  task automatic wait_core(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_mgmt(int count);
    repeat (count) @(posedge mgmt_clk);
  endtask

  bit done_at_reset;

  task automatic assert_resets(bit core, bit mgmt, real length);
    string which;
    // Fall and rise away from both clock edges, so the ports see an asynchronous reset.
    #(0.13 + 0.1 * real'(random_below(5)));
    done_at_reset = request_done;
    if (core) rst_n = 1'b0;
    if (mgmt) mgmt_rst_n = 1'b0;
    which = core && mgmt ? "both resets" : core ? "core reset" : "management reset";
    $display("cycle %0d: %s asserted for %.2f ns", cycle, which, length);
    #(length);
    if (core) rst_n = 1'b1;
    if (mgmt) mgmt_rst_n = 1'b1;
  endtask

  task automatic hook_core_reset(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          aborted;
    int          saved_percent;
    wait_core(30 + random_below(90));
    saved_percent = valid_percent;
    valid_percent = 100;
    request_begin(1'b1, address, data);
    wait_mgmt(1 + random_below(4));
    assert_resets(1'b1, 1'b0, RESET_MINIMUM + 0.7);
    wait_core(4);
    valid_percent = saved_percent;
    request_wait(rdata, aborted);
    if (aborted) fail("request aborted by a core reset");
    register_check(ADDR_CONTROL, 32'h0);

    // Repeat a write that finished before the reset, which cleared it.
    if (done_at_reset) register_write(address, data);
  endtask

  task automatic hook_mgmt_reset(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          aborted;
    request_begin(1'b1, address, data);
    wait_mgmt(1 + random_below(6));
    assert_resets(1'b0, 1'b1, RESET_MINIMUM + 0.4);
    request_wait(rdata, aborted);
    if (!aborted && !done_at_reset) fail("request acknowledged across a management reset");
    register_check(ADDR_CONTROL, 32'h1);
  endtask

  task automatic hook_both_resets(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          aborted;
    wait_core(20 + random_below(200));
    request_begin(1'b1, address, data);
    wait_mgmt(random_below(8));
    assert_resets(1'b1, 1'b1, RESET_MINIMUM);
    request_wait(rdata, aborted);
    register_check(ADDR_CONTROL, 32'h0);
  endtask

  // Reset from the state that the program left, at exactly the minimum length, with a
  // write in flight for lead mgmt_clk cycles (0 for a random 0 to 7) and a key offered
  // in every cycle around the reset.
  task automatic hook_minimum_reset(bit core, bit mgmt, logic [15:0] address, logic [31:0] data, int lead);
    logic [31:0] rdata;
    bit          aborted;
    int          saved_percent;
    string       outcome;
    wait_core(random_below(60));
    saved_percent = valid_percent;
    valid_percent = 100;
    request_begin(1'b1, address, data);
    wait_mgmt(lead != 0 ? lead : int'(random_below(8)));
    assert_resets(core, mgmt, RESET_MINIMUM);
    wait_core(4);
    valid_percent = saved_percent;
    request_wait(rdata, aborted);
    if (mgmt && !aborted && !done_at_reset) fail("request acknowledged across a management reset");
    if (!mgmt && aborted) fail("request aborted by a core reset");
    outcome = done_at_reset ? "acknowledged before the reset" : aborted ? "lost" : "carried out after the reset";
    $display("cycle %0d: write %04h=%08h %s", cycle, address, data, outcome);

    // Repeat a write that was acknowledged before a core reset cleared it.
    if (core && !mgmt && done_at_reset) register_write(address, data);
  endtask

  // Sweep each reset over each cycle of a top write, a tile read and a table write.
  task automatic hook_transfer_sweep();
    logic [31:0] stage [8];
    logic [31:0] seed0_low;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] word [4];
    bit          aborted;
    bit          done_before;
    int          length [3];
    for (int lane = 0; lane < 8; lane++) begin
      stage[lane] = random_next();
      register_write(SWEEP_TILE + 16'(lane), stage[lane]);
    end
    for (int lane = 0; lane < 4; lane++) word[lane] = stage[lane];
    register_write(SWEEP_TILE + 16'h09, 32'h0000_0877);
    seed0_low = 32'h0;
    register_check(ADDR_SEED0_LOW, 32'h0);

    // Measure each transfer undisturbed.
    for (int target = 0; target < 3; target++) begin
      longint start;
      start = cycle;
      case (target)
        0: register_write(ADDR_SEED0_LOW, seed0_low);
        1: register_check(SWEEP_TILE + 16'h02, stage[2]);
        default: register_write(SWEEP_TILE + 16'h09, 32'h0000_0877);
      endcase
      length[target] = int'((cycle - start) / 5) + 2;
      $display("transfer %0d takes %0d core cycles", target, cycle - start);
    end

    for (int core = 1; core >= 0; core--) begin
      for (int target = 0; target < 3; target++) begin
        for (int offset = 0; offset <= length[target]; offset += (target == 2 ? 2 : 1)) begin
          value = random_next();
          case (target)
            0: request_begin(1'b1, ADDR_SEED0_LOW, value);
            1: request_begin(1'b0, SWEEP_TILE + 16'h02, 32'h0);
            default: begin
              for (int lane = 0; lane < 4; lane++) begin
                stage[lane] = random_next();
                register_write(SWEEP_TILE + 16'(lane), stage[lane]);
              end
              request_begin(1'b1, SWEEP_TILE + 16'h09, 32'h0000_0877);
            end
          endcase
          wait_mgmt(offset);
          wait_core(offset % 5);
          assert_resets(core[0], !core[0], RESET_MINIMUM + 0.05 * real'(offset));
          done_before = done_at_reset;
          request_wait(rdata, aborted);

          if (core) begin
            // The request is carried out once, after the reset unless it was acknowledged before.
            if (aborted) fail("request aborted by a core reset");
            case (target)
              0: begin
                seed0_low = done_before ? 32'h0 : value;
                register_check(ADDR_SEED0_LOW, seed0_low);
              end
              1: begin
                if (rdata !== stage[2]) fail($sformatf("read across a core reset: %08h, expected %08h", rdata, stage[2]));
              end
              default: begin
                for (int lane = 0; lane < 4; lane++) word[lane] = stage[lane];
              end
            endcase
          end
          else begin
            // The request is lost, and the next one gets its own answer.
            if (aborted == done_before) fail("management reset: acknowledge and abort disagree");
            case (target)
              0: begin
                if (!aborted) seed0_low = value;
                register_access(1'b0, ADDR_SEED0_LOW, 32'h0, rdata);
                if (rdata !== seed0_low && !(aborted && rdata === value)) begin
                  fail($sformatf("SEED0_LOW after a management reset: %08h", rdata));
                end
                seed0_low = random_next();
                register_write(ADDR_SEED0_LOW, seed0_low);
                register_check(ADDR_SEED0_LOW, seed0_low);
              end
              1: begin
                register_check(SWEEP_TILE + 16'h03, stage[3]);
              end
              default: begin
                if (!aborted) begin
                  for (int lane = 0; lane < 4; lane++) word[lane] = stage[lane];
                end
                else begin
                  // Whether the lost write landed is not defined; learn the word and go on.
                  register_write(SWEEP_TILE + 16'h09, 32'h4000_0877);
                  register_access(1'b0, SWEEP_TILE + 16'h00, 32'h0, rdata);
                  if (rdata === stage[0]) begin
                    for (int lane = 0; lane < 4; lane++) word[lane] = stage[lane];
                  end
                end
              end
            endcase
          end

          // Read the table word back through the staging register.
          if (target == 2) begin
            for (int lane = 0; lane < 4; lane++) begin
              stage[lane] = ~word[lane];
              register_write(SWEEP_TILE + 16'(lane), stage[lane]);
            end
            register_write(SWEEP_TILE + 16'h09, 32'h4000_0877);
            for (int lane = 0; lane < 5; lane++) begin
              register_check(SWEEP_TILE + 16'(lane), lane < 4 ? word[lane] : stage[4]);
              if (lane < 4) stage[lane] = word[lane];
            end
          end
        end
      end
    end
  endtask

  // Sweep each reset, and both together, over every core cycle of a top register write
  // and the return of its handshake to idle, at exactly the minimum length.
  task automatic hook_cycle_sweep();
    logic [31:0] seed0_low;
    logic [31:0] value;
    logic [31:0] rdata;
    bit          aborted;
    bit          done_before;
    longint      start;
    int          length;
    int          tally_before;
    int          tally_lost;
    int          tally_landed;
    string       which;

    // Measure a write from its call, which waits for the last request's return to idle,
    // to its acknowledge, and add four mgmt_clk cycles for its own return.
    start = cycle;
    seed0_low = random_next();
    register_write(ADDR_SEED0_LOW, seed0_low);
    length = int'(cycle - start) + 20;
    $display("a top register write takes %0d core cycles from its call; sweeping %0d offsets", cycle - start, length + 1);

    for (int kind = 0; kind < 3; kind++) begin
      which = kind == 0 ? "core reset" : kind == 1 ? "management reset" : "both resets";
      tally_before = 0;
      tally_lost = 0;
      tally_landed = 0;
      for (int offset = 0; offset <= length; offset++) begin
        value = random_next();
        request_begin(1'b1, ADDR_SEED0_LOW, value);
        wait_mgmt(offset / 5);
        wait_core(offset % 5);
        assert_resets(kind != 1, kind != 0, RESET_MINIMUM);
        done_before = done_at_reset;
        request_wait(rdata, aborted);
        if (done_before) tally_before++;
        if (aborted) tally_lost++;

        // A core reset alone carries the write out once, after the reset unless it was
        // acknowledged before. A management reset loses it, and with both the core
        // reset clears whatever it did.
        if (kind == 0) begin
          if (aborted) fail($sformatf("offset %0d: request aborted by a core reset", offset));
          seed0_low = done_before ? 32'h0 : value;
        end
        else begin
          if (aborted == done_before) fail($sformatf("offset %0d: %s: acknowledge and abort disagree", offset, which));
          if (kind == 2) seed0_low = 32'h0;
          else if (done_before) seed0_low = value;

          // The first request after a management reset gets its own answer.
          register_access(1'b0, ADDR_GROUPS, 32'h0, rdata);
          if (rdata !== 32'(groups)) fail($sformatf("offset %0d: GROUPS read %08h after a %s", offset, rdata, which));
        end
        register_access(1'b0, ADDR_SEED0_LOW, 32'h0, rdata);
        if (kind == 1 && aborted && rdata === value && value !== seed0_low) begin
          tally_landed++;
          seed0_low = value;
        end
        if (rdata !== seed0_low) begin
          fail($sformatf("offset %0d: SEED0_LOW read %08h after a %s, expected %08h", offset, rdata, which, seed0_low));
          seed0_low = rdata;
        end
      end
      $display("%s at the minimum length over %0d core cycles: %0d writes acknowledged before it, %0d lost, %0d of them landed",
               which, length + 1, tally_before, tally_lost, tally_landed);
    end
  endtask

  // Raise a request at the last edge inside each reset and in the first edges after its
  // release, and check that it waits for the synchronizers.
  task automatic hook_reset_release();
    logic [31:0] rdata;
    bit          aborted;
    longint      quiet;
    longint      release_edge;
    longint      earliest;
    register_access(1'b0, ADDR_GROUPS, 32'h0, rdata);
    quiet = request_ack_edge - request_raise_edge;
    $display("a register read in a quiet block takes %0d mgmt_clk cycles", quiet);
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = -1; delay < 3; delay++) begin
        wait_mgmt(4);
        if (delay < 0) begin
          // Raise the request at the last mgmt_clk edge inside a reset of exactly the
          // minimum length, so that the block sees it at the first edge after the release.
          fork
            assert_resets(kind != 1, kind != 0, RESET_MINIMUM);
            begin
              wait_mgmt(3);
              @(negedge mgmt_clk);
              request_early = 1'b1;
              request_begin(1'b0, ADDR_GROUPS, 32'h0);
            end
          join
          release_edge = mgmt_edge;
          if (request_raise_edge != release_edge) fail("request not raised in the last cycle of the reset");
        end
        else begin
          assert_resets(kind != 1, kind != 0, RESET_MINIMUM + 0.4 * real'(delay));
          release_edge = mgmt_edge;
          repeat (delay) @(negedge mgmt_clk);
          request_begin(1'b0, ADDR_GROUPS, 32'h0);
        end
        request_wait(rdata, aborted);
        earliest = (request_raise_edge > release_edge + 2 ? request_raise_edge : release_edge + 2) + quiet;
        if (aborted) begin
          fail("request after a reset aborted");
        end
        else if (request_ack_edge < earliest) begin
          fail($sformatf("request raised %0d mgmt_clk edges after a reset's release acknowledged after %0d, under %0d",
                         request_raise_edge - release_edge, request_ack_edge - release_edge, earliest - release_edge));
        end
        else if (rdata !== 32'(groups)) begin
          fail($sformatf("GROUPS read %0d after a reset", rdata));
        end
        $display("request raised %0d mgmt_clk edges after the release acknowledged after %0d",
                 request_raise_edge - release_edge, request_ack_edge - release_edge);
      end
    end
  endtask

  // Lose a table write to tile 7 to a management reset at each offset under full traffic, then check every later answer.
  task automatic hook_command_reset(logic [15:0] tile, logic [31:0] trie_command, logic [31:0] bitmap_command, logic [15:0] root);
    logic [31:0] stage [8];
    logic [31:0] word [2][8];
    logic [31:0] written [8];
    logic [31:0] rdata;
    logic [31:0] first_rdata;
    logic [31:0] filler;
    logic [31:0] command;
    bit          aborted;
    bit          done_before;
    bit          landed;
    int          lanes;
    int          length [2];
    int          gap_offset [2];
    int          quiet;
    int          answer;
    int          reset_at;
    int          gap_at;
    bit          old_gap;
    longint      raised;
    int          kind;
    int          saved_valid;
    int          saved_ready;
    int          tally_acknowledged = 0;
    int          tally_landed = 0;
    int          tally_unsent = 0;
    int          tally_waiting = 0;
    int          tally_gap_kept = 0;
    int          tally_offsets = 0;
    string       outcome;
    saved_valid = valid_percent;
    saved_ready = ready_percent;
    valid_percent = 0;
    ready_percent = 100;

    // Give each table word and staging lane a known value.
    for (int lane = 0; lane < 8; lane++) begin
      stage[lane] = random_next();
      register_write(tile + 16'(lane), stage[lane]);
    end
    for (int target = 0; target < 2; target++) begin
      register_write(tile + 16'h09, target == 0 ? trie_command : bitmap_command);
      for (int lane = 0; lane < 8; lane++) word[target][lane] = stage[lane];
    end
    register_check(tile + 16'h08, 32'(root));
    register_check(tile + 16'h02, stage[2]);
    quiet = int'(request_ack_edge - request_raise_edge);
    $display("a tile 7 register read in a quiet block takes %0d mgmt_clk cycles", quiet);

    // Measure each table write undisturbed under full traffic.
    for (int target = 0; target < 2; target++) begin
      valid_percent = 100;
      wait_core(TRAFFIC_LEAD);
      gap_cycles.delete();
      gap_watch_from = cycle;
      register_write(tile + 16'h09, target == 0 ? trie_command : bitmap_command);
      gap_watch_from = -1;
      valid_percent = 0;
      length[target] = int'(request_end - request_start);
      if (gap_cycles.size() != 1) fail($sformatf("%0d key_ready gaps for a tile 7 table write under full traffic", gap_cycles.size()));
      gap_offset[target] = gap_cycles.size() == 0 ? 0 : int'(gap_cycles[0] - request_start);
      $display("tile 7 %s write under full traffic: gap %0d and acknowledge %0d cycles after the request",
               target == 0 ? "trie" : "bitmap", gap_offset[target], length[target]);
    end

    for (int target = 0; target < 2; target++) begin
      lanes = target == 0 ? 2 : 8;
      command = target == 0 ? trie_command : bitmap_command;
      for (int offset = 0; offset <= length[target] + 4;
           offset += (offset >= gap_offset[target] - 6 && offset <= gap_offset[target] + TILE7_BITMAP_SLOT + 2) ? 1 : 3) begin
        tally_offsets++;
        kind = tally_offsets % 4;

        // Stage a new word that differs from the table word in every lane.
        for (int lane = 0; lane < lanes; lane++) begin
          do written[lane] = random_next(); while (written[lane] === word[target][lane]);
          stage[lane] = written[lane];
          register_write(tile + 16'(lane), stage[lane]);
        end

        // Send the write under full traffic and reset the management side at the offset.
        if (send_limit - key_pointer < 400) begin
          fail("too few keys left for the table write sweep");
          finish_run();
        end
        valid_percent = 100;
        wait_core(TRAFFIC_LEAD);
        gap_watch_from = -1;
        gap_cycles.delete();
        request_begin(1'b1, tile + 16'h09, command);
        wait (request_busy);
        raised = request_start;
        gap_watch_from = raised;
        wait_core(offset);
        reset_at = int'(cycle - raised);
        assert_resets(1'b0, 1'b1, RESET_MINIMUM + 0.05 * real'(offset % 8));
        done_before = done_at_reset;
        request_wait(rdata, aborted);
        if (aborted == done_before) fail("management reset: acknowledge and abort disagree");

        // Send the first request of tile 7 after the reset; its answer must be its own.
        case (kind)
          0: request_begin(1'b0, tile + 16'(lanes - 1), 32'h0);
          1: request_begin(1'b0, tile + 16'h08, 32'h0);
          2: request_begin(1'b1, tile + 16'h09, {2'b01, command[29:0]});
          default: begin
            stage[lanes - 1] = random_next();
            request_begin(1'b1, tile + 16'(lanes - 1), stage[lanes - 1]);
          end
        endcase
        request_wait(first_rdata, aborted);
        answer = int'(request_ack_edge - request_raise_edge);

        // Take the lost write's gap, which comes before the gap of a command read that follows it.
        gap_watch_from = -1;
        old_gap = gap_cycles.size() > (kind == 2 ? 1 : 0);
        gap_at = old_gap ? int'(gap_cycles[0] - raised) : 0;
        if (aborted) begin
          fail("request after a management reset aborted");
        end
        else if (answer < quiet) begin
          fail($sformatf("offset %0d: first request after a management reset acknowledged after %0d mgmt_clk cycles, under %0d",
                         offset, answer, quiet));
        end
        case (kind)
          0: if (first_rdata !== stage[lanes - 1]) begin
            fail($sformatf("offset %0d: STAGE%0d read %08h after a management reset, expected %08h",
                           offset, lanes - 1, first_rdata, stage[lanes - 1]));
          end
          1: if (first_rdata !== 32'(root)) begin
            fail($sformatf("offset %0d: ROOT read %08h after a management reset, expected %08h", offset, first_rdata, root));
          end
          2: register_access(1'b0, tile + 16'h00, 32'h0, first_rdata);
          default: register_check(tile + 16'(lanes - 1), stage[lanes - 1]);
        endcase
        valid_percent = 0;

        // Read the table word back through a filled lane; it is the old or the lost word, whole.
        do filler = random_next(); while (filler === word[target][0] || filler === written[0]);
        register_write(tile + 16'h00, filler);
        register_write(tile + 16'h09, {2'b01, command[29:0]});
        register_access(1'b0, tile + 16'h00, 32'h0, rdata);
        landed = rdata === written[0];
        if (!landed && rdata !== word[target][0]) begin
          fail($sformatf("offset %0d: table word lane 0 reads %08h, neither the old %08h nor the lost %08h",
                         offset, rdata, word[target][0], written[0]));
        end
        if (kind == 2 && first_rdata !== rdata) begin
          fail($sformatf("offset %0d: command read after a management reset gave lane 0 %08h, later %08h", offset, first_rdata, rdata));
        end
        if (landed) begin
          for (int lane = 0; lane < lanes; lane++) word[target][lane] = written[lane];
        end
        for (int lane = 1; lane < lanes; lane++) register_check(tile + 16'(lane), word[target][lane]);
        for (int lane = 0; lane < lanes; lane++) stage[lane] = word[target][lane];
        if (kind != 1) register_check(tile + 16'h08, 32'(root));
        if (target == 0) register_check(tile + 16'(2 + offset % 6), stage[2 + offset % 6]);

        // Check that a landed write made its gap, and tell where the reset fell.
        if (landed && !old_gap) fail($sformatf("offset %0d: lost table write landed without a key_ready gap", offset));
        if (done_before) begin
          tally_acknowledged++;
          outcome = "acknowledged before the reset";
        end
        else if (!old_gap) begin
          tally_unsent++;
          outcome = "lost before the command was sent";
        end
        else begin
          outcome = reset_at < gap_at ? $sformatf("lost %0d cycles before its gap", gap_at - reset_at)
                                      : $sformatf("lost %0d cycles after its gap", reset_at - gap_at);
          if (reset_at >= gap_at && reset_at < gap_at + (target == 0 ? TILE7_TRIE_SLOT : TILE7_BITMAP_SLOT)) tally_waiting++;
        end
        if (landed) tally_landed++;
        if (!done_before && !landed && old_gap) tally_gap_kept++;
        $display("offset %0d: %s write %s, landed %0d, first request %0d answered after %0d mgmt_clk cycles",
                 offset, target == 0 ? "trie" : "bitmap", outcome, landed, kind, answer);
      end
    end
    $display("table write sweep: %0d offsets, %0d acknowledged, %0d lost unsent, %0d lost while waiting in tile 7, %0d landed, %0d sent but not landed",
             tally_offsets, tally_acknowledged, tally_unsent, tally_waiting, tally_landed, tally_gap_kept);
    gap_watch_from = -1;
    valid_percent = saved_valid;
    ready_percent = saved_ready;
  endtask

  // program sequencer
  task automatic drain();
    longint start;
    start = cycle;
    last_progress = cycle;
    while (key_pointer < send_limit || flight.size() != 0) begin
      @(posedge clk);
      if (cycle - last_progress > DRAIN_LIMIT) begin
        fail($sformatf("watchdog: %0d keys unsent and %0d results missing", send_limit - key_pointer, flight.size()));
        finish_run();
      end
    end
  endtask

  task automatic run_program();
    logic [127:0] record;
    logic [7:0]   opcode;
    int           argument;
    logic [15:0]  address;
    logic [31:0]  data;
    logic [31:0]  mask;
    logic [15:0]  aux;
    logic [31:0]  rdata;
    longint       duration;
    string        origin;
    for (int pc = 0; pc < PROGRAM_DEPTH; pc++) begin
      record = program_records[pc];
      opcode = record[127:120];
      argument = int'(record[119:96]);
      address = record[95:80];
      data = record[79:48];
      mask = record[47:16];
      aux = record[15:0];
      if ($isunknown(record) || opcode == 8'hFF) begin
        fail("program ends without an end record");
        return;
      end
      case (opcode)
        OP_END: return;
        OP_REG_WRITE: begin
          if (aux & WRITE_TRACKED) begin
            tracked_start = cycle;
            tracked_end = -1;
          end
          if (aux & WRITE_AFTER_GAP) begin
            gap_cycles.delete();
            gap_watch_from = cycle;
          end
          register_write(address, data);
          if (aux & WRITE_TRACKED) begin
            tracked_end = request_end;
            $display("cycle %0d: tracked write %04h=%08h from cycle %0d to %0d", cycle, address, data, tracked_start, tracked_end);
          end
          duration = request_end - request_start;
          origin = "the request";

          // A table command under traffic is acknowledged only after its own gap has reached the SRAM.
          if (aux & WRITE_AFTER_GAP) begin
            gap_watch_from = -1;
            if (gap_cycles.size() != 1) begin
              fail($sformatf("write %04h=%08h made %0d key_ready gaps, expected 1", address, data, gap_cycles.size()));
            end
            else begin
              duration = request_end - gap_cycles[0];
              origin = "its key_ready gap";
              $display("cycle %0d: write %04h=%08h acknowledged %0d cycles after its key_ready gap", cycle, address, data, duration);
            end
          end
          if (mask != 0 && duration < longint'(mask)) begin
            fail($sformatf("write %04h=%08h acknowledged %0d cycles after %s, expected at least %0d", address, data, duration, origin, mask));
          end
          if (argument != 0 && duration > longint'(argument)) begin
            fail($sformatf("write %04h=%08h acknowledged %0d cycles after %s, expected at most %0d", address, data, duration, origin, argument));
          end
        end
        OP_REG_READ: register_check(address, data, mask);
        OP_KEYS: begin
          $display("cycle %0d: sending keys %0d to %0d, %0d%% valid", cycle, send_limit, send_limit + argument - 1, data);
          tracked_start = -1;
          tracked_end = -1;
          valid_percent = int'(data);
          send_limit += argument;
          if (send_limit > KEY_DEPTH) begin
            fail($sformatf("%0d keys sent, over the depth of %0d", send_limit, KEY_DEPTH));
            finish_run();
          end
        end
        OP_DRAIN: begin
          drain();
          $display("cycle %0d: drained, %0d keys checked", cycle, checked_keys);
        end
        OP_WAIT: wait_core(argument);
        OP_READY: ready_percent = int'(data);
        OP_GROUPS: begin
          groups = int'(data);
          $display("cases generated for %0d groups", groups);
          register_check(ADDR_GROUPS, data);
        end
        OP_SKIP: begin
          skip_keys = 1'b1;
          @(posedge clk);
          @(posedge clk);
        end
        OP_WINDOW: begin
          if (argument != 0) begin
            window_armed = 1'b1;
          end
          else begin
            if (window_first < 0 || cycle < window_first + WINDOW_CYCLES) begin
              fail("measured window is shorter than its length");
            end
            $display("FIGURE sustained_keys_per_kcycle %0d", window_keys * 1000 / WINDOW_CYCLES);
            $display("FIGURE max_latency_cycles %0d", max_latency);
            if (window_keys < WINDOW_CYCLES) fail($sformatf("%0d keys accepted in %0d cycles", window_keys, WINDOW_CYCLES));
          end
        end
        OP_HOOK: begin
          $display("cycle %0d: hook %0d", cycle, argument);
          case (argument)
            HOOK_CORE_RESET: hook_core_reset(address, data);
            HOOK_MGMT_RESET: hook_mgmt_reset(address, data);
            HOOK_BOTH_RESETS: hook_both_resets(address, data);
            HOOK_TRANSFER_SWEEP: hook_transfer_sweep();
            HOOK_RESET_RELEASE: hook_reset_release();
            HOOK_COMMAND_RESET: hook_command_reset(address, data, mask, aux);
            HOOK_CYCLE_SWEEP: hook_cycle_sweep();
            HOOK_MINIMUM_RESET: hook_minimum_reset(mask[0], mask[1], address, data, int'(aux));
            default: fail($sformatf("unknown hook %0d", argument));
          endcase
        end
        default: fail($sformatf("unknown program opcode %02h", opcode));
      endcase
    end
  endtask

  initial begin
    string path;
    real   reset_length;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9E3779B9 + 32'h1234567;
    path = {"tests/cases/", test_name, "_program.hex"};
    for (int i = 0; i < PROGRAM_DEPTH; i++) program_records[i] = '1;
    $readmemh(path, program_records);
    path = {"tests/cases/", test_name, "_keys.hex"};
    $readmemh(path, key_records);
    $display("run %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    if (program_records[0][127:120] == 8'hFF) begin
      fail($sformatf("no program read for test %s", test_name));
      finish_run();
    end

    // Start from both resets, at their minimum length for the reset runs. The
    // resets fall just after time zero, so that registers with an asynchronous
    // reset see the edge from any start state, as the level would clear them.
    #(0.001);
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    reset_length = test_name == "reset_both" ? RESET_MINIMUM : 3 * RESET_MINIMUM;
    #(reset_length);
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    wait_core(20);

    run_program();
    if (groups == 0) fail("the program gives no group count");
    drain();
    if (bounded_keys == 0 && checked_keys != 0) fail("no key had its latency bounded");
    $display("worst latency %0d cycles overall, %0d without backpressure in flight", max_latency, max_latency_bounded);
    finish_run();
  end

endmodule
