// Reset synchronizer

module pce_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage_n;
  logic second_stage_n;

  // Assert at once and release after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  // Take the pin directly in test mode
  assign rst_n = test_mode ? arst_n : second_stage_n;

endmodule
