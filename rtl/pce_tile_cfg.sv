// Tile registers and table access

module pce_tile_cfg #(
  parameter int GROUPS = 1024
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         cfg_valid,
  input  logic                         cfg_write,
  input  logic [7:0]                   cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_ack,
  output logic [31:0]                  cfg_rdata,
  output logic [5:0]                   root,
  output logic [3:0]                   trie_select,
  output logic [GROUPS/256-1:0]        bitmap_select,
  output logic                         bank_select,
  output logic                         table_write,
  output logic [7:0]                   table_address,
  output logic [255:0]                 table_wdata,
  output logic [127:0]                 east_wdata,
  output logic [3:0]                   trie_capture,
  output logic [3:0]                   trie_target,
  output logic [GROUPS/256-1:0]        bitmap_capture,
  output logic [GROUPS/256-1:0]        bitmap_target,
  output logic                         bank_capture,
  output logic                         bank_target,
  output logic                         table_shift,
  input  logic [3:0]                   trie_idle,
  input  logic                         bitmap_idle,
  input  logic                         bank_idle,
  input  logic [31:0]                  trie_rdata,
  input  logic [31:0]                  bitmap_rdata,
  input  logic [31:0]                  east_rdata
);

  localparam int BITMAPS = GROUPS / 256;
  localparam int TABLES = 5 + BITMAPS;
  localparam int BANK = 4 + BITMAPS;

  logic [7:0]         stage_write;
  logic               root_write;
  logic               command_write;
  logic [1:0]         command_op;
  logic [3:0]         command_table;
  logic [TABLES-1:0]  command_target;
  logic               start_access;
  logic               start_clear;
  logic               register_done;
  logic               register_read_q;
  logic [7:0]         register_addr_q;
  logic [TABLES-1:0]  target;
  logic               target_bitmap;
  logic               target_east;
  logic               access_read;
  logic               pending;
  logic               clearing;
  logic               wipe;
  logic               wipe_next;
  logic               capture;
  logic               moving;
  logic               east_moving;
  logic               last_lane;
  logic [2:0]         lane_count;
  logic [7:0]         staging_load;
  logic [3:0]         east_load;
  logic               last_word;
  logic [TABLES-1:0]  idle;
  logic [TABLES-1:0]  select;
  logic               slot_taken;
  logic [31:0]        center_rdata;
  logic [31:0]        center_source;
  logic [31:0]        lane_source;
  logic [31:0]        east_source;
  logic [255:0]       staging;
  logic [7:0]         staging_clk;
  logic [3:0]         east_clk;
  logic               root_clk;
  logic               command_clk;
  logic               address_clk;
  logic [31:0]        register_rdata;

  // Decode the request
  genvar lane;
  for (lane = 0; lane < 8; lane++) begin : g_decode
    assign stage_write[lane] = cfg_valid & cfg_write & (cfg_addr == 8'(lane));
  end

  assign root_write = cfg_valid & cfg_write & (cfg_addr == 8'h08);
  assign command_write = cfg_valid & cfg_write & (cfg_addr == 8'h09);
  assign command_op = cfg_wdata[31:30];
  assign command_table = cfg_wdata[11:8];

  // Number the tables: trie levels, bitmap SRAMs, bank
  genvar table_index;
  for (table_index = 0; table_index < 4; table_index++) begin : g_trie_code
    assign command_target[table_index] = command_table == 4'(table_index);
  end

  // Bitmap SRAMs 0 to 3 are tables 4 to 7, and a fifth one at 1280 groups is table 9.
  for (table_index = 0; table_index < BITMAPS; table_index++) begin : g_bitmap_code
    assign command_target[4+table_index] = command_table == 4'(table_index < 4 ? 4 + table_index : 5 + table_index);
  end

  assign command_target[BANK] = command_table == 4'd8;

  assign start_access = command_write & ~command_op[1] & (|command_target);
  assign start_clear = command_write & (command_op == 2'd2);
  // A register write is answered in the cycle after its request. A register read
  // is answered a cycle later, from the request registered here, so that the read
  // select starts at a register and not at the cfg_addr port.
  assign register_done = cfg_valid & cfg_write & ~start_access & ~start_clear;

  // Hold the command
  pce_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (start_access | start_clear | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    target <= start_clear ? '0 : command_target;
    access_read <= ~start_clear & command_op[0];
  end

  // Count clear words in the address register
  pce_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (start_access | start_clear | clearing | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (start_access) begin
      table_address <= cfg_wdata[7:0];
    end
    else if (start_clear) begin
      table_address <= '0;
    end
    else begin
      table_address <= table_address + 8'd1;
    end
  end

  // Take a slot when no lookup can enable the SRAM
  assign idle = {bank_idle, {BITMAPS{bitmap_idle}}, trie_idle};
  assign slot_taken = pending & (|(target & idle));
  assign last_word = clearing & (table_address == 8'hff);

  // A bitmap SRAM has 64 words, so it is cleared in the first quarter only.
  for (table_index = 0; table_index < TABLES; table_index++) begin : g_select
    if (table_index >= 4 && table_index < BANK) begin : g_bitmap
      assign select[table_index] = (pending & target[table_index] & idle[table_index]) | (clearing & (table_address[7:6] == 2'd0));
    end
    else begin : g_other
      assign select[table_index] = (pending & target[table_index] & idle[table_index]) | clearing;
    end
  end

  assign trie_select = select[3:0];
  assign bitmap_select = select[BANK-1:4];
  assign bank_select = select[BANK];
  assign table_write = ~access_read;
  assign table_wdata = staging & {256{~wipe}};
  assign trie_target = target[3:0];
  assign trie_capture = {4{capture}} & trie_target;
  assign bitmap_target = target[BANK-1:4];
  assign bitmap_capture = {BITMAPS{capture}} & bitmap_target;
  assign bank_target = target[BANK];
  assign bank_capture = capture & bank_target;
  assign table_shift = moving;

  // Sequence the access
  // A word read for a table command is captured beside its SRAM and then moves
  // into the staging register one lane a cycle over a 32-bit bus, so that no wide
  // read-back runs the bitmap stack's height or crosses to the east channels.
  assign target_bitmap = |target[BANK-1:4];
  assign target_east = target[BANK] | target[1] | target[0];
  assign east_moving = moving & target_east;

  // Stop after lane 1 of a trie word, lane 3 of a bank word or lane 7 of a bitmap word
  assign last_lane = lane_count == {target_bitmap, target_bitmap | target[BANK], 1'b1};

  // Keep the zero write data for a cycle after the last clear write, in a reset too
  assign wipe_next = rst_n ? start_clear | clearing : clearing;

  always_ff @(posedge clk) begin
    wipe <= wipe_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      clearing <= 1'b0;
      capture <= 1'b0;
      moving <= 1'b0;
      lane_count <= '0;
      cfg_ack <= 1'b0;
      register_read_q <= 1'b0;
    end
    else begin
      register_read_q <= cfg_valid & ~cfg_write;
      pending <= start_access | (pending & ~slot_taken);
      clearing <= start_clear | (clearing & ~last_word);
      capture <= slot_taken & access_read;
      moving <= capture | (moving & ~last_lane);
      lane_count <= moving ? lane_count + 3'd1 : 3'd0;
      cfg_ack <= register_done | register_read_q | (slot_taken & ~access_read) | (moving & last_lane) | last_word;
    end
  end

  // Pick the lane source, write data or a lane of the word read
  assign center_rdata = bitmap_rdata | trie_rdata;
  assign center_source = moving ? center_rdata : cfg_wdata;
  assign lane_source = moving ? center_rdata | east_rdata : cfg_wdata;

  // The east copy picks its own source, so that a bank or trie word read in the
  // east does not cross to the central channel and back in one cycle.
  assign east_source = east_moving ? east_rdata : center_source;

  // Staging lanes and their east copy keep their contents through a reset, so their gates leave the reset out.
  for (lane = 0; lane < 8; lane++) begin : g_staging
    logic [31:0] lane_word;

    assign staging_load[lane] = stage_write[lane] | (moving & (lane_count == 3'(lane)));

    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (staging_load[lane]),
      .scan_en   (scan_en),
      .gated_clk (staging_clk[lane])
    );

    always_ff @(posedge staging_clk[lane]) begin
      lane_word <= lane_source;
    end

    assign staging[32*lane +: 32] = lane_word;
  end

  // Copy lanes 0 to 3 beside the bank and trie levels 1 and 0
  // Each copy lane loads in the same cycles as its central lane, with the same
  // value, so that only a 32-bit source and the lane enables cross to the east.
  for (lane = 0; lane < 4; lane++) begin : g_east_staging
    logic [31:0] lane_word;

    assign east_load[lane] = staging_load[lane];

    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (east_load[lane]),
      .scan_en   (scan_en),
      .gated_clk (east_clk[lane])
    );

    always_ff @(posedge east_clk[lane]) begin
      lane_word <= east_source;
    end

    assign east_wdata[32*lane +: 32] = lane_word & {32{~wipe}};
  end

  // Check the write data hold exception
  // The constraints take the hold check off the paths from the staging lanes, their
  // east copy and the wipe flag to the SRAM data pins. Those registers must
  // therefore never change at the clock edge that writes a table word. Cycles in
  // reset are left out, because registers start from random values in simulation.
  always_ff @(posedge clk) begin
    if (rst_n && table_write && (|select)) begin
      assert (staging_load == '0 && east_load == '0 && wipe_next == wipe)
        else $error("staging register, east copy or wipe flag changes in a table write slot");
    end
  end

  // Check that the east copy writes what the central lanes hold
  always_ff @(posedge clk) begin
    if (rst_n && table_write && select[BANK]) begin
      assert (east_wdata == table_wdata[127:0])
        else $error("east copy differs from staging lanes 0 to 3 in a bank write");
    end
    if (rst_n && table_write && (|select[1:0])) begin
      assert (east_wdata[63:0] == table_wdata[63:0])
        else $error("east copy differs from staging lanes 0 and 1 in a trie write");
    end
  end

  // Root register
  pce_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      root <= '0;
    end
    else begin
      root <= cfg_wdata[5:0];
    end
  end

  // Read a register, at the address of the request a cycle before. Nothing that
  // it reads changes in between, because the top sends one request at a time and
  // waits for its answer.
  always_ff @(posedge clk) begin
    register_addr_q <= cfg_addr;
  end

  always_comb begin
    register_rdata = '0;
    if (register_addr_q < 8'h08) begin
      register_rdata = staging[32*register_addr_q[2:0] +: 32];
    end
    else if (register_addr_q == 8'h08) begin
      register_rdata[5:0] = root;
    end
  end

  // Drive zero read data between answers, because the done bus ORs them
  always_ff @(posedge clk) begin
    if (register_read_q) begin
      cfg_rdata <= register_rdata;
    end
    else begin
      cfg_rdata <= '0;
    end
  end

endmodule
