// Intersection stage

module pce_isect #(
  parameter int GROUPS = 1024
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      chain_start,
  input  logic [5:0]                slot_select,
  input  logic                      walk_valid,
  input  logic [5:0]                walk_color,
  input  logic                      isect_in_valid,
  input  logic [GROUPS-1:0]         isect_in,
  input  logic [35:0]               color_in,
  output logic                      isect_out_valid,
  output logic [GROUPS-1:0]         isect_out,
  output logic [35:0]               color_out,
  input  logic [GROUPS/256-1:0]     table_select,
  input  logic                      table_write,
  input  logic [5:0]                table_address,
  input  logic [255:0]              table_wdata,
  input  logic [GROUPS/256-1:0]     table_capture,
  input  logic [GROUPS/256-1:0]     table_target,
  input  logic                      table_shift,
  output logic                      table_idle,
  output logic [31:0]               table_rdata
);

  localparam int BITMAPS = GROUPS / 256;

  logic                   field_end;
  logic                   lookup_enable;
  logic                   next_valid;
  logic                   vector_load;
  logic [35:0]            next_color;
  logic [BITMAPS-1:0]     vector_clk;
  logic [BITMAPS-1:0]     read_clk;
  logic [BITMAPS-1:0][31:0] read_lane;
  logic                   color_clk;

  assign field_end = |slot_select;

  // Bitmap SRAMs and table access
  assign lookup_enable = field_end & walk_valid;
  assign table_idle = ~lookup_enable;

  genvar bitmap;
  for (bitmap = 0; bitmap < BITMAPS; bitmap++) begin : g_bitmap
    logic         enable;
    logic [5:0]   address;
    logic         write;
    logic [255:0] segment;
    logic [255:0] rdata;
    logic [255:0] read_word;

    assign enable = table_select[bitmap] | lookup_enable;
    assign address = table_select[bitmap] ? table_address : walk_color;
    assign write = table_select[bitmap] & table_write;

    pce_sram_64x256 u_sram (
      .clk     (clk),
      .enable  (enable),
      .write   (write),
      .address (address),
      .wdata   (table_wdata),
      .rdata   (rdata)
    );

    // Hold a word read for the table beside its SRAM, and move it down a
    // lane each cycle of the transfer, so that the read-back takes its low lane
    pce_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (table_capture[bitmap] | (table_shift & table_target[bitmap])),
      .scan_en   (scan_en),
      .gated_clk (read_clk[bitmap])
    );

    always_ff @(posedge read_clk[bitmap]) begin
      if (table_capture[bitmap]) begin
        read_word <= rdata;
      end
      else begin
        read_word <= {32'd0, read_word[255:32]};
      end
    end

    assign read_lane[bitmap] = read_word[31:0] & {32{table_target[bitmap]}};

    // Gate one vector segment a bitmap SRAM
    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (vector_load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (vector_clk[bitmap])
    );

    // Start the vector from all ones in tile 7
    always_ff @(posedge vector_clk[bitmap]) begin
      segment <= isect_in[256*bitmap +: 256] | {256{chain_start}};
    end

    // Keep a copy of the role flag for each segment
    // One flag would reach every AND gate of the strip-high stack through a long
    // buffer tree within the output budget; a copy a segment keeps each tree local.
    (* keep *) logic bypass;

    always_ff @(posedge clk) begin
      bypass <= ~field_end;
    end

    // AND the bitmap into the vector, one gate a bit
    assign isect_out[256*bitmap +: 256] = segment & (rdata | {256{bypass}});
  end

  // Return the lane of the target's word
  always_comb begin
    table_rdata = '0;
    for (int index = 0; index < BITMAPS; index++) begin
      table_rdata = table_rdata | read_lane[index];
    end
  end

  assign vector_load = next_valid;

  // Start or take the valid bit
  assign next_valid = chain_start ? walk_valid : isect_in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      isect_out_valid <= 1'b0;
    end
    else begin
      isect_out_valid <= next_valid;
    end
  end

  // Write the tile's color into its slot
  genvar slot;
  for (slot = 0; slot < 6; slot++) begin : g_slot
    assign next_color[6*slot +: 6] = slot_select[slot] ? walk_color : color_in[6*slot +: 6] & {6{~chain_start}};
  end

  pce_clock_gate u_color_gate (
    .clk       (clk),
    .enable    (next_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (color_clk)
  );

  always_ff @(posedge color_clk) begin
    color_out <= next_color;
  end

endmodule
