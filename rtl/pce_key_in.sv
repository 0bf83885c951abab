// Key handshake, credits and chunk alignment

module pce_key_in #(
  parameter int CREDITS = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       stage_rst_n,
  input  logic             key_valid,
  output logic             key_ready,
  input  logic [143:0]     key_data,
  input  logic             enable,
  input  logic             gap_request,
  input  logic             result_pop,
  output logic             accepted,
  output logic [15:0]      handle,
  output logic [7:0]       chunk_valid,
  output logic [7:0][15:0] chunk,
  output logic             idle
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int IDLE_CYCLES = 40;
  localparam int QUIET_BITS = $clog2(IDLE_CYCLES + 1);

  // Key bits and register stages of each tile's chunk, tile 7 first
  localparam logic [63:0] CHUNK_LSB = {8'd16, 8'd32, 8'd48, 8'd64, 8'd96, 8'd80, 8'd128, 8'd112};
  localparam logic [31:0] CHUNK_DELAY = {4'd1, 4'd2, 4'd3, 4'd4, 4'd1, 4'd6, 4'd3, 4'd8};

  logic                   accept;
  logic                   ready_q;
  logic                   enable_half_q;
  logic                   enable_q;
  logic                   gap_q;
  logic [CREDIT_BITS-1:0] credits_q;
  logic                   credit_free;
  logic [QUIET_BITS-1:0]  quiet_q;
  logic [7:0]             spine_valid_q;
  logic [3:1]             address_valid_q;

  assign accept = key_valid & key_ready;

  // Bring the enable over from the west end in two steps
  // The strip is longer than a cycle's reach, so the enable is registered halfway as well,
  // where tile 4's synchronizer resets it.
  always_ff @(posedge clk) begin
    if (!stage_rst_n[4]) begin
      enable_half_q <= 1'b0;
    end else begin
      enable_half_q <= enable;
    end
  end

  // Retime the enable and the gap request at the east end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      gap_q <= 1'b0;
    end else begin
      enable_q <= enable_half_q;
      gap_q <= gap_request;
    end
  end

  // Count free credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= CREDIT_BITS'(CREDITS);
    end else begin
      credits_q <= credits_q - CREDIT_BITS'(accept) + CREDIT_BITS'(result_pop);
    end
  end

  // Keep key_valid off the compare so that it meets the input budget
  assign credit_free = (credits_q > CREDIT_BITS'(1)) | ((credits_q == CREDIT_BITS'(1)) & ~accept) | result_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable_q & ~gap_q & credit_free;
    end
  end

  assign key_ready = ready_q & rst_n;

  // Report idle once no key has been accepted for IDLE_CYCLES cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= '0;
      idle <= 1'b1;
    end else begin
      if (accept) begin
        quiet_q <= QUIET_BITS'(IDLE_CYCLES);
      end else if (quiet_q != '0) begin
        quiet_q <= quiet_q - 1'b1;
      end
      idle <= ~accept & (quiet_q <= QUIET_BITS'(1));
    end
  end

  // Register the key at the east end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    handle <= key_data[15:0];
  end

  // Carry the valid west one tile a cycle for the field-end tiles
  logic [7:0] spine_next;
  logic [3:1] address_next;

  assign spine_next = {accepted, spine_valid_q[7:1]};
  assign address_next = {accepted, address_valid_q[3:2]};

  // Each stage stands above its tile and resets from that tile's synchronizer,
  // because the east reset would have to cross the strip in one cycle.
  for (genvar p = 0; p < 8; p++) begin : g_spine
    always_ff @(posedge clk) begin
      if (!stage_rst_n[p]) begin
        spine_valid_q[p] <= 1'b0;
      end else begin
        spine_valid_q[p] <= spine_next[p];
      end
    end
  end

  // Start tiles 3 and 1 from their own chain, which first crosses half the strip
  for (genvar p = 1; p < 4; p++) begin : g_address
    always_ff @(posedge clk) begin
      if (!stage_rst_n[p]) begin
        address_valid_q[p] <= 1'b0;
      end else begin
        address_valid_q[p] <= address_next[p];
      end
    end
  end

  assign chunk_valid[7:4] = spine_valid_q[7:4];
  assign chunk_valid[3] = address_valid_q[3];
  assign chunk_valid[2] = spine_valid_q[2];
  assign chunk_valid[1] = address_valid_q[1];
  assign chunk_valid[0] = spine_valid_q[0];

  // Capture each chunk above its tile and delay it to the tile's walk start
  for (genvar p = 0; p < 8; p++) begin : g_chunk
    localparam int LSB = int'(CHUNK_LSB[8*p+:8]);
    localparam int DELAY = int'(CHUNK_DELAY[4*p+:4]);

    logic [15:0] stage_q [DELAY+1];

    always_ff @(posedge clk) begin
      stage_q[0] <= key_data[LSB+:16];
      for (int k = 1; k <= DELAY; k++) begin
        stage_q[k] <= stage_q[k-1];
      end
    end

    assign chunk[p] = stage_q[DELAY];
  end

endmodule
