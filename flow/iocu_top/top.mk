# iocu_top stages, included by the Makefile
#
# The top runs on TOP_THREADS, not THREADS, and repeats exactly at a fixed count.

TOP := $(BUILD)/iocu_top
TOP_THREADS ?= 8
TOP_OPENROAD := THREADS=$(TOP_THREADS) openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
SLICE_VIEW_DIR ?= views
export SLICE_VIEW_DIR
SLICE_VIEWS := $(BUILD)/iocu_slice/$(SLICE_VIEW_DIR)/.written
TOP_LIBRARY := $(LIBRARY) flow/lib/top_floorplan.tcl flow/lib/top_scan.tcl flow/iocu_top/setup.tcl

.PHONY: synth-top floorplan-top place-top cts-top global-route-top route-top eco-top final-top timing-top image-top check-test-top clean-top

$(TOP)/iocu_slice_blackbox.v: $(PLATFORM) $(RTL) flow/iocu_top/setup.tcl flow/iocu_top/slice_blackbox.tcl
	$(call stage,iocu_top,0_slice_blackbox,yosys -c flow/iocu_top/slice_blackbox.tcl)

$(TOP)/1_synth.v: $(TOP)/iocu_slice_blackbox.v $(PLATFORM) $(RTL) flow/iocu_top/setup.tcl flow/iocu_top/synth.tcl flow/yosys/synth.tcl flow/yosys/reset_enable_map.v flow/yosys/reset_gate_map.v
	$(call stage,iocu_top,1_synth,yosys -c flow/iocu_top/synth.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(SLICE_VIEWS) $(TOP_LIBRARY) flow/iocu_top/floorplan.tcl constraints/iocu_top_func.sdc
	$(call stage,iocu_top,2_floorplan,$(TOP_OPENROAD) flow/iocu_top/floorplan.tcl)

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(TOP_LIBRARY) flow/iocu_top/place.tcl constraints/iocu_top_func.sdc
	$(call stage,iocu_top,3_place,$(TOP_OPENROAD) flow/iocu_top/place.tcl)

$(TOP)/3_place.png: $(TOP)/3_place.odb flow/lib/picture.tcl flow/lib/image.py
	$(call stage,iocu_top,picture,STAGE=3_place $(TOP_OPENROAD) flow/lib/picture.tcl)
	$(call stage,iocu_top,image,klayout -zz -r flow/lib/image.py -rd boxes=$(TOP)/3_place_boxes.txt -rd out=$@ -rd size=1000)

# Hold is repaired to 10 ps at the tree and at global route, for the change from the
# slice's clock tree views to its routed ones.
TOP_HOLD_MARGIN := 10
TOP_BACKEND := $(TOP_LIBRARY) flow/lib/backend.tcl constraints/iocu_top_func.sdc

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(TOP_BACKEND) flow/iocu_top/cts.tcl flow/iocu_top/clock.tcl
	$(call stage,iocu_top,4_cts,HOLD_MARGIN=$(TOP_HOLD_MARGIN) $(TOP_OPENROAD) flow/iocu_top/cts.tcl)

# Detailed routing starts only from a global route that is near closure, and the
# global route database is kept for the next attempt when it is not. The clock tree
# is measured on a first route and mended in a session of its own before the route
# that the repairs work on.
$(TOP)/5_global_route.odb: $(TOP)/4_cts.odb $(TOP_BACKEND) flow/iocu_top/global_route.tcl flow/lib/clock_repair.tcl
	$(call stage,iocu_top,5_global_route_measure,GLOBAL_ROUTE_STEP=measure HOLD_MARGIN=$(TOP_HOLD_MARGIN) $(TOP_OPENROAD) flow/iocu_top/global_route.tcl)
	$(call stage,iocu_top,5_global_route_mend,GLOBAL_ROUTE_STEP=mend HOLD_MARGIN=$(TOP_HOLD_MARGIN) $(TOP_OPENROAD) flow/iocu_top/global_route.tcl)
	$(call stage,iocu_top,5_global_route,GLOBAL_ROUTE_STEP=repair HOLD_MARGIN=$(TOP_HOLD_MARGIN) $(TOP_OPENROAD) flow/iocu_top/global_route.tcl)

$(TOP)/5_route.odb: $(TOP)/5_global_route.odb $(TOP_BACKEND) flow/iocu_top/route.tcl
	$(call stage,iocu_top,5_route,$(TOP_OPENROAD) flow/iocu_top/route.tcl)

# Repair on the extracted parasitics of the routed top, and a new route
$(TOP)/5_eco.odb: $(TOP)/5_route.odb $(TOP_BACKEND) flow/iocu_top/eco.tcl
	$(call stage,iocu_top,5_eco,HOLD_MARGIN=$(TOP_HOLD_MARGIN) $(TOP_OPENROAD) flow/iocu_top/eco.tcl)

$(TOP)/6_final.odb: $(TOP)/5_eco.odb $(TOP_BACKEND) flow/iocu_top/final.tcl
	$(call stage,iocu_top,6_final,$(TOP_OPENROAD) flow/iocu_top/final.tcl)

# The slice's own GDS is merged in as the layout of its eight instances.
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(BUILD)/iocu_slice/6_final.gds flow/lib/gds.py
	$(call stage,iocu_top,6_gds,klayout -zz -r flow/lib/gds.py \
		-rd design_name=iocu_top -rd tech_file=$(KLAYOUT_TECH) \
		-rd lef_files="$(abspath $(SLICE_LEFS) $(BUILD)/iocu_slice/$(SLICE_VIEW_DIR)/iocu_slice.lef)" \
		-rd gds_files="$(SLICE_CELL_GDS) $(BUILD)/iocu_slice/6_final.gds" \
		-rd allow_empty="fake.*" -rd in_def=$(TOP)/6_final.def -rd out_file=$@ \
		-rd image=$(TOP)/6_final.png -rd layer_properties=$(KLAYOUT_COLOURS) \
		-rd layers="19 20 30 40 50 60 70 21 25 35 45 55 65")

# Timing of a stage in both modes, from its own parasitics
TOP_STAGE ?= 6_final
timing-top: $(TOP)/$(TOP_STAGE).odb flow/iocu_top/timing.tcl
	$(call stage,iocu_top,$(TOP_STAGE)_func_timing,STAGE=$(TOP_STAGE) MODE=func $(TOP_OPENROAD) flow/iocu_top/timing.tcl)
	$(call stage,iocu_top,$(TOP_STAGE)_shift_timing,STAGE=$(TOP_STAGE) MODE=shift $(TOP_OPENROAD) flow/iocu_top/timing.tcl)
	@cat $(TOP)/reports/$(TOP_STAGE)_func_slack.txt $(TOP)/reports/$(TOP_STAGE)_shift_slack.txt

# Growth of slew and load from a fresh global route to the extracted detailed route,
# on a top whose ECO stage has written 5_route.spef
.PHONY: route-estimate-top
route-estimate-top:
	$(call stage,iocu_top,route_estimate,$(TOP_OPENROAD) scripts/route_estimate.tcl)
	@cat $(TOP)/reports/route_estimate.txt

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
global-route-top: $(TOP)/5_global_route.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/5_eco.odb
final-top: $(TOP)/6_final.gds
image-top: $(TOP)/3_place.png

clean-top:
	rm -rf $(TOP)

# Every check of the top's own must catch a fault put in on purpose.
check-test-top: $(TOP)/3_place.odb flow/iocu_top/check_test.tcl
	$(call stage,iocu_top,check_test,$(TOP_OPENROAD) flow/iocu_top/check_test.tcl)
	@grep -E "^check test|passed, .* failed" $(TOP)/logs/check_test.log

# Hand-off of the top: GDS with the slices merged, abstract and timing views (one
# corner a session), netlists and parasitics of both levels, and the constraints
$(TOP)/views/.written: $(TOP)/6_final.odb $(SLICE_VIEWS) $(LIBRARY) flow/lib/views.tcl constraints/iocu_top_func.sdc
	$(call stage,iocu_top,views_lef,VIEW=lef VIEW_SOURCE=6_final VIEW_DIR=views $(TOP_OPENROAD) flow/lib/views.tcl)
	$(call stage,iocu_top,views_slow,VIEW=slow VIEW_SOURCE=6_final VIEW_DIR=views $(TOP_OPENROAD) flow/lib/views.tcl)
	$(call stage,iocu_top,views_typical,VIEW=typical VIEW_SOURCE=6_final VIEW_DIR=views $(TOP_OPENROAD) flow/lib/views.tcl)
	$(call stage,iocu_top,views_fast,VIEW=fast VIEW_SOURCE=6_final VIEW_DIR=views $(TOP_OPENROAD) flow/lib/views.tcl)
	@touch $@

.PHONY: views-top handoff-top
views-top: $(TOP)/views/.written

handoff-top: $(TOP)/6_final.gds $(TOP)/views/.written handoff-slice
	@mkdir -p $(HANDOFF)/iocu_top
	cp $(TOP)/6_final.gds $(HANDOFF)/iocu_top/iocu_top.gds
	cp $(TOP)/6_final.v $(HANDOFF)/iocu_top/iocu_top.v
	cp $(TOP)/6_final.spef $(HANDOFF)/iocu_top/iocu_top.spef
	cp $(TOP)/views/iocu_top.lef $(TOP)/views/iocu_top_*.lib $(HANDOFF)/iocu_top/
	cp constraints/iocu_top_func.sdc constraints/iocu_top_shift.sdc $(HANDOFF)/iocu_top/
	@ls $(HANDOFF)/iocu_top
