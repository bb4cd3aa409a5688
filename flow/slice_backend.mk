# iocu_slice from placement to GDS, included by the Makefile

SLICE := $(BUILD)/iocu_slice
BACKEND := $(LIBRARY) flow/lib/backend.tcl constraints/iocu_slice_func.sdc

# Hold inside the top reads 4 to 6 ps worse flat than in the slice alone, so the slice
# repairs hold to 6 ps at global route. At the tree it repairs to 30 ps, since the
# clock wires of the global route moved hold by up to 45 ps against the placement
# estimate, and a hold repair that late costs setup.
SLICE_HOLD_MARGIN := 6
SLICE_TREE_HOLD_MARGIN := 30

# The ECO repairs hold to 20 ps, since its reroute moved one RAM input by 26 ps against
# the extracted wires that it repaired on.
SLICE_ECO_HOLD_MARGIN := 20

# Layers of the GDS
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KLAYOUT_COLOURS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
SLICE_LEFS := $(addprefix $(BUILD)/platform/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram7_256x34.lef fakeram7_64x256.lef fakeregfile_64x64.lef)
SLICE_CELL_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

.PHONY: cts-slice global-route-slice route-slice eco-slice final-slice views-cts-slice views-slice

$(SLICE)/4_cts.odb: $(SLICE)/3_place.odb $(BACKEND) flow/lib/cts.tcl flow/iocu_slice/clock.tcl flow/iocu_slice/clock_repair.tcl flow/lib/clock_repair.tcl
	$(call stage,iocu_slice,4_cts,HOLD_MARGIN=$(SLICE_TREE_HOLD_MARGIN) $(OPENROAD) flow/lib/cts.tcl)

# Route and measure the clock tree, mend it, route and repair, and a fresh route of
# the repaired slice with the gate, each in a session of its own
$(SLICE)/5_global_route.odb: $(SLICE)/4_cts.odb $(BACKEND) flow/lib/global_route.tcl flow/iocu_slice/clock_repair.tcl flow/lib/clock_repair.tcl
	$(call stage,iocu_slice,5_global_route_measure,GLOBAL_ROUTE_STEP=measure HOLD_MARGIN=$(SLICE_HOLD_MARGIN) $(OPENROAD) flow/lib/global_route.tcl)
	$(call stage,iocu_slice,5_global_route_mend,GLOBAL_ROUTE_STEP=mend HOLD_MARGIN=$(SLICE_HOLD_MARGIN) $(OPENROAD) flow/lib/global_route.tcl)
	$(call stage,iocu_slice,5_global_route_repair,GLOBAL_ROUTE_STEP=repair HOLD_MARGIN=$(SLICE_HOLD_MARGIN) $(OPENROAD) flow/lib/global_route.tcl)
	$(call stage,iocu_slice,5_global_route,GLOBAL_ROUTE_STEP=gate HOLD_MARGIN=$(SLICE_HOLD_MARGIN) $(OPENROAD) flow/lib/global_route.tcl)

$(SLICE)/5_route.odb: $(SLICE)/5_global_route.odb $(BACKEND) flow/lib/route.tcl
	$(call stage,iocu_slice,5_route,$(OPENROAD) flow/lib/route.tcl)

# Repair on the extracted parasitics of the routed slice, and reroute of what it moved
$(SLICE)/5_route.spef: $(SLICE)/5_route.odb flow/lib/extract.tcl
	$(call stage,iocu_slice,5_route_rc,EXTRACT_STAGE=5_route $(OPENROAD) flow/lib/extract.tcl)

$(SLICE)/5_eco.odb: $(SLICE)/5_route.odb $(SLICE)/5_route.spef $(BACKEND) flow/lib/eco.tcl flow/iocu_slice/clock_repair.tcl flow/lib/clock_repair.tcl
	$(call stage,iocu_slice,5_eco,HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) $(OPENROAD) flow/lib/eco.tcl)

# Threshold swaps on the extracted wires of the ECO's route, which move no cell or wire
$(SLICE)/5_eco.spef: $(SLICE)/5_eco.odb flow/lib/extract.tcl
	$(call stage,iocu_slice,5_eco_rc,EXTRACT_STAGE=5_eco $(OPENROAD) flow/lib/extract.tcl)

