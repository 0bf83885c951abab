# Simulation checks

RESET_X_FAULT = build/reset_x/fault

.PHONY: check-reset-x check-reset-x-fault

# No control output unknown after reset
check-reset-x:
	scripts/reset_x_check.sh

# The same check on a copy of the RTL with a faulty clock gate, which must fail
check-reset-x-fault:
	rm -rf $(RESET_X_FAULT)
	mkdir -p $(RESET_X_FAULT)
	cp -r rtl $(RESET_X_FAULT)/rtl
	patch -s -p1 -d $(RESET_X_FAULT) < tests/faults/reset_x_gate.patch
	@if scripts/reset_x_check.sh --rtl $(RESET_X_FAULT)/rtl --work $(RESET_X_FAULT)/run > $(RESET_X_FAULT)/check.txt 2>&1; then \
	  cat $(RESET_X_FAULT)/check.txt; echo "error: the reset check passed a faulty clock gate" >&2; exit 1; fi
	@cat $(RESET_X_FAULT)/check.txt
	@grep -q "^RESET-X FAIL: key_ready is x" $(RESET_X_FAULT)/check.txt

SCAN_FAULT = build/scan_shift/faults
SCAN_FAULT_SOURCE = $(firstword $(wildcard build/pce_tile/6_dplace.odb build/pce_tile/5_gplace.odb))

.PHONY: check-scan check-scan-fault

# Shift a pattern through every chain of the placed tile and top
check-scan:
	scripts/scan_shift_check.sh

# The same check on a tile with one scan input cut, which must fail
check-scan-fault:
	mkdir -p $(SCAN_FAULT)
	$(OPENROAD) -python -no_splash -threads $(THREADS) -exit tests/faults/break_scan_chain.py -- $(SCAN_FAULT_SOURCE) $(SCAN_FAULT)/broken_chain.odb
	@if scripts/scan_shift_check.sh pce_tile=$(SCAN_FAULT)/broken_chain.odb > $(SCAN_FAULT)/check.txt 2>&1; then \
	  cat $(SCAN_FAULT)/check.txt; echo "error: the scan check passed a broken chain" >&2; exit 1; fi
	@cat $(SCAN_FAULT)/check.txt
	@grep -q "^SCAN FAIL: pce_tile 1 chain(s) failed" $(SCAN_FAULT)/check.txt

TOP_GDS_FAULT = build/faults/top_gds
GDS_HIERARCHY_OPTIONS = --lef $(SC_LEFS) $(TILE_LEF) --macro pce_tile=$(TILE_BUILD)/final.gds

.PHONY: check-top-gds check-top-gds-fault

# Every DEF component is an instance of its cell in the top GDS, and the tile cell is the tile's GDS
check-top-gds: top-gds
	$(PYTHON_EXE) scripts/check_gds_hierarchy.py $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(GDS_HIERARCHY_OPTIONS)

# The same check on a copy of the top GDS with tile 3 moved east by 1 um, which must fail
check-top-gds-fault: top-gds
	mkdir -p $(TOP_GDS_FAULT)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  tile = next(i for i in layout.top_cell().each_inst() if i.property(1) == "u_tile_3"); \
	  tile.dtrans = db.DTrans(1.0, 0.0) * tile.dtrans; layout.write(sys.argv[2])' \
	  $(TOP_BUILD)/final.gds $(TOP_GDS_FAULT)/moved_tile.gds
	@if $(PYTHON_EXE) scripts/check_gds_hierarchy.py $(TOP_BUILD)/final.def $(TOP_GDS_FAULT)/moved_tile.gds \
	    $(GDS_HIERARCHY_OPTIONS) > $(TOP_GDS_FAULT)/check.txt 2>&1; then \
	  cat $(TOP_GDS_FAULT)/check.txt; echo "error: the GDS hierarchy check passed a moved tile" >&2; exit 1; fi
	@cat $(TOP_GDS_FAULT)/check.txt
	@grep -q "^FAIL placement: u_tile_3 (pce_tile) has no instance at" $(TOP_GDS_FAULT)/check.txt

TRUNK_FAULT = build/faults/trunk
TRUNK_CHECK = $(OPENROAD) -python -no_splash -threads $(THREADS) -exit scripts/check_trunk_layers.py --

.PHONY: check-trunk-layers check-trunk-layers-fault

# The routed top's clock trunk on M6 and M7
check-trunk-layers: top-final
	$(TRUNK_CHECK) $(TOP_BUILD)/final.odb

# The same check with one trunk net laid on M4, which must fail
check-trunk-layers-fault: top-final
	mkdir -p $(TRUNK_FAULT)
	$(OPENROAD) -python -no_splash -exit tests/faults/lower_trunk_wire.py -- $(TOP_BUILD)/final.odb $(TRUNK_FAULT)/lower_trunk.odb
	@if $(TRUNK_CHECK) $(TRUNK_FAULT)/lower_trunk.odb > $(TRUNK_FAULT)/check.txt 2>&1; then \
	  cat $(TRUNK_FAULT)/check.txt; echo "error: the trunk check passed a trunk net on M4" >&2; exit 1; fi
	@cat $(TRUNK_FAULT)/check.txt
	@grep -q "^FAIL clk_trunk_1_0_net: [0-9.]* um of wire below M6" $(TRUNK_FAULT)/check.txt
