# chambray-pce implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := tile-place

ifndef FLOW_HOME
$(error FLOW_HOME must point at the OpenROAD flow scripts, which hold the ASAP7 platform)
endif

include flow/common/platform.mk
include flow/tile/tile.mk
include flow/top.mk
include flow/views.mk
include flow/ci.mk
include flow/checks.mk
include flow/flat.mk
include flow/signoff.mk
include flow/formal.mk

.PHONY: clean
clean:
	rm -rf build/pce_tile $(CLEAN_DIRS)
