# The project's own sign-off checks on timing, clocks, power, both levels' IR sources and the slice's scan inputs,
# included by the Makefile

CHECK_STAGE ?= 6_final
CHECK_THREADS := 4
STA := $(BUILD)/sta
CHECK_STA := sta -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

ifeq ($(filter 3_% 4_%,$(CHECK_STAGE)),)
CHECK_LEVELS := $(BUILD)/iocu_slice/$(CHECK_STAGE).odb $(BUILD)/iocu_top/$(CHECK_STAGE).odb
CHECK_NETLISTS := $(BUILD)/iocu_slice/$(CHECK_STAGE).v $(BUILD)/iocu_top/$(CHECK_STAGE).v
else
CHECK_LEVELS := $(FLAT)/iocu_slice_$(CHECK_STAGE).v $(FLAT)/iocu_top_$(CHECK_STAGE).v
CHECK_NETLISTS := $(CHECK_LEVELS)
endif

.PHONY: signoff-checks flat-timing-checks signoff-checks-test design-figures clock-figures power-ratio power-activity slice-ir-sources \
	top-ir-sources scan-input-cone design-figures-test clock-figures-test power-ratio-test slice-ir-sources-test \
	top-ir-sources-test scan-input-cone-test

# Flat timing is a prerequisite of its own, so that make -k still runs it when another
# check fails (release-2 skipped it after the clock figures failed).
signoff-checks: design-figures clock-figures power-ratio slice-ir-sources top-ir-sources scan-input-cone flat-timing-checks

flat-timing-checks:
	$(MAKE) flat-timing-all FLAT_STAGE=$(CHECK_STAGE)

# SLVT share and utilization
design-figures: $(BUILD)/iocu_slice/$(CHECK_STAGE).odb $(BUILD)/iocu_top/$(CHECK_STAGE).odb scripts/design_figures.tcl
	$(call stage,sta,design_figures_$(CHECK_STAGE),FIGURES_STAGE=$(CHECK_STAGE) $(CHECK_OPENROAD) scripts/design_figures.tcl)
	@cat $(STA)/figures/$(CHECK_STAGE)/summary.txt

# Skew, insertion delay and clock slew, flat, in both modes and at every corner.
# CLOCK_LEVEL=iocu_slice measures the slice alone.
CLOCK_LEVEL ?= flat
CLOCK_STAGE ?= $(CHECK_STAGE)
CLOCK_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
CLOCK := $(STA)/clock
CLOCK_RUN = FLAT_LEVEL=$(CLOCK_LEVEL) FLAT_STAGE=$(CLOCK_STAGE) $(CHECK_STA) scripts/clock_figures.tcl
ifeq ($(filter 3_% 4_%,$(CLOCK_STAGE)),)
CLOCK_INPUTS := $(BUILD)/iocu_slice/$(CLOCK_STAGE).odb $(if $(filter flat,$(CLOCK_LEVEL)),$(BUILD)/iocu_top/$(CLOCK_STAGE).odb)
CLOCK_SPEF := $(BUILD)/iocu_slice/$(CLOCK_STAGE).spef
else
CLOCK_INPUTS := $(FLAT)/iocu_slice_$(CLOCK_STAGE).v $(if $(filter flat,$(CLOCK_LEVEL)),$(FLAT)/iocu_top_$(CLOCK_STAGE).v)
CLOCK_SPEF := $(FLAT)/iocu_slice_$(CLOCK_STAGE).spef
endif
CLOCK_SDC := constraints/$(if $(filter flat,$(CLOCK_LEVEL)),iocu_top,iocu_slice)_func.sdc

clock-figures: $(foreach session,$(CLOCK_SESSIONS),$(CLOCK)/$(CLOCK_LEVEL)_$(CLOCK_STAGE)_$(session)/passed)

