# Tile stages

# The group count is the package's, so that the tile and the top always agree
GROUPS   := $(shell sed -n 's/.*localparam int GROUPS = \([0-9]*\);.*/\1/p' rtl/pce_pkg.sv)
TILE_RTL ?= $(filter-out rtl/chambray_pce.sv,$(wildcard rtl/*.sv))

TILE_BUILD   ?= build/pce_tile
TILE_LOGS    := $(TILE_BUILD)/logs
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_SDC     := constraints/pce_tile.func.sdc
TILE_SHIFT_SDC := constraints/pce_tile.shift.sdc

FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,session.py macros.py pins.py trace.py)
TILE_PLATFORM := flow/common/platform.mk flow/tile/tile.mk

tile_env = DESIGN=pce_tile REPORTS=$(TILE_REPORTS) PYTHONPATH=flow/scripts
openroad_tcl = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
openroad_py  = $(OPENROAD) -python -no_splash -threads $(THREADS) -exit

# Floorplan
export TILE_UTILIZATION := 0.48
export MACRO_HALO       ?= 1.0
export PIN_CHANNEL      ?= 9.5
export HOP_CHANNEL      ?= 28.0
export EDGE_BAND        ?= 1.5
export LEVEL_GAP        ?= 0.0
# The band under the trie row carries the table lanes, the walk and the scan
# chains between the hop channel and the bank and trie channels east of the
# stack, and holds the walk hand-off pins on both side edges. With the tables'
# write and read data crossing 256 bits wide it needed 18 um (placed global
# route overflow 20,081 at 3.6 um, 9 at 18 um); with 32-bit lanes and chains
# stitched a channel at a time, 4 um gives 20.
export LOGIC_BAND_MIN   ?= 4.0
# Gaps in the hop rows at the top's M8 strap pitch, each wide enough for a
# strap pair's via stacks with their margins (4.9 um), so that the top feeds
# the tile's straps along their length. With one 16 um gap at the middle only,
# sign-off read 16.2% drop at trie level 0, 50 um from the nearest feed.
export HOP_GAP          ?= 5.0
export HOP_GAP_PITCH    ?= 10.8
export CORE_MARGIN      := 0.54
export HOP_COLUMNS      ?= 8

# Power grid: M5 straps at a pitch that the top can land vias on
export STRAP_WIDTH   := 0.12
export STRAP_SPACING := 0.072
export STRAP_PITCH   := 5.4
export STRAP_OFFSET  := 1.0
export TAP_DISTANCE  := 25
export STRAP_PIN_CLEARANCE := 0.3

# Scan: instance name patterns of synchronizer first stages, which stay
# plain flops. The tile has one clock and no synchronizer.
SCAN_EXCLUDE ?=

# Placement
export PLACE_DENSITY ?= 0.60
export PLACE_BINS    ?= 64
export SETUP_PASSES  ?= 5

# Settings that a command-line override can change, so that they rebuild
floorplan_settings = $(HOP_COLUMNS) $(MACRO_HALO) $(PIN_CHANNEL) $(HOP_CHANNEL) $(EDGE_BAND) $(LEVEL_GAP) $(LOGIC_BAND_MIN) $(HOP_GAP) $(HOP_GAP_PITCH)
place_settings = $(PLACE_DENSITY) $(PLACE_BINS) $(SETUP_PASSES) $(ROUTE_ADJUSTMENT)

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-gplace tile-place tile-views

tile-synth:
	@[[ -n "$(TILE_RTL)" ]] || { echo "error: no tile RTL under rtl/" >&2; exit 1; }
	@mkdir -p $(TILE_LOGS) $(TILE_REPORTS)
	$(STAMP) -q $(TILE_BUILD)/1_synth.v $(TILE_LOGS)/1_synth.log "GROUPS=$(GROUPS)" $(TILE_RTL) flow/common/synth.tcl flow/common/platform.mk -- \
	  env $(tile_env) NETLIST=$(TILE_BUILD)/1_synth.v DESIGN_GROUPS=$(GROUPS) CLOCK_PS=1000 \
	  RTL_FILES="$(TILE_RTL)" $(YOSYS) -c flow/common/synth.tcl
	@grep -A3 "cells$$" $(TILE_REPORTS)/synth_stat.txt | head -1

tile-floorplan: tile-synth
	$(STAMP) $(TILE_BUILD)/2_floorplan.odb $(TILE_LOGS)/2_floorplan.log "$(floorplan_settings)" $(TILE_BUILD)/1_synth.v flow/tile/floorplan.py $(FLOORPLAN_SCRIPTS) $(TILE_PLATFORM) -- \
	  env $(tile_env) NETLIST=$(TILE_BUILD)/1_synth.v OUTPUT=$(TILE_BUILD)/2_floorplan.odb \
	  $(openroad_py) flow/tile/floorplan.py

tile-pdn: tile-floorplan
	$(STAMP) $(TILE_BUILD)/3_pdn.odb $(TILE_LOGS)/3_pdn.log "" $(TILE_BUILD)/2_floorplan.odb flow/tile/pdn.tcl flow/common/open.tcl flow/common/checks.tcl $(TILE_PLATFORM) -- \
	  env $(tile_env) INPUT=$(TILE_BUILD)/2_floorplan.odb OUTPUT=$(TILE_BUILD)/3_pdn.odb \
	  $(openroad_tcl) flow/tile/pdn.tcl

tile-scan: tile-pdn
	$(STAMP) $(TILE_BUILD)/4_scan.odb $(TILE_LOGS)/4_scan.log "$(SCAN_EXCLUDE)" $(TILE_BUILD)/3_pdn.odb flow/scripts/scan_swap.py $(TILE_PLATFORM) -- \
	  env $(tile_env) INPUT=$(TILE_BUILD)/3_pdn.odb OUTPUT=$(TILE_BUILD)/4_scan.odb SCAN_EXCLUDE="$(SCAN_EXCLUDE)" \
	  $(openroad_py) flow/scripts/scan_swap.py

tile-gplace: tile-scan
	$(STAMP) $(TILE_BUILD)/5_1_gplace.odb $(TILE_LOGS)/5_1_gplace.log "$(place_settings)" $(TILE_BUILD)/4_scan.odb flow/tile/gplace.tcl flow/common/open.tcl $(TILE_SDC) $(TILE_PLATFORM) -- \
	  env $(tile_env) INPUT=$(TILE_BUILD)/4_scan.odb OUTPUT=$(TILE_BUILD)/5_1_gplace.odb SDC=$(TILE_SDC) \
	  $(openroad_tcl) flow/tile/gplace.tcl
	$(STAMP) $(TILE_BUILD)/5_gplace.odb $(TILE_LOGS)/5_2_stitch.log "" $(TILE_BUILD)/5_1_gplace.odb flow/scripts/scan_stitch.py $(TILE_PLATFORM) -- \
	  env $(tile_env) INPUT=$(TILE_BUILD)/5_1_gplace.odb OUTPUT=$(TILE_BUILD)/5_gplace.odb SCAN_CHAINS=4 \
	  $(openroad_py) flow/scripts/scan_stitch.py
	$(STAMP) $(TILE_REPORTS)/5_gplace_func.txt $(TILE_LOGS)/5_3_check_func.log "" $(TILE_BUILD)/5_gplace.odb flow/tile/check.tcl flow/common/open.tcl flow/common/checks.tcl $(TILE_SDC) -- \
	  env $(tile_env) INPUT=$(TILE_BUILD)/5_gplace.odb SDC=$(TILE_SDC) STAGE=5_gplace MODE=func \
	  $(openroad_tcl) flow/tile/check.tcl
	$(STAMP) $(TILE_REPORTS)/5_gplace_shift.txt $(TILE_LOGS)/5_4_check_shift.log "" $(TILE_BUILD)/5_gplace.odb flow/tile/check.tcl flow/common/open.tcl flow/common/checks.tcl $(TILE_SHIFT_SDC) -- \
	  env $(tile_env) INPUT=$(TILE_BUILD)/5_gplace.odb SDC=$(TILE_SHIFT_SDC) STAGE=5_gplace MODE=shift \
	  $(openroad_tcl) flow/tile/check.tcl

tile-place: tile-gplace
	$(STAMP) $(TILE_BUILD)/6_dplace.odb $(TILE_LOGS)/6_dplace.log "$(place_settings)" $(TILE_BUILD)/5_gplace.odb flow/tile/dplace.tcl flow/common/open.tcl flow/common/checks.tcl $(TILE_SDC) $(TILE_PLATFORM) -- \
	  env $(tile_env) INPUT=$(TILE_BUILD)/5_gplace.odb OUTPUT=$(TILE_BUILD)/6_dplace.odb OUTPUT_DEF=$(TILE_BUILD)/6_dplace.def SDC=$(TILE_SDC) \
	  $(openroad_tcl) flow/tile/dplace.tcl
	python3 flow/scripts/congestion_map.py $(TILE_REPORTS)/6_dplace_congestion.rpt $(TILE_BUILD)/6_dplace.def \
	  $(TILE_REPORTS)/6_dplace_congestion_map.txt | head -3
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(TILE_BUILD)/6_dplace.def $(TILE_REPORTS)/tile_place.png 800

# Clock tree: clustered leaves under a BUFx12f root, hold repaired at SS and FF
export CTS_ROOT_BUFFER   := BUFx12f_ASAP7_75t_L
export CTS_BUFFERS       := BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_SRAM_BUFFER   := BUFx8_ASAP7_75t_L
# Delay buffers that bring an SRAM's clock to the registers' mean, within the tolerance in ps
export CTS_SRAM_DELAY_BUFFER := BUFx2_ASAP7_75t_L
export CTS_SRAM_TOLERANCE ?= 10
export CTS_PORT_BUFFER   := BUFx12f_ASAP7_75t_L
# Buffers for clock wires that go round an SRAM, in the band that they cross by
export CTS_BAND_BUFFER   := BUFx8_ASAP7_75t_L
# Sinks farther than the reach from the buffer that drives them get a local buffer
export CTS_LOCAL_BUFFER  := BUFx4f_ASAP7_75t_L
export CTS_SINK_REACH    ?= 20
# A buffer or gate moved up the tree stays within this reach of its new driver
export CTS_MOVE_REACH    ?= 40
export CTS_CLUSTER_SIZE  ?= 24
export CTS_CLUSTER_DIAMETER ?= 40
# Registers of one clock gate's clone, so that each gate drives a single leaf cluster
export CTS_GATE_CLUSTER  ?= 24
# Clock gates drive their clusters directly, in this size
export CTS_GATE_MASTER   ?= ICGx4_ASAP7_75t_L
export HOLD_MARGIN       ?= 10
export HOLD_BUFFER_PERCENT ?= 40
cts_settings = $(CTS_GATE_CLUSTER) $(CTS_GATE_MASTER) $(CTS_SRAM_TOLERANCE) $(HOLD_BUFFER_PERCENT) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(HOLD_MARGIN) $(SETUP_PASSES) $(CTS_SINK_REACH) $(CTS_MOVE_REACH)

# Routing
# Global-route capacity kept back on every layer. The tile's average usage is
# under 20%, and what overflow there is lies where the bitmap SRAMs' pins meet
# the hop logic in the level 1 block of the channel.
export ROUTE_ADJUSTMENT ?= 0.10
# Detailed-route iterations; the router stops early once it has no violation.
# Late iterations here take seconds to a minute each. Run D17 stopped at 20
# with 6 violations; the same route let go on reached none in its 21st.
export ROUTE_ITERATIONS ?= 40
# ECO on the routed tile: drivers of nets over the SS slew limit less a
# margin (in percent) on the extracted wires go to a faster Vt of the same
# layout, and registers that launch hold misses at FF to a slower one
# (flow/tile/eco.tcl)
export ECO_SLEW_LIMIT ?= 320
export ECO_SLEW_MARGIN ?= 5
# Hold margin of the ECO's swaps in ps, for the few ps that flat timing loses
export ECO_HOLD_MARGIN ?= 5
# Setup margin of the ECO's last swaps in ps, on the final wires
export ECO_SETUP_MARGIN ?= 5
export ROUTE_CONGESTION_ITERATIONS ?= 10
# The tile's global route is nearly free of overflow, so repair runs on its
# wires: the first 4 um band tile went from +1.0 ps at the tree stage to
# -151.8 ps at global route, on repair buffers sized for placement wires.
TILE_SETUP_MARGIN ?= 25
# Clock nets are globally routed on M4 and M5 only. The tree stage estimates
# clock wires with M5's resistance; in run D14, routed on M2 to M5, 6,109 um of
# the tile's 7,612 um of clock wire ran on M2 and M3, at about twice M5's
# resistance per micron in the platform's table, and only 343 um on M5, and
# long clock wires came later than the tree stage had balanced them. In run D17
# (M4 and M5) the detailed route put 3,004 um on M4 and M5 and 4,467 um on M2
# and M3, and the worst port register came +48.7 ps from the registers' mean
# on the flow's own extraction at SS, against +50.2 ps at the tree stage's
# estimate (report_wire_length on the routed databases).
tile_route_env = SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5 ROUTE_STAGE=8_route GROUTE_REPAIR=1 SETUP_MARGIN=$(TILE_SETUP_MARGIN)
route_settings = $(TILE_SETUP_MARGIN) $(ROUTE_ADJUSTMENT) $(ROUTE_ITERATIONS) $(ROUTE_CONGESTION_ITERATIONS) $(HOLD_BUFFER_PERCENT) $(HOLD_MARGIN) $(SETUP_PASSES)

.PHONY: tile-cts tile-route tile-eco tile-final tile-gds

tile-cts: tile-place
	$(STAMP) $(TILE_BUILD)/7_cts.odb $(TILE_LOGS)/7_cts.log "$(cts_settings)" $(TILE_BUILD)/6_dplace.odb flow/tile/cts.tcl flow/common/gate_collapse.tcl flow/common/local_buffers.tcl flow/common/shift_hold.tcl flow/common/open.tcl flow/common/checks.tcl $(TILE_SDC) $(TILE_SHIFT_SDC) $(TILE_PLATFORM) -- \
	  env $(tile_env) CORNERS="ss ff" SHIFT_SDC=$(TILE_SHIFT_SDC) INPUT=$(TILE_BUILD)/6_dplace.odb OUTPUT=$(TILE_BUILD)/7_cts.odb SDC=$(TILE_SDC) \
	  $(openroad_tcl) flow/tile/cts.tcl

tile-route: tile-cts
	$(STAMP) $(TILE_BUILD)/8_route.odb $(TILE_LOGS)/8_route.log "$(route_settings)" $(TILE_BUILD)/7_cts.odb flow/tile/route.tcl flow/tile/route_strips.tcl flow/common/route.tcl flow/common/shift_hold.tcl flow/common/open.tcl flow/common/checks.tcl $(TILE_SDC) $(TILE_SHIFT_SDC) $(TILE_PLATFORM) -- \
	  env $(tile_env) $(tile_route_env) CORNERS="ss ff" SHIFT_SDC=$(TILE_SHIFT_SDC) INPUT=$(TILE_BUILD)/7_cts.odb OUTPUT=$(TILE_BUILD)/8_route.odb SDC=$(TILE_SDC) \
	  $(openroad_tcl) flow/tile/route.tcl

# The ECO stage's hold round routes its buffers with the route stage's layers,
# at most this many iterations of the detailed router
export TILE_ECO_ROUTE_ITERATIONS ?= 20
tile-eco: tile-route
	$(STAMP) $(TILE_BUILD)/8_eco.odb $(TILE_LOGS)/8_eco.log "$(ECO_SLEW_LIMIT) $(ECO_SLEW_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(TILE_ECO_ROUTE_ITERATIONS) $(route_settings)" $(TILE_BUILD)/8_route.odb flow/tile/eco.tcl flow/tile/route_strips.tcl flow/common/eco_route.tcl flow/common/shift_hold.tcl flow/common/vt_swap.tcl flow/common/open.tcl flow/common/checks.tcl $(TILE_SDC) $(TILE_SHIFT_SDC) $(TILE_PLATFORM) -- \
	  env $(tile_env) $(tile_route_env) ECO_ROUTE_ITERATIONS=$(TILE_ECO_ROUTE_ITERATIONS) CORNERS="ss ff" SHIFT_SDC=$(TILE_SHIFT_SDC) INPUT=$(TILE_BUILD)/8_route.odb OUTPUT=$(TILE_BUILD)/8_eco.odb SDC=$(TILE_SDC) \
	  $(openroad_tcl) flow/tile/eco.tcl

# The final stage reads the ECO stage's database
tile-final: tile-eco
	$(STAMP) $(TILE_BUILD)/final.odb $(TILE_LOGS)/9_final.log "" $(TILE_BUILD)/8_eco.odb flow/tile/finish.tcl flow/common/finish.tcl flow/common/open.tcl flow/common/checks.tcl $(TILE_PLATFORM) -- \
	  env $(tile_env) INPUT=$(TILE_BUILD)/8_eco.odb OUTPUT=$(TILE_BUILD)/final.odb OUTPUT_DEF=$(TILE_BUILD)/final.def \
	  OUTPUT_NETLIST=$(TILE_BUILD)/final.v OUTPUT_SPEF=$(TILE_BUILD)/final.spef \
	  $(openroad_tcl) flow/tile/finish.tcl

tile-gds: tile-final
	$(STAMP) $(TILE_BUILD)/final.gds $(TILE_LOGS)/9_gds.log "" $(TILE_BUILD)/final.def $(GDS_SCRIPT) $(TILE_PLATFORM) -- \
	  $(GDS_SCRIPT) pce_tile $(TILE_BUILD)/final.def $(TILE_BUILD)/final.gds $(SC_LEFS) $(MACRO_LEFS) -- $(CELL_GDS)

# The slew that the top may bring to each tile input, in ps, written into the tile's
# views as max_transition: the band, reset, scan and walk inputs take 80, and the hop
# inputs, a plain M6 wire from the east neighbour (up to 162 ps at SS in run T11), 200
TILE_INPUT_SLEW_LIMITS := 80 isect_in* 200 color_in* 200

# Views of the routed tile: the abstract, then one Liberty a corner, each corner in
# a session of its own, since with several loaded every view gets the slow delays
TILE_VIEWS := $(TILE_BUILD)/views
TILE_FINAL := $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef
view_rule = $(STAMP) $(TILE_VIEWS)/$(3) $(TILE_LOGS)/10_views_$(2).log "" $(TILE_FINAL) flow/common/views.tcl flow/common/open.tcl $(TILE_SDC) -- \
	  env $(tile_env) INPUT=$(TILE_BUILD)/final.odb SPEF=$(TILE_BUILD)/final.spef SDC=$(TILE_SDC) VIEWS=$(TILE_VIEWS) \
	  WORK=$(TILE_VIEWS) VIEW=$(1) CORNER=$(2) INPUT_SLEW_LIMITS="$(TILE_INPUT_SLEW_LIMITS)" \
	  $(openroad_tcl) flow/common/views.tcl

tile-views: tile-final
	@mkdir -p $(TILE_VIEWS)
	$(call view_rule,lef,lef,pce_tile.lef)
	$(call view_rule,lib,ss,pce_tile_ss.lib)
	$(call view_rule,lib,ff,pce_tile_ff.lib)
	$(call view_rule,lib,tt,pce_tile_tt.lib)