$(SLICE)/5_eco_vt.odb: $(SLICE)/5_eco.odb $(SLICE)/5_eco.spef $(BACKEND) flow/lib/eco_vt.tcl flow/iocu_slice/clock_repair.tcl flow/lib/clock_repair.tcl
	$(call stage,iocu_slice,5_eco_vt,$(OPENROAD) flow/lib/eco_vt.tcl)

$(SLICE)/6_final.odb: $(SLICE)/5_eco_vt.odb $(BACKEND) flow/lib/final.tcl
	$(call stage,iocu_slice,6_final,FINAL_SOURCE=5_eco_vt $(OPENROAD) flow/lib/final.tcl)

$(SLICE)/6_final.gds: $(SLICE)/6_final.odb flow/lib/gds.py
	$(call stage,iocu_slice,6_gds,klayout -zz -r flow/lib/gds.py \
		-rd design_name=iocu_slice -rd tech_file=$(KLAYOUT_TECH) \
		-rd lef_files="$(abspath $(SLICE_LEFS))" -rd gds_files="$(SLICE_CELL_GDS)" \
		-rd allow_empty="fake.*" -rd in_def=$(SLICE)/6_final.def -rd out_file=$@ \
		-rd image=$(SLICE)/6_final.png -rd layer_properties=$(KLAYOUT_COLOURS))

# Views of the slice, one corner a session. Those of the clock tree stage let the top
# start before the slice is routed, and those of the final layout are the hand-off.
define slice_views
$(SLICE)/$(1)/.written: $(SLICE)/$(2).odb $(LIBRARY) flow/lib/views.tcl constraints/iocu_slice_func.sdc
	$$(call stage,iocu_slice,$(1)_lef,VIEW=lef VIEW_SOURCE=$(2) VIEW_DIR=$(1) $$(OPENROAD) flow/lib/views.tcl)
	$$(call stage,iocu_slice,$(1)_slow,VIEW=slow VIEW_SOURCE=$(2) VIEW_DIR=$(1) $$(OPENROAD) flow/lib/views.tcl)
	$$(call stage,iocu_slice,$(1)_typical,VIEW=typical VIEW_SOURCE=$(2) VIEW_DIR=$(1) $$(OPENROAD) flow/lib/views.tcl)
	$$(call stage,iocu_slice,$(1)_fast,VIEW=fast VIEW_SOURCE=$(2) VIEW_DIR=$(1) $$(OPENROAD) flow/lib/views.tcl)
	@touch $$@
endef
$(eval $(call slice_views,views_cts,4_cts))
$(eval $(call slice_views,views,6_final))

# Hold cells behind the input pins and the slack of the input paths at the tree
.PHONY: slice-input-paths
slice-input-paths: $(SLICE)/4_cts.odb scripts/slice_input_paths.tcl
	$(call stage,iocu_slice,4_cts_inputs,$(OPENROAD) scripts/slice_input_paths.tcl)
	@cat $(SLICE)/reports/4_cts_inputs.txt

cts-slice: $(SLICE)/4_cts.odb
global-route-slice: $(SLICE)/5_global_route.odb
route-slice: $(SLICE)/5_route.odb
eco-slice: $(SLICE)/5_eco.odb
final-slice: $(SLICE)/6_final.gds
views-cts-slice: $(SLICE)/views_cts/.written
views-slice: $(SLICE)/views/.written

# Hand-off of the slice
# The GDS and the views come from the flow. The netlist, the SPEF of each corner and the
# database that the constraints are read on come from the sign-off run, which extracts
# the parasitics that it times with. Make can't rebuild those, so a file that is missing
# or older than the layout fails its rule.
HANDOFF := $(BUILD)/handoff
SIGNOFF_OUT ?= $(BUILD)/signoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
PYTHON_EXE ?= python3
# Sign-off names the corners by the kit's process
SIGNOFF_CORNER_slow := SS
SIGNOFF_CORNER_typical := TT
SIGNOFF_CORNER_fast := FF

