// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real RESET_NS = 20.0;
  localparam int SETTLE_CYCLES = 20;
  localparam int WINDOW_CYCLES = 1000;
  localparam int ACK_TIMEOUT = 100;
  localparam int REPORT_LIMIT = 5;

  logic         clk = 1'b0;
  logic         mgmt_clk = 1'b0;
  logic         rst_n;
  logic         mgmt_rst_n;
  logic         key_valid = 1'b0;
  logic [143:0] key_data = '0;
  logic         result_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;

  logic         key_ready;
  logic         result_valid;
  logic [34:0]  result_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [35:0]  scan_out;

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

  // Run both clocks
  // The management clock is offset so that its edges never meet the core's.
  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #2.5 mgmt_clk = ~mgmt_clk;
  end

  // Check the control outputs
  bit    checking = 1'b0;
  string phase = "both resets";
  string first_failure = "";
  int    failures = 0;
  int    core_samples = 0;
  int    mgmt_samples = 0;
  int    ready_high = 0;
  int    valid_high = 0;
  int    ack_high = 0;
  int    gate_edges_before = 0;

  function automatic void fail(string text);
    if (failures < REPORT_LIMIT) begin
      $display("  error at %0.1f ns: %s", $realtime, text);
    end
    if (failures == 0) begin
      first_failure = $sformatf("%s at %0.1f ns (%s)", text, $realtime, phase);
    end
    failures++;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(key_ready)) fail($sformatf("key_ready is %b", key_ready));
      if ($isunknown(result_valid)) fail($sformatf("result_valid is %b", result_valid));
      if (key_ready === 1'b1) ready_high++;
      if (result_valid === 1'b1) valid_high++;
    end
  end

  always @(negedge mgmt_clk) begin
    if (checking) begin
      mgmt_samples++;
      if ($isunknown(reg_ack)) fail($sformatf("reg_ack is %b", reg_ack));
      if (reg_ack === 1'b1) ack_high++;
    end
  end

  // Run one window and report it
  task automatic run_window(string name);
    int failures_before;

    phase = name;
    failures_before = failures;
    core_samples = 0;
    mgmt_samples = 0;
    ready_high = 0;
    valid_high = 0;
    ack_high = 0;
    repeat (WINDOW_CYCLES) @(posedge clk);
    $display("%s: %0d clk and %0d mgmt_clk cycles, key_ready high in %0d, result_valid in %0d, reg_ack in %0d, %0d unknown",
             name, core_samples, mgmt_samples, ready_high, valid_high, ack_high, failures - failures_before);
  endtask

  // Write a register and wait for its acknowledge
  task automatic write_register(logic [15:0] address, logic [31:0] data);
    int waited;

    @(posedge mgmt_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    reg_req <= 1'b0;
    reg_write <= 1'b0;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("write of 0x%04h not acknowledged in %0d mgmt_clk cycles", address, ACK_TIMEOUT));
    end
    else begin
      $display("write 0x%08h to 0x%04h acknowledged after %0d mgmt_clk cycles", data, address, waited);
    end
    repeat (4) @(posedge mgmt_clk);
  endtask

  // Hold a reset pin low for the minimum length, away from clock edges
  task automatic pulse_reset(bit core, bit mgmt);
    @(posedge clk);
    #0.2;
    if (core) rst_n = 1'b0;
    if (mgmt) mgmt_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
  endtask

  initial begin
    // Assert both resets just after power-up and release them after the minimum length
    #0.1;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    $display("both resets low for %0.1f ns from an unknown start", RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    gate_edges_before = icg_watch::unknown_edges;
    $display("%0d clock gate edges with an unknown enable during reset", gate_edges_before);
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    run_window("after both resets");

    // Enable lookups, then apply the core reset alone
    write_register(16'h0000, 32'h1);
    $display("core reset alone with lookups enabled, key_ready = %b", key_ready);
    fork
      pulse_reset(1'b1, 1'b0);
      run_window("core reset alone");
    join

    // Enable lookups, then apply the management reset alone
    write_register(16'h0000, 32'h1);
    $display("management reset alone with lookups enabled, key_ready = %b", key_ready);
    fork
      pulse_reset(1'b0, 1'b1);
      run_window("management reset alone");
    join

    checking = 1'b0;

    // Fail on any gated clock edge with an unknown enable after the first release
    if (icg_watch::unknown_edges != gate_edges_before) begin
      phase = "whole run";
      fail($sformatf("%0d clock gate edges with an unknown enable after reset", icg_watch::unknown_edges - gate_edges_before));
    end

    if (failures == 0) begin
      $display("RESET-X PASS");
      $finish;
    end
    $display("RESET-X FAIL: %s, %0d errors in all", first_failure, failures);
    $fatal(1);
  end

  // Stop a run that hangs
  initial begin
    #100us;
    $display("RESET-X FAIL: timeout");
    $fatal(1);
  end

endmodule
