# Scan shift and four-state simulations of the netlists, included by the Makefile

SIMS := $(BUILD)/sims
SLICE_NETLIST ?= $(BUILD)/iocu_slice/6_final.v
TOP_NETLIST ?= $(BUILD)/iocu_top/6_final.v
SLICE_CHAINS ?= $(BUILD)/iocu_slice/reports/3_scan_chains.txt
TOP_CHAINS ?= $(BUILD)/iocu_top/reports/3_scan_chains.txt
SIMS_CELLS := $(SIMS)/cells/asap7_cells.v
SIMS_RUN := SIMS_DIR=$(SIMS) SIMS_CELLS=$(SIMS_CELLS) SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	SLICE_CHAINS=$(SLICE_CHAINS) TOP_CHAINS=$(TOP_CHAINS)

.PHONY: scan-shift-slice scan-shift-top xcheck-slice xcheck-top sims-netlists sims-test

# Cell models
# The kit's models are RVT only, so each Vt gets a renamed copy. Every flop and latch
# output gets 10 ps, because with zero-delay clock buffers a flop on a deeper branch
# of the tree can otherwise take its neighbour's new value at the same edge.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS := $(addprefix $(KIT_VERILOG)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) \
	$(KIT_VERILOG)/empty.v

$(SIMS_CELLS): $(KIT_CELLS)
	@mkdir -p $(@D)
	for vt in R L SL; do \
		sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
			-e "s/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #(0.01) (\2, int_fwire_\3);/" $(KIT_CELLS); \
	done > $@.part
	mv $@.part $@

# Scan shift
scan-shift-slice: $(SIMS_CELLS)
	$(call stage,iocu_slice,scan_shift,SIMS_LEVEL=iocu_slice $(SIMS_RUN) tclsh scripts/scan_shift.tcl)
	@grep -E "^(scan shift|SCAN-FAIL)" $(BUILD)/iocu_slice/logs/scan_shift.log

scan-shift-top: $(SIMS_CELLS)
	$(call stage,iocu_top,scan_shift,SIMS_LEVEL=iocu_top $(SIMS_RUN) tclsh scripts/scan_shift.tcl)
	@grep -E "^(scan shift|SCAN-FAIL)" $(BUILD)/iocu_top/logs/scan_shift.log

# Four-state run after reset
xcheck-slice: $(SIMS_CELLS)
	$(call stage,iocu_slice,xcheck,SIMS_LEVEL=iocu_slice $(SIMS_RUN) tclsh scripts/xcheck.tcl)
	@grep -E "^(xcheck|XCHECK-FAIL)" $(BUILD)/iocu_slice/logs/xcheck.log

xcheck-top: $(SIMS_CELLS)
	$(call stage,iocu_top,xcheck,SIMS_LEVEL=iocu_top $(SIMS_RUN) tclsh scripts/xcheck.tcl)
	@grep -E "^(xcheck|XCHECK-FAIL)" $(BUILD)/iocu_top/logs/xcheck.log

# Netlists of the placed levels, each with the chain report of its own run, for work
# before the final netlists exist
sims-netlists:
	@mkdir -p $(SIMS)
	$(call stage,iocu_slice,sims_netlist,NETLIST_DATABASE=$(BUILD)/iocu_slice/3_place.odb NETLIST_FILE=$(SIMS)/iocu_slice_3_place.v \
		openroad -no_init -no_splash -exit -threads 1 tb/netlist/write_netlist.tcl)
	cp $(BUILD)/iocu_slice/reports/3_scan_chains.txt $(SIMS)/iocu_slice_3_scan_chains.txt
	$(call stage,iocu_top,sims_netlist,NETLIST_DATABASE=$(BUILD)/iocu_top/3_place.odb NETLIST_FILE=$(SIMS)/iocu_top_3_place.v \
		openroad -no_init -no_splash -exit -threads 1 tb/netlist/write_netlist.tcl)
	cp $(BUILD)/iocu_top/reports/3_scan_chains.txt $(SIMS)/iocu_top_3_scan_chains.txt

# Bad inputs
# Each must fail with its own message. The netlists are edited copies of the ones
# named above, so the test follows them from placement to the final stage. In
# slice_parity the parity error is held at 1 while its set and way never load.
SIMS_TEST := $(SIMS)/test
SIMS_EDIT := tclsh tb/netlist/netlist_edit.tcl

