# PHYSICAL FLOW
# Each stage reads the previous stage's database and writes its own under build/flow. A stage runs
# again when the content of its inputs changes: its stamp holds a hash of the input files and
# settings, and is rewritten only when that hash differs.
FLOW_OUT ?= build/flow
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 8
CORR_LANES ?= 2

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
OPENROAD_COMMON := flow/platform.tcl flow/common.tcl constraints/func.sdc
OPENROAD_RUN = THREADS=$(THREADS) $(OPENROAD) -exit -no_splash -threads $(THREADS)

.PHONY: synth floorplan pdn scan columns global-place place check-floorplan flow-force images

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn: $(FLOW_OUT)/3_pdn.odb
scan: $(FLOW_OUT)/3_scan.odb
columns: $(FLOW_OUT)/3_columns.odb
global-place: $(FLOW_OUT)/4_global.odb
place: $(FLOW_OUT)/4_place.odb

flow-force:

# $(call stamp,files,settings)
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

# $(call run,tool command,log)
define run
	@mkdir -p $(dir $(2))
	@echo "$(notdir $(2:.log=)) ..."
	@start=$$(date +%s); \
	if $(1) > $(2) 2>&1; then echo "$(notdir $(2:.log=)) done in $$(( $$(date +%s) - start )) s"; \
	else tail -n 40 $(2); echo "FAILED: see $(2)"; exit 1; fi
endef

# STAMPS
$(FLOW_OUT)/stamps/synth: flow-force
	$(call stamp,design.json $(RTL_FILES) flow/synth.tcl,CORR_LANES=$(CORR_LANES))
$(FLOW_OUT)/stamps/floorplan: $(FLOW_OUT)/1_synth.v flow-force
	$(call stamp,$< flow/floorplan.tcl $(OPENROAD_COMMON))
$(FLOW_OUT)/stamps/pdn: $(FLOW_OUT)/2_floorplan.odb flow-force
	$(call stamp,$< flow/pdn.tcl $(OPENROAD_COMMON))
$(FLOW_OUT)/stamps/scan: $(FLOW_OUT)/3_pdn.odb flow-force
	$(call stamp,$< flow/scan.tcl $(OPENROAD_COMMON))
$(FLOW_OUT)/stamps/columns: $(FLOW_OUT)/3_scan.odb flow-force
	$(call stamp,$< flow/columns.tcl $(OPENROAD_COMMON))
$(FLOW_OUT)/stamps/global_place: $(FLOW_OUT)/3_columns.odb flow-force
	$(call stamp,$< flow/global_place.tcl $(OPENROAD_COMMON))
$(FLOW_OUT)/stamps/detail_place: $(FLOW_OUT)/4_global.odb flow-force
	$(call stamp,$< flow/detail_place.tcl $(OPENROAD_COMMON))

# STAGES
$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/stamps/synth
	$(call run,CORR_LANES=$(CORR_LANES) $(YOSYS) -c flow/synth.tcl,$(FLOW_OUT)/logs/1_synth.log)
$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/stamps/floorplan
	$(call run,$(OPENROAD_RUN) flow/floorplan.tcl,$(FLOW_OUT)/logs/2_floorplan.log)
$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/stamps/pdn
	$(call run,$(OPENROAD_RUN) flow/pdn.tcl,$(FLOW_OUT)/logs/3_pdn.log)
$(FLOW_OUT)/3_scan.odb: $(FLOW_OUT)/stamps/scan
	$(call run,$(OPENROAD_RUN) flow/scan.tcl,$(FLOW_OUT)/logs/3_scan.log)
$(FLOW_OUT)/3_columns.odb: $(FLOW_OUT)/stamps/columns
	$(call run,$(OPENROAD_RUN) flow/columns.tcl,$(FLOW_OUT)/logs/3_columns.log)
$(FLOW_OUT)/4_global.odb: $(FLOW_OUT)/stamps/global_place
	$(call run,$(OPENROAD_RUN) flow/global_place.tcl,$(FLOW_OUT)/logs/4_global.log)
$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/stamps/detail_place
	$(call run,$(OPENROAD_RUN) flow/detail_place.tcl,$(FLOW_OUT)/logs/4_place.log)

# The scripted locations of the register columns, for the check after routing.
$(FLOW_OUT)/columns.tsv: $(FLOW_OUT)/3_columns.odb flow/columns_table.tcl
	$(call run,FLOW_OUT=$(FLOW_OUT) $(OPENROAD_RUN) flow/columns_table.tcl,$(FLOW_OUT)/logs/columns_table.log)

# FLOORPLAN CHECK
# The check must pass on the placed design and fail on a copy with a mirrored bank and a pin on the
# wrong edge.
check-floorplan: $(FLOW_OUT)/4_place.odb
	$(call run,$(OPENROAD_RUN) scripts/check_floorplan.tcl,$(FLOW_OUT)/logs/check_floorplan.log)
	$(call run,$(OPENROAD_RUN) scripts/floorplan_faults.tcl,$(FLOW_OUT)/logs/floorplan_faults.log)
	@if CHECK_DATABASE=$(FLOW_OUT)/check/faulty.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	    > $(FLOW_OUT)/logs/check_floorplan_faulty.log 2>&1; then \
	  echo "FAILED: check_floorplan passed a faulty floorplan"; exit 1; \
	else grep -E "^floorplan check:" $(FLOW_OUT)/logs/check_floorplan_faulty.log; echo "check_floorplan rejects the faulty floorplan"; fi

# LAYOUT PICTURE
# Placed cells coloured by unit, for the run records.
images: $(FLOW_OUT)/4_place.odb
	@mkdir -p $(FLOW_OUT)/images
	IMAGE_DATABASE=$< IMAGE_BOXES=$(FLOW_OUT)/images/4_place.boxes $(OPENROAD) -exit -no_splash flow/image.tcl > $(FLOW_OUT)/logs/images.log 2>&1
	IMAGE_BOXES=$(FLOW_OUT)/images/4_place.boxes IMAGE_FILE=$(FLOW_OUT)/images/4_place.png klayout -zz -r flow/image.py

# CELLS BY UNIT
# The same synthesis with every module kept apart. Nothing is shared across module boundaries, so it
# counts about 12% more cells than the flat netlist, and the block's size stays the flat synth_stat.txt.
UNITS_OUT := build/units

.PHONY: units

$(UNITS_OUT)/stamps/synth: flow-force
	$(call stamp,design.json $(RTL_FILES) flow/synth.tcl,CORR_LANES=$(CORR_LANES) SYNTH_HIERARCHY=keep)
$(UNITS_OUT)/1_synth.v: $(UNITS_OUT)/stamps/synth
	$(call run,SYNTH_HIERARCHY=keep CORR_LANES=$(CORR_LANES) $(YOSYS) -c flow/synth.tcl,$(UNITS_OUT)/logs/1_synth.log)

units: $(UNITS_OUT)/1_synth.v
	@python3 scripts/unit_cells.py $(UNITS_OUT)/reports/synth_stat.txt
