# OWN CHECKS
# Targets that the sign-off command does not measure. Each check prints one line,
# CHECK NAME PASS|FAIL figure, and fails when it misses its target or cannot run.
CHECK_OUT ?= build/checks
CHECK_FINAL_DB ?= build/flow/6_final.odb
CHECK_FINAL_NETLIST ?= build/flow/6_final.v
CHECK_SYNTH_NETLIST ?= build/flow/1_synth.v
CHECK_THREADS ?= 2
PYTHON ?= python3
OPENROAD ?= openroad

SCAN_NETLIST ?= $(CHECK_FINAL_NETLIST)
XPROP_DESIGNS ?= rtl $(CHECK_SYNTH_NETLIST) $(CHECK_FINAL_NETLIST)
LATENCY_NETLIST ?= $(CHECK_FINAL_NETLIST)
SLVT_DESIGN ?= $(CHECK_FINAL_DB)
PLACES_DESIGN ?= $(CHECK_FINAL_DB)
PLACES_TABLE ?= build/flow/columns.tsv
VIEWS_CHECKED ?= build/views
# Until the routed database exists, power is taken on the synthesized netlist without parasitics,
# and the figure says so.
POWER_DESIGN ?= $(if $(wildcard $(CHECK_FINAL_DB)),$(CHECK_FINAL_DB),$(CHECK_SYNTH_NETLIST))
POWER_NETLIST ?= $(if $(wildcard $(CHECK_FINAL_DB)),$(CHECK_FINAL_NETLIST),$(CHECK_SYNTH_NETLIST))

OWN_CHECKS := scan_shift xprop power_ratio slvt_share scripted_places latency views
export CHECK_THREADS

.PHONY: own-checks check-faults $(addprefix check-,$(OWN_CHECKS))

# Every check runs even when an earlier one fails, and the target fails if any did.
own-checks:
	@failed=0; for name in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$name || failed=1; done; exit $$failed

# $(call check,name,command): the tool's output goes to a log, and only the result line is shown
define check
	@mkdir -p $(CHECK_OUT)/logs
	@if $(2) > $(CHECK_OUT)/logs/$(1).log 2>&1 && grep -q '^CHECK $(1) PASS' $(CHECK_OUT)/logs/$(1).log; then \
	  grep '^CHECK ' $(CHECK_OUT)/logs/$(1).log; \
	else \
	  grep '^CHECK ' $(CHECK_OUT)/logs/$(1).log || echo "CHECK $(1) FAIL no result, see $(CHECK_OUT)/logs/$(1).log"; \
	  exit 1; \
	fi
endef

check-scan_shift:
	$(call check,scan_shift,$(PYTHON) checks/scan_shift.py --netlist $(SCAN_NETLIST) --out $(CHECK_OUT)/scan)

check-xprop:
	$(call check,xprop,$(PYTHON) checks/xprop.py $(XPROP_DESIGNS) --out $(CHECK_OUT)/xprop)

check-power_ratio:
	$(call check,power_ratio,$(PYTHON) checks/power_ratio.py --design $(POWER_DESIGN) --netlist $(POWER_NETLIST) --out $(CHECK_OUT))

check-slvt_share:
	$(call check,slvt_share,SLVT_DESIGN=$(SLVT_DESIGN) $(OPENROAD) -no_splash -exit checks/slvt_share.tcl)

check-scripted_places: $(PLACES_TABLE)
	$(call check,scripted_places,PLACES_DESIGN=$(PLACES_DESIGN) PLACES_TABLE=$(PLACES_TABLE) $(OPENROAD) -no_splash -exit checks/scripted_places.tcl)

check-latency:
	$(call check,latency,$(PYTHON) checks/latency.py --netlist $(LATENCY_NETLIST) --out $(CHECK_OUT)/bench)

check-views:
	$(call check,views,$(PYTHON) checks/views.py --views $(VIEWS_CHECKED) --out $(CHECK_OUT)/views --openroad $(OPENROAD))

# FAULT CASES
# Each check must fail on its own small bad input, for the reason given as the expected text.
# $(call fault,name,expected text,command)
define fault
	@mkdir -p $(CHECK_OUT)/faults
	@if $(3) > $(CHECK_OUT)/faults/$(1).log 2>&1; then \
	  echo "FAULT $(1) FAIL: the check passed its fault case"; exit 1; \
	elif grep -q '^CHECK $(1) FAIL .*$(2)' $(CHECK_OUT)/faults/$(1).log; then \
	  echo "FAULT $(1) rejected: $$(grep '^CHECK ' $(CHECK_OUT)/faults/$(1).log)"; \
	else \
	  echo "FAULT $(1) FAIL: no rejection for the expected reason, see $(CHECK_OUT)/faults/$(1).log"; exit 1; \
	fi
endef

FAULTS := tests/cases/own_checks

check-faults:
	$(call fault,scan_shift,chains failing to shift: 14,$(PYTHON) checks/scan_shift.py --netlist $(FAULTS)/scan_gated.v --out $(CHECK_OUT)/faults/scan)
	$(call fault,xprop,dsp_tap_load in,$(PYTHON) checks/xprop.py $(FAULTS)/xprop_unreset.v --out $(CHECK_OUT)/faults/xprop)
	$(call fault,power_ratio,= 100.0%,POWER_DESIGN=$(FAULTS)/four_cells.v POWER_IDLE=$(FAULTS)/power_busy_idle.saif \
	  POWER_WORKLOAD=$(FAULTS)/power_busy_idle.saif POWER_SDC=/dev/null $(OPENROAD) -no_splash -exit checks/power_ratio.tcl)
	$(call fault,slvt_share,50.0%,SLVT_DESIGN=$(FAULTS)/four_cells.v $(OPENROAD) -no_splash -exit checks/slvt_share.tcl)
	$(call fault,scripted_places,1 of 3 scripted registers,PLACES_DESIGN=$(FAULTS)/places_moved.def \
	  PLACES_TABLE=$(FAULTS)/places_moved.tsv $(OPENROAD) -no_splash -exit checks/scripted_places.tcl)
	$(call fault,latency,burst_cycles 1912,$(PYTHON) checks/latency.py --log $(FAULTS)/latency_slow.txt)
	@rm -rf $(CHECK_OUT)/faults/views && mkdir -p $(CHECK_OUT)/faults/views
	@cp $(VIEWS_CHECKED)/wadmal_acq.lef $(VIEWS_CHECKED)/wadmal_acq_*.lib $(VIEWS_CHECKED)/wadmal_acq_*.sdc $(CHECK_OUT)/faults/views/
	@sed -i 's/timing_type : setup_rising;/timing_type : hold_rising;/' $(CHECK_OUT)/faults/views/wadmal_acq_SS.lib
	$(call fault,views,no setup and hold arcs,$(PYTHON) checks/views.py --views $(CHECK_OUT)/faults/views --out $(CHECK_OUT)/faults/views_run)
