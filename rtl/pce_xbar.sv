// Probe and result buses

module pce_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       stage_rst_n,
  input  logic             scan_en,
  input  logic             select_valid,
  input  logic             no_group,
  input  logic             one_group,
  input  logic [10:0]      first_group,
  input  logic [10:0]      second_group,
  input  logic [35:0]      colors,
  input  logic [9:0]       first_index,
  input  logic [9:0]       second_index,
  output logic [7:0]       probe_valid,
  output logic [7:0][7:0]  probe_bucket,
  output logic [7:0][10:0] probe_group,
  output logic [7:0][35:0] probe_colors,
  input  logic [7:0]       bank_valid,
  input  logic [7:0]       bank_hit,
  input  logic [7:0][11:0] bank_rule,
  input  logic [7:0][3:0]  bank_action,
  output logic             lookup_valid,
  output logic             lookup_no_group,
  output logic             first_hit,
  output logic [11:0]      first_rule,
  output logic [3:0]       first_action,
  output logic             second_hit,
  output logic [11:0]      second_rule,
  output logic [3:0]       second_action
);

  // Hash register
  logic        hash_valid_q;
  logic        hash_first_valid_q;
  logic        hash_second_valid_q;
  logic        hash_no_group_q;
  logic [9:0]  hash_first_index_q;
  logic [9:0]  hash_second_index_q;
  logic [10:0] hash_first_group_q;
  logic [10:0] hash_second_group_q;
  logic [35:0] hash_colors_q;
  logic        hash_clk;

  // Launch register
  logic        launch_valid_q;
  logic        launch_first_valid_q;
  logic        launch_second_valid_q;
  logic        launch_no_group_q;
  logic [9:0]  launch_first_index_q;
  logic [9:0]  launch_second_index_q;
  logic [10:0] launch_first_group_q;
  logic [10:0] launch_second_group_q;
  logic [35:0] launch_colors_q;
  logic        launch_clk;

  // Probe buses, index 0 at the launch register and p+1 above bank p
  logic        first_valid [7];
  logic [1:0]  first_bank [7];
  logic [7:0]  first_bucket [8];
  logic [10:0] first_group_bus [8];
  logic        second_valid [8];
  logic [1:0]  second_bank [8];
  logic [7:0]  second_bucket [9];
  logic [10:0] second_group_bus [9];
  logic [35:0] colors_bus [9];

  // Result bus, index 0 at the west end and p+1 beside bank p
  logic [2:0]  delay_valid_q;
  logic [2:0]  delay_no_group_q;
  logic        result_valid [9];
  logic        result_no_group [9];
  logic        first_hit_bus [9];
  logic [11:0] first_rule_bus [9];
  logic [3:0]  first_action_bus [9];
  logic        second_hit_bus [9];
  logic [11:0] second_rule_bus [9];
  logic [3:0]  second_action_bus [9];

  // Register the hashed probes
  pce_clock_gate u_hash_gate (
    .clk       (clk),
    .enable    (select_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (hash_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid_q <= 1'b0;
      hash_first_valid_q <= 1'b0;
      hash_second_valid_q <= 1'b0;
    end else begin
      hash_valid_q <= select_valid;
      hash_first_valid_q <= select_valid & ~no_group;
      hash_second_valid_q <= select_valid & ~no_group & ~one_group;
    end
  end

  always_ff @(posedge hash_clk) begin
    hash_no_group_q <= no_group;
    hash_first_index_q <= first_index;
    hash_second_index_q <= second_index;
    hash_first_group_q <= first_group;
    hash_second_group_q <= second_group;
    hash_colors_q <= colors;
  end

  // Launch both probes
  pce_clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (hash_valid_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid_q <= 1'b0;
      launch_first_valid_q <= 1'b0;
      launch_second_valid_q <= 1'b0;
    end else begin
      launch_valid_q <= hash_valid_q;
      launch_first_valid_q <= hash_first_valid_q;
      launch_second_valid_q <= hash_second_valid_q;
    end
  end

  always_ff @(posedge launch_clk) begin
    launch_no_group_q <= hash_no_group_q;
    launch_first_index_q <= hash_first_index_q;
    launch_second_index_q <= hash_second_index_q;
    launch_first_group_q <= hash_first_group_q;
    launch_second_group_q <= hash_second_group_q;
    launch_colors_q <= hash_colors_q;
  end

  assign first_valid[0] = launch_first_valid_q;
  assign first_bank[0] = launch_first_index_q[1:0];
  assign first_bucket[0] = launch_first_index_q[9:2];
  assign first_group_bus[0] = launch_first_group_q;
  assign second_valid[0] = launch_second_valid_q;
  assign second_bank[0] = launch_second_index_q[1:0];
  assign second_bucket[0] = launch_second_index_q[9:2];
  assign second_group_bus[0] = launch_second_group_q;
  assign colors_bus[0] = launch_colors_q;

  // Carry the probes east one stage a tile pitch, the first bus ending at bank 6
  // Each stage resets from the synchronizer of the tile below it, because the west
  // end's reset cannot reach the gate enables at the east end within a cycle.
  for (genvar p = 0; p < 8; p++) begin : g_probe
    logic        stage_clk;
    logic        stage_enable;
    logic        tile_valid_q;
    logic [7:0]  second_bucket_q;
    logic [10:0] second_group_q;
    logic [35:0] colors_q;

    if (p < 7) begin : g_both
      logic [7:0]  first_bucket_q;
      logic [10:0] first_group_q;
      logic        second_valid_q;
      logic [1:0]  second_bank_q;

      assign stage_enable = first_valid[p] | second_valid[p];

      always_ff @(posedge clk) begin
        if (!stage_rst_n[p]) begin
          second_valid_q <= 1'b0;
        end else begin
          second_valid_q <= second_valid[p];
        end
      end

      always_ff @(posedge stage_clk) begin
        first_bucket_q <= first_bucket[p];
        first_group_q <= first_group_bus[p];
        second_bank_q <= second_bank[p];
      end

      assign first_bucket[p+1] = first_bucket_q;
      assign first_group_bus[p+1] = first_group_q;
      assign second_valid[p+1] = second_valid_q;
      assign second_bank[p+1] = second_bank_q;
    end else begin : g_second
      assign stage_enable = second_valid[p];
    end

    // Bank 6 decodes the first probe's bank from stage 5, so the first valid and bank stop there
    if (p < 6) begin : g_first_bank
      logic       first_valid_q;
      logic [1:0] first_bank_q;

      always_ff @(posedge clk) begin
        if (!stage_rst_n[p]) begin
          first_valid_q <= 1'b0;
        end else begin
          first_valid_q <= first_valid[p];
        end
      end

      always_ff @(posedge stage_clk) begin
        first_bank_q <= first_bank[p];
      end

      assign first_valid[p+1] = first_valid_q;
      assign first_bank[p+1] = first_bank_q;
    end

    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable | ~stage_rst_n[p]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      second_bucket_q <= second_bucket[p];
      second_group_q <= second_group_bus[p];
      colors_q <= colors_bus[p];
    end

    assign second_bucket[p+1] = second_bucket_q;
    assign second_group_bus[p+1] = second_group_q;
    assign colors_bus[p+1] = colors_q;

    // Select the bank port, first probe at even banks and second at odd
    if (p % 2 == 0) begin : g_even
      always_ff @(posedge clk) begin
        if (!stage_rst_n[p]) begin
          tile_valid_q <= 1'b0;
        end else begin
          tile_valid_q <= first_valid[p] & (first_bank[p] == 2'(p / 2));
        end
      end

      assign probe_bucket[p] = first_bucket[p+1];
      assign probe_group[p] = first_group_bus[p+1];
    end else begin : g_odd
      always_ff @(posedge clk) begin
        if (!stage_rst_n[p]) begin
          tile_valid_q <= 1'b0;
        end else begin
          tile_valid_q <= second_valid[p] & (second_bank[p] == 2'(p / 2));
        end
      end

      assign probe_bucket[p] = second_bucket[p+1];
      assign probe_group[p] = second_group_bus[p+1];
    end

    assign probe_valid[p] = tile_valid_q;
    assign probe_colors[p] = colors_bus[p+1];
  end

  // Delay the lookup to meet bank 0's result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid_q <= '0;
    end else begin
      delay_valid_q <= {delay_valid_q[1:0], launch_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    delay_no_group_q <= {delay_no_group_q[1:0], launch_no_group_q};
  end

  assign result_valid[0] = delay_valid_q[2];
  assign result_no_group[0] = delay_no_group_q[2];
  assign first_hit_bus[0] = 1'b0;
  assign first_rule_bus[0] = '0;
  assign first_action_bus[0] = '0;
  assign second_hit_bus[0] = 1'b0;
  assign second_rule_bus[0] = '0;
  assign second_action_bus[0] = '0;

  // Collect the bank results east, one stage a tile pitch
  for (genvar p = 0; p < 8; p++) begin : g_result
    logic        stage_clk;
    logic        valid_q;
    logic        no_group_q;
    logic        first_hit_q;
    logic [11:0] first_rule_q;
    logic [3:0]  first_action_q;
    logic        second_hit_q;
    logic [11:0] second_rule_q;
    logic [3:0]  second_action_q;
    logic        take_first;
    logic        take_second;

    assign take_first = bank_valid[p] & (p % 2 == 0);
    assign take_second = bank_valid[p] & (p % 2 == 1);

    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (result_valid[p] | ~stage_rst_n[p]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge clk) begin
      if (!stage_rst_n[p]) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= result_valid[p];
      end
    end

    always_ff @(posedge stage_clk) begin
      no_group_q <= result_no_group[p];
      first_hit_q <= take_first ? bank_hit[p] : first_hit_bus[p];
      first_rule_q <= take_first ? bank_rule[p] : first_rule_bus[p];
      first_action_q <= take_first ? bank_action[p] : first_action_bus[p];
      second_hit_q <= take_second ? bank_hit[p] : second_hit_bus[p];
      second_rule_q <= take_second ? bank_rule[p] : second_rule_bus[p];
      second_action_q <= take_second ? bank_action[p] : second_action_bus[p];
    end

    assign result_valid[p+1] = valid_q;
    assign result_no_group[p+1] = no_group_q;
    assign first_hit_bus[p+1] = first_hit_q;
    assign first_rule_bus[p+1] = first_rule_q;
    assign first_action_bus[p+1] = first_action_q;
    assign second_hit_bus[p+1] = second_hit_q;
    assign second_rule_bus[p+1] = second_rule_q;
    assign second_action_bus[p+1] = second_action_q;
  end

  assign lookup_valid = result_valid[8];
  assign lookup_no_group = result_no_group[8];
  assign first_hit = first_hit_bus[8];
  assign first_rule = first_rule_bus[8];
  assign first_action = first_action_bus[8];
  assign second_hit = second_hit_bus[8];
  assign second_rule = second_rule_bus[8];
  assign second_action = second_action_bus[8];

endmodule
