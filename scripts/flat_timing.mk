# Flat timing across the top and the eight slice copies, included by the Makefile

FLAT := $(BUILD)/flat
FLAT_STAGE ?= 3_place
FLAT_MODE ?= func
FLAT_CORNER ?= slow
FLAT_ALLOWANCE ?= 0
FLAT_THREADS := 4
FLAT_SCRIPT := scripts/flat_timing.tcl
FLAT_SOURCES := $(FLAT_SCRIPT) scripts/flat_design.tcl
FLAT_OPENROAD := THREADS=$(FLAT_THREADS) openroad -no_init -no_splash -exit -threads $(FLAT_THREADS)
FLAT_STA := sta -no_init -no_splash -exit -threads $(FLAT_THREADS)
FLAT_RUN := FLAT_STAGE=$(FLAT_STAGE) FLAT_MODE=$(FLAT_MODE) FLAT_CORNER=$(FLAT_CORNER)

# Before routing each level's netlist and SPEF are written from its database. A routed
# level's final stage writes them itself.
ifeq ($(filter 3_% 4_%,$(FLAT_STAGE)),)
FLAT_LEVELS := $(BUILD)/iocu_slice/$(FLAT_STAGE).odb $(BUILD)/iocu_top/$(FLAT_STAGE).odb
FLAT_SLICE_SPEF_FILE := $(BUILD)/iocu_slice/$(FLAT_STAGE).spef
FLAT_TOP_NETLIST_FILE := $(BUILD)/iocu_top/$(FLAT_STAGE).v
FLAT_TOP_SPEF_FILE := $(BUILD)/iocu_top/$(FLAT_STAGE).spef
else
FLAT_LEVELS := $(FLAT)/iocu_slice_$(FLAT_STAGE).v $(FLAT)/iocu_top_$(FLAT_STAGE).v
FLAT_SLICE_SPEF_FILE := $(FLAT)/iocu_slice_$(FLAT_STAGE).spef
FLAT_TOP_NETLIST_FILE := $(FLAT)/iocu_top_$(FLAT_STAGE).v
FLAT_TOP_SPEF_FILE := $(FLAT)/iocu_top_$(FLAT_STAGE).spef
endif

.PHONY: flat-timing flat-timing-all flat-timing-views flat-timing-test slice-input-arrival

# Netlist and estimated parasitics of a placed level
$(FLAT)/iocu_slice_%.v $(FLAT)/iocu_slice_%.spef: $(BUILD)/iocu_slice/%.odb $(LIBRARY) $(FLAT_SCRIPT) constraints/iocu_slice_func.sdc
	$(call stage,iocu_slice,flat_$*,FLAT_STEP=write FLAT_STAGE=$* FLAT_CORNER=slow $(FLAT_OPENROAD) $(FLAT_SCRIPT))

$(FLAT)/iocu_top_%.v $(FLAT)/iocu_top_%.spef: $(BUILD)/iocu_top/%.odb $(SLICE_VIEWS) $(TOP_LIBRARY) $(FLAT_SCRIPT) constraints/iocu_top_func.sdc
	$(call stage,iocu_top,flat_$*,FLAT_STEP=write FLAT_STAGE=$* FLAT_CORNER=slow $(FLAT_OPENROAD) $(FLAT_SCRIPT))

flat-timing: $(FLAT_LEVELS)
	$(call stage,iocu_top,flat_timing_$(FLAT_STAGE)_$(FLAT_MODE)_$(FLAT_CORNER),$(FLAT_RUN) FLAT_ALLOWANCE=$(FLAT_ALLOWANCE) $(FLAT_STA) $(FLAT_SCRIPT))
	@cat $(FLAT)/$(FLAT_STAGE)_$(FLAT_MODE)_$(FLAT_CORNER)/summary.txt

# Both modes at the slow and the fast corner, a session each
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
flat-timing-all: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(FLAT_STAGE)_$(session)/passed)

$(FLAT)/$(FLAT_STAGE)_%/passed: $(FLAT_LEVELS) $(FLAT_SOURCES) constraints/iocu_top_func.sdc constraints/iocu_top_shift.sdc
	$(call stage,iocu_top,flat_timing_$(FLAT_STAGE)_$*,FLAT_STAGE=$(FLAT_STAGE) FLAT_MODE=$(firstword $(subst _, ,$*)) \
		FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_ALLOWANCE=$(FLAT_ALLOWANCE) $(FLAT_STA) $(FLAT_SCRIPT))
	@cat $(@D)/summary.txt
	@touch $@

# The same top timed through the slice's timing view, for comparison
flat-timing-views: $(FLAT_LEVELS)
	$(call stage,iocu_top,flat_timing_$(FLAT_STAGE)_$(FLAT_MODE)_$(FLAT_CORNER)_views,FLAT_SLICE=liberty $(FLAT_RUN) FLAT_ALLOWANCE=$(FLAT_ALLOWANCE) $(FLAT_STA) $(FLAT_SCRIPT))
	@cat $(FLAT)/$(FLAT_STAGE)_$(FLAT_MODE)_$(FLAT_CORNER)_views/summary.txt

# Earliest arrival at every slice input against its copy's mean register arrival, for the
# slice's hold budgets. It reads only the FLAT_* files, so a release build can be named there.
slice-input-arrival:
	$(call stage,iocu_top,slice_input_arrival_$(FLAT_STAGE)_$(FLAT_CORNER),$(FLAT_RUN) $(FLAT_STA) scripts/slice_input_arrival.tcl)
	@cat $(FLAT)/$(FLAT_STAGE)_$(FLAT_MODE)_$(FLAT_CORNER)_inputs/$(FLAT_MODE).txt

# Each bad input must fail with its own message.
flat-timing-test: $(FLAT_LEVELS)
	@mkdir -p $(FLAT)/test
	@awk '/^\*D_NET/ && ++nets > 1 {exit} {print}' $(FLAT_SLICE_SPEF_FILE) > $(FLAT)/test/one_net.spef
	@check() { \
		name=$$1; expected=$$2; shift 2; \
		if env $(FLAT_RUN) FLAT_REPORTS=$(FLAT)/test/$$name "$$@" $(FLAT_STA) $(FLAT_SCRIPT) > $(FLAT)/test/$$name.log 2>&1; then \
			echo "check test $$name: passed a bad input"; return 1; \
		fi; \
		if ! grep -q "^FLAT-FAIL $$expected" $(FLAT)/test/$$name.log; then \
			echo "check test $$name: failed, but not with '$$expected'"; return 1; \
		fi; \
		echo "check test $$name: $$(grep -m1 "^FLAT-FAIL $$expected" $(FLAT)/test/$$name.log)"; \
	}; \
	check missing_spef "missing input" FLAT_SLICE_SPEF=$(FLAT)/test/absent.spef && \
	check unlinked "[0-9]* instances with pins have no Liberty cell" FLAT_SLICE_NETLIST=$(FLAT_TOP_NETLIST_FILE) && \
	check wrong_spef "read_spef" FLAT_SLICE_SPEF=$(FLAT_TOP_SPEF_FILE) && \
	check one_net "u_slice0 has" FLAT_SLICE_SPEF=$(FLAT)/test/one_net.spef && \
	check slack "setup WNS" FLAT_ALLOWANCE=-1000
