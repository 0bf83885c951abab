// Simulation model of fakeram_256x64

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // Replace the word on a write and return its old value
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      // Corrupt the array on an unknown address or write enable
      if ((^addr_in === 1'bx) || (we_in !== 1'b0 && we_in !== 1'b1)) begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= 'x;
        end
        rd_out <= 'x;
      end
      else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end
    // Return unknown data from a cycle without a read
    else begin
      rd_out <= 'x;
    end
  end

endmodule
