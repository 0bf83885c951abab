// chambray-pce top level

module chambray_pce #(
  parameter int GROUPS = pce_pkg::GROUPS,
  parameter int CREDITS = 40
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [143:0] key_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [34:0]  result_data,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // Resets
  logic                     core_reset_n;
  logic                     select_reset_n;
  logic                     east_reset_n;
  logic [7:0]               tile_reset_n;
  logic                     core_mgmt_reset_n;
  logic                     mgmt_reset_n;
  logic                     mgmt_core_reset_n;

  // Top registers
  logic                     enable;
  logic [55:0]              seed0;
  logic [55:0]              seed1;
  logic                     gap_request;
  logic                     idle;

  // Key path
  logic                     accepted;
  logic [15:0]              handle;
  logic [7:0]               chunk_valid;
  logic [7:0][15:0]         chunk;
  logic                     result_pop;

  // Configuration bus
  logic [7:0]               cfg_valid;
  logic [7:0]               cfg_write;
  logic [7:0][7:0]          cfg_addr;
  logic [7:0][31:0]         cfg_wdata;
  logic [7:0]               cfg_ack;
  logic [7:0][31:0]         cfg_rdata;

  // Tile chain, index 8 tied off east of tile 7
  logic [8:0]               isect_valid;
  logic [8:0][GROUPS-1:0]   isect;
  logic [8:0][35:0]         isect_colors;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]               walk_active;
  logic [8:0][5:0]          walk_node;
  logic [8:0][5:0]          walk_color;
  /* verilator lint_on UNUSEDSIGNAL */

  // Group select and hashes
  logic                     select_valid;
  logic                     no_group;
  logic                     one_group;
  logic [10:0]              first_group;
  logic [10:0]              second_group;
  logic [35:0]              colors;
  logic [9:0]               first_index;
  logic [9:0]               second_index;

  // Bank ports
  logic [7:0]               probe_valid;
  logic [7:0][7:0]          probe_bucket;
  logic [7:0][10:0]         probe_group;
  logic [7:0][35:0]         probe_colors;
  logic [7:0]               bank_valid;
  logic [7:0]               bank_hit;
  logic [7:0][11:0]         bank_rule;
  logic [7:0][3:0]          bank_action;

  // Probe results at the east end
  logic                     lookup_valid;
  logic                     lookup_no_group;
  logic                     first_hit;
  logic [11:0]              first_rule;
  logic [3:0]               first_action;
  logic                     second_hit;
  logic [11:0]              second_rule;
  logic [3:0]               second_action;

  // Synchronize each reset into both domains
  pce_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  // Give the east end and each tile a core reset synchronizer of its own
  // One synchronizer cannot reach registers across the whole strip within a
  // cycle, so each region releases from its own, within a cycle of the others.
  pce_reset_sync u_east_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (east_reset_n)
  );

  // Give the group select one too, placed beside its clock gates
  // The vector and block gates clock hundreds of registers each, so their clocks arrive early.
  // Fed from the west end's shared synchronizer, the block gate's enable missed by 134.4 ps
  // in run T6.
  pce_reset_sync u_select_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (select_reset_n)
  );

  genvar tile;
  for (tile = 0; tile < 8; tile++) begin : g_tile_reset
    pce_reset_sync u_sync (
      .clk       (clk),
      .arst_n    (rst_n),
      .test_mode (test_mode),
      .rst_n     (tile_reset_n[tile])
    );
  end

  pce_reset_sync u_core_mgmt_reset_sync (
    .clk       (clk),
    .arst_n    (mgmt_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_mgmt_reset_n)
  );

  pce_reset_sync u_mgmt_reset_sync (
    .clk       (mgmt_clk),
    .arst_n    (mgmt_rst_n),
    .test_mode (test_mode),
    .rst_n     (mgmt_reset_n)
  );

  pce_reset_sync u_mgmt_core_reset_sync (
    .clk       (mgmt_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (mgmt_core_reset_n)
  );

  // West end and north band: register port and configuration bus
  pce_mgmt #(
    .GROUPS (GROUPS)
  ) u_mgmt (
    .mgmt_clk          (mgmt_clk),
    .mgmt_reset_n      (mgmt_reset_n),
    .mgmt_core_reset_n (mgmt_core_reset_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .core_mgmt_reset_n (core_mgmt_reset_n),
    .stage_reset_n     (tile_reset_n),
    .scan_en           (scan_en),
    .idle              (idle),
    .enable            (enable),
    .seed0             (seed0),
    .seed1             (seed1),
    .gap_request       (gap_request),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata)
  );

  // West end: group select and hashes
  pce_select #(
    .GROUPS (GROUPS)
  ) u_select (
    .clk          (clk),
    .rst_n        (select_reset_n),
    .scan_en      (scan_en),
    .isect_valid  (isect_valid[0]),
    .isect        (isect[0]),
    .isect_colors (isect_colors[0]),
    .select_valid (select_valid),
    .no_group     (no_group),
    .one_group    (one_group),
    .first_group  (first_group),
    .second_group (second_group),
    .colors       (colors)
  );

  pce_hash u_first_hash (
    .probe_group (first_group),
    .colors      (colors),
    .seed        (seed0),
    .index       (first_index)
  );

  pce_hash u_second_hash (
    .probe_group (second_group),
    .colors      (colors),
    .seed        (seed1),
    .index       (second_index)
  );

  // South band: probe and result buses
  pce_xbar u_xbar (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .stage_rst_n     (tile_reset_n),
    .scan_en         (scan_en),
    .select_valid    (select_valid),
    .no_group        (no_group),
    .one_group       (one_group),
    .first_group     (first_group),
    .second_group    (second_group),
    .colors          (colors),
    .first_index     (first_index),
    .second_index    (second_index),
    .probe_valid     (probe_valid),
    .probe_bucket    (probe_bucket),
    .probe_group     (probe_group),
    .probe_colors    (probe_colors),
    .bank_valid      (bank_valid),
    .bank_hit        (bank_hit),
    .bank_rule       (bank_rule),
    .bank_action     (bank_action),
    .lookup_valid    (lookup_valid),
    .lookup_no_group (lookup_no_group),
    .first_hit       (first_hit),
    .first_rule      (first_rule),
    .first_action    (first_action),
    .second_hit      (second_hit),
    .second_rule     (second_rule),
    .second_action   (second_action)
  );

  // Tiles, west to east
  // Tile 7 ignores its intersection inputs, so they take its own outputs, which
  // stand on the same M6 tracks. Tied low, they needed 1,317 tie cells and nets
  // from the east end to pins deep inside the tile.
  assign isect_valid[8] = isect_valid[7];
  assign isect[8] = isect[7];
  assign isect_colors[8] = isect_colors[7];
  assign walk_active[8] = 1'b0;
  assign walk_node[8] = '0;
  assign walk_color[8] = '0;

  pce_tile u_tile_0 (
    .clk             (clk),
    .rst_n           (tile_reset_n[0]),
    .tile_id         (3'd0),
    .chunk_valid     (chunk_valid[0]),
    .chunk           (chunk[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write[0]),
    .cfg_addr        (cfg_addr[0]),
    .cfg_wdata       (cfg_wdata[0]),
    .cfg_ack         (cfg_ack[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .isect_in_valid  (isect_valid[1]),
    .isect_in        (isect[1]),
    .color_in        (isect_colors[1]),
    .isect_out_valid (isect_valid[0]),
    .isect_out       (isect[0]),
    .color_out       (isect_colors[0]),
    .walk_in_active  (walk_active[1]),
    .walk_in_node    (walk_node[1]),
    .walk_in_color   (walk_color[1]),
    .walk_out_active (walk_active[0]),
    .walk_out_node   (walk_node[0]),
    .walk_out_color  (walk_color[0]),
    .probe_valid     (probe_valid[0]),
    .probe_bucket    (probe_bucket[0]),
    .probe_group     (probe_group[0]),
    .probe_colors    (probe_colors[0]),
    .bank_valid      (bank_valid[0]),
    .bank_hit        (bank_hit[0]),
    .bank_rule       (bank_rule[0]),
    .bank_action     (bank_action[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  pce_tile u_tile_1 (
    .clk             (clk),
    .rst_n           (tile_reset_n[1]),
    .tile_id         (3'd1),
    .chunk_valid     (chunk_valid[1]),
    .chunk           (chunk[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write[1]),
    .cfg_addr        (cfg_addr[1]),
    .cfg_wdata       (cfg_wdata[1]),
    .cfg_ack         (cfg_ack[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .isect_in_valid  (isect_valid[2]),
    .isect_in        (isect[2]),
    .color_in        (isect_colors[2]),
    .isect_out_valid (isect_valid[1]),
    .isect_out       (isect[1]),
    .color_out       (isect_colors[1]),
    .walk_in_active  (walk_active[2]),
    .walk_in_node    (walk_node[2]),
    .walk_in_color   (walk_color[2]),
    .walk_out_active (walk_active[1]),
    .walk_out_node   (walk_node[1]),
    .walk_out_color  (walk_color[1]),
    .probe_valid     (probe_valid[1]),
    .probe_bucket    (probe_bucket[1]),
    .probe_group     (probe_group[1]),
    .probe_colors    (probe_colors[1]),
    .bank_valid      (bank_valid[1]),
    .bank_hit        (bank_hit[1]),
    .bank_rule       (bank_rule[1]),
    .bank_action     (bank_action[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  pce_tile u_tile_2 (
    .clk             (clk),
    .rst_n           (tile_reset_n[2]),
    .tile_id         (3'd2),
    .chunk_valid     (chunk_valid[2]),
    .chunk           (chunk[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write[2]),
    .cfg_addr        (cfg_addr[2]),
    .cfg_wdata       (cfg_wdata[2]),
    .cfg_ack         (cfg_ack[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .isect_in_valid  (isect_valid[3]),
    .isect_in        (isect[3]),
    .color_in        (isect_colors[3]),
    .isect_out_valid (isect_valid[2]),
    .isect_out       (isect[2]),
    .color_out       (isect_colors[2]),
    .walk_in_active  (walk_active[3]),
    .walk_in_node    (walk_node[3]),
    .walk_in_color   (walk_color[3]),
    .walk_out_active (walk_active[2]),
    .walk_out_node   (walk_node[2]),
    .walk_out_color  (walk_color[2]),
    .probe_valid     (probe_valid[2]),
    .probe_bucket    (probe_bucket[2]),
    .probe_group     (probe_group[2]),
    .probe_colors    (probe_colors[2]),
    .bank_valid      (bank_valid[2]),
    .bank_hit        (bank_hit[2]),
    .bank_rule       (bank_rule[2]),
    .bank_action     (bank_action[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  pce_tile u_tile_3 (
    .clk             (clk),
    .rst_n           (tile_reset_n[3]),
    .tile_id         (3'd3),
    .chunk_valid     (chunk_valid[3]),
    .chunk           (chunk[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write[3]),
    .cfg_addr        (cfg_addr[3]),
    .cfg_wdata       (cfg_wdata[3]),
    .cfg_ack         (cfg_ack[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .isect_in_valid  (isect_valid[4]),
    .isect_in        (isect[4]),
    .color_in        (isect_colors[4]),
    .isect_out_valid (isect_valid[3]),
    .isect_out       (isect[3]),
    .color_out       (isect_colors[3]),
    .walk_in_active  (walk_active[4]),
    .walk_in_node    (walk_node[4]),
    .walk_in_color   (walk_color[4]),
    .walk_out_active (walk_active[3]),
    .walk_out_node   (walk_node[3]),
    .walk_out_color  (walk_color[3]),
    .probe_valid     (probe_valid[3]),
    .probe_bucket    (probe_bucket[3]),
    .probe_group     (probe_group[3]),
    .probe_colors    (probe_colors[3]),
    .bank_valid      (bank_valid[3]),
    .bank_hit        (bank_hit[3]),
    .bank_rule       (bank_rule[3]),
    .bank_action     (bank_action[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  pce_tile u_tile_4 (
    .clk             (clk),
    .rst_n           (tile_reset_n[4]),
    .tile_id         (3'd4),
    .chunk_valid     (chunk_valid[4]),
    .chunk           (chunk[4]),
    .cfg_valid       (cfg_valid[4]),
    .cfg_write       (cfg_write[4]),
    .cfg_addr        (cfg_addr[4]),
    .cfg_wdata       (cfg_wdata[4]),
    .cfg_ack         (cfg_ack[4]),
    .cfg_rdata       (cfg_rdata[4]),
    .isect_in_valid  (isect_valid[5]),
    .isect_in        (isect[5]),
    .color_in        (isect_colors[5]),
    .isect_out_valid (isect_valid[4]),
    .isect_out       (isect[4]),
    .color_out       (isect_colors[4]),
    .walk_in_active  (walk_active[5]),
    .walk_in_node    (walk_node[5]),
    .walk_in_color   (walk_color[5]),
    .walk_out_active (walk_active[4]),
    .walk_out_node   (walk_node[4]),
    .walk_out_color  (walk_color[4]),
    .probe_valid     (probe_valid[4]),
    .probe_bucket    (probe_bucket[4]),
    .probe_group     (probe_group[4]),
    .probe_colors    (probe_colors[4]),
    .bank_valid      (bank_valid[4]),
    .bank_hit        (bank_hit[4]),
    .bank_rule       (bank_rule[4]),
    .bank_action     (bank_action[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  pce_tile u_tile_5 (
    .clk             (clk),
    .rst_n           (tile_reset_n[5]),
    .tile_id         (3'd5),
    .chunk_valid     (chunk_valid[5]),
    .chunk           (chunk[5]),
    .cfg_valid       (cfg_valid[5]),
    .cfg_write       (cfg_write[5]),
    .cfg_addr        (cfg_addr[5]),
    .cfg_wdata       (cfg_wdata[5]),
    .cfg_ack         (cfg_ack[5]),
    .cfg_rdata       (cfg_rdata[5]),
    .isect_in_valid  (isect_valid[6]),
    .isect_in        (isect[6]),
    .color_in        (isect_colors[6]),
    .isect_out_valid (isect_valid[5]),
    .isect_out       (isect[5]),
    .color_out       (isect_colors[5]),
    .walk_in_active  (walk_active[6]),
    .walk_in_node    (walk_node[6]),
    .walk_in_color   (walk_color[6]),
    .walk_out_active (walk_active[5]),
    .walk_out_node   (walk_node[5]),
    .walk_out_color  (walk_color[5]),
    .probe_valid     (probe_valid[5]),
    .probe_bucket    (probe_bucket[5]),
    .probe_group     (probe_group[5]),
    .probe_colors    (probe_colors[5]),
    .bank_valid      (bank_valid[5]),
    .bank_hit        (bank_hit[5]),
    .bank_rule       (bank_rule[5]),
    .bank_action     (bank_action[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  pce_tile u_tile_6 (
    .clk             (clk),
    .rst_n           (tile_reset_n[6]),
    .tile_id         (3'd6),
    .chunk_valid     (chunk_valid[6]),
    .chunk           (chunk[6]),
    .cfg_valid       (cfg_valid[6]),
    .cfg_write       (cfg_write[6]),
    .cfg_addr        (cfg_addr[6]),
    .cfg_wdata       (cfg_wdata[6]),
    .cfg_ack         (cfg_ack[6]),
    .cfg_rdata       (cfg_rdata[6]),
    .isect_in_valid  (isect_valid[7]),
    .isect_in        (isect[7]),
    .color_in        (isect_colors[7]),
    .isect_out_valid (isect_valid[6]),
    .isect_out       (isect[6]),
    .color_out       (isect_colors[6]),
    .walk_in_active  (walk_active[7]),
    .walk_in_node    (walk_node[7]),
    .walk_in_color   (walk_color[7]),
    .walk_out_active (walk_active[6]),
    .walk_out_node   (walk_node[6]),
    .walk_out_color  (walk_color[6]),
    .probe_valid     (probe_valid[6]),
    .probe_bucket    (probe_bucket[6]),
    .probe_group     (probe_group[6]),
    .probe_colors    (probe_colors[6]),
    .bank_valid      (bank_valid[6]),
    .bank_hit        (bank_hit[6]),
    .bank_rule       (bank_rule[6]),
    .bank_action     (bank_action[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  pce_tile u_tile_7 (
    .clk             (clk),
    .rst_n           (tile_reset_n[7]),
    .tile_id         (3'd7),
    .chunk_valid     (chunk_valid[7]),
    .chunk           (chunk[7]),
    .cfg_valid       (cfg_valid[7]),
    .cfg_write       (cfg_write[7]),
    .cfg_addr        (cfg_addr[7]),
    .cfg_wdata       (cfg_wdata[7]),
    .cfg_ack         (cfg_ack[7]),
    .cfg_rdata       (cfg_rdata[7]),
    .isect_in_valid  (isect_valid[8]),
    .isect_in        (isect[8]),
    .color_in        (isect_colors[8]),
    .isect_out_valid (isect_valid[7]),
    .isect_out       (isect[7]),
    .color_out       (isect_colors[7]),
    .walk_in_active  (walk_active[8]),
    .walk_in_node    (walk_node[8]),
    .walk_in_color   (walk_color[8]),
    .walk_out_active (walk_active[7]),
    .walk_out_node   (walk_node[7]),
    .walk_out_color  (walk_color[7]),
    .probe_valid     (probe_valid[7]),
    .probe_bucket    (probe_bucket[7]),
    .probe_group     (probe_group[7]),
    .probe_colors    (probe_colors[7]),
    .bank_valid      (bank_valid[7]),
    .bank_hit        (bank_hit[7]),
    .bank_rule       (bank_rule[7]),
    .bank_action     (bank_action[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  // East end and north band: key handshake, credits and chunk delays
  pce_key_in #(
    .CREDITS (CREDITS)
  ) u_key_in (
    .clk         (clk),
    .rst_n       (east_reset_n),
    .stage_rst_n (tile_reset_n),
    .key_valid   (key_valid),
    .key_ready   (key_ready),
    .key_data    (key_data),
    .enable      (enable),
    .gap_request (gap_request),
    .result_pop  (result_pop),
    .accepted    (accepted),
    .handle      (handle),
    .chunk_valid (chunk_valid),
    .chunk       (chunk),
    .idle        (idle)
  );

  // East end: merge and output FIFO
  pce_result #(
    .CREDITS (CREDITS)
  ) u_result (
    .clk             (clk),
    .rst_n           (east_reset_n),
    .scan_en         (scan_en),
    .accepted        (accepted),
    .handle          (handle),
    .lookup_valid    (lookup_valid),
    .lookup_no_group (lookup_no_group),
    .first_hit       (first_hit),
    .first_rule      (first_rule),
    .first_action    (first_action),
    .second_hit      (second_hit),
    .second_rule     (second_rule),
    .second_action   (second_action),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data),
    .result_pop      (result_pop)
  );

  // Top chains are stitched by the flow
  assign scan_out[35:32] = '0;

endmodule
