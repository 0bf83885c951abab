// Register port, top registers and configuration bus

module pce_mgmt #(
  parameter int GROUPS = 1024
) (
  input  logic             mgmt_clk,
  input  logic             mgmt_reset_n,
  input  logic             mgmt_core_reset_n,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             core_mgmt_reset_n,
  input  logic [7:0]       stage_reset_n,
  input  logic             scan_en,
  input  logic             idle,
  output logic             enable,
  output logic [55:0]      seed0,
  output logic [55:0]      seed1,
  output logic             gap_request,
  output logic [7:0]       cfg_valid,
  output logic [7:0]       cfg_write,
  output logic [7:0][7:0]  cfg_addr,
  output logic [7:0][31:0] cfg_wdata,
  input  logic [7:0]       cfg_ack,
  input  logic [7:0][31:0] cfg_rdata
);

  localparam logic [3:0] GAP_DELAY = 4'd10;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    HOLD,
    WAIT,
    DONE
  } state_t;

  // Management side
  logic        mgmt_side_reset_n;
  logic        request_q;
  logic        ack_q;
  logic        core_ack_seen;
  logic        launch;
  logic        take;
  logic        request_write_q;
  logic [15:0] request_addr_q;
  logic [31:0] request_wdata_q;
  logic        request_clk;
  logic        answer_clk;

  // Core side
  logic        request_seen;
  state_t      state_q;
  state_t      state_next;
  logic        busy;
  logic        start;
  logic        core_ack_q;
  logic        core_write_q;
  logic [15:0] core_addr_q;
  logic [31:0] core_wdata_q;
  logic        core_request_clk;
  logic [31:0] core_rdata_q;
  logic        core_rdata_clk;
  logic        load_rdata;
  logic        idle_half_q;
  logic        idle_q;

  // Address decode
  logic        top_window;
  logic        broadcast_window;
  logic        tile_window;
  logic        command;
  logic        clear;
  logic        tile_access;
  logic [7:0]  target_mask;
  logic        top_write;
  logic [2:0]  register_index;
  logic [31:0] top_rdata;

  // Top registers
  logic        clear_refused_q;
  logic        refuse;
  logic        control_clk;
  logic        status_clk;
  logic [3:0]  seed_clk;
  logic [31:0] seed0_low_q;
  logic [23:0] seed0_high_q;
  logic [31:0] seed1_low_q;
  logic [23:0] seed1_high_q;

  // Configuration bus
  logic        send;
  logic        send_q;
  logic        command_q;
  logic [3:0]  gap_count_q;
  logic [7:0]  done_seen_q;
  logic        complete;
  logic        stage_valid [9];
  logic        stage_command [9];
  logic        stage_write [9];
  logic [7:0]  stage_addr [9];
  logic [31:0] stage_wdata [9];
  logic [7:0]  stage_mask [9];
  logic [7:0]  done_bus [9];
  logic [31:0] return_bus [9];

  // Either reset returns the management side to idle
  assign mgmt_side_reset_n = mgmt_reset_n & mgmt_core_reset_n;

  pce_sync u_ack_sync (
    .clk (mgmt_clk),
    .d   (core_ack_q),
    .q   (core_ack_seen)
  );

  // Send a new request only once the core's acknowledge is low
  assign launch = reg_req & ~request_q & ~core_ack_seen;
  assign take = request_q & core_ack_seen;

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_side_reset_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      request_q <= launch | (request_q & ~take);
      ack_q <= take;
    end
  end

  pce_clock_gate u_request_gate (
    .clk       (mgmt_clk),
    .enable    (launch | ~mgmt_side_reset_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write_q <= reg_write;
    request_addr_q <= reg_addr;
    request_wdata_q <= reg_wdata;
  end

  pce_clock_gate u_answer_gate (
    .clk       (mgmt_clk),
    .enable    (take | ~mgmt_side_reset_n),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    reg_rdata <= core_rdata_q;
  end

  assign reg_ack = ack_q & mgmt_reset_n & mgmt_core_reset_n;

  // Core side of the handshake
  pce_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_seen)
  );

  assign busy = (state_q == DECODE) | (state_q == HOLD) | (state_q == WAIT);
  assign start = (state_q == IDLE) & request_seen & core_mgmt_reset_n;

  // Sample the request fields, which the management side holds while its request is high
  pce_clock_gate u_core_request_gate (
    .clk       (clk),
    .enable    (start | ~core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (core_request_clk)
  );

  always_ff @(posedge core_request_clk) begin
    core_write_q <= request_write_q;
    core_addr_q <= request_addr_q;
    core_wdata_q <= request_wdata_q;
  end

  // Decode the address map
  assign register_index = core_addr_q[2:0];
  assign top_window = (core_addr_q[15:3] == '0) & (register_index != 3'd7);
  assign broadcast_window = core_addr_q[15:8] == 8'h10;
  assign tile_window = core_addr_q[15:11] == 5'b00100;
  assign command = core_write_q & (core_addr_q[7:0] == 8'h09);
  assign clear = command & (core_wdata_q[31:30] == 2'd2);
  assign tile_access = tile_window | (broadcast_window & core_write_q);
  assign target_mask = broadcast_window ? 8'hff : 8'd1 << core_addr_q[10:8];
  assign top_write = (state_q == DECODE) & top_window & core_write_q;
  assign refuse = (state_q == DECODE) & tile_access & clear & enable;

  always_comb begin
    top_rdata = '0;
    if (top_window) begin
      case (register_index)
        3'd0: top_rdata = {31'd0, enable};
        3'd1: top_rdata = {30'd0, clear_refused_q, idle_q};
        3'd2: top_rdata = seed0_low_q;
        3'd3: top_rdata = {8'd0, seed0_high_q};
        3'd4: top_rdata = seed1_low_q;
        3'd5: top_rdata = {8'd0, seed1_high_q};
        3'd6: top_rdata = 32'(GROUPS);
        default: top_rdata = '0;
      endcase
    end
  end

  // Sequence the request
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (start) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (!tile_access || refuse) begin
          state_next = DONE;
        end else if (clear) begin
          state_next = HOLD;
        end else begin
          state_next = WAIT;
        end
      end
      HOLD: begin
        if (idle_q) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (complete) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // Hold the acknowledge high through a request that a management reset orphaned, so that
  // its answer is never taken for a later request
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_ack_q <= 1'b0;
    end else begin
      core_ack_q <= (state_next == DONE) | (busy & (core_ack_q | ~core_mgmt_reset_n));
    end
  end

  // Bring the idle flag over from the east end in two steps
  // The strip is longer than a cycle's reach, so the flag is registered halfway as
  // well, where tile 4's synchronizer resets it. A later idle only holds a clear a
  // cycle longer.
  always_ff @(posedge clk) begin
    if (!stage_reset_n[4]) begin
      idle_half_q <= 1'b1;
    end else begin
      idle_half_q <= idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= idle_half_q;
    end
  end

  // Read data
  assign load_rdata = (state_q == DECODE) | ((state_q == WAIT) & ~core_write_q & (done_bus[0] != '0));

  pce_clock_gate u_core_rdata_gate (
    .clk       (clk),
    .enable    (load_rdata | ~core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    if (state_q == DECODE) begin
      core_rdata_q <= top_rdata;
    end else begin
      core_rdata_q <= return_bus[0];
    end
  end

  // CONTROL
  pce_clock_gate u_control_gate (
    .clk       (clk),
    .enable    ((top_write & (register_index == 3'd0)) | ~core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!core_reset_n) begin
      enable <= 1'b0;
    end else begin
      enable <= core_wdata_q[0];
    end
  end

  // STATUS
  pce_clock_gate u_status_gate (
    .clk       (clk),
    .enable    ((top_write & (register_index == 3'd1)) | refuse | ~core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!core_reset_n) begin
      clear_refused_q <= 1'b0;
    end else begin
      clear_refused_q <= refuse | (clear_refused_q & ~core_wdata_q[1]);
    end
  end

  // Seeds
  for (genvar s = 0; s < 4; s++) begin : g_seed_gate
    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    ((top_write & (register_index == 3'(s + 2))) | ~core_reset_n),
      .scan_en   (scan_en),
      .gated_clk (seed_clk[s])
    );
  end

  always_ff @(posedge seed_clk[0]) begin
    if (!core_reset_n) begin
      seed0_low_q <= '0;
    end else begin
      seed0_low_q <= core_wdata_q;
    end
  end

  always_ff @(posedge seed_clk[1]) begin
    if (!core_reset_n) begin
      seed0_high_q <= '0;
    end else begin
      seed0_high_q <= core_wdata_q[23:0];
    end
  end

  always_ff @(posedge seed_clk[2]) begin
    if (!core_reset_n) begin
      seed1_low_q <= '0;
    end else begin
      seed1_low_q <= core_wdata_q;
    end
  end

  always_ff @(posedge seed_clk[3]) begin
    if (!core_reset_n) begin
      seed1_high_q <= '0;
    end else begin
      seed1_high_q <= core_wdata_q[23:0];
    end
  end

  assign seed0 = {seed0_high_q, seed0_low_q};
  assign seed1 = {seed1_high_q, seed1_low_q};

  // Send a tile access and wait for every addressed tile and the key_ready gap
  assign send = ((state_q == DECODE) & tile_access & ~clear) | ((state_q == HOLD) & idle_q);
  assign complete = ((done_seen_q & target_mask) == target_mask) & (gap_count_q == '0);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      send_q <= 1'b0;
      command_q <= 1'b0;
      gap_count_q <= '0;
      done_seen_q <= '0;
    end else begin
      send_q <= send;
      command_q <= send & command;
      if (send && command) begin
        gap_count_q <= GAP_DELAY;
      end else if (gap_count_q != '0) begin
        gap_count_q <= gap_count_q - 1'b1;
      end
      if (send) begin
        done_seen_q <= '0;
      end else begin
        done_seen_q <= done_seen_q | done_bus[0];
      end
    end
  end

  // Configuration bus east, one stage a tile pitch
  assign stage_valid[0] = send_q;
  assign stage_command[0] = command_q;
  assign stage_write[0] = core_write_q;
  assign stage_addr[0] = core_addr_q[7:0];
  assign stage_wdata[0] = core_wdata_q;
  assign stage_mask[0] = target_mask;

  // Each stage resets from the synchronizer of the tile that it stands by,
  // because one synchronizer at the west end cannot reach the east stages in a cycle.
  for (genvar p = 0; p < 8; p++) begin : g_cfg
    logic        stage_clk;
    logic        valid_q;
    logic        marker_q;
    logic        write_q;
    logic [7:0]  addr_q;
    logic [31:0] wdata_q;
    logic [7:0]  mask_q;

    always_ff @(posedge clk) begin
      if (!stage_reset_n[p]) begin
        valid_q <= 1'b0;
        marker_q <= 1'b0;
        cfg_valid[p] <= 1'b0;
      end else begin
        valid_q <= stage_valid[p];
        marker_q <= stage_command[p];
        cfg_valid[p] <= stage_valid[p] & stage_mask[p][p];
      end
    end

    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[p] | ~stage_reset_n[p]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      write_q <= stage_write[p];
      addr_q <= stage_addr[p];
      wdata_q <= stage_wdata[p];
      mask_q <= stage_mask[p];
    end

    assign stage_valid[p+1] = valid_q;
    assign stage_command[p+1] = marker_q;
    assign stage_write[p+1] = write_q;
    assign stage_addr[p+1] = addr_q;
    assign stage_wdata[p+1] = wdata_q;
    assign stage_mask[p+1] = mask_q;
    assign cfg_write[p] = write_q;
    assign cfg_addr[p] = addr_q;
    assign cfg_wdata[p] = wdata_q;
  end

  assign gap_request = stage_command[8];

  // Done bits and read data west, one stage a tile pitch
  assign done_bus[8] = '0;
  assign return_bus[8] = '0;

  for (genvar p = 0; p < 8; p++) begin : g_done
    logic [7:0]  done_q;
    logic [31:0] return_q;

    always_ff @(posedge clk) begin
      if (!stage_reset_n[p]) begin
        done_q <= '0;
      end else begin
        done_q <= done_bus[p+1] | (8'(cfg_ack[p]) << p);
      end
    end

    // Load every cycle so that the bus is zero between answers
    always_ff @(posedge clk) begin
      return_q <= return_bus[p+1] | (cfg_ack[p] ? cfg_rdata[p] : 32'd0);
    end

    assign done_bus[p] = done_q;
    assign return_bus[p] = return_q;
  end

endmodule
