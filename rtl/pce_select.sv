// Group select

module pce_select #(
  parameter int GROUPS = 1024
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              isect_valid,
  input  logic [GROUPS-1:0] isect,
  input  logic [35:0]       isect_colors,
  output logic              select_valid,
  output logic              no_group,
  output logic              one_group,
  output logic [10:0]       first_group,
  output logic [10:0]       second_group,
  output logic [35:0]       colors
);

  // A block of 32 groups is summarized in the second stage, and the blocks in the third.
  localparam int BLOCKS = GROUPS / 32;
  localparam int LEVELS = $clog2(GROUPS);
  localparam int LEAVES = 2 ** LEVELS;
  localparam int BLOCK_NODES = LEAVES / 32;

  typedef struct packed {
    logic        any;
    logic        two;
    logic [10:0] first;
    logic [10:0] second;
  } summary_t;

  // Merge the summaries of a lower and an upper half
  function automatic summary_t merge(summary_t low, summary_t high, int height);
    summary_t result;
    logic [10:0] offset;
    offset = 11'd1 << (height - 1);
    result.any = low.any | high.any;
    result.two = low.two | high.two | (low.any & high.any);
    result.first = low.any ? low.first : (high.first | offset);
    if (low.two) begin
      result.second = low.second;
    end else if (low.any) begin
      result.second = high.first | offset;
    end else begin
      result.second = high.second | offset;
    end
    return result;
  endfunction

  logic              vector_valid_q;
  logic [GROUPS-1:0] vector_q;
  logic [35:0]       vector_colors_q;
  logic              vector_clk;

  logic              block_valid_q;
  logic [35:0]       block_colors_q;
  logic              block_clk;

  logic              group_clk;

  // Summary trees in heap order, node k over nodes 2k and 2k+1
  summary_t          group_node [BLOCK_NODES:2*LEAVES-1] /* verilator split_var */;
  summary_t          block_node [1:2*BLOCK_NODES-1] /* verilator split_var */;
  summary_t          root;

  // Stage 1: register the intersection
  pce_clock_gate u_vector_gate (
    .clk       (clk),
    .enable    (isect_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (vector_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_valid_q <= 1'b0;
    end else begin
      vector_valid_q <= isect_valid;
    end
  end

  always_ff @(posedge vector_clk) begin
    vector_q <= isect;
    vector_colors_q <= isect_colors;
  end

  // Stage 2: summarize each block of 32 groups
  for (genvar k = LEAVES; k < 2 * LEAVES; k++) begin : g_leaf
    if (k - LEAVES < GROUPS) begin : g_group
      assign group_node[k] = {vector_q[k-LEAVES], 1'b0, 11'd0, 11'd0};
    end else begin : g_pad
      assign group_node[k] = '0;
    end
  end

  for (genvar k = BLOCK_NODES; k < LEAVES; k++) begin : g_group_node
    localparam int HEIGHT = LEVELS + 1 - $clog2(k + 1);
    assign group_node[k] = merge(group_node[2*k], group_node[2*k+1], HEIGHT);
  end

  pce_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (vector_valid_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid_q <= 1'b0;
    end else begin
      block_valid_q <= vector_valid_q;
    end
  end

  always_ff @(posedge block_clk) begin
    block_colors_q <= vector_colors_q;
  end

  for (genvar b = 0; b < BLOCK_NODES; b++) begin : g_block_leaf
    if (b < BLOCKS) begin : g_block
      summary_t   summary;
      logic       any_q;
      logic       two_q;
      logic [4:0] first_q;
      logic [4:0] second_q;

      assign summary = group_node[BLOCK_NODES+b];

      always_ff @(posedge block_clk) begin
        any_q <= summary.any;
        two_q <= summary.two;
        first_q <= summary.first[4:0];
        second_q <= summary.second[4:0];
      end

      // Stage 3 starts from the registered block summaries
      assign block_node[BLOCK_NODES+b] = {any_q, two_q, 6'd0, first_q, 6'd0, second_q};
    end else begin : g_pad
      assign block_node[BLOCK_NODES+b] = '0;
    end
  end

  // Stage 3: pick the two lowest groups across the blocks
  for (genvar k = 1; k < BLOCK_NODES; k++) begin : g_block_node
    localparam int HEIGHT = LEVELS + 1 - $clog2(k + 1);
    assign block_node[k] = merge(block_node[2*k], block_node[2*k+1], HEIGHT);
  end

  assign root = block_node[1];

  pce_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (block_valid_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= block_valid_q;
    end
  end

  always_ff @(posedge group_clk) begin
    no_group <= ~root.any;
    one_group <= root.any & ~root.two;
    first_group <= root.first;
    second_group <= root.second;
    colors <= block_colors_q;
  end

endmodule
