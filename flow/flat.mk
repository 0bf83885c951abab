# Flat timing and cell mix of both levels

FLAT_TILE_OUT ?= build/signoff/pce_tile
FLAT_TOP_OUT  ?= build/signoff/chambray_pce
FLAT_TILE_ODB ?= build/pce_tile/final.odb
FLAT_TOP_ODB  ?= build/chambray_pce/final.odb
FLAT_FAULT    := build/flat/fault
FLAT_CUT_NETS := 500
CELL_MIX      = $(OPENROAD) -python -no_splash -threads $(THREADS) -exit scripts/cell_mix.py --

.PHONY: flat-timing flat-timing-fault cell-mix cell-mix-fault

# Time the top with every tile copy, both modes at SS and FF
flat-timing:
	scripts/flat_timing.sh --tile $(FLAT_TILE_OUT) --top $(FLAT_TOP_OUT)

# The same timing with the tile's last nets cut from its SS parasitics, which must fail
flat-timing-fault:
	rm -rf $(FLAT_FAULT)/tile $(FLAT_FAULT)/run
	mkdir -p $(FLAT_FAULT)/tile/layout $(FLAT_FAULT)/tile/parasitics
	cp $(FLAT_TILE_OUT)/layout/final.v $(FLAT_FAULT)/tile/layout/final.v
	nets=$$(grep -c '^\*D_NET' $(FLAT_TILE_OUT)/parasitics/SS.spef) && \
	  awk -v keep=$$((nets - $(FLAT_CUT_NETS))) '/^\*D_NET/ { count++ } count <= keep' \
	  $(FLAT_TILE_OUT)/parasitics/SS.spef > $(FLAT_FAULT)/tile/parasitics/SS.spef
	@if scripts/flat_timing.sh --tile $(FLAT_FAULT)/tile --top $(FLAT_TOP_OUT) --work $(FLAT_FAULT)/run \
	    --modes func --corners SS > $(FLAT_FAULT)/check.txt 2>&1; then \
	  cat $(FLAT_FAULT)/check.txt; echo "error: flat timing passed a tile with nets cut from its parasitics" >&2; exit 1; fi
	@cat $(FLAT_FAULT)/check.txt
	@grep -q "^FAIL func SS: [0-9]* loaded nets without parasitics" $(FLAT_FAULT)/check.txt

# SLVT and hold-buffer shares of each level's final database, against the requirements' limits
cell-mix:
	$(CELL_MIX) --tile $(FLAT_TILE_ODB) --top $(FLAT_TOP_ODB)

# Run the cell mix on a bad input ($(1) names it, $(2) gives the tile) and require
# the failure line $(3). The pending file is left out, so that no listed miss holds
# the fault.
cell_mix_must_fail = if $(CELL_MIX) --tile $(2) --top $(FLAT_TOP_ODB) --pending /dev/null \
    --out $(FLAT_FAULT)/cell_mix_$(1).txt > $(FLAT_FAULT)/cell_mix_$(1)_check.txt 2>&1; then \
  cat $(FLAT_FAULT)/cell_mix_$(1)_check.txt; echo "error: the cell mix passed the $(1) fault" >&2; exit 1; fi; \
  cat $(FLAT_FAULT)/cell_mix_$(1)_check.txt; \
  grep -q "^CELL-MIX FAIL: $(3)" $(FLAT_FAULT)/cell_mix_$(1)_check.txt

# The same count with the tile's database missing, and with every other cell of
# the tile on its SLVT master, each of which must fail
cell-mix-fault:
	mkdir -p $(FLAT_FAULT)
	rm -f $(FLAT_FAULT)/cell_mix_*
	@$(call cell_mix_must_fail,missing,$(FLAT_FAULT)/missing.odb,pce_tile: no database)
	$(CELL_MIX) --tile $(FLAT_TILE_ODB) --slvt-fault $(FLAT_FAULT)/cell_mix_slvt.odb
	@$(call cell_mix_must_fail,slvt,$(FLAT_FAULT)/cell_mix_slvt.odb,cell-mix/pce_tile/slvt )
