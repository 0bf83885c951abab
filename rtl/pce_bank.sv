// Rule bank

module pce_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         probe_valid,
  input  logic [7:0]   probe_bucket,
  input  logic [10:0]  probe_group,
  input  logic [35:0]  probe_colors,
  output logic         bank_valid,
  output logic         bank_hit,
  output logic [11:0]  bank_rule,
  output logic [3:0]   bank_action,
  input  logic         table_select,
  input  logic         table_write,
  input  logic [7:0]   table_address,
  input  logic [127:0] table_wdata,
  input  logic         table_capture,
  input  logic         table_target,
  input  logic         table_shift,
  output logic         table_idle,
  output logic [31:0]  table_rdata
);

  logic         enable;
  logic [7:0]   address;
  logic         write;
  logic [127:0] rdata;
  logic         read_clk;
  logic [127:0] read_word;
  logic         read_valid;
  logic [46:0]  probe_key;
  logic         key_clk;
  logic [63:0]  entry0;
  logic [63:0]  entry1;
  logic         hit0;
  logic         hit1;

  // Bank SRAM and table access
  assign table_idle = ~probe_valid;
  assign enable = table_select | probe_valid;
  assign address = table_select ? table_address : probe_bucket;
  assign write = table_select & table_write;

  pce_sram_256x128 u_sram (
    .clk     (clk),
    .enable  (enable),
    .write   (write),
    .address (address),
    .wdata   (table_wdata),
    .rdata   (rdata)
  );

  // Hold a word read for the table beside the SRAM, and move it down a lane
  // each cycle of the transfer, so that the read-back takes its low lane
  pce_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (table_capture | (table_shift & table_target)),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (table_capture) begin
      read_word <= rdata;
    end
    else begin
      read_word <= {32'd0, read_word[127:32]};
    end
  end

  assign table_rdata = read_word[31:0] & {32{table_target}};

  // Hold the probe key for the compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= probe_valid;
    end
  end

  pce_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (probe_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    probe_key <= {probe_group, probe_colors};
  end

  // Compare both entries, entry 0 first
  assign entry0 = rdata[63:0];
  assign entry1 = rdata[127:64];
  assign hit0 = read_valid & entry0[63] & (entry0[62:16] == probe_key);
  assign hit1 = read_valid & entry1[63] & (entry1[62:16] == probe_key);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      bank_hit <= 1'b0;
    end
    else begin
      bank_valid <= read_valid;
      bank_hit <= hit0 | hit1;
    end
  end

  always_ff @(posedge clk) begin
    if (hit0) begin
      {bank_rule, bank_action} <= entry0[15:0];
    end
    else if (hit1) begin
      {bank_rule, bank_action} <= entry1[15:0];
    end
    else begin
      {bank_rule, bank_action} <= '0;
    end
  end

endmodule
