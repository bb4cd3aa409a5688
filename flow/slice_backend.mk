# iocu_slice from placement to GDS, included by the Makefile

SLICE := $(BUILD)/iocu_slice
BACKEND := $(LIBRARY) flow/lib/backend.tcl constraints/iocu_slice_func.sdc

# Hold inside the top reads 4 to 6 ps worse flat than in the slice alone, so the slice
# repairs hold to 6 ps at the tree and again at global route.
SLICE_HOLD_MARGIN := 6

# Layers of the GDS
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KLAYOUT_COLOURS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
SLICE_LEFS := $(addprefix $(BUILD)/platform/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram7_256x34.lef fakeram7_64x256.lef fakeregfile_64x64.lef)
SLICE_CELL_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

.PHONY: cts-slice route-slice final-slice routed-views-slice

$(SLICE)/4_cts.odb: $(SLICE)/3_place.odb $(BACKEND) flow/lib/cts.tcl flow/iocu_slice/clock.tcl
	$(call stage,iocu_slice,4_cts,HOLD_MARGIN=$(SLICE_HOLD_MARGIN) $(OPENROAD) flow/lib/cts.tcl)

$(SLICE)/5_route.odb: $(SLICE)/4_cts.odb $(BACKEND) flow/lib/route.tcl
	$(call stage,iocu_slice,5_route,HOLD_MARGIN=$(SLICE_HOLD_MARGIN) $(OPENROAD) flow/lib/route.tcl)

$(SLICE)/6_final.odb: $(SLICE)/5_route.odb $(BACKEND) flow/lib/final.tcl
	$(call stage,iocu_slice,6_final,$(OPENROAD) flow/lib/final.tcl)

$(SLICE)/6_final.gds: $(SLICE)/6_final.odb flow/lib/gds.py
	$(call stage,iocu_slice,6_gds,klayout -zz -r flow/lib/gds.py \
		-rd design_name=iocu_slice -rd tech_file=$(KLAYOUT_TECH) \
		-rd lef_files="$(abspath $(SLICE_LEFS))" -rd gds_files="$(SLICE_CELL_GDS)" \
		-rd allow_empty="fake.*" -rd in_def=$(SLICE)/6_final.def -rd out_file=$@ \
		-rd image=$(SLICE)/6_final.png -rd layer_properties=$(KLAYOUT_COLOURS))

# Views of the routed slice, one corner a session
$(SLICE)/views_routed/.written: $(SLICE)/6_final.odb $(LIBRARY) flow/lib/views.tcl
	$(call stage,iocu_slice,views_routed_lef,VIEW=lef VIEW_SOURCE=6_final VIEW_DIR=views_routed $(OPENROAD) flow/lib/views.tcl)
	$(call stage,iocu_slice,views_routed_slow,VIEW=slow VIEW_SOURCE=6_final VIEW_DIR=views_routed $(OPENROAD) flow/lib/views.tcl)
	$(call stage,iocu_slice,views_routed_typical,VIEW=typical VIEW_SOURCE=6_final VIEW_DIR=views_routed $(OPENROAD) flow/lib/views.tcl)
	$(call stage,iocu_slice,views_routed_fast,VIEW=fast VIEW_SOURCE=6_final VIEW_DIR=views_routed $(OPENROAD) flow/lib/views.tcl)
	@touch $@

cts-slice: $(SLICE)/4_cts.odb
route-slice: $(SLICE)/5_route.odb
final-slice: $(SLICE)/6_final.gds
routed-views-slice: $(SLICE)/views_routed/.written
