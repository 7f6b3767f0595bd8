# BACK END
# Scan stitching, clock tree, routing, finishing and the hand-off views, after flow.mk's placement.
# Each stage reads the previous stage's database under BACKEND_OUT and runs again when the content of
# its inputs changes, by the stamps of flow.mk.
BACKEND_OUT ?= $(or $(FLOW_OUT),build/flow)
VIEWS_OUT ?= build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

BACKEND_COMMON := flow/platform.tcl flow/common.tcl constraints/func.sdc constraints/func_scan.sdc
BACKEND_RUN = BACKEND_OUT=$(BACKEND_OUT) VIEWS_OUT=$(VIEWS_OUT) THREADS=$(THREADS) \
  $(OPENROAD) -exit -no_splash -threads $(THREADS)

.PHONY: scan-chains cts route eco final views routed-image readme-image

scan-chains: $(BACKEND_OUT)/4_chains.odb
cts: $(BACKEND_OUT)/5_cts.odb
route: $(BACKEND_OUT)/5_route.odb
eco: $(BACKEND_OUT)/5_eco_clean.odb
final: $(BACKEND_OUT)/6_final.odb
routed-image: $(BACKEND_OUT)/images/6_final.png
views: $(VIEWS_OUT)/wadmal_acq.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/wadmal_acq_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_OUT)/wadmal_acq_$(mode).sdc)

# STAMPS
$(BACKEND_OUT)/stamps/scan_chains: $(BACKEND_OUT)/4_place.odb flow-force
	$(call stamp,$< flow/scan_chains.tcl $(BACKEND_COMMON))
$(BACKEND_OUT)/stamps/cts: $(BACKEND_OUT)/4_chains.odb flow-force
	$(call stamp,$< flow/cts.tcl flow/corners.tcl $(BACKEND_COMMON))
$(BACKEND_OUT)/stamps/global_route: $(BACKEND_OUT)/5_cts.odb flow-force
	$(call stamp,$< flow/global_route.tcl flow/corners.tcl $(BACKEND_COMMON))
$(BACKEND_OUT)/stamps/detail_route: $(BACKEND_OUT)/5_global_route.odb flow-force
	$(call stamp,$< flow/detail_route.tcl $(BACKEND_COMMON))
$(BACKEND_OUT)/stamps/eco: $(BACKEND_OUT)/5_route.odb flow-force
	$(call stamp,$< flow/extract.tcl flow/eco.tcl flow/corners.tcl $(BACKEND_COMMON))
$(BACKEND_OUT)/stamps/eco_clean: $(BACKEND_OUT)/5_eco.odb flow-force
	$(call stamp,$< flow/eco_clean.tcl $(BACKEND_COMMON))
$(BACKEND_OUT)/stamps/finish: $(BACKEND_OUT)/5_eco_clean.odb flow-force
	$(call stamp,$< flow/finish.tcl $(BACKEND_COMMON))
$(BACKEND_OUT)/stamps/views: $(BACKEND_OUT)/6_final.odb flow-force
	$(call stamp,$< flow/views.tcl $(BACKEND_COMMON) constraints/shift.sdc)

# STAGES
$(BACKEND_OUT)/4_chains.odb: $(BACKEND_OUT)/stamps/scan_chains
	$(call run,$(BACKEND_RUN) flow/scan_chains.tcl,$(BACKEND_OUT)/logs/4_chains.log)
$(BACKEND_OUT)/5_cts.odb: $(BACKEND_OUT)/stamps/cts
	$(call run,$(BACKEND_RUN) flow/cts.tcl,$(BACKEND_OUT)/logs/5_cts.log)
$(BACKEND_OUT)/5_global_route.odb: $(BACKEND_OUT)/stamps/global_route
	$(call run,$(BACKEND_RUN) flow/global_route.tcl,$(BACKEND_OUT)/logs/5_global_route.log)
$(BACKEND_OUT)/5_route.odb: $(BACKEND_OUT)/stamps/detail_route
	$(call run,$(BACKEND_RUN) flow/detail_route.tcl,$(BACKEND_OUT)/logs/5_route.log)
$(BACKEND_OUT)/5_eco.odb: $(BACKEND_OUT)/stamps/eco
	$(call run,EXTRACT_STAGE=5_route $(BACKEND_RUN) flow/extract.tcl,$(BACKEND_OUT)/logs/5_route_extract.log)
	$(call run,$(BACKEND_RUN) flow/eco.tcl,$(BACKEND_OUT)/logs/5_eco.log)
$(BACKEND_OUT)/5_eco_clean.odb: $(BACKEND_OUT)/stamps/eco_clean
	$(call run,$(BACKEND_RUN) flow/eco_clean.tcl,$(BACKEND_OUT)/logs/5_eco_clean.log)
$(BACKEND_OUT)/6_final.odb: $(BACKEND_OUT)/stamps/finish
	$(call run,$(BACKEND_RUN) flow/finish.tcl,$(BACKEND_OUT)/logs/6_final.log)

# VIEWS
# Layout, abstract and netlist come from one session, each corner's Liberty and parasitics from a
# session that loads that corner alone, and each mode's plain SDC from a session at SS.
$(VIEWS_OUT)/wadmal_acq.lef: $(BACKEND_OUT)/stamps/views
	$(call run,$(BACKEND_RUN) flow/views.tcl,$(BACKEND_OUT)/logs/views.log)
$(VIEWS_OUT)/wadmal_acq_%.lib: $(BACKEND_OUT)/stamps/views
	$(call run,VIEW_CORNER=$* $(BACKEND_RUN) flow/views.tcl,$(BACKEND_OUT)/logs/views_$*.log)
$(VIEWS_OUT)/wadmal_acq_%.sdc: $(VIEWS_OUT)/wadmal_acq_SS.lib
	$(call run,VIEW_MODE=$* $(BACKEND_RUN) flow/views.tcl,$(BACKEND_OUT)/logs/views_$*.log)

# PICTURES
# The routed layout for the run records, and a small copy of it for the README.
$(BACKEND_OUT)/images/6_final.png: $(BACKEND_OUT)/6_final.odb
	@mkdir -p $(dir $@)
	IMAGE_GDS=$(BACKEND_OUT)/6_final.gds IMAGE_FILE=$@ klayout -zz -r flow/routed_image.py

readme-image: $(BACKEND_OUT)/6_final.odb
	IMAGE_GDS=$(BACKEND_OUT)/6_final.gds IMAGE_FILE=runs/images/route_small.png IMAGE_SIZE="640 460" \
	  klayout -zz -r flow/routed_image.py