define signoff_file
	@test -s $(1) || { echo "handoff: FAIL $(1) is missing, and only make signoff writes it"; exit 1; }
	@test $(1) -nt $(2) || { echo "handoff: FAIL $(1) is older than $(2), so make signoff must run again"; exit 1; }
endef

SLICE_HANDOFF := $(HANDOFF)/iocu_slice
SLICE_SIGNOFF := $(SIGNOFF_OUT)/iocu_slice
SLICE_HANDOFF_FILES := iocu_slice.gds iocu_slice.lef iocu_slice.v \
	$(foreach corner,$(HANDOFF_CORNERS),iocu_slice_$(corner).lib iocu_slice_$(corner)_arrival.txt iocu_slice_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),iocu_slice_$(mode).sdc)
HANDOFF_SOURCES := iocu_slice/iocu_slice.gds=$(SLICE)/6_final.gds \
	iocu_slice/iocu_slice.lef=$(SLICE)/views/iocu_slice.lef \
	iocu_slice/iocu_slice.v=$(SLICE_SIGNOFF)/layout/final.v \
	$(foreach corner,$(HANDOFF_CORNERS),iocu_slice/iocu_slice_$(corner).lib=$(SLICE)/views/iocu_slice_$(corner).lib \
		iocu_slice/iocu_slice_$(corner)_arrival.txt=$(SLICE)/views/iocu_slice_$(corner)_arrival.txt \
		iocu_slice/iocu_slice_$(corner).spef=$(SLICE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef) \
	$(foreach mode,$(HANDOFF_MODES),iocu_slice/iocu_slice_$(mode).sdc=constraints/iocu_slice_$(mode).sdc)

$(SLICE_HANDOFF)/iocu_slice.gds: $(SLICE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_HANDOFF)/iocu_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_HANDOFF)/iocu_slice_$(corner).lib $(SLICE_HANDOFF)/iocu_slice_$(corner)_arrival.txt): $(SLICE)/views/.written
	@mkdir -p $(@D)
	cp $(SLICE)/views/$(@F) $@

$(SLICE_HANDOFF)/iocu_slice.v: $(SLICE)/6_final.odb $(wildcard $(SLICE_SIGNOFF)/layout/final.v)
	$(call signoff_file,$(SLICE_SIGNOFF)/layout/final.v,$(SLICE)/6_final.odb)
	@mkdir -p $(@D)
	cp $(SLICE_SIGNOFF)/layout/final.v $@

define slice_spef
$(SLICE_HANDOFF)/iocu_slice_$(1).spef: $(SLICE)/6_final.odb $(wildcard $(SLICE_SIGNOFF)/parasitics/$(2).spef)
	$$(call signoff_file,$(SLICE_SIGNOFF)/parasitics/$(2).spef,$(SLICE)/6_final.odb)
	@mkdir -p $$(@D)
	cp $(SLICE_SIGNOFF)/parasitics/$(2).spef $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call slice_spef,$(corner),$(SIGNOFF_CORNER_$(corner)))))

# Plain constraints, resolved on the sign-off database with the hand-off's SPEF
$(SLICE_HANDOFF)/iocu_slice_%.sdc: constraints/iocu_slice_%.sdc scripts/handoff_sdc.tcl $(LIBRARY) $(SLICE)/6_final.odb \
		$(wildcard $(SLICE_SIGNOFF)/layout/final.odb) $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_HANDOFF)/iocu_slice_$(corner).spef)
	$(call signoff_file,$(SLICE_SIGNOFF)/layout/final.odb,$(SLICE)/6_final.odb)
	$(call stage,iocu_slice,handoff_sdc_$*,MODE=$* HANDOFF=$(HANDOFF) HANDOFF_LAYOUT=$(SLICE_SIGNOFF)/layout/final.odb \
		$(OPENROAD) scripts/handoff_sdc.tcl)

.PHONY: handoff-slice
handoff-slice: $(addprefix $(SLICE_HANDOFF)/,$(SLICE_HANDOFF_FILES))
