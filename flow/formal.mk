# Formal checks

FORMAL_BUILD ?= build/formal
FORMAL_JOBS = 2
FIFO_PROOF = $(FORMAL_BUILD)/result_fifo
FIFO_FAULT = $(FORMAL_BUILD)/result_fifo_fault
FIFO_TOP_RTL = rtl/chambray_pce.sv
FIFO_FAULT_EDIT = s/read_index_q == LAST)/read_index_q == LAST - 1)/
CREDITS_OF = sed -n 's/^ *\(local\)\{0,1\}parameter int CREDITS = \([0-9]*\).*/\2/p'

.PHONY: prove-fifo prove-fifo-fault fifo-depth

# Check that the proof runs at the top's FIFO depth
fifo-depth:
	@top=$$($(CREDITS_OF) $(FIFO_TOP_RTL)); proof=$$($(CREDITS_OF) formal/result_fifo.sv); \
	  echo "result FIFO depth: $$top in the top, $$proof in the proof"; \
	  if [ -z "$$top" ] || [ "$$top" != "$$proof" ]; then \
	    echo "error: the proof does not run at the top's CREDITS" >&2; exit 1; fi

# Prove the result FIFO's one-hot read select against its binary index
prove-fifo: fifo-depth
	sby -j $(FORMAL_JOBS) -f -d $(FIFO_PROOF) formal/result_fifo.sby

# The same proof on a copy whose read index wraps one entry early, which must fail
prove-fifo-fault: fifo-depth
	rm -rf $(FIFO_FAULT)
	mkdir -p $(FIFO_FAULT)
	sed '$(FIFO_FAULT_EDIT)' rtl/pce_result.sv > $(FIFO_FAULT)/pce_result.sv
	sed 's#^rtl/pce_result.sv$$#$(FIFO_FAULT)/pce_result.sv#' formal/result_fifo.sby > $(FIFO_FAULT)/result_fifo.sby
	@if cmp -s rtl/pce_result.sv $(FIFO_FAULT)/pce_result.sv || ! grep -qx '$(FIFO_FAULT)/pce_result.sv' $(FIFO_FAULT)/result_fifo.sby; then \
	  echo "error: the fault could not be inserted" >&2; exit 1; fi
	@status=0; sby -j $(FORMAL_JOBS) -f -d $(FIFO_FAULT)/run $(FIFO_FAULT)/result_fifo.sby || status=$$?; \
	  if [ $$status -ne 2 ]; then \
	    echo "error: the proof did not fail on the faulty read index (sby exit code $$status)" >&2; exit 1; fi
	@grep "failed assertion .*u_props\." $(FIFO_FAULT)/run/logfile.txt
