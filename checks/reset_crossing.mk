# RESET CROSSING BENCH
# tb/reset_crossing_tb.sv cuts MAC packets with rst_core_n at fall times around a clk_mac edge.
#   reset-crossing        the bench on rtl/
#   reset-crossing-fault  the bench on a copy of rtl/ with RESET_CROSSING_FAULT applied; passes only
#                         when the bench fails on it
# Both build with Verilator's assertions on. The RTL needs models of the bank and the clock gate
# cell, written by checks/cells.py.
RESET_CROSSING_OUT ?= build/reset_crossing
RESET_CROSSING_FAULT ?= tests/faults/port_follows_reset.patch
RESET_CROSSING_THREADS ?= $(or $(THREADS),4)
PYTHON ?= python3
VERILATOR ?= verilator

RESET_CROSSING_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_CROSSING_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: reset-crossing reset-crossing-fault

$(RESET_CROSSING_OUT)/models.list: checks/cells.py
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import sys; sys.path.insert(0, "checks"); import cells; print(" ".join(str(p) for p in cells.prepare_rtl(sys.argv[1])))' \
	  $(RESET_CROSSING_OUT)/models > $@

# $(call reset_crossing_build,folder holding rtl/,object folder)
define reset_crossing_build
	@mkdir -p $(2)
	@$(VERILATOR) --binary --timing --assert -Wno-fatal --top-module reset_crossing_tb -Mdir $(2) \
	  -o Vreset_crossing_tb -j $(RESET_CROSSING_THREADS) $(addprefix $(1)/,$(RESET_CROSSING_FILES)) \
	  $$(cat $(RESET_CROSSING_OUT)/models.list) tb/reset_crossing_tb.sv > $(2)/build.log 2>&1 || \
	  { tail -n 20 $(2)/build.log; echo "BENCH FAIL the bench does not build, see $(2)/build.log"; exit 1; }
endef

# The log keeps every status word, and the error lines and the result are shown. Verilator's own
# lines follow the result.
reset-crossing: $(RESET_CROSSING_OUT)/models.list
	$(call reset_crossing_build,.,$(RESET_CROSSING_OUT)/obj)
	@log=$(RESET_CROSSING_OUT)/run.log; \
	$(RESET_CROSSING_OUT)/obj/Vreset_crossing_tb +period_ns=$(RESET_CROSSING_PERIOD) > $$log 2>&1; \
	grep -E '^(ERROR|BENCH)' $$log || echo "BENCH FAIL no result, see $$log"; \
	grep '^BENCH' $$log | tail -n 1 | grep -qx 'BENCH PASS'

# The planted fault must apply to the current RTL without fuzz, the bench must build on it, and
# the bench must fail with errors.
reset-crossing-fault: $(RESET_CROSSING_OUT)/models.list
	@rm -rf $(RESET_CROSSING_OUT)/fault && mkdir -p $(RESET_CROSSING_OUT)/fault && cp -r rtl $(RESET_CROSSING_OUT)/fault/rtl
	@patch -p1 -F0 -N -s --no-backup-if-mismatch -d $(RESET_CROSSING_OUT)/fault < $(RESET_CROSSING_FAULT) || \
	  { echo "RESET CROSSING FAULT FAIL: $(RESET_CROSSING_FAULT) does not apply to rtl/"; exit 1; }
	$(call reset_crossing_build,$(RESET_CROSSING_OUT)/fault,$(RESET_CROSSING_OUT)/fault/obj)
	@log=$(RESET_CROSSING_OUT)/fault/run.log; \
	$(RESET_CROSSING_OUT)/fault/obj/Vreset_crossing_tb +period_ns=$(RESET_CROSSING_PERIOD) > $$log 2>&1; \
	result=$$(grep '^BENCH' $$log | tail -n 1); \
	if [ "$${result%% *}" = BENCH ] && [ "$$result" != "BENCH PASS" ] && grep -q '^ERROR' $$log; then \
	  echo "RESET CROSSING FAULT $(notdir $(basename $(RESET_CROSSING_FAULT))) caught: $$(grep -m1 '^ERROR' $$log | cut -c1-100)"; \
	elif [ "$$result" = "BENCH PASS" ]; then \
	  echo "RESET CROSSING FAULT FAIL: the bench passed on $(RESET_CROSSING_FAULT)"; exit 1; \
	else \
	  echo "RESET CROSSING FAULT FAIL: no error and no result on $(RESET_CROSSING_FAULT), see $$log"; exit 1; \
	fi
