# Tile global placement
source flow/common/open.tcl
read_sdc $::env(SDC)

# Keep M6 and above free for the top
set_routing_layers -signal M2-M5 -clock M2-M5

# Place for timing. Bins finer than the channels' short, tap-ended rows
# made the placer diverge (GPL-0305), so the bin grid is coarsened. The
# routability mode diverged too: its estimate counts the SRAMs' blocked
# M1 to M4 as overflow, so congestion is judged by a global route after
# detailed placement instead. Repair buffers stay virtual here and are
# inserted before detailed placement.
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -bin_grid_count $::env(PLACE_BINS) -keep_resize_below_overflow 0

# Legalize, so that chains are stitched by final places and no cell is
# left over an SRAM or in its halo
detailed_placement -max_displacement {60 30}

write_db $::env(OUTPUT)
