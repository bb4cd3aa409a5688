# iocu_top stages, included by the Makefile
#
# The top runs on 4 threads whatever THREADS says, since it shares the machine with
# the slice runs.

TOP := $(BUILD)/iocu_top
TOP_THREADS := 4
TOP_OPENROAD := THREADS=$(TOP_THREADS) openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
SLICE_VIEW_DIR ?= views
export SLICE_VIEW_DIR
SLICE_VIEWS := $(BUILD)/iocu_slice/$(SLICE_VIEW_DIR)/.written
TOP_LIBRARY := $(LIBRARY) flow/lib/top_floorplan.tcl flow/lib/top_scan.tcl flow/iocu_top/setup.tcl

.PHONY: synth-top floorplan-top place-top image-top check-test-top clean-top

$(TOP)/iocu_slice_blackbox.v: $(PLATFORM) $(RTL) flow/iocu_top/setup.tcl flow/iocu_top/slice_blackbox.tcl
	$(call stage,iocu_top,0_slice_blackbox,yosys -c flow/iocu_top/slice_blackbox.tcl)

$(TOP)/1_synth.v: $(TOP)/iocu_slice_blackbox.v $(PLATFORM) $(RTL) flow/iocu_top/setup.tcl flow/iocu_top/synth.tcl flow/yosys/synth.tcl flow/yosys/reset_enable_map.v
	$(call stage,iocu_top,1_synth,yosys -c flow/iocu_top/synth.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(SLICE_VIEWS) $(TOP_LIBRARY) flow/iocu_top/floorplan.tcl constraints/iocu_top_func.sdc
	$(call stage,iocu_top,2_floorplan,$(TOP_OPENROAD) flow/iocu_top/floorplan.tcl)

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(TOP_LIBRARY) flow/iocu_top/place.tcl constraints/iocu_top_func.sdc
	$(call stage,iocu_top,3_place,$(TOP_OPENROAD) flow/iocu_top/place.tcl)

$(TOP)/3_place.png: $(TOP)/3_place.odb flow/lib/picture.tcl flow/lib/image.py
	$(call stage,iocu_top,picture,STAGE=3_place $(TOP_OPENROAD) flow/lib/picture.tcl)
	$(call stage,iocu_top,image,klayout -zz -r flow/lib/image.py -rd boxes=$(TOP)/3_place_boxes.txt -rd out=$@ -rd size=1000)

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
image-top: $(TOP)/3_place.png

clean-top:
	rm -rf $(TOP)

# Every check of the top's own must catch a fault put in on purpose.
check-test-top: $(TOP)/3_place.odb flow/iocu_top/check_test.tcl
	$(call stage,iocu_top,check_test,$(TOP_OPENROAD) flow/iocu_top/check_test.tcl)
	@grep -E "^check test|passed, .* failed" $(TOP)/logs/check_test.log
