# Hand-off views of both levels

VIEWS_DIR  ?= build/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_WORK := $(VIEWS_DIR)/work
TILE_HANDOFF := $(VIEWS_DIR)/pce_tile
TOP_HANDOFF  := $(VIEWS_DIR)/chambray_pce
TOP_SHIFT_SDC := constraints/chambray_pce.shift.sdc
VIEW_SCRIPTS := flow/common/views.tcl flow/common/checks.tcl
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Stamped copy of a finished file: source, destination
copy_view = $(STAMP) $(2) $(VIEWS_LOGS)/$(notdir $(2)).log "" $(1) -- cp $(1) $(2)

# One openroad session a view and corner: view, corner, output, extra inputs
tile_view = $(STAMP) $(TILE_HANDOFF)/$(3) $(VIEWS_LOGS)/pce_tile_$(1)_$(2).log "" \
	  $(TILE_BUILD)/final.odb $(4) $(VIEW_SCRIPTS) flow/common/open.tcl flow/common/platform.mk -- \
	  env INPUT=$(TILE_BUILD)/final.odb VIEW=$(1) CORNER=$(2) INPUT_SLEW_LIMITS="$(TILE_INPUT_SLEW_LIMITS)" VIEWS=$(TILE_HANDOFF) WORK=$(VIEWS_WORK) \
	  SDC=$(TILE_SDC) SPEF=$(TILE_HANDOFF)/pce_tile_$(2).spef \
	  $(openroad_tcl) flow/common/views.tcl

# The top reads the hand-off tile views, at the corner of its own view
top_view = $(STAMP) $(TOP_HANDOFF)/$(3) $(VIEWS_LOGS)/chambray_pce_$(1)_$(2).log "" \
	  $(TOP_BUILD)/final.odb $(TILE_HANDOFF)/pce_tile.lef $(TILE_HANDOFF)/pce_tile_$(2).lib $(4) \
	  $(VIEW_SCRIPTS) flow/top/read_views.tcl flow/common/platform.mk -- \
	  env TOP_IN=$(TOP_BUILD)/final.odb TILE_LEF=$(TILE_HANDOFF)/pce_tile.lef TILE_LIB=$(TILE_HANDOFF)/pce_tile_ss.lib \
	  VIEW=$(1) CORNER=$(2) VIEWS=$(TOP_HANDOFF) WORK=$(VIEWS_WORK) \
	  SDC=$(TOP_SDC) SPEF=$(TOP_HANDOFF)/chambray_pce_$(2).spef \
	  $(openroad_tcl) flow/common/views.tcl

.PHONY: views

# The views read the final stages' outputs and build nothing upstream, so a
# missing database stops the target at its stamp
views:
	@mkdir -p $(TILE_HANDOFF) $(TOP_HANDOFF) $(VIEWS_LOGS)

# Copy the tile's layout, netlist and modes
	$(call copy_view,$(TILE_BUILD)/final.gds,$(TILE_HANDOFF)/pce_tile.gds)
	$(call copy_view,$(TILE_BUILD)/final.v,$(TILE_HANDOFF)/pce_tile.v)
	$(call copy_view,$(TILE_SDC),$(TILE_HANDOFF)/pce_tile.func.sdc)
	$(call copy_view,$(TILE_SHIFT_SDC),$(TILE_HANDOFF)/pce_tile.shift.sdc)

# Write the tile's abstract, parasitics and timing models
	$(call tile_view,lef,ss,pce_tile.lef)
	$(call tile_view,spef,ss,pce_tile_ss.spef,$(EXTRACTION_RULES))
	$(call tile_view,spef,tt,pce_tile_tt.spef,$(EXTRACTION_RULES))
	$(call tile_view,spef,ff,pce_tile_ff.spef,$(EXTRACTION_RULES))
	$(call tile_view,lib,ss,pce_tile_ss.lib,$(TILE_HANDOFF)/pce_tile_ss.spef $(TILE_SDC))
	$(call tile_view,lib,tt,pce_tile_tt.lib,$(TILE_HANDOFF)/pce_tile_tt.spef $(TILE_SDC))
	$(call tile_view,lib,ff,pce_tile_ff.lib,$(TILE_HANDOFF)/pce_tile_ff.spef $(TILE_SDC))

# Copy the top's layout, netlist and modes
	$(call copy_view,$(TOP_BUILD)/final.gds,$(TOP_HANDOFF)/chambray_pce.gds)
	$(call copy_view,$(TOP_BUILD)/final.v,$(TOP_HANDOFF)/chambray_pce.v)
	$(call copy_view,$(TOP_SDC),$(TOP_HANDOFF)/chambray_pce.func.sdc)
	$(call copy_view,$(TOP_SHIFT_SDC),$(TOP_HANDOFF)/chambray_pce.shift.sdc)

# Write the top's abstract, parasitics and timing models
	$(call top_view,lef,ss,chambray_pce.lef)
	$(call top_view,spef,ss,chambray_pce_ss.spef,$(EXTRACTION_RULES))
	$(call top_view,spef,tt,chambray_pce_tt.spef,$(EXTRACTION_RULES))
	$(call top_view,spef,ff,chambray_pce_ff.spef,$(EXTRACTION_RULES))
	$(call top_view,lib,ss,chambray_pce_ss.lib,$(TOP_HANDOFF)/chambray_pce_ss.spef $(TOP_SDC))
	$(call top_view,lib,tt,chambray_pce_tt.lib,$(TOP_HANDOFF)/chambray_pce_tt.spef $(TOP_SDC))
	$(call top_view,lib,ff,chambray_pce_ff.lib,$(TOP_HANDOFF)/chambray_pce_ff.spef $(TOP_SDC))

# Pictures of both routed levels for runs/, fill left out, router violations in black
.PHONY: pictures
pictures: tile-final top-final
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(TILE_BUILD)/final.def runs/tile_route.png 600 $(TILE_REPORTS)/8_route_drc.rpt
	env MACRO_LEFS="$(MACRO_LEFS) $(TILE_LEF)" $(PYTHON_EXE) flow/scripts/layout_picture.py \
	  $(TOP_BUILD)/final.def runs/top_route.png 1000 $(TOP_REPORTS)/5_repair_drc.rpt
