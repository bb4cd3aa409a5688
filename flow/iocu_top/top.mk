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

.PHONY: picture-top
picture-top: $(TOP)/$(PICTURE_STAGE)_units.png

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

# Repair on the extracted parasitics of the routed top, and a route of what it changed
$(TOP)/5_route.spef: $(TOP)/5_route.odb flow/lib/extract.tcl
	$(call stage,iocu_top,5_route_rc,EXTRACT_STAGE=5_route $(TOP_OPENROAD) flow/lib/extract.tcl)

$(TOP)/5_eco.odb: $(TOP)/5_route.odb $(TOP)/5_route.spef $(TOP_BACKEND) flow/iocu_top/eco.tcl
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
# on a routed top with its 5_route.spef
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

# Abstract and timing views of the top, one corner a session. The top's SDC keeps the
# driving cell on its clock ports, so these models carry that driver's delay in their
# arcs, and the hand-off leaves them out.
$(TOP)/views/.written: $(TOP)/6_final.odb $(SLICE_VIEWS) $(LIBRARY) flow/lib/views.tcl constraints/iocu_top_func.sdc
	$(call stage,iocu_top,views_lef,VIEW=lef VIEW_SOURCE=6_final VIEW_DIR=views $(TOP_OPENROAD) flow/lib/views.tcl)
	$(call stage,iocu_top,views_slow,VIEW=slow VIEW_SOURCE=6_final VIEW_DIR=views $(TOP_OPENROAD) flow/lib/views.tcl)
	$(call stage,iocu_top,views_typical,VIEW=typical VIEW_SOURCE=6_final VIEW_DIR=views $(TOP_OPENROAD) flow/lib/views.tcl)
	$(call stage,iocu_top,views_fast,VIEW=fast VIEW_SOURCE=6_final VIEW_DIR=views $(TOP_OPENROAD) flow/lib/views.tcl)
	@touch $@

.PHONY: views-top
views-top: $(TOP)/views/.written

# Hand-off of the top, as for the slice
TOP_HANDOFF := $(HANDOFF)/iocu_top
TOP_SIGNOFF := $(SIGNOFF_OUT)/iocu_top
SLICE_COPIES := 8
TOP_HANDOFF_FILES := iocu_top.gds iocu_top.v $(foreach corner,$(HANDOFF_CORNERS),iocu_top_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),iocu_top_$(mode).sdc)
HANDOFF_SOURCES += iocu_top/iocu_top.gds=$(TOP)/6_final.gds \
	iocu_top/iocu_top.v=$(TOP_SIGNOFF)/layout/final.v \
	$(foreach corner,$(HANDOFF_CORNERS),iocu_top/iocu_top_$(corner).spef=$(TOP_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef) \
	$(foreach mode,$(HANDOFF_MODES),iocu_top/iocu_top_$(mode).sdc=constraints/iocu_top_$(mode).sdc)
HANDOFF_FILES := $(addprefix $(SLICE_HANDOFF)/,$(SLICE_HANDOFF_FILES)) $(addprefix $(TOP_HANDOFF)/,$(TOP_HANDOFF_FILES))

# The top's GDS is handed off only once the slice's own layout is found in full at each
# of its placements, since a missing stream would leave empty references.
$(TOP_HANDOFF)/iocu_top.gds: $(TOP)/6_final.gds $(SLICE)/6_final.gds scripts/handoff_gds.py
	@mkdir -p $(@D) $(TOP)/reports
	$(PYTHON_EXE) scripts/handoff_gds.py $(TOP)/6_final.gds iocu_top $(SLICE)/6_final.gds iocu_slice \
		--placements $(SLICE_COPIES) | tee $(TOP)/reports/handoff_gds.txt
	cp $(TOP)/6_final.gds $@

$(TOP_HANDOFF)/iocu_top.v: $(TOP)/6_final.odb $(wildcard $(TOP_SIGNOFF)/layout/final.v)
	$(call signoff_file,$(TOP_SIGNOFF)/layout/final.v,$(TOP)/6_final.odb)
	@mkdir -p $(@D)
	cp $(TOP_SIGNOFF)/layout/final.v $@

define top_spef
$(TOP_HANDOFF)/iocu_top_$(1).spef: $(TOP)/6_final.odb $(wildcard $(TOP_SIGNOFF)/parasitics/$(2).spef)
	$$(call signoff_file,$(TOP_SIGNOFF)/parasitics/$(2).spef,$(TOP)/6_final.odb)
	@mkdir -p $$(@D)
	cp $(TOP_SIGNOFF)/parasitics/$(2).spef $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_spef,$(corner),$(SIGNOFF_CORNER_$(corner)))))

