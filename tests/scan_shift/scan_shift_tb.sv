// Scan shift testbench
`timescale 1ns/1ps

module scan_chain_check #(
  parameter int PORT = 0,
  parameter int LENGTH = 1,
  parameter bit INVERTED = 0,
  parameter int MARGIN = 256
) (
  input  logic clock,
  input  logic scan_out,
  output logic scan_in,
  output logic done,
  output logic failed
);

  localparam int SHIFTS = LENGTH + MARGIN;

  logic sent [SHIFTS];
  logic [31:0] lfsr;
  logic received;
  logic expected;
  logic learned_inverted;
  int learned_length;
  int errors;

  initial begin
    done = 0;
    failed = 0;
    errors = 0;
    learned_length = -1;
    learned_inverted = 0;
    // Keep the input unknown until the pattern starts, so that an early edge adds no known bit
    scan_in = 1'bx;
    lfsr = 32'h1d87_2b41 ^ (PORT * 32'h9e37_79b9);

    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      // Drive the next bit of the pattern away from the rising edge
      @(negedge clock);
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      sent[cycle] = lfsr[0];
      scan_in = sent[cycle];

      // Sample before the flops change, one delay after the edge
      @(posedge clock);
      received = scan_out;

      // Learn length and polarity from the first known bit, since every flop starts unknown
      if (learned_length < 0 && (received === 1'b0 || received === 1'b1)) begin
        learned_length = cycle;
        learned_inverted = received ^ sent[0];
      end

      if (cycle >= LENGTH) begin
        expected = sent[cycle - LENGTH] ^ INVERTED;
        if (received !== expected) begin
          errors++;
          if (errors <= 4) begin
            $display("chain %0d: shift %0d gave %b, expected %b", PORT, cycle, received, expected);
          end
        end
      end
    end

    // Compare with the chain report
    if (learned_length < 0) begin
      $display("chain %0d: FAIL, scan_out stayed unknown for %0d shifts (report %0d flops)", PORT, SHIFTS, LENGTH);
      failed = 1;
    end
    else if (learned_length != LENGTH || learned_inverted != INVERTED || errors != 0) begin
      $display("chain %0d: FAIL, %0d flops %0s, report %0d flops %0s, %0d of %0d bits wrong", PORT,
               learned_length, learned_inverted ? "inverted" : "true",
               LENGTH, INVERTED ? "inverted" : "true", errors, MARGIN);
      failed = 1;
    end
    else begin
      $display("chain %0d: %0d flops, scan_out %0s, %0d bits shifted through, as in the report", PORT,
               learned_length, learned_inverted ? "inverted" : "true", MARGIN);
    end
    done = 1;
  end

endmodule


module scan_shift_tb;

  logic clk = 0;
  logic mgmt_clk = 0;
  wire [`SCAN_WIDTH-1:0] scan_in;
  wire [`SCAN_WIDTH-1:0] scan_out;
  wire [`SCAN_WIDTH-1:0] done;
  wire [`SCAN_WIDTH-1:0] failed;

  // Run the core clock at 1 GHz and the management clock at 200 MHz
  always #0.5 clk = ~clk;
  always #2.5 mgmt_clk = ~mgmt_clk;

  `include "chains.svh"

  // Hold shift mode with resets released and every other input low
`ifdef TOP
  chambray_pce dut (
    .clk(clk), .rst_n(1'b1), .mgmt_clk(mgmt_clk), .mgmt_rst_n(1'b1),
    .key_valid(1'b0), .key_data('0), .result_ready(1'b0),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr('0), .reg_wdata('0),
    .key_ready(), .result_valid(), .result_data(), .reg_ack(), .reg_rdata(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  pce_tile dut (
    .clk(clk), .rst_n(1'b1), .tile_id(3'd0),
    .chunk_valid(1'b0), .chunk('0),
    .cfg_valid(1'b0), .cfg_write(1'b0), .cfg_addr('0), .cfg_wdata('0), .cfg_ack(), .cfg_rdata(),
    .isect_in_valid(1'b0), .isect_in('0), .color_in('0),
    .isect_out_valid(), .isect_out(), .color_out(),
    .walk_in_active(1'b0), .walk_in_node('0), .walk_in_color('0),
    .walk_out_active(), .walk_out_node(), .walk_out_color(),
    .probe_valid(1'b0), .probe_bucket('0), .probe_group('0), .probe_colors('0),
    .bank_valid(), .bank_hit(), .bank_rule(), .bank_action(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // Report progress and wait for every chain
  int cycles = 0;
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles % 500 == 0) begin
      $display("shift cycle %0d", cycles);
    end
  end

  initial begin
    wait (&(done | ~CHECKED[`SCAN_WIDTH-1:0]));
    if (|(failed & CHECKED[`SCAN_WIDTH-1:0])) begin
      $display("RESULT FAIL");
    end
    else begin
      $display("RESULT PASS");
    end
    $finish;
  end

  // Stop a run whose clocks or chains hang
  initial begin
    #1_000_000;
    $display("RESULT FAIL: timed out");
    $finish;
  end

endmodule
