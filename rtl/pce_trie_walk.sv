// Trie walk

module pce_trie_walk (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             field_start,
  input  logic [5:0]       root,
  input  logic             chunk_valid,
  input  logic [15:0]      chunk,
  input  logic             walk_in_active,
  input  logic [5:0]       walk_in_node,
  input  logic [5:0]       walk_in_color,
  output logic             walk_out_valid,
  output logic             walk_out_active,
  output logic [5:0]       walk_out_node,
  output logic [5:0]       walk_out_color,
  input  logic [3:0]       table_select,
  input  logic             table_write,
  input  logic [7:0]       table_address,
  input  logic [1:0][63:0] table_wdata,
  input  logic [3:0]       table_capture,
  input  logic [3:0]       table_target,
  input  logic             table_shift,
  output logic [3:0]       table_idle,
  output logic [1:0][31:0] table_rdata
);

  logic [3:0]       lookup_enable;
  logic [3:0][7:0]  lookup_address;
  logic [3:0][63:0] rdata;
  logic [1:0]       read_clk;
  logic [3:0][12:0] entry;
  logic [3:0]       stage_valid;
  logic [3:0]       stage_active;
  logic [3:0]       stage_clk;
  logic [3:0][1:0]  entry_select;
  logic [3:0][11:0] stage_ended;
  logic [11:0]      chunk_tail0;
  logic [7:0]       chunk_tail1;
  logic [3:0]       chunk_tail2;
  logic             out_clk;

  // Level SRAMs and table access
  // Levels 1 and 0 write from the east copy of the staging lanes, levels 3 and 2
  // from the central lanes.
  genvar level;
  for (level = 0; level < 4; level++) begin : g_level
    logic       enable;
    logic [7:0] address;
    logic       write;

    assign enable = table_select[level] | lookup_enable[level];
    assign address = table_select[level] ? table_address : lookup_address[level];
    assign write = table_select[level] & table_write;

    pce_sram_256x64 u_sram (
      .clk     (clk),
      .enable  (enable),
      .write   (write),
      .address (address),
      .wdata   (table_wdata[level/2]),
      .rdata   (rdata[level])
    );

    // Select the entry by the registered low nibble bits, reserved bits aside
    assign entry[level] = rdata[level][{entry_select[level], 4'b0000} +: 13];
  end

  // Hold a word read for the table between the two SRAMs of a facing pair.
  // The word moves down a lane each cycle of the transfer, so that the table
  // read-back takes its low lane and no lane select fans out over the tile.
  genvar pair;
  for (pair = 0; pair < 2; pair++) begin : g_pair
    logic [63:0] read_word;
    logic        pair_target;
    logic        pair_capture;

    assign pair_target = table_target[2*pair] | table_target[2*pair+1];
    assign pair_capture = table_capture[2*pair] | table_capture[2*pair+1];

    pce_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (pair_capture | (table_shift & pair_target)),
      .scan_en   (scan_en),
      .gated_clk (read_clk[pair])
    );

    always_ff @(posedge read_clk[pair]) begin
      if (pair_capture) begin
        read_word <= table_capture[2*pair+1] ? rdata[2*pair+1] : rdata[2*pair];
      end
      else begin
        read_word <= {32'd0, read_word[63:32]};
      end
    end

    assign table_rdata[pair] = read_word[31:0] & {32{pair_target}};
  end

  // Level 0 address from the start node and nibble 0
  assign lookup_enable[0] = chunk_valid & (field_start | walk_in_active);
  assign lookup_address[0] = {field_start ? root : walk_in_node, chunk[15:14]};

  // Later levels go on at the child node
  assign lookup_enable[1] = stage_active[0] & entry[0][12];
  assign lookup_address[1] = {entry[0][11:6], chunk_tail0[11:10]};
  assign lookup_enable[2] = stage_active[1] & entry[1][12];
  assign lookup_address[2] = {entry[1][11:6], chunk_tail1[7:6]};
  assign lookup_enable[3] = stage_active[2] & entry[2][12];
  assign lookup_address[3] = {entry[2][11:6], chunk_tail2[3:2]};

  // Offer a level to table access when no walk can reach it
  assign table_idle[0] = ~lookup_enable[0];
  assign table_idle[1] = ~stage_active[0];
  assign table_idle[2] = ~stage_active[1];
  assign table_idle[3] = ~stage_active[2];

  // Track live and reading walks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_active <= '0;
      walk_out_valid <= 1'b0;
      walk_out_active <= 1'b0;
    end
    else begin
      stage_valid <= {stage_valid[2:0], chunk_valid};
      stage_active <= lookup_enable;
      walk_out_valid <= stage_valid[3];
      walk_out_active <= stage_active[3] & entry[3][12];
    end
  end

  // Gate each stage on its valid bit
  pce_clock_gate u_gate0 (
    .clk       (clk),
    .enable    (chunk_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[0])
  );

  for (level = 1; level < 4; level++) begin : g_gate
    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[level-1] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[level])
    );
  end

  pce_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (stage_valid[3] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  // Stage 0 takes the chunk and a handed-over result
  always_ff @(posedge stage_clk[0]) begin
    entry_select[0] <= chunk[13:12];
    chunk_tail0 <= chunk[11:0];
    stage_ended[0] <= {walk_in_node, walk_in_color};
  end

  // Keep the entry that ended the walk
  always_ff @(posedge stage_clk[1]) begin
    entry_select[1] <= chunk_tail0[9:8];
    chunk_tail1 <= chunk_tail0[7:0];
    stage_ended[1] <= stage_active[0] ? entry[0][11:0] : stage_ended[0];
  end

  always_ff @(posedge stage_clk[2]) begin
    entry_select[2] <= chunk_tail1[5:4];
    chunk_tail2 <= chunk_tail1[3:0];
    stage_ended[2] <= stage_active[1] ? entry[1][11:0] : stage_ended[1];
  end

  always_ff @(posedge stage_clk[3]) begin
    entry_select[3] <= chunk_tail2[1:0];
    stage_ended[3] <= stage_active[2] ? entry[2][11:0] : stage_ended[2];
  end

  // Register the walk result
  always_ff @(posedge out_clk) begin
    {walk_out_node, walk_out_color} <= stage_active[3] ? entry[3][11:0] : stage_ended[3];
  end

endmodule
