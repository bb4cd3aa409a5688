# Figures of the bus plan, included by the Makefile
# The layout and timing files of the stage are read as they are. None of them is a
# prerequisite here, so that these targets never start a layout stage, and every
# script fails on a file that is missing.

BUS_STAGE ?= 6_final
BUS_RUN ?= $(BUILD)
BUS := $(BUILD)/bus/$(BUS_STAGE)
BUS_STA := sta -no_init -no_splash -exit -threads 1
BUS_OPENROAD := THREADS=1 openroad -no_init -no_splash -exit -threads 1
BUS_SESSIONS := func_slow func_fast shift_slow shift_fast
BUS_PATHS := $(foreach session,$(BUS_SESSIONS),$(BUS)/$(session)_flat/paths.txt $(BUS)/$(session)_views/paths.txt)
BUS_LEVELS := $(if $(filter 3_% 4_%,$(BUS_STAGE)),,$(foreach level,iocu_top iocu_slice,$(BUILD)/$(level)/$(BUS_STAGE).v $(BUILD)/$(level)/$(BUS_STAGE).spef))
BUS_VIEWS := $(BUILD)/iocu_slice/views/iocu_slice_slow.lib $(BUILD)/iocu_slice/views/iocu_slice_fast.lib

.PHONY: bus-figures bus-layout bus-paths bus-figures-test

bus-figures: $(BUS)/layout.txt $(BUS_PATHS) scripts/bus_report.tcl
	tclsh scripts/bus_report.tcl $(BUILD) $(BUS_STAGE) "$(BUS_RUN)"

bus-layout: $(BUS)/layout.txt
bus-paths: $(BUS_PATHS)

# Layers, repeaters and ends on the routed top
$(BUS)/layout.txt: $(BUS_LEVELS) scripts/bus_figures.tcl
	$(call stage,iocu_top,bus_layout_$(BUS_STAGE),BUS_STAGE=$(BUS_STAGE) $(BUS_OPENROAD) scripts/bus_figures.tcl)

# Worst path of each bus, flat (several GB, a session at a time) and then the same
# paths through the slice's timing views
$(BUS)/%_flat/paths.txt: $(BUS_LEVELS) scripts/bus_paths.tcl scripts/flat_design.tcl
	$(call stage,iocu_top,bus_paths_$(BUS_STAGE)_$*_flat,FLAT_STAGE=$(BUS_STAGE) FLAT_MODE=$(firstword $(subst _, ,$*)) \
		FLAT_CORNER=$(lastword $(subst _, ,$*)) $(BUS_STA) scripts/bus_paths.tcl)

$(BUS)/%_views/paths.txt: $(BUS)/%_flat/paths.txt $(BUS_VIEWS) scripts/bus_paths.tcl scripts/flat_design.tcl
	$(call stage,iocu_top,bus_paths_$(BUS_STAGE)_$*_views,FLAT_STAGE=$(BUS_STAGE) FLAT_MODE=$(firstword $(subst _, ,$*)) \
		FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_SLICE=liberty $(BUS_STA) scripts/bus_paths.tcl)

# Each bad input must fail with its own message. The cases are made in build/bus/cases
# from the stage's own reports, except the two kept in tests/cases, which are reports
# of top-route-5 with one line damaged.
BUS_CASES := $(BUILD)/bus/cases
BUS_CASE_RUN = BUS_REPORTS=$(BUS_CASES) BUS_FIGURES=$(BUS_CASES)/figures.txt

bus-figures-test: $(BUS)/layout.txt $(BUS_PATHS) tests/cases/bus_summary_bad.txt tests/cases/bus_paths_bad.txt
	@rm -rf $(BUS_CASES) && mkdir -p $(BUS_CASES)
	@cp -r $(BUS)/. $(BUS_CASES)
	@for session in $(BUS_SESSIONS); do \
		for folder in stale damaged; do \
			mkdir -p $(BUS_CASES)/$$folder/$(BUS_STAGE)_$$session; \
			cp $(BUILD)/flat/$(BUS_STAGE)_$$session/summary.txt $(BUS_CASES)/$$folder/$(BUS_STAGE)_$$session/; \
		done; \
	done
	@cp tests/cases/bus_summary_bad.txt $(BUS_CASES)/damaged/$(BUS_STAGE)_func_slow/summary.txt
	@awk '/^ingress ig_/ {$$0 = substr($$0, 1, 35) sprintf("%9s", "-999.9") substr($$0, 45)} {print}' \
		$(BUILD)/flat/$(BUS_STAGE)_func_slow/summary.txt > $(BUS_CASES)/stale/$(BUS_STAGE)_func_slow/summary.txt
	@check() { \
		name=$$1; expected=$$2; shift 2; \
		if env "$$@" > $(BUS_CASES)/$$name.log 2>&1; then \
			echo "check test $$name: passed a bad input"; return 1; \
		fi; \
		if ! grep -q "^BUS-FAIL $$expected" $(BUS_CASES)/$$name.log; then \
			echo "check test $$name: failed, but not with '$$expected'"; return 1; \
		fi; \
		echo "check test $$name: $$(grep -m1 "^BUS-FAIL $$expected" $(BUS_CASES)/$$name.log)"; \
	}; \
	check layout_missing "missing input" $(BUS_CASE_RUN) BLOCK=iocu_top BUS_DATABASE=$(BUS_CASES)/absent.odb $(BUS_OPENROAD) scripts/bus_figures.tcl && \
	check paths_damaged "line 3 of" $(BUS_CASE_RUN) BLOCK=iocu_top FLAT_STAGE=$(BUS_STAGE) FLAT_SLICE=liberty \
		BUS_FLAT_PATHS=tests/cases/bus_paths_bad.txt $(BUS_STA) scripts/bus_paths.tcl && \
	check summary_missing "missing input" $(BUS_CASE_RUN) BUS_FLAT_REPORTS=$(BUS_CASES)/absent \
		tclsh scripts/bus_report.tcl $(BUILD) $(BUS_STAGE) case && \
	check summary_damaged "line of .* not read" $(BUS_CASE_RUN) BUS_FLAT_REPORTS=$(BUS_CASES)/damaged \
		tclsh scripts/bus_report.tcl $(BUILD) $(BUS_STAGE) case && \
	check summary_stale "func_slow ingress setup: the bus path reads" $(BUS_CASE_RUN) BUS_FLAT_REPORTS=$(BUS_CASES)/stale \
		tclsh scripts/bus_report.tcl $(BUILD) $(BUS_STAGE) case
