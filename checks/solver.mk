# SOLVER REGRESSION
# acq_solver on its own against the reference model, bit exact: random solve cases written by
# model/solver_cases.py (channels, band-limited channels at the pivot floor, faint signals,
# exponent edges and lags built to clip each saturated quantity), run back to back by
# tb/solver_tb.sv. The bench checks that done comes exactly SOLVE_CYCLES after start; that figure
# is kept in one place, SOLVE_CYCLES in model/solver_cases.py.
#
#   solver-regress  SOLVER_COUNT cases; fails if a clip class, load or tap shift has no case
#   solver-short    SOLVER_SHORT_COUNT cases (the first ones of the same seed)
#   solver-fault    the regression on a copy of rtl/ with SOLVER_FAULT applied; passes only when
#                   the regression fails on it
#
# Each prints its mismatch lines and one result line, and fails when the bench fails, does not
# build or prints no result line.
SOLVER_OUT ?= build/solver
SOLVER_COUNT ?= 2000
SOLVER_SHORT_COUNT ?= 50
SOLVER_SEED ?= 1
SOLVER_FAULT ?= tests/faults/solver_round.patch
SOLVER_THREADS ?= $(or $(THREADS),4)
SOLVER_MODULES := acq_solver acq_mac_lane acq_reciprocal acq_tap_round acq_matrix_loader acq_bank
PYTHON ?= python3
VERILATOR ?= verilator

.PHONY: solver-regress solver-short solver-fault bench-assertions bench-assertions-fault bench-case-fault

# The kit's bank model with a plain write and without its specify block, the copy that
# checks/cells.py makes for every simulation of the banks.
$(SOLVER_OUT)/fakeram7_64x21.v: checks/cells.py
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import sys; sys.path.insert(0, "checks"); import cells; cells.bank_model(sys.argv[1])' $@

# $(call solver_build,rtl folder,object folder): the bench on the RTL in the folder. Uninitialised
# state starts random (--x-initial unique, +verilator+rand+reset+2 at run time).
define solver_build
	@mkdir -p $(2)
	@$(VERILATOR) --binary --timing --assert -Wno-fatal --x-assign unique --x-initial unique \
	  --top-module solver_tb -Mdir $(2) -o Vsolver_tb -j $(SOLVER_THREADS) tb/solver_tb.sv \
	  $(SOLVER_MODULES:%=$(1)/%.v) $(SOLVER_OUT)/fakeram7_64x21.v > $(2)/build.log 2>&1 || \
	  { tail -n 20 $(2)/build.log; echo "SOLVER FAIL the bench does not build, see $(2)/build.log"; exit 1; }
endef

# $(call solver_cases,count,folder,options)
define solver_cases
	@$(PYTHON) model/solver_cases.py --count $(1) --seed $(SOLVER_SEED) --out $(2) $(3)
endef

# $(call solver_run,bench,cases folder,log): the log keeps the whole output; the mismatch lines
# and the result line are shown.
define solver_run
	@cycles=$$($(PYTHON) model/solver_cases.py --solve-cycles) || exit 1; \
	start=$$(date +%s); \
	$(1) +cases=$(2) +solve_cycles=$$cycles +verilator+rand+reset+2 +verilator+seed+$(SOLVER_SEED) \
	  > $(3) 2>&1; \
	grep '^MISMATCH' $(3) || true; \
	grep '^SOLVER ' $(3) || echo "SOLVER FAIL no result line, see $(3)"; \
	echo "  ($$(( $$(date +%s) - start )) s, SOLVE_CYCLES $$cycles, log $(3))"
endef

$(SOLVER_OUT)/rtl/Vsolver_tb: tb/solver_tb.sv $(SOLVER_MODULES:%=rtl/%.v) $(SOLVER_OUT)/fakeram7_64x21.v
	$(call solver_build,rtl,$(SOLVER_OUT)/rtl)

solver-regress: $(SOLVER_OUT)/rtl/Vsolver_tb
	$(call solver_cases,$(SOLVER_COUNT),$(SOLVER_OUT)/full,--full)
	$(call solver_run,$(SOLVER_OUT)/rtl/Vsolver_tb,$(SOLVER_OUT)/full,$(SOLVER_OUT)/full.log)
	@grep -q '^SOLVER PASS' $(SOLVER_OUT)/full.log

solver-short: $(SOLVER_OUT)/rtl/Vsolver_tb
	$(call solver_cases,$(SOLVER_SHORT_COUNT),$(SOLVER_OUT)/short)
	$(call solver_run,$(SOLVER_OUT)/rtl/Vsolver_tb,$(SOLVER_OUT)/short,$(SOLVER_OUT)/short.log)
	@grep -q '^SOLVER PASS' $(SOLVER_OUT)/short.log