$(TOP_HANDOFF)/iocu_top_%.sdc: constraints/iocu_top_%.sdc scripts/handoff_sdc.tcl $(TOP_LIBRARY) $(TOP)/6_final.odb \
		$(wildcard $(TOP_SIGNOFF)/layout/final.odb) $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/iocu_top_$(corner).spef \
		$(SLICE_HANDOFF)/iocu_slice_$(corner).lib)
	$(call signoff_file,$(TOP_SIGNOFF)/layout/final.odb,$(TOP)/6_final.odb)
	$(call stage,iocu_top,handoff_sdc_$*,MODE=$* HANDOFF=$(HANDOFF) HANDOFF_LAYOUT=$(TOP_SIGNOFF)/layout/final.odb \
		$(OPENROAD) scripts/handoff_sdc.tcl)

$(HANDOFF)/README.md: $(HANDOFF_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF) --gds-report $(TOP)/reports/handoff_gds.txt $(HANDOFF_SOURCES)

# Each level in each mode at each corner, in plain OpenSTA from the folder alone
HANDOFF_SESSIONS := $(foreach level,iocu_slice iocu_top,$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(level):$(mode):$(corner))))
HANDOFF_CHECK := scripts/handoff_check.sh scripts/handoff_check.tcl

.PHONY: handoff-top handoff handoff-test
handoff-top: $(addprefix $(TOP_HANDOFF)/,$(TOP_HANDOFF_FILES))

handoff: $(HANDOFF_FILES) $(HANDOFF)/README.md $(HANDOFF_CHECK)
	scripts/handoff_check.sh $(HANDOFF) $(BUILD)/handoff_logs $(HANDOFF_SESSIONS) | tee $(HANDOFF)/check.txt

# The check on a copy with an SDC that still calls at_mean_arrival and without the top's
# typical SPEF, and the GDS check on a top whose slices are empty references. Each must
# fail with its own message and with no other.
HANDOFF_BROKEN := $(BUILD)/handoff_broken
handoff-test: $(HANDOFF_FILES) $(HANDOFF_CHECK) scripts/handoff_gds.py tests/cases/handoff_unresolved.sdc \
		tests/cases/handoff_broken.expected tests/cases/handoff_empty_slice.py
	@rm -rf $(HANDOFF_BROKEN)
	@mkdir -p $(HANDOFF_BROKEN)
	@cp -al $(SLICE_HANDOFF) $(TOP_HANDOFF) $(HANDOFF_BROKEN)/
	@rm $(HANDOFF_BROKEN)/iocu_slice/iocu_slice_func.sdc $(HANDOFF_BROKEN)/iocu_top/iocu_top_typical.spef
	@cat $(SLICE_HANDOFF)/iocu_slice_func.sdc tests/cases/handoff_unresolved.sdc > $(HANDOFF_BROKEN)/iocu_slice/iocu_slice_func.sdc
	! scripts/handoff_check.sh $(HANDOFF_BROKEN) $(HANDOFF_BROKEN)/logs iocu_slice:func:slow iocu_top:func:typical \
		| tee $(HANDOFF_BROKEN)/check.txt
	$(PYTHON_EXE) tests/cases/handoff_empty_slice.py $(HANDOFF_BROKEN)/iocu_top_empty.gds iocu_top iocu_slice $(SLICE_COPIES)
	! $(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_BROKEN)/iocu_top_empty.gds iocu_top $(SLICE_HANDOFF)/iocu_slice.gds iocu_slice \
		--placements $(SLICE_COPIES) | tee -a $(HANDOFF_BROKEN)/check.txt
	@while read -r pattern; do \
		grep -Eq "$$pattern" $(HANDOFF_BROKEN)/check.txt || { echo "handoff-test: FAIL, no message matches $$pattern"; exit 1; }; \
	done < tests/cases/handoff_broken.expected
	@expected=$$(grep -c . tests/cases/handoff_broken.expected); \
	found=$$(grep -Ec '^(HANDOFF-FAIL|handoff-gds: FAIL)' $(HANDOFF_BROKEN)/check.txt); \
	if [ "$$found" -ne "$$expected" ]; then echo "handoff-test: FAIL, $$found failure messages against $$expected expected"; exit 1; fi; \
	echo "handoff-test: the broken copy failed with the $$expected expected messages"
