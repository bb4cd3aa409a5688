# Euphonia-IOCU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME
export TMPDIR := /tmp
export TERM := $(if $(filter-out dumb,$(TERM)),$(TERM),xterm)

BUILD := build
export BUILD
RTL := $(wildcard rtl/*.v)
LIBRARY := flow/lib/kit.tcl flow/lib/openroad.tcl flow/lib/scan.tcl
PLATFORM := $(BUILD)/platform/.prepared

# Run one stage with its log; on failure, show the end of the log.
define stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "== $(1) $(2)"
	@start=$$SECONDS; \
	if BLOCK=$(1) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
		echo "   done in $$((SECONDS - start)) s, log $(BUILD)/$(1)/logs/$(2).log"; \
	else \
		tail -n 40 $(BUILD)/$(1)/logs/$(2).log; \
		echo "   FAILED after $$((SECONDS - start)) s, log $(BUILD)/$(1)/logs/$(2).log"; \
		exit 1; \
	fi
endef

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all platform synth-slice floorplan-slice place-slice views-placed-slice check-test-slice image-slice check-floorplan gate-enables-slice gate-enables-test model ci signoff clean-slice

all: place-slice

platform: $(PLATFORM)

$(PLATFORM): flow/lib/kit.tcl
	@mkdir -p $(BUILD)/platform
	tclsh flow/lib/kit.tcl
	@touch $@

# Stages of one block
# A block's synthesis depends on the RTL files that its design file lists, so that a
# change in the top's RTL leaves a hardened block as it is.
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
.SECONDEXPANSION:
$(BUILD)/%/1_synth.v: $(PLATFORM) $$(call design_files,$$*) designs/%.json flow/%/setup.tcl flow/yosys/synth.tcl flow/yosys/reset_enable_map.v flow/yosys/reset_gate_map.v
	$(call stage,$*,1_synth,yosys -c flow/yosys/synth.tcl)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v $(LIBRARY) flow/lib/floorplan.tcl flow/%/floorplan.tcl constraints/%_func.sdc
	$(call stage,$*,2_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_floorplan.odb $(LIBRARY) flow/lib/place.tcl constraints/%_func.sdc
	$(call stage,$*,3_place,$(OPENROAD) flow/lib/place.tcl)

# Views of a placed block, for early work on the level above
$(BUILD)/%/views_placed/.written: $(BUILD)/%/3_place.odb $(LIBRARY) flow/lib/views.tcl constraints/%_func.sdc
	$(call stage,$*,views_placed_lef,VIEW=lef VIEW_DIR=views_placed $(OPENROAD) flow/lib/views.tcl)
	$(call stage,$*,views_placed_slow,VIEW=slow VIEW_DIR=views_placed $(OPENROAD) flow/lib/views.tcl)
	$(call stage,$*,views_placed_typical,VIEW=typical VIEW_DIR=views_placed $(OPENROAD) flow/lib/views.tcl)
	$(call stage,$*,views_placed_fast,VIEW=fast VIEW_DIR=views_placed $(OPENROAD) flow/lib/views.tcl)
	@touch $@

synth-slice: $(BUILD)/iocu_slice/1_synth.v
floorplan-slice: $(BUILD)/iocu_slice/2_floorplan.odb
place-slice: $(BUILD)/iocu_slice/3_place.odb
views-placed-slice: $(BUILD)/iocu_slice/views_placed/.written

# Every placement check must catch a fault put in on purpose.
check-test-slice: $(BUILD)/iocu_slice/3_place.odb
	$(call stage,iocu_slice,check_test,$(OPENROAD) flow/lib/check_test.tcl)
	@grep -E "^check test|passed, .* failed" $(BUILD)/iocu_slice/logs/check_test.log

# Picture of the placed slice
$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb flow/lib/picture.tcl flow/lib/image.py
	$(call stage,$*,picture,STAGE=3_place $(OPENROAD) flow/lib/picture.tcl)
	$(call stage,$*,image,klayout -zz -r flow/lib/image.py -rd boxes=$(BUILD)/$*/3_place_boxes.txt -rd out=$@ -rd size=1000)

image-slice: $(BUILD)/iocu_slice/3_place.png

# Units, macros and clock tree of any stage of either block. PICTURE_RUN names the
# run under the title in the legend.
PICTURE_STAGE ?= 6_final
PICTURE_SIZE ?= 900
PICTURE_RUN ?=
$(BUILD)/%_units.png: $(BUILD)/%.odb flow/lib/openroad.tcl flow/lib/picture_units.tcl flow/lib/image_units.py
	$(call stage,$(*D),picture_units_$(*F),STAGE=$(*F) $(OPENROAD) flow/lib/picture_units.tcl)
	$(call stage,$(*D),image_units_$(*F),klayout -zz -r flow/lib/image_units.py -rd boxes=$(BUILD)/$*_units.txt \
		-rd out=$@ -rd size=$(PICTURE_SIZE) -rd title="$(*D) $(*F)" -rd run="$(PICTURE_RUN)")

.PHONY: picture-slice
picture-slice: $(BUILD)/iocu_slice/$(PICTURE_STAGE)_units.png

# Floorplan and scan targets of the placed slice, then two cases that must fail
check-floorplan: $(BUILD)/iocu_slice/3_place.odb
	BLOCK=iocu_slice $(OPENROAD) scripts/check_floorplan.tcl
	BLOCK=iocu_slice SETTINGS=tests/cases/floorplan_bad_settings.tcl \
		EXPECT_FAIL="settings/utilization settings/macro_rows settings/chains settings/chain_limit layers/signal" \
		$(OPENROAD) scripts/check_floorplan.tcl
	BLOCK=iocu_slice DATABASE=tests/cases/floorplan_pin_west.def EXPECT_FAIL="pins/edge pins/order" \
		$(OPENROAD) scripts/check_floorplan.tcl

# Every clock gate enable of the slice starts at its own registers, at most five cells
# back, and the bad case must fail
gate-enables-slice: $(BUILD)/iocu_slice/1_synth.v scripts/gate_enables.py
	python3 scripts/gate_enables.py $< --no-inputs --max-depth 5

gate-enables-test: scripts/gate_enables.py tests/cases/gate_enables_bad.v
	! python3 scripts/gate_enables.py tests/cases/gate_enables_bad.v --no-inputs --max-depth 5

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	model/run_models.sh

# Landing checks
ci:
	scripts/ci.sh

# Both levels to GDS, the sign-off command at each level and the project's own checks
# on the final netlists, outside CI
signoff:
	scripts/signoff.sh

clean-slice:
	rm -rf $(BUILD)/iocu_slice

-include flow/slice_backend.mk
-include flow/iocu_top/top.mk
-include scripts/flat_timing.mk
-include scripts/signoff_checks.mk
-include scripts/bus_plan.mk
-include scripts/sims.mk