$(CLOCK)/$(CLOCK_LEVEL)_$(CLOCK_STAGE)_%/passed: $(CLOCK_INPUTS) scripts/clock_figures.tcl scripts/flat_design.tcl $(wildcard constraints/*.sdc)
	$(call stage,sta,clock_$(CLOCK_LEVEL)_$(CLOCK_STAGE)_$*,FLAT_MODE=$(firstword $(subst _, ,$*)) \
		FLAT_CORNER=$(lastword $(subst _, ,$*)) $(CLOCK_RUN))
	@cat $(@D)/summary.txt
	@touch $@

# Activity of the workload and idle windows
# The bench's workload run is simulated on the netlists with Verilator, and each window
# is the difference of two SAIF files written from time 0 to its start and to its end.
# The run and its windows are those of the sign-off configuration's [power] table.
# Verilator leaves names that begin with an underscore out of the trace unless told,
# and most cells of a synthesized netlist have such names (_12345_).
POWER := $(STA)/power/$(CHECK_STAGE)
POWER_RUN := +test=workload +period_ns=1.0
POWER_SCOPE := TOP/iocu_tb/dut
BENCH_FILES := $(shell jq -r '.bench.files[]' designs/iocu_top.json)
VERILATOR_FLAGS := --cc --exe --build -j 2 --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
	--prefix Vbench --top-module iocu_tb -o bench --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

$(POWER)/cells.v: $(PLATFORM) scripts/power_cells.tcl
	@mkdir -p $(@D)
	$(call stage,sta,power_cells_$(CHECK_STAGE),POWER_CELLS=$@ yosys -q -c scripts/power_cells.tcl)

# A macro model that the bench brings itself is not read twice.
$(POWER)/obj/bench: $(POWER)/cells.v scripts/power_models.v scripts/power_main.cpp scripts/signoff_checks.mk $(CHECK_LEVELS) $(BENCH_FILES) $(wildcard rtl/models/*.v) designs/iocu_top.json
	@rm -rf $(POWER)/obj
	@models=""; for file in $(wildcard rtl/models/*.v); do \
		grep -qs "^module $$(basename $$file .v)\b" $(BENCH_FILES) || models="$$models $$file"; \
	done; \
	echo "$$models" > $(POWER)/models.txt
	$(call stage,sta,power_verilate_$(CHECK_STAGE),verilator $(VERILATOR_FLAGS) --Mdir $(POWER)/obj \
		$(POWER)/cells.v scripts/power_models.v $$(cat $(POWER)/models.txt) $(CHECK_NETLISTS) $(BENCH_FILES) scripts/power_main.cpp)

$(POWER)/figures.log: $(POWER)/obj/bench
	$(POWER)/obj/bench $(POWER_RUN) > $@.part 2>&1
	@grep -q "^BENCH PASS" $@.part && ! grep -q "BENCH FAIL" $@.part || \
		{ tail -n 20 $@.part; echo "POWER-FAIL the workload run fails on the netlists"; exit 1; }
	@mv $@.part $@

$(POWER)/workload.txt $(POWER)/idle.txt &: $(POWER)/figures.log scripts/power_window.py
	@times=""; for figure in workload_start_ns workload_end_ns idle_start_ns idle_end_ns; do \
		time=$$(awk -v figure=$$figure '$$1 == "FIGURE" && $$2 == figure {print $$3}' $<); \
		[ -n "$$time" ] || { echo "POWER-FAIL the run prints no FIGURE $$figure"; exit 1; }; \
		times="$$times $$time"; \
	done; \
	for time in $$times; do \
		$(POWER)/obj/bench $(POWER_RUN) +power_saif=$(POWER)/until_$$time.saif +power_until_ns=$$time > $(POWER)/until_$$time.log 2>&1 & \
	done; \
	wait; \
	for time in $$times; do \
		grep -q "^power: activity written" $(POWER)/until_$$time.log && grep -q "^BENCH PASS" $(POWER)/until_$$time.log || \
			{ echo "POWER-FAIL the run to $$time ns failed, see $(POWER)/until_$$time.log"; exit 1; }; \
	done; \
	set -- $$times; \
	python3 scripts/power_window.py $(POWER_SCOPE) $(POWER)/until_$$1.saif $(POWER)/until_$$2.saif $(POWER)/workload.txt && \
	python3 scripts/power_window.py $(POWER_SCOPE) $(POWER)/until_$$3.saif $(POWER)/until_$$4.saif $(POWER)/idle.txt

power-activity: $(POWER)/workload.txt $(POWER)/idle.txt

# Idle against workload standard-cell power, at the typical corner
power-ratio: $(POWER)/workload.txt $(POWER)/idle.txt $(CHECK_LEVELS) scripts/power_ratio.tcl scripts/flat_design.tcl
	$(call stage,sta,power_ratio_$(CHECK_STAGE),FLAT_STAGE=$(CHECK_STAGE) FLAT_CORNER=typical $(CHECK_STA) scripts/power_ratio.tcl)
	@cat $(STA)/power/$(CHECK_STAGE)_typical/summary.txt

# Feed points of the slice's IR run
# The committed file must equal the one made from the top's vias and the slice's grid.
IR_SOURCES_COMMITTED := signoff/iocu_slice_ir_sources.toml
slice-ir-sources: $(BUILD)/iocu_top/slice_supply_vias.txt $(BUILD)/iocu_slice/$(CHECK_STAGE).odb scripts/slice_ir_sources.tcl
	$(call stage,sta,slice_ir_sources,IR_SLICE_DATABASE=$(BUILD)/iocu_slice/$(CHECK_STAGE).odb \
		IR_SOURCES=$(STA)/iocu_slice_ir_sources.toml $(CHECK_OPENROAD) scripts/slice_ir_sources.tcl)
	@diff -q $(STA)/iocu_slice_ir_sources.toml $(IR_SOURCES_COMMITTED) || \
		{ echo "IR-FAIL $(IR_SOURCES_COMMITTED) differs from $(STA)/iocu_slice_ir_sources.toml"; exit 1; }

# Feed points of the top's IR run
# The committed file must equal the one made from the bump grid and the top's M9 straps.
TOP_IR_SOURCES_COMMITTED := signoff/iocu_top_ir_sources.toml
top-ir-sources: $(BUILD)/iocu_top/$(CHECK_STAGE).odb scripts/top_ir_sources.tcl
	$(call stage,sta,top_ir_sources,IR_TOP_DATABASE=$(BUILD)/iocu_top/$(CHECK_STAGE).odb \
		IR_SOURCES=$(STA)/iocu_top_ir_sources.toml $(CHECK_OPENROAD) scripts/top_ir_sources.tcl)
	@diff -q $(STA)/iocu_top_ir_sources.toml $(TOP_IR_SOURCES_COMMITTED) || \
		{ echo "IR-FAIL $(TOP_IR_SOURCES_COMMITTED) differs from $(STA)/iocu_top_ir_sources.toml"; exit 1; }

# Slice scan inputs in functional mode
# This is the proof behind the false path that the top's functional SDC sets to the
# slices' scan_in pins.
CONE_NETLIST := $(firstword $(CHECK_NETLISTS))
CONE_RUN = $(CHECK_STA) scripts/scan_input_cone.tcl
scan-input-cone: $(CONE_NETLIST) $(PLATFORM) scripts/scan_input_cone.tcl constraints/iocu_slice_func.sdc
	$(call stage,sta,scan_input_cone_$(CHECK_STAGE),CONE_NETLIST=$(CONE_NETLIST) \
		CONE_REPORTS=$(STA)/scan_cone/$(CHECK_STAGE) $(CONE_RUN))
	@cat $(STA)/scan_cone/$(CHECK_STAGE)/summary.txt

# Bad inputs
# Each must fail with its own message. The inputs are made here from the stage's own
# files, in build/sta/cases.
CASES := $(STA)/cases
CLOCK_CASE_SDC := $(CASES)/clock_$(CLOCK_LEVEL)
IR_VIAS := $(BUILD)/iocu_top/slice_supply_vias.txt
CHECK_SLICE_DATABASE := $(BUILD)/iocu_slice/$(CHECK_STAGE).odb
CHECK_TOP_DATABASE := $(BUILD)/iocu_top/$(CHECK_STAGE).odb

define expect_fail
check() { \
	name=$$1; prefix=$$2; expected=$$3; shift 3; \
	if env "$$@" > $(CASES)/$$name.log 2>&1; then \
		echo "check test $$name: passed a bad input"; return 1; \
	fi; \
	if ! grep -q "^$$prefix-FAIL $$expected" $(CASES)/$$name.log; then \
		echo "check test $$name: failed, but not with '$$expected'"; return 1; \
	fi; \
	echo "check test $$name: $$(grep -m1 "^$$prefix-FAIL $$expected" $(CASES)/$$name.log)"; \
}
endef

signoff-checks-test: flat-timing-test design-figures-test clock-figures-test power-ratio-test slice-ir-sources-test \
	top-ir-sources-test scan-input-cone-test

FIGURES_INPUTS = FIGURES_SLICE_DATABASE=$(CHECK_SLICE_DATABASE) FIGURES_TOP_DATABASE=$(CHECK_TOP_DATABASE) FIGURES_REPORTS=$(CASES)/figures
FIGURES_RUN = $(CHECK_OPENROAD) scripts/design_figures.tcl
design-figures-test: $(CHECK_SLICE_DATABASE) $(CHECK_TOP_DATABASE) $(BUILD)/iocu_slice/2_floorplan.odb scripts/slvt_swap.tcl
	@mkdir -p $(CASES)
	@SWAP_FROM=$(CHECK_SLICE_DATABASE) SWAP_TO=$(CASES)/slice_slvt.odb $(CHECK_OPENROAD) scripts/slvt_swap.tcl > $(CASES)/slvt_swap.log 2>&1
	@$(expect_fail); \
	check figures_missing FIGURES "missing input $(CASES)/absent.odb" $(FIGURES_INPUTS) FIGURES_TOP_DATABASE=$(CASES)/absent.odb $(FIGURES_RUN) && \
	check figures_wrong FIGURES "[^ ]* holds iocu_top, not iocu_slice" $(FIGURES_INPUTS) FIGURES_SLICE_DATABASE=$(CHECK_TOP_DATABASE) $(FIGURES_RUN) && \
	check figures_unplaced FIGURES "iocu_slice has [0-9]* unplaced cells" $(FIGURES_INPUTS) FIGURES_SLICE_DATABASE=$(BUILD)/iocu_slice/2_floorplan.odb $(FIGURES_RUN) && \
	check figures_slvt FIGURES "SLVT share of iocu_slice" $(FIGURES_INPUTS) FIGURES_SLICE_DATABASE=$(CASES)/slice_slvt.odb $(FIGURES_RUN)

# The limit cases wrap the mode's SDC: one adds a 1 ps clock path limit, the other
# drops every set_max_transition that the SDC makes.
clock-figures-test: $(CLOCK_INPUTS)
	@mkdir -p $(CASES)
	@printf 'source [file join $$::kit::root %s]\nset_max_transition 1 -clock_path [all_clocks]\n' $(CLOCK_SDC) > $(CLOCK_CASE_SDC)_tight.sdc
	@printf 'rename set_max_transition recorded_set_max_transition\nproc set_max_transition {args} {}\nsource [file join $$::kit::root %s]\nrename set_max_transition {}\nrename recorded_set_max_transition set_max_transition\n' \
		$(CLOCK_SDC) > $(CLOCK_CASE_SDC)_unlimited.sdc
	@$(expect_fail); \
	check clock_missing CLOCK "missing input" FLAT_SLICE_SPEF=$(CASES)/absent.spef CLOCK_REPORTS=$(CASES)/clock $(CLOCK_RUN) && \
	check clock_no_tree CLOCK "stage 3_place has no clock tree" FLAT_STAGE=3_place CLOCK_REPORTS=$(CASES)/clock \
		FLAT_LEVEL=$(CLOCK_LEVEL) $(CHECK_STA) scripts/clock_figures.tcl && \
	check clock_tight CLOCK "[0-9]* clock network pins are over the SDC's slew limit" FLAT_SDC=$(CLOCK_CASE_SDC)_tight.sdc \
		CLOCK_REPORTS=$(CASES)/clock $(CLOCK_RUN) && \
	check clock_unlimited CLOCK "the SDC sets no set_max_transition -clock_path for clk_core" \
		FLAT_SDC=$(CLOCK_CASE_SDC)_unlimited.sdc CLOCK_REPORTS=$(CASES)/clock $(CLOCK_RUN)

POWER_RATIO_RUN = FLAT_STAGE=$(CHECK_STAGE) FLAT_CORNER=typical POWER_REPORTS=$(CASES)/power $(CHECK_STA) scripts/power_ratio.tcl
power-ratio-test: $(POWER)/workload.txt $(POWER)/idle.txt $(CHECK_LEVELS)
	@mkdir -p $(CASES)
	@head -n 1000 $(POWER)/idle.txt > $(CASES)/idle_short.txt
	@$(expect_fail); \
	first=$$(ls $(POWER)/until_*.saif | sort -V | head -n 1); \
	last=$$(ls $(POWER)/until_*.saif | sort -V | tail -n 1); \
	sed '0,/(T0 /s/(T0 [0-9]*)/(T0 x)/' $$first > $(CASES)/damaged.saif; \
	check power_missing POWER "missing input" POWER_IDLE=$(CASES)/absent.txt $(POWER_RATIO_RUN) && \
	check power_same_file POWER "[^ ]* ends at [0-9]*, not after" python3 scripts/power_window.py $(POWER_SCOPE) \
		$$first $$first $(CASES)/window.txt && \
	check power_damaged POWER "line [0-9]* differs" python3 scripts/power_window.py $(POWER_SCOPE) \
		$(CASES)/damaged.saif $$last $(CASES)/window.txt && \
	check power_short POWER "idle: only [0-9.]*% of the pins" POWER_IDLE=$(CASES)/idle_short.txt $(POWER_RATIO_RUN) && \
	check power_swapped POWER "idle standard-cell power is [0-9.]*% of the workload's" \
		POWER_IDLE=$(POWER)/workload.txt POWER_WORKLOAD=$(POWER)/idle.txt $(POWER_RATIO_RUN)

IR_RUN = IR_SLICE_DATABASE=$(CHECK_SLICE_DATABASE) IR_SOURCES=$(CASES)/ir_sources.toml $(CHECK_OPENROAD) scripts/slice_ir_sources.tcl
slice-ir-sources-test: $(IR_VIAS) $(CHECK_SLICE_DATABASE)
	@mkdir -p $(CASES)
	@awk '$$1 == "u_slice3" {$$4 += 0.5} {print}' $(IR_VIAS) > $(CASES)/vias_one_moved.txt
	@awk '$$1 ~ /^u_slice/ {$$4 += 2.7} {print}' $(IR_VIAS) > $(CASES)/vias_all_moved.txt
	@{ cat $(IR_VIAS); echo "u_slice0 VDD M5 1.0"; } > $(CASES)/vias_short_line.txt
	@$(expect_fail); \
	check ir_missing IR "missing input" IR_VIAS=$(CASES)/absent.txt $(IR_RUN) && \
	check ir_one_moved IR "u_slice3 is fed at other points than u_slice0" IR_VIAS=$(CASES)/vias_one_moved.txt $(IR_RUN) && \
	check ir_all_moved IR "[0-9]* of [0-9]* points are on no M5 strap" IR_VIAS=$(CASES)/vias_all_moved.txt $(IR_RUN) && \
	check ir_short_line IR "line [0-9]* of [^ ]* is not" IR_VIAS=$(CASES)/vias_short_line.txt $(IR_RUN)

# The slice's database has no M9 mesh, so no bump finds a strap.
TOP_IR_RUN = IR_SOURCES=$(CASES)/top_ir_sources.toml $(CHECK_OPENROAD) scripts/top_ir_sources.tcl
top-ir-sources-test: $(CHECK_TOP_DATABASE) $(CHECK_SLICE_DATABASE)
	@mkdir -p $(CASES)
	@$(expect_fail); \
	check top_ir_missing IR "missing input" IR_TOP_DATABASE=$(CASES)/absent.odb $(TOP_IR_RUN) && \
	check top_ir_no_mesh IR "[^ ]* has no M9 strap on VDD" IR_TOP_DATABASE=$(CHECK_SLICE_DATABASE) $(TOP_IR_RUN)

# The edits rewire the netlist's first scan flop: its D to scan_in[0] in one copy, and
# its SI to scan_in[1] with SE on rst_core_n in the other. The free SDC drops the mode's
# case analysis.
CONE_EDIT := BEGIN {n = split(edits, edit, " ")} \
	/^ SDFH/ && !done {inside = 1} \
	inside {for (i = 1; i <= n; i++) {split(edit[i], pair, "="); sub("\\." pair[1] "\\([^)]*\\)", "." pair[1] "(" pair[2] ")")}} \
	inside && /\);$$/ {inside = 0; done = 1} \
	{print}
CONE_CASES := CONE_REPORTS=$(CASES)/scan_cone
scan-input-cone-test: $(CONE_NETLIST) $(PLATFORM)
	@mkdir -p $(CASES)
	@awk -v edits="D=scan_in[0]" '$(CONE_EDIT)' $(CONE_NETLIST) > $(CASES)/cone_data.v
	@awk -v edits="SI=scan_in[1] SE=rst_core_n" '$(CONE_EDIT)' $(CONE_NETLIST) > $(CASES)/cone_enable.v
	@printf 'set ::iocu_scan_free 1\nsource [file join $$::kit::root constraints iocu_slice_func.sdc]\n' > $(CASES)/cone_free.sdc
	@$(expect_fail); \
	check cone_missing CONE "missing input $(CASES)/absent.v" $(CONE_CASES) CONE_NETLIST=$(CASES)/absent.v $(CONE_RUN) && \
	check cone_free CONE "[^ ]* leaves scan_en at X, not 0" $(CONE_CASES) CONE_NETLIST=$(CONE_NETLIST) \
		CONE_SDC=$(CASES)/cone_free.sdc $(CONE_RUN) && \
	check cone_data CONE "scan_in\[0\] reaches [^ ]*/D (SDFH" $(CONE_CASES) CONE_NETLIST=$(CASES)/cone_data.v $(CONE_RUN) && \
	check cone_enable CONE "SE of [^ ]* comes from port rst_core_n" $(CONE_CASES) CONE_NETLIST=$(CASES)/cone_enable.v $(CONE_RUN)
