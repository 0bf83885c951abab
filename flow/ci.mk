# Continuous integration

SIGNOFF ?= signoff
CI_JOBS ?= 6
FLOORPLAN_CHECK = $(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --

.PHONY: ci ci-function ci-formal ci-tile-flow ci-floorplan ci-early ci-simulation check-floorplan

ci: ci-function ci-formal ci-tile-flow ci-floorplan ci-simulation ci-early
	@echo "CI PASS"

# Bench, coverage and mutants on the RTL at both levels
ci-function:
	@echo "== function: tile"
	$(SIGNOFF) run signoff/pce_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS)
	@echo "== function: top"
	$(SIGNOFF) run signoff/chambray_pce.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS)

# The result FIFO's proof, and its failure on a faulty copy
ci-formal:
	@echo "== formal: result FIFO"
	$(MAKE) prove-fifo prove-fifo-fault

# The tile through global placement, with its own checks of constraints and supplies
ci-tile-flow:
	@echo "== tile flow through global placement"
	$(MAKE) tile-gplace

# Floorplan and scan targets of the placed tile, and the check failing on a damaged copy
check-floorplan: tile-gplace
	$(FLOORPLAN_CHECK) pce_tile $(TILE_BUILD)/5_gplace.odb

ci-floorplan: check-floorplan
	@echo "== floorplan check on a damaged tile, which must fail"
	@mkdir -p build/faults
	$(OPENROAD) -python -no_splash -exit tests/faults/damage_floorplan.py -- $(TILE_BUILD)/5_gplace.odb build/faults/damaged.odb
	@if $(FLOORPLAN_CHECK) pce_tile build/faults/damaged.odb > build/faults/damaged.txt 2>&1; then \
	  cat build/faults/damaged.txt; echo "error: the floorplan check passed a damaged tile" >&2; exit 1; fi
	@grep -E "^FAIL +macro_orient" build/faults/damaged.txt
	@grep -E "^FAIL +macro_pin_tracks" build/faults/damaged.txt
	@grep -E "^FAIL +pin_sides" build/faults/damaged.txt

# Constraints and taps before routing, at both levels
ci-early: tile-gplace top-synth
	@echo "== early sign-off: tile"
	$(SIGNOFF) run signoff/pce_tile.toml --early $(TILE_BUILD)/5_gplace.odb
	@echo "== early sign-off: top"
	$(SIGNOFF) run signoff/chambray_pce.toml --early $(TOP_BUILD)/1_synth.v

# Four-state reset and scan shift simulations, each also seen to fail on a fault
ci-simulation: tile-gplace
	@echo "== four-state reset simulation"
	$(MAKE) check-reset-x check-reset-x-fault
	@echo "== scan shift through the placed tile's chains"
	scripts/scan_shift_check.sh pce_tile=$(TILE_BUILD)/5_gplace.odb
	$(MAKE) check-scan-fault SCAN_FAULT_SOURCE=$(TILE_BUILD)/5_gplace.odb
