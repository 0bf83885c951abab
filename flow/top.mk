# Top-level stages (chambray_pce)

TOP_BUILD   := build/chambray_pce
TOP_LOGS    := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_SDC       := constraints/chambray_pce.func.sdc
TOP_SHIFT_SDC := constraints/chambray_pce.shift.sdc
TOP_PLATFORM  := flow/common/platform.mk flow/top.mk

# Tile views: the tile flow's once written, else an estimate from the planned outline
TILE_VIEW_DIR := build/pce_tile/views
TILE_ESTIMATE := $(TOP_BUILD)/estimate
TILE_WIDTH_UM  ?= 121.18
TILE_HEIGHT_UM ?= 143.91
ifneq ($(wildcard $(TILE_VIEW_DIR)/pce_tile.lef $(TILE_VIEW_DIR)/pce_tile_ss.lib),)
TILE_LEF := $(TILE_VIEW_DIR)/pce_tile.lef
TILE_LIB := $(TILE_VIEW_DIR)/pce_tile_ss.lib
else
TILE_LEF := $(TILE_ESTIMATE)/pce_tile.lef
TILE_LIB := $(TILE_ESTIMATE)/pce_tile_ss.lib
endif

# RTL: the tile is read from its Liberty view
TOP_RTL := $(filter-out rtl/pce_tile.sv,$(wildcard rtl/*.sv))

# Floorplan: channels and bands are set, the ends follow from the aspect ratio
export TOP_CHANNEL_UM    := 9.0
export TOP_SOUTH_BAND_UM := 17.28
export TOP_NORTH_BAND_UM := 17.28
export TOP_END_MIN_UM    := 17.28
export TOP_ASPECT        := 5.0
export TOP_HALO_UM    := 1.08

# Scan: synchronizer first stages stay plain flops
TOP_SCAN_EXCLUDE := *first_stage*

# Placement
export TOP_PLACE_DENSITY := 0.60

CLEAN_DIRS += $(TOP_BUILD)

top_env = DESIGN=chambray_pce REPORTS=$(TOP_REPORTS) PYTHONPATH=flow/scripts TOP_SCRIPTS=flow/top \
  TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB)
top_tcl = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
top_py  = $(OPENROAD) -python -no_splash -threads $(THREADS) -exit
TOP_VIEW_SCRIPTS := flow/top/read_views.tcl $(TILE_LEF) $(TILE_LIB)

.PHONY: top-estimate top-synth top-floorplan top-gplace top-place top-picture

top-estimate:
	$(STAMP) $(TILE_ESTIMATE)/pce_tile.lef $(TOP_LOGS)/0_estimate.log "$(TILE_WIDTH_UM) $(TILE_HEIGHT_UM) $(GROUPS)" flow/top/tile_estimate.py -- \
	  python3 flow/top/tile_estimate.py --width $(TILE_WIDTH_UM) --height $(TILE_HEIGHT_UM) --groups $(GROUPS) --out $(TILE_ESTIMATE)

top-synth: top-estimate
	@mkdir -p $(TOP_REPORTS)
	$(STAMP) -q $(TOP_BUILD)/1_synth.v $(TOP_LOGS)/1_synth.log "" $(TOP_RTL) $(TILE_LIB) flow/top/synth.tcl flow/top/abc.constr $(TOP_PLATFORM) -- \
	  env $(top_env) TOP_NETLIST=$(TOP_BUILD)/1_synth.v TOP_RTL="$(TOP_RTL)" TOP_ABC_CONSTR=flow/top/abc.constr \
	  $(YOSYS) -c flow/top/synth.tcl
	@cat $(TOP_REPORTS)/synth_vt.txt

top-floorplan: top-synth
	$(STAMP) $(TOP_BUILD)/2_1_floorplan.odb $(TOP_LOGS)/2_1_floorplan.log "" $(TOP_BUILD)/1_synth.v flow/top/floorplan.py flow/scripts/pins.py $(TILE_LEF) $(TILE_LIB) $(TOP_PLATFORM) -- \
	  env $(top_env) TOP_NETLIST=$(TOP_BUILD)/1_synth.v TOP_OUT=$(TOP_BUILD)/2_1_floorplan.odb \
	  $(top_py) flow/top/floorplan.py
	$(STAMP) $(TOP_BUILD)/2_2_pdn.odb $(TOP_LOGS)/2_2_pdn.log "" $(TOP_BUILD)/2_1_floorplan.odb flow/top/pdn.tcl $(TOP_VIEW_SCRIPTS) $(TOP_PLATFORM) -- \
	  env $(top_env) TOP_IN=$(TOP_BUILD)/2_1_floorplan.odb TOP_OUT=$(TOP_BUILD)/2_2_pdn.odb \
	  $(top_tcl) flow/top/pdn.tcl
	$(STAMP) $(TOP_BUILD)/2_3_scan.odb $(TOP_LOGS)/2_3_scan.log "$(TOP_SCAN_EXCLUDE)" $(TOP_BUILD)/2_2_pdn.odb flow/scripts/scan_swap.py $(TOP_PLATFORM) -- \
	  env $(top_env) INPUT=$(TOP_BUILD)/2_2_pdn.odb OUTPUT=$(TOP_BUILD)/2_3_scan.odb SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)" \
	  $(top_py) flow/scripts/scan_swap.py

top-gplace: top-floorplan
	$(STAMP) $(TOP_BUILD)/3_1_gplace.odb $(TOP_LOGS)/3_1_gplace.log "" $(TOP_BUILD)/2_3_scan.odb $(TOP_SDC) flow/top/gplace.tcl $(TOP_VIEW_SCRIPTS) $(TOP_PLATFORM) -- \
	  env $(top_env) TOP_IN=$(TOP_BUILD)/2_3_scan.odb TOP_OUT=$(TOP_BUILD)/3_1_gplace.odb SDC=$(TOP_SDC) \
	  $(top_tcl) flow/top/gplace.tcl
	$(STAMP) $(TOP_BUILD)/3_2_stitch.odb $(TOP_LOGS)/3_2_stitch.log "" $(TOP_BUILD)/3_1_gplace.odb flow/top/scan_stitch.py $(TOP_PLATFORM) -- \
	  env $(top_env) TOP_IN=$(TOP_BUILD)/3_1_gplace.odb TOP_OUT=$(TOP_BUILD)/3_2_stitch.odb \
	  $(top_py) flow/top/scan_stitch.py
	$(STAMP) $(TOP_REPORTS)/3_2_check_setup.txt $(TOP_LOGS)/3_2_check.log "" $(TOP_BUILD)/3_2_stitch.odb $(TOP_SDC) flow/top/check.tcl $(TOP_VIEW_SCRIPTS) -- \
	  env $(top_env) TOP_IN=$(TOP_BUILD)/3_2_stitch.odb SDC=$(TOP_SDC) \
	  $(top_tcl) flow/top/check.tcl

top-place: top-gplace
	$(STAMP) $(TOP_BUILD)/3_3_place.odb $(TOP_LOGS)/3_3_place.log "" $(TOP_BUILD)/3_2_stitch.odb $(TOP_SDC) flow/top/place.tcl $(TOP_VIEW_SCRIPTS) $(TOP_PLATFORM) -- \
	  env $(top_env) TOP_IN=$(TOP_BUILD)/3_2_stitch.odb TOP_OUT=$(TOP_BUILD)/3_3_place.odb SDC=$(TOP_SDC) \
	  $(top_tcl) flow/top/place.tcl

# Congestion at placement, outside the chain: it takes about 9 minutes, and
# before the hop wires and the tree are laid it shows little
.PHONY: top-congestion
top-congestion: top-place
	$(STAMP) $(TOP_REPORTS)/3_4_congestion.rpt $(TOP_LOGS)/3_4_congestion.log "" $(TOP_BUILD)/3_3_place.odb flow/top/congestion.tcl $(TOP_VIEW_SCRIPTS) -- \
	  env $(top_env) TOP_IN=$(TOP_BUILD)/3_3_place.odb \
	  $(top_tcl) flow/top/congestion.tcl

# Picture of the placed top
top-picture: top-place
	env MACRO_LEFS="$(MACRO_LEFS) $(TILE_LEF)" $(PYTHON_EXE) flow/scripts/layout_picture.py $(TOP_BUILD)/3_3_place.def $(TOP_REPORTS)/top_place.png 1000

# Clock trees: the scripted clk tree over the tiles and a stock mgmt_clk tree
.PHONY: top-cts top-route top-eco top-tap-balance top-sink-balance top-hold-swap top-route-repair top-final top-gds
# Clock sinks farther than the reach from their buffer get a local one
TOP_CTS_SINK_REACH ?= 30
# Registers of one clk gate's clone, which drives them directly in this size,
# and the widest extent, in um, of one clone's registers. On T17's placement
# with D19's views, by the tree stage's estimate of the TT clock slew: clusters
# of 24 within 40 um, 60.1 ps (compact clones of 20 registers, 27 x 18 um);
# clusters of 16 within 40 um, 35.3 ps (trials TC4 and TC5).
TOP_CTS_GATE_CLUSTER ?= 16
TOP_CTS_GATE_REACH ?= 40
TOP_CTS_GATE_MASTER ?= ICGx4_ASAP7_75t_L
top-cts: top-place
	$(STAMP) $(TOP_BUILD)/4_cts.odb $(TOP_LOGS)/4_cts.log "$(TOP_CTS_SINK_REACH) $(TOP_CTS_GATE_CLUSTER) $(TOP_CTS_GATE_REACH) $(TOP_CTS_GATE_MASTER)" $(TOP_BUILD)/3_3_place.odb $(TOP_SDC) flow/top/cts.tcl flow/common/gate_collapse.tcl flow/common/local_buffers.tcl $(TOP_VIEW_SCRIPTS) $(TOP_PLATFORM) -- \
	  env $(top_env) CTS_SINK_REACH=$(TOP_CTS_SINK_REACH) CTS_GATE_CLUSTER=$(TOP_CTS_GATE_CLUSTER) CTS_GATE_REACH=$(TOP_CTS_GATE_REACH) CTS_GATE_MASTER=$(TOP_CTS_GATE_MASTER) CTS_LOCAL_BUFFER=BUFx4f_ASAP7_75t_L TOP_IN=$(TOP_BUILD)/3_3_place.odb TOP_OUT=$(TOP_BUILD)/4_cts.odb SDC=$(TOP_SDC) \
	  $(top_tcl) flow/top/cts.tcl

# The hop between tiles, as straight M6 wires laid before the router runs
top-hop: top-cts
	$(STAMP) $(TOP_BUILD)/4_hop.odb $(TOP_LOGS)/4_hop.log "" $(TOP_BUILD)/4_cts.odb flow/top/hop_route.py $(TOP_VIEW_SCRIPTS) $(TOP_PLATFORM) -- \
	  env $(top_env) TOP_IN=$(TOP_BUILD)/4_cts.odb TOP_OUT=$(TOP_BUILD)/4_hop.odb \
	  $(top_py) flow/top/hop_route.py

# Routing on M2 to M7; M8 and M9 carry power
# The top keeps its own capacity margin. Its detailed route stops after iteration
# 20: in run T3 the router still held 2,067 violations at iteration 14, about
# 2 minutes an iteration, and the stage's report then shows where they lie.
TOP_ROUTE_ADJUSTMENT ?= 0.25
TOP_ROUTE_ITERATIONS ?= 20
# Between global and detailed routing, the nets from tile 0's hop outputs get
# straight guides along their tracks (flow/top/west_guides.tcl), and the trunk nets
# that leave the buffer row M6 along that row with M7 drops (flow/top/trunk_guides.tcl).
# Design rules and setup are repaired on the global route's wires, as in the tile:
# run T9, repaired only at the tree stage, had 29 slew misses at sign-off. Hold is
# left to the ECO stage, since on run T10 hold repair on global-route wires had not
# finished its first pass over 1,669 endpoints after 30 minutes.
top_route_env = SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M6-M7 ROUTE_STAGE=5_route LAYER_ADJUSTMENTS="M6 0" \
  GUIDE_SCRIPT=flow/top/guides.tcl GROUTE_REPAIR=1 GROUTE_HOLD=0 \
  ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS)
TOP_GUIDE_SCRIPTS := flow/top/guides.tcl flow/top/west_guides.tcl flow/top/trunk_guides.tcl
top-route: top-hop
	$(STAMP) $(TOP_BUILD)/5_route.odb $(TOP_LOGS)/5_route.log "$(route_settings)" $(TOP_BUILD)/4_hop.odb $(TOP_SDC) flow/top/route.tcl flow/common/route.tcl flow/common/shift_hold.tcl $(TOP_GUIDE_SCRIPTS) $(TOP_VIEW_SCRIPTS) $(TOP_PLATFORM) -- \
	  env $(top_env) $(top_route_env) CORNERS="ss ff" TOP_IN=$(TOP_BUILD)/4_hop.odb OUTPUT=$(TOP_BUILD)/5_route.odb SDC=$(TOP_SDC) \
	  $(top_tcl) flow/top/route.tcl

# ECO: design-rule, setup and hold repair on the routed top with its extracted
# parasitics, then routing of the edits, antenna repair and fill. The final stage
# reads it. In run T9 the result bus stages between neighbouring tiles missed hold
# by 41.5 ps at FF on routed wires, where the tree stage had met it on placement
# wires, because routing slowed the long south branches of some columns more than
# others (88 ps between columns 1 and 2 at FF).
# Its detailed route goes on to 20 iterations. Where the router stops on a pin
# without an access point (DRT-1231), every signal wire but the clock's and the
# hop's is laid again from its guides (route_in_detail, flow/common/eco_route.tcl).
TOP_ECO_ROUTE_ITERATIONS ?= 20
top-eco: top-route
	$(STAMP) $(TOP_BUILD)/5_eco.odb $(TOP_LOGS)/5_eco.log "$(route_settings) $(TOP_ECO_ROUTE_ITERATIONS)" $(TOP_BUILD)/5_route.odb $(TOP_SDC) flow/top/eco.tcl flow/common/eco.tcl flow/common/eco_route.tcl flow/common/checks.tcl $(TOP_VIEW_SCRIPTS) $(TOP_PLATFORM) -- \
	  env $(top_env) $(top_route_env) ECO_STAGE=5_eco ECO_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) CORNERS="ss ff" \
	  TOP_IN=$(TOP_BUILD)/5_route.odb OUTPUT=$(TOP_BUILD)/5_eco.odb SDC=$(TOP_SDC) \
	  $(top_tcl) flow/top/eco.tcl

# Tap balance: the leaf and tap buffer of each tile's tap take the flavors that
# bring the eight taps closest together at SS on the ECO stage's extracted wires
top-tap-balance: top-eco
	$(STAMP) $(TOP_BUILD)/5_taps.odb $(TOP_LOGS)/5_taps.log "" $(TOP_BUILD)/5_eco.odb $(TOP_BUILD)/5_eco.spef $(TOP_SDC) flow/top/tap_balance.tcl flow/top/clock_balance.tcl flow/common/checks.tcl $(TOP_VIEW_SCRIPTS) $(TOP_PLATFORM) -- \
	  env $(top_env) TOP_IN=$(TOP_BUILD)/5_eco.odb SPEF=$(TOP_BUILD)/5_eco.spef OUTPUT=$(TOP_BUILD)/5_taps.odb SDC=$(TOP_SDC) \
	  $(top_tcl) flow/top/tap_balance.tcl

# Sink balance: the top's own clock cells, from the branch heads down to the
# clock gate clones, take the flavors that bring the registers below them
# closest to the tree stage's match at SS on the same extracted wires, since
# the tree stage matched them on the placement's wires alone
top-sink-balance: top-tap-balance
	$(STAMP) $(TOP_BUILD)/5_sinks.odb $(TOP_LOGS)/5_sinks.log "" $(TOP_BUILD)/5_taps.odb $(TOP_BUILD)/5_eco.spef $(TOP_SDC) flow/top/sink_balance.tcl flow/top/clock_balance.tcl flow/common/checks.tcl $(TOP_VIEW_SCRIPTS) $(TOP_PLATFORM) -- \
	  env $(top_env) TOP_IN=$(TOP_BUILD)/5_taps.odb SPEF=$(TOP_BUILD)/5_eco.spef OUTPUT=$(TOP_BUILD)/5_sinks.odb SDC=$(TOP_SDC) \
	  $(top_tcl) flow/top/sink_balance.tcl

# Hold after the balances, on the ECO stage's extracted wires: the register
# that launches a path within the swap margin (ps) at FF takes the next slower
# Vt where setup holds; then each path from an input port or to an output port
# within the port margin (ps) at SS or FF, in either mode, gets a pad buffer
# ahead of its last cell input where the setup through that input keeps the
# floor (ps). The pads' nets are routed by the route repair stage. The port
# margin covers the gap between the top's own timing and flat timing at the
# key inputs, whose budget reference there is the mean over the tiles'
# registers too: 3.3 ps on run T23 (+2.3 ps in the top's sign-off, -1.0 ps flat).
TOP_HOLD_SWAP_MARGIN ?= 5
TOP_PORT_HOLD_MARGIN ?= 10
TOP_PORT_HOLD_SETUP_FLOOR ?= 60
TOP_PORT_HOLD_PAD ?= BUFx2_ASAP7_75t_R
top-hold-swap: top-sink-balance
	$(STAMP) $(TOP_BUILD)/5_hold.odb $(TOP_LOGS)/5_hold.log "$(TOP_HOLD_SWAP_MARGIN) $(TOP_PORT_HOLD_MARGIN) $(TOP_PORT_HOLD_SETUP_FLOOR) $(TOP_PORT_HOLD_PAD) $(route_settings)" $(TOP_BUILD)/5_sinks.odb $(TOP_BUILD)/5_eco.spef $(TOP_SDC) $(TOP_SHIFT_SDC) flow/top/hold_swap.tcl flow/top/port_hold.tcl flow/common/vt_swap.tcl flow/common/eco_route.tcl flow/common/checks.tcl $(TOP_VIEW_SCRIPTS) $(TOP_PLATFORM) -- \
	  env $(top_env) $(top_route_env) CORNERS="ss ff" ECO_HOLD_MARGIN=$(TOP_HOLD_SWAP_MARGIN) PORT_HOLD_MARGIN=$(TOP_PORT_HOLD_MARGIN) \
	  PORT_HOLD_SETUP_FLOOR=$(TOP_PORT_HOLD_SETUP_FLOOR) PORT_HOLD_PAD=$(TOP_PORT_HOLD_PAD) TOP_IN=$(TOP_BUILD)/5_sinks.odb SPEF=$(TOP_BUILD)/5_eco.spef \
	  OUTPUT=$(TOP_BUILD)/5_hold.odb SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
	  $(top_tcl) flow/top/hold_swap.tcl

# Route repair: the nets that the ECO's router left with violations are laid
# again from their guides, and the hold stage's pad nets laid from theirs, by
# the ECO's own routing procedure
top-route-repair: top-hold-swap
	$(STAMP) $(TOP_BUILD)/5_repair.odb $(TOP_LOGS)/5_repair.log "$(route_settings)" $(TOP_BUILD)/5_hold.odb $(TOP_REPORTS)/5_eco_drc.rpt flow/top/route_repair.tcl flow/common/eco_route.tcl $(TOP_VIEW_SCRIPTS) $(TOP_PLATFORM) -- \
	  env $(top_env) $(top_route_env) TOP_IN=$(TOP_BUILD)/5_hold.odb OUTPUT=$(TOP_BUILD)/5_repair.odb ROUTE_DRC=$(TOP_REPORTS)/5_eco_drc.rpt \
	  $(top_tcl) flow/top/route_repair.tcl

top-final: top-route-repair
	$(STAMP) $(TOP_BUILD)/final.odb $(TOP_LOGS)/6_final.log "" $(TOP_BUILD)/5_repair.odb flow/top/finish.tcl flow/common/finish.tcl $(TOP_VIEW_SCRIPTS) $(TOP_PLATFORM) -- \
	  env $(top_env) TOP_IN=$(TOP_BUILD)/5_repair.odb OUTPUT=$(TOP_BUILD)/final.odb OUTPUT_DEF=$(TOP_BUILD)/final.def \
	  OUTPUT_NETLIST=$(TOP_BUILD)/final.v OUTPUT_SPEF=$(TOP_BUILD)/final.spef \
	  $(top_tcl) flow/top/finish.tcl

top-gds: top-final tile-gds
	$(STAMP) $(TOP_BUILD)/final.gds $(TOP_LOGS)/6_gds.log "" $(TOP_BUILD)/final.def $(TILE_BUILD)/final.gds $(GDS_SCRIPT) $(TOP_PLATFORM) -- \
	  $(GDS_SCRIPT) chambray_pce $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(SC_LEFS) $(TILE_LEF) -- $(CELL_GDS) $(TILE_BUILD)/final.gds

# Tap arrivals and register latencies at SS and FF, a corner a session
taps_run = env $(top_env) $(3) CORNER=$(1) TILE_LIB=$(TILE_VIEW_DIR)/pce_tile_$(1).lib TOP_IN=$(2) SDC=$(TOP_SDC) $(top_tcl) flow/top/tap_report.tcl
.PHONY: top-taps check-taps-fault
top-taps: top-cts
	$(STAMP) $(TOP_REPORTS)/4_cts_taps_ss.txt $(TOP_LOGS)/4_taps_ss.log "" $(TOP_BUILD)/4_cts.odb $(TOP_SDC) flow/top/tap_report.tcl flow/top/clock_balance.tcl $(TILE_LEF) $(TILE_VIEW_DIR)/pce_tile_ss.lib $(TOP_PLATFORM) -- $(call taps_run,ss,$(TOP_BUILD)/4_cts.odb)
	$(STAMP) $(TOP_REPORTS)/4_cts_taps_ff.txt $(TOP_LOGS)/4_taps_ff.log "" $(TOP_BUILD)/4_cts.odb $(TOP_SDC) flow/top/tap_report.tcl flow/top/clock_balance.tcl $(TILE_LEF) $(TILE_VIEW_DIR)/pce_tile_ff.lib $(TOP_PLATFORM) -- $(call taps_run,ff,$(TOP_BUILD)/4_cts.odb)

# The same on the final database with its extracted parasitics
.PHONY: top-taps-final
top-taps-final: top-final
	$(STAMP) $(TOP_REPORTS)/6_final_taps_ss.txt $(TOP_LOGS)/6_taps_ss.log "" $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_SDC) flow/top/tap_report.tcl flow/top/clock_balance.tcl $(TILE_LEF) $(TILE_VIEW_DIR)/pce_tile_ss.lib $(TOP_PLATFORM) -- $(call taps_run,ss,$(TOP_BUILD)/final.odb,SPEF=$(TOP_BUILD)/final.spef TAP_STAGE=6_final)
	$(STAMP) $(TOP_REPORTS)/6_final_taps_ff.txt $(TOP_LOGS)/6_taps_ff.log "" $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_SDC) flow/top/tap_report.tcl flow/top/clock_balance.tcl $(TILE_LEF) $(TILE_VIEW_DIR)/pce_tile_ff.lib $(TOP_PLATFORM) -- $(call taps_run,ff,$(TOP_BUILD)/final.odb,SPEF=$(TOP_BUILD)/final.spef TAP_STAGE=6_final)

# The tap report on a tree with one leaf buffer moved away, which must fail
check-taps-fault: top-cts
	@mkdir -p build/faults
	$(OPENROAD) -python -no_splash -exit tests/faults/move_leaf_buffer.py -- $(TOP_BUILD)/4_cts.odb build/faults/moved_leaf.odb
	@if $(call taps_run,ss,build/faults/moved_leaf.odb,REPORTS=build/faults) > build/faults/taps.txt 2>&1; then \
	  echo "error: the tap report passed a moved leaf" >&2; exit 1; fi
	@grep -E "^FAIL tap spread" build/faults/4_cts_taps_ss.txt

# IR-drop feed points of both levels, written into signoff/ and committed
.PHONY: power-sources
power-sources: top-floorplan
	$(OPENROAD) -python -no_splash -exit scripts/power_sources.py -- $(TOP_BUILD)/2_2_pdn.odb \
	  $(TOP_REPORTS)/tile_feed_points.txt signoff
