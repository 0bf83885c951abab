# Sign-off of both levels and the project's own checks

SIGNOFF_JOBS ?= 6
# Further arguments of each sign-off run: --record renews runs/signoff.csv
# with the run's figures, as the record of a release run does
SIGNOFF_ARGS ?=
SIGNOFF_LOG := build/signoff_runs

.PHONY: signoff signoff-tile signoff-top signoff-checks

# Build the tile to GDS and sign it off, then build the top to GDS, write the
# hand-off views, and sign the top off and run every own check. Each sign-off
# step runs even when an earlier one fails, and the target fails at the end if
# any did. Where the top's build fails, the top's sign-off and the own checks,
# which read its layout, are not run, and the target fails.
# The tile's views are built in a make of their own first: the top reads them
# only if they exist when its make starts (see TILE_VIEW_DIR in flow/top.mk).
signoff:
	$(MAKE) --no-print-directory tile-gds tile-views
	@mkdir -p $(SIGNOFF_LOG)
	@failed=""; \
	echo "== signoff-tile"; \
	$(MAKE) --no-print-directory signoff-tile || failed="$$failed signoff-tile"; \
	echo "== top-gds views"; \
	if $(MAKE) --no-print-directory top-gds && $(MAKE) --no-print-directory views; then \
	  for step in signoff-top signoff-checks; do \
	    echo "== $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  done; \
	else \
	  failed="$$failed top-gds-or-views (signoff-top and signoff-checks not run)"; \
	fi; \
	if [[ -n $$failed ]]; then echo "signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "signoff: every step passed"

signoff-tile:
	$(SIGNOFF) run signoff/pce_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG)/pce_tile.txt

signoff-top:
	$(SIGNOFF) run signoff/chambray_pce.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG)/chambray_pce.txt

# Own checks on the final layouts, each also seen to fail on a fault
signoff-checks:
	@failed=""; \
	for check in flat-timing flat-timing-fault cell-mix cell-mix-fault check-reset-x check-reset-x-fault \
	    check-scan check-scan-fault check-floorplan-final top-taps top-taps-final check-taps-fault \
	    check-top-gds check-top-gds-fault check-trunk-layers check-trunk-layers-fault; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [[ -n $$failed ]]; then echo "signoff-checks: failed:$$failed" >&2; exit 1; fi

# The floorplan check on the routed tile
.PHONY: check-floorplan-final
check-floorplan-final: tile-final
	$(FLOORPLAN_CHECK) pce_tile $(TILE_BUILD)/final.odb
