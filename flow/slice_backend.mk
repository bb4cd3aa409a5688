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
$(SLICE)/5_eco.odb: $(SLICE)/5_route.odb $(BACKEND) flow/lib/eco.tcl flow/iocu_slice/clock_repair.tcl flow/lib/clock_repair.tcl
	$(call stage,iocu_slice,5_eco,HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) $(OPENROAD) flow/lib/eco.tcl)

$(SLICE)/6_final.odb: $(SLICE)/5_eco.odb $(BACKEND) flow/lib/final.tcl
	$(call stage,iocu_slice,6_final,FINAL_SOURCE=5_eco $(OPENROAD) flow/lib/final.tcl)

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

# Hand-off views of the slice: GDS, abstract, timing views with the mean register
# arrival that the top's tree aims at, netlist, parasitics and the constraints with
# the slice's port budgets
HANDOFF := $(BUILD)/handoff
.PHONY: handoff-slice
handoff-slice: $(SLICE)/6_final.gds $(SLICE)/views/.written
	@mkdir -p $(HANDOFF)/iocu_slice
	cp $(SLICE)/6_final.gds $(HANDOFF)/iocu_slice/iocu_slice.gds
	cp $(SLICE)/6_final.v $(HANDOFF)/iocu_slice/iocu_slice.v
	cp $(SLICE)/6_final.spef $(HANDOFF)/iocu_slice/iocu_slice.spef
	cp $(SLICE)/views/iocu_slice.lef $(SLICE)/views/iocu_slice_*.lib $(SLICE)/views/iocu_slice_*_arrival.txt $(HANDOFF)/iocu_slice/
	cp constraints/iocu_slice_func.sdc constraints/iocu_slice_shift.sdc $(HANDOFF)/iocu_slice/
	@ls $(HANDOFF)/iocu_slice