# The planted fault must apply to the current RTL without fuzz, the bench must build on it, and
# the regression must fail with mismatches.
solver-fault: $(SOLVER_OUT)/fakeram7_64x21.v
	@rm -rf $(SOLVER_OUT)/fault && mkdir -p $(SOLVER_OUT)/fault && cp -r rtl $(SOLVER_OUT)/fault/rtl
	@patch -p1 -F0 -N -s --no-backup-if-mismatch -d $(SOLVER_OUT)/fault < $(SOLVER_FAULT) || \
	  { echo "SOLVER FAULT FAIL: $(SOLVER_FAULT) does not apply to rtl/"; exit 1; }
	$(call solver_build,$(SOLVER_OUT)/fault/rtl,$(SOLVER_OUT)/fault/obj)
	$(call solver_cases,$(SOLVER_COUNT),$(SOLVER_OUT)/fault/cases)
	$(call solver_run,$(SOLVER_OUT)/fault/obj/Vsolver_tb,$(SOLVER_OUT)/fault/cases,$(SOLVER_OUT)/fault/run.log)
	@log=$(SOLVER_OUT)/fault/run.log; \
	if grep -q '^SOLVER FAIL' $$log && grep -q '^MISMATCH' $$log; then \
	  echo "SOLVER FAULT $(notdir $(basename $(SOLVER_FAULT))) caught: $$(grep -m1 '^MISMATCH' $$log | cut -c1-100)"; \
	elif grep -q '^SOLVER PASS' $$log; then \
	  echo "SOLVER FAULT FAIL: the regression passed on $(SOLVER_FAULT)"; exit 1; \
	else \
	  echo "SOLVER FAULT FAIL: no mismatch and no result on $(SOLVER_FAULT), see $$log"; exit 1; \
	fi

# LOCKED BENCH WITH ASSERTIONS
# Sign-off builds the bench without Verilator's assertions, so the bank and template assertions of
# the solver are checked here: every run of the bench and of the extra benches, on the RTL and on a
# copy with the pivot reader's partner rule taken out, where they must fire.
ASSERT_FAULT ?= tests/faults/reader_partner.patch

bench-assertions:
	@$(PYTHON) checks/bench_assertions.py --out build/checks/assertions

bench-assertions-fault:
	@rm -rf build/checks/assertions_fault && mkdir -p build/checks/assertions_fault && cp -r rtl build/checks/assertions_fault/rtl
	@patch -p1 -F0 -N -s --no-backup-if-mismatch -d build/checks/assertions_fault < $(ASSERT_FAULT) || \
	  { echo "BENCH ASSERTIONS FAULT FAIL: $(ASSERT_FAULT) does not apply to rtl/"; exit 1; }
	@if $(PYTHON) checks/bench_assertions.py --rtl build/checks/assertions_fault/rtl --out build/checks/assertions_fault \
	    > build/checks/assertions_fault/result.log 2>&1; then \
	  cat build/checks/assertions_fault/result.log; echo "BENCH ASSERTIONS FAULT FAIL: the bench passed $(ASSERT_FAULT)"; exit 1; \
	elif grep -q 'FAIL .*Assertion failed' build/checks/assertions_fault/result.log; then \
	  echo "BENCH ASSERTIONS FAULT $(notdir $(basename $(ASSERT_FAULT))) caught: $$(grep -m1 'Assertion failed' build/checks/assertions_fault/result.log | cut -c1-120)"; \
	else \
	  cat build/checks/assertions_fault/result.log; echo "BENCH ASSERTIONS FAULT FAIL: no assertion fired on $(ASSERT_FAULT)"; exit 1; \
	fi

# BENCH CASE ON A PLANTED FAULT
# The lock detector with -lock_threshold taken as outside the threshold passes every locked case;
# the extra case lock_threshold must fail on it with a mismatch at the pins, not by a time-out or
# a build error.
CASE_FAULT ?= tests/faults/lock_threshold_low.patch
CASE_FAULT_RUN ?= +test=lock_threshold
CASE_FAULT_OUT := build/checks/case_fault

bench-case-fault:
	@rm -rf $(CASE_FAULT_OUT) && mkdir -p $(CASE_FAULT_OUT) && cp -r rtl $(CASE_FAULT_OUT)/rtl
	@patch -p1 -F0 -N -s --no-backup-if-mismatch -d $(CASE_FAULT_OUT) < $(CASE_FAULT) || \
	  { echo "BENCH CASE FAULT FAIL: $(CASE_FAULT) does not apply to rtl/"; exit 1; }
	@log=$(CASE_FAULT_OUT)/$$(echo '$(CASE_FAULT_RUN)' | sed 's/^+//; s/=/_/').log; \
	if $(PYTHON) checks/bench_assertions.py --rtl $(CASE_FAULT_OUT)/rtl --out $(CASE_FAULT_OUT) \
	    --runs $(CASE_FAULT_RUN) > $(CASE_FAULT_OUT)/result.log 2>&1; then \
	  cat $(CASE_FAULT_OUT)/result.log; echo "BENCH CASE FAULT FAIL: $(CASE_FAULT_RUN) passed $(CASE_FAULT)"; exit 1; \
	elif [ -f $$log ] && grep -q '^ERROR ' $$log && grep -q '^BENCH FAIL' $$log; then \
	  echo "BENCH CASE FAULT $(notdir $(basename $(CASE_FAULT))) caught by $(CASE_FAULT_RUN): $$(grep -m1 '^ERROR ' $$log | cut -c1-120)"; \
	else \
	  cat $(CASE_FAULT_OUT)/result.log; echo "BENCH CASE FAULT FAIL: no mismatch in $(CASE_FAULT_RUN) on $(CASE_FAULT), see $$log"; exit 1; \
	fi
