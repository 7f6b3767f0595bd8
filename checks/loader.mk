# LOADER COMPARISON
# The serial matrix loader against release 1.0's loader on random lag sets, with one, two and three
# correlator lanes. The reference is taken from the release commit, since the work tree and HEAD
# hold the serial loader once it lands.
LOADER_OUT ?= build/loader
LOADER_REFERENCE ?= 763a017
LOADER_RTL ?= rtl/acq_matrix_loader.v
LOADER_RUNS ?= 2000
LOADER_SEED ?= 1
IVERILOG ?= iverilog
VVP ?= vvp

.PHONY: loader-compare

loader-compare:
	@mkdir -p $(LOADER_OUT)
	@rm -f $(LOADER_OUT)/acq_matrix_loader_ref.v
	git show $(LOADER_REFERENCE):rtl/acq_matrix_loader.v > $(LOADER_OUT)/acq_matrix_loader_1_0.v
	sed 's/^module acq_matrix_loader /module acq_matrix_loader_ref /' $(LOADER_OUT)/acq_matrix_loader_1_0.v > $(LOADER_OUT)/acq_matrix_loader_ref.v
	@grep -q '^module acq_matrix_loader_ref ' $(LOADER_OUT)/acq_matrix_loader_ref.v || { echo "LOADER COMPARE FAIL no loader module in $(LOADER_REFERENCE)"; exit 1; }
	@status=0; \
	for lanes in 1 2 3; do \
	  log=$(LOADER_OUT)/loader_tb_$$lanes.log; \
	  rm -f $$log $(LOADER_OUT)/loader_tb_$$lanes.vvp; \
	  { $(IVERILOG) -g2012 -P loader_tb.CORR_LANES=$$lanes -P loader_tb.RUNS=$(LOADER_RUNS) -P loader_tb.SEED=$(LOADER_SEED) \
	      -o $(LOADER_OUT)/loader_tb_$$lanes.vvp tests/loader/loader_tb.sv $(LOADER_OUT)/acq_matrix_loader_ref.v $(LOADER_RTL) \
	    && $(VVP) -n $(LOADER_OUT)/loader_tb_$$lanes.vvp; } > $$log 2>&1; \
	  grep -q '^LOADER COMPARE PASS' $$log || status=1; \
	  grep -E '^(runs|LOADER COMPARE)' $$log || echo "LOADER COMPARE FAIL lanes=$$lanes no result, see $$log"; \
	done; \
	exit $$status