sims-test: $(SIMS_CELLS)
	@mkdir -p $(SIMS_TEST)
	@chain() { awk -v chain=$$2 -v field=$$3 '$$1 == chain {print $$field}' $$1; }; \
	$(SIMS_EDIT) $(SLICE_NETLIST) $(SIMS_TEST)/slice_crossed.v swap \
		"$$(chain $(SLICE_CHAINS) 0 3)" "$$(chain $(SLICE_CHAINS) 1 3)" SI && \
	$(SIMS_EDIT) $(SLICE_NETLIST) $(SIMS_TEST)/slice_open.v open "$$(chain $(SLICE_CHAINS) 4 4)" SI && \
	$(SIMS_EDIT) $(SLICE_NETLIST) $(SIMS_TEST)/slice_busy.v open busy_reg D && \
	$(SIMS_EDIT) $(SLICE_NETLIST) $(SIMS_TEST)/slice_parity.v tie err_parity_reg D 1 && \
	$(SIMS_EDIT) $(TOP_NETLIST) $(SIMS_TEST)/top_crossed.v swap \
		"$$(chain $(TOP_CHAINS) 40 3)" "$$(chain $(TOP_CHAINS) 41 3)" SI && \
	$(SIMS_EDIT) $(TOP_NETLIST) $(SIMS_TEST)/top_ready.v open u_ingress/ig_ready_reg D && \
	awk '$$1 == 3 {$$2 += 2} {print}' $(SLICE_CHAINS) > $(SIMS_TEST)/slice_long_chains.txt
	@check() { \
		name=$$1; expected=$$2; script=$$3; shift 3; \
		if env $(SIMS_RUN) SIMS_DIR=$(SIMS_TEST)/$$name "$$@" tclsh $$script > $(SIMS_TEST)/$$name.log 2>&1; then \
			echo "check test $$name: passed a bad input"; return 1; \
		fi; \
		if ! grep -Eq "$$expected" $(SIMS_TEST)/$$name.log; then \
			echo "check test $$name: failed, but not with '$$expected'"; return 1; \
		fi; \
		echo "check test $$name: $$(grep -Em1 "$$expected" $(SIMS_TEST)/$$name.log)"; \
	}; \
	check missing_chains "^SCAN-FAIL missing input" scripts/scan_shift.tcl SIMS_LEVEL=iocu_slice SLICE_CHAINS=$(SIMS_TEST)/absent.txt && \
	check slice_crossed "^SCAN-FAIL chain 0: pattern not seen" scripts/scan_shift.tcl SIMS_LEVEL=iocu_slice SLICE_NETLIST=$(SIMS_TEST)/slice_crossed.v && \
	check slice_open "^SCAN-FAIL chain 4: [1-9][0-9]* unknown" scripts/scan_shift.tcl SIMS_LEVEL=iocu_slice SLICE_NETLIST=$(SIMS_TEST)/slice_open.v && \
	check slice_long "^SCAN-FAIL chain 3: pattern after [0-9]+ cycles, [a-z]+, expected" scripts/scan_shift.tcl SIMS_LEVEL=iocu_slice SLICE_CHAINS=$(SIMS_TEST)/slice_long_chains.txt && \
	check top_crossed "^SCAN-FAIL chain 40: pattern not seen" scripts/scan_shift.tcl SIMS_LEVEL=iocu_top TOP_NETLIST=$(SIMS_TEST)/top_crossed.v && \
	check missing_netlist "^XCHECK-FAIL missing input" scripts/xcheck.tcl SIMS_LEVEL=iocu_slice SLICE_NETLIST=$(SIMS_TEST)/absent.v && \
	check slice_busy "^XCHECK-FAIL busy is unknown" scripts/xcheck.tcl SIMS_LEVEL=iocu_slice SLICE_NETLIST=$(SIMS_TEST)/slice_busy.v && \
	check slice_parity "^XCHECK-FAIL err_set is unknown at [1-9][0-9]* of [1-9][0-9]* points where err_parity is not 0" scripts/xcheck.tcl \
		SIMS_LEVEL=iocu_slice SLICE_NETLIST=$(SIMS_TEST)/slice_parity.v && \
	check top_ready "^XCHECK-FAIL ig_ready is unknown" scripts/xcheck.tcl SIMS_LEVEL=iocu_top TOP_NETLIST=$(SIMS_TEST)/top_ready.v

# Miss latency of the assembled netlists
# The top's final netlist runs with the slice's final netlist in all eight slices.
.PHONY: miss-path miss-path-test

miss-path: $(SIMS_CELLS)
	$(call stage,iocu_top,miss_path,$(SIMS_RUN) tclsh scripts/miss_path.tcl)
	@grep -E "^(miss latency|FIGURE|MISS-FAIL|miss path)" $(BUILD)/iocu_top/logs/miss_path.log

# Bad inputs of the miss path
# The edited top has the D pin of the register behind axi_wvalid left open.
MISS_PATH_EDIT := tests/cases/miss_path_top_edit.txt

miss-path-test: $(SIMS_CELLS) $(MISS_PATH_EDIT)
	@mkdir -p $(SIMS_TEST)
	$(SIMS_EDIT) $(TOP_NETLIST) $(SIMS_TEST)/top_wvalid.v $$(grep -v '^#' $(MISS_PATH_EDIT))
	@check() { \
		name=$$1; expected=$$2; shift 2; \
		if env $(SIMS_RUN) SIMS_DIR=$(SIMS_TEST)/$$name "$$@" tclsh scripts/miss_path.tcl > $(SIMS_TEST)/$$name.log 2>&1; then \
			echo "check test $$name: passed a bad input"; return 1; \
		fi; \
		if ! grep -Eq "$$expected" $(SIMS_TEST)/$$name.log; then \
			echo "check test $$name: failed, but not with '$$expected'"; return 1; \
		fi; \
		echo "check test $$name: $$(grep -Em1 "$$expected" $(SIMS_TEST)/$$name.log)"; \
	}; \
	check miss_path_no_slice "^MISS-FAIL missing input" SLICE_NETLIST=$(SIMS_TEST)/absent.v && \
	check miss_path_wvalid "^MISS-FAIL no W beat for the miss to slice 0" TOP_NETLIST=$(SIMS_TEST)/top_wvalid.v
