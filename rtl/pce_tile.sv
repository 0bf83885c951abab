// Classification tile

module pce_tile #(
  parameter int GROUPS = pce_pkg::GROUPS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        tile_id,
  input  logic              chunk_valid,
  input  logic [15:0]       chunk,
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [7:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,
  input  logic              isect_in_valid,
  input  logic [GROUPS-1:0] isect_in,
  input  logic [35:0]       color_in,
  output logic              isect_out_valid,
  output logic [GROUPS-1:0] isect_out,
  output logic [35:0]       color_out,
  input  logic              walk_in_active,
  input  logic [5:0]        walk_in_node,
  input  logic [5:0]        walk_in_color,
  output logic              walk_out_active,
  output logic [5:0]        walk_out_node,
  output logic [5:0]        walk_out_color,
  input  logic              probe_valid,
  input  logic [7:0]        probe_bucket,
  input  logic [10:0]       probe_group,
  input  logic [35:0]       probe_colors,
  output logic              bank_valid,
  output logic              bank_hit,
  output logic [11:0]       bank_rule,
  output logic [3:0]        bank_action,
  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]        scan_out
);

  localparam int BITMAPS = GROUPS / 256;

  logic                      field_start;
  logic                      chain_start;
  logic [5:0]                slot_select;
  logic [5:0]                root;
  logic                      walk_out_valid;
  logic [3:0]                trie_select;
  logic [BITMAPS-1:0]        bitmap_select;
  logic                      bank_select;
  logic                      table_write;
  logic [7:0]                table_address;
  logic [255:0]              table_wdata;
  logic [127:0]              east_wdata;
  logic [3:0]                trie_idle;
  logic                      bitmap_idle;
  logic                      bank_idle;
  logic [3:0]                trie_capture;
  logic [3:0]                trie_target;
  logic [BITMAPS-1:0]        bitmap_capture;
  logic [BITMAPS-1:0]        bitmap_target;
  logic                      bank_capture;
  logic                      bank_target;
  logic                      table_shift;
  logic [1:0][31:0]          trie_rdata;
  logic [31:0]               bitmap_rdata;
  logic [31:0]               bank_rdata;
  logic [31:0]               east_rdata;

  // Register the role decoded from the strap
  // The role flags each reach over a thousand gates, so they start from flops
  // that reload every cycle rather than from the strap pins through a decoder.
  always_ff @(posedge clk) begin
    field_start <= tile_id[2] | tile_id[0];
    chain_start <= tile_id == 3'd7;
    slot_select[5] <= tile_id == 3'd7;
    slot_select[4] <= tile_id == 3'd6;
    slot_select[3] <= tile_id == 3'd5;
    slot_select[2] <= tile_id == 3'd4;
    slot_select[1] <= tile_id == 3'd2;
    slot_select[0] <= tile_id == 3'd0;
  end

  pce_tile_cfg #(
    .GROUPS (GROUPS)
  ) u_cfg (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .root           (root),
    .trie_select    (trie_select),
    .bitmap_select  (bitmap_select),
    .bank_select    (bank_select),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_wdata    (table_wdata),
    .east_wdata     (east_wdata),
    .trie_capture   (trie_capture),
    .trie_target    (trie_target),
    .bitmap_capture (bitmap_capture),
    .bitmap_target  (bitmap_target),
    .bank_capture   (bank_capture),
    .bank_target    (bank_target),
    .table_shift    (table_shift),
    .trie_idle      (trie_idle),
    .bitmap_idle    (bitmap_idle),
    .bank_idle      (bank_idle),
    .trie_rdata     (trie_rdata[1]),
    .bitmap_rdata   (bitmap_rdata),
    .east_rdata     (east_rdata)
  );

  pce_trie_walk u_walk (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .field_start     (field_start),
    .root            (root),
    .chunk_valid     (chunk_valid),
    .chunk           (chunk),
    .walk_in_active  (walk_in_active),
    .walk_in_node    (walk_in_node),
    .walk_in_color   (walk_in_color),
    .walk_out_valid  (walk_out_valid),
    .walk_out_active (walk_out_active),
    .walk_out_node   (walk_out_node),
    .walk_out_color  (walk_out_color),
    .table_select    (trie_select),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_wdata     ({table_wdata[63:0], east_wdata[63:0]}),
    .table_capture   (trie_capture),
    .table_target    (trie_target),
    .table_shift     (table_shift),
    .table_idle      (trie_idle),
    .table_rdata     (trie_rdata)
  );

  pce_isect #(
    .GROUPS (GROUPS)
  ) u_isect (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .chain_start     (chain_start),
    .slot_select     (slot_select),
    .walk_valid      (walk_out_valid),
    .walk_color      (walk_out_color),
    .isect_in_valid  (isect_in_valid),
    .isect_in        (isect_in),
    .color_in        (color_in),
    .isect_out_valid (isect_out_valid),
    .isect_out       (isect_out),
    .color_out       (color_out),
    .table_select    (bitmap_select),
    .table_write     (table_write),
    .table_address   (table_address[5:0]),
    .table_wdata     (table_wdata),
    .table_capture   (bitmap_capture),
    .table_target    (bitmap_target),
    .table_shift     (table_shift),
    .table_idle      (bitmap_idle),
    .table_rdata     (bitmap_rdata)
  );

  pce_bank u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .probe_valid   (probe_valid),
    .probe_bucket  (probe_bucket),
    .probe_group   (probe_group),
    .probe_colors  (probe_colors),
    .bank_valid    (bank_valid),
    .bank_hit      (bank_hit),
    .bank_rule     (bank_rule),
    .bank_action   (bank_action),
    .table_select  (bank_select),
    .table_write   (table_write),
    .table_address (table_address),
    .table_wdata   (east_wdata),
    .table_capture (bank_capture),
    .table_target  (bank_target),
    .table_shift   (table_shift),
    .table_idle    (bank_idle),
    .table_rdata   (bank_rdata)
  );

  // Merge the east read lanes before they cross to the central channel
  assign east_rdata = trie_rdata[0] | bank_rdata;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
