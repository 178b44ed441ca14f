# Project checks outside the physical flow

.PHONY: ci bench four-state four-state-bad

ci:
	scripts/ci.sh

bench:
	signoff run signoff/ras_top.toml --only lock,design,bench -j $(FLOW_THREADS) --out build/signoff/bench_top

four-state: $(top_dir)/1_synth.v $(slice_dir)/1_synth.v
	scripts/four_state.sh $(top_dir)/1_synth.v $(slice_dir)/1_synth.v build/four_state/good

# The check must reject a netlist whose px_valid flop has lost its reset.
four-state-bad: $(top_dir)/1_synth.v $(slice_dir)/1_synth.v
	mkdir -p build/four_state/bad
	python3 tests/cases/four_state_lost_reset.py $(top_dir)/1_synth.v build/four_state/bad/ras_top.v
	if scripts/four_state.sh build/four_state/bad/ras_top.v $(slice_dir)/1_synth.v build/four_state/bad; then \
		echo "four-state check passed a lost reset"; exit 1; fi

.PHONY: vt-share vt-share-bad scan-shift scan-shift-bad
vt-share:
	VT_DB=$(slice_dir)/$(VT_STAGE).odb $(OPENROAD) scripts/vt_share.tcl
	VT_DB=$(top_dir)/$(VT_STAGE).odb $(OPENROAD) scripts/vt_share.tcl

VT_STAGE ?= 5_place

# The check must reject a slice whose cells are all SLVT.
vt-share-bad: $(slice_dir)/$(VT_STAGE).odb
	mkdir -p build/vt_share
	BAD_SOURCE=$< BAD_DB=build/vt_share/all_slvt.odb $(OPENROAD) tests/cases/vt_all_slvt.tcl > build/vt_share/bad.log
	if VT_DB=build/vt_share/all_slvt.odb $(OPENROAD) scripts/vt_share.tcl >> build/vt_share/bad.log; then \
		echo "Vt check passed an all-SLVT slice"; exit 1; fi
	grep "VT FAIL SLVT share over the limit" build/vt_share/bad.log

# The routed databases (SCAN_STAGE = 9_final) add fill, taps, hold buffers and the clock tree.
SCAN_STAGE ?= 5_place
SCAN_TOP_DIR ?= $(top_dir)
SCAN_SLICE_DIR ?= $(slice_dir)
scan_out = build/scan_shift/$(SCAN_STAGE)

scan-shift: $(SCAN_TOP_DIR)/$(SCAN_STAGE).odb $(SCAN_SLICE_DIR)/$(SCAN_STAGE).odb
	SCAN_STAGE=$(SCAN_STAGE) SCAN_THREADS=$(FLOW_THREADS) scripts/scan_shift.sh $(SCAN_TOP_DIR) $(SCAN_SLICE_DIR) $(scan_out)/good

# The check must reject a slice whose chain 0 skips a flop.
scan-shift-bad: $(SCAN_TOP_DIR)/$(SCAN_STAGE).odb $(SCAN_SLICE_DIR)/$(SCAN_STAGE).odb
	mkdir -p $(scan_out)/bad_slice
	cp $(SCAN_SLICE_DIR)/scan_chains.txt $(scan_out)/bad_slice/
	BAD_SOURCE=$(SCAN_SLICE_DIR)/$(SCAN_STAGE).odb BAD_ORDER=$(SCAN_SLICE_DIR)/scan_order.txt \
		BAD_DB=$(scan_out)/bad_slice/$(SCAN_STAGE).odb $(OPENROAD) tests/cases/scan_skipped_flop.tcl > $(scan_out)/bad.log
	if SCAN_STAGE=$(SCAN_STAGE) SCAN_THREADS=$(FLOW_THREADS) scripts/scan_shift.sh $(SCAN_TOP_DIR) $(scan_out)/bad_slice \
		$(scan_out)/bad >> $(scan_out)/bad.log 2>&1; then \
		echo "scan shift check passed a broken chain"; exit 1; fi
	grep "SCAN FAIL chain 0" $(scan_out)/bad.log

# Hold misses by kind and clock arrival by gate before hold repair. No
# prerequisites, so that a report never rebuilds a stage.
.PHONY: hold-kinds
HOLD_STAGE ?= 6_1_tree
HOLD_LEVELS ?= slice top
hold-kinds: $(foreach level,$(HOLD_LEVELS),hold-kinds-$(level))
hold-kinds-%:
	test -f $($*_dir)/$(HOLD_STAGE).odb
	HOLD_DB=$($*_dir)/$(HOLD_STAGE).odb HOLD_REPORT=$($*_dir)/$(HOLD_STAGE).hold_kinds.txt \
		$($*_stage) scripts/hold_kinds.tcl > $($*_dir)/logs/hold_kinds.log 2>&1

# Worst port-path slack at both ends of the spine on the routed top
.PHONY: port-slack
port-slack:
	test -f $(top_dir)/9_final.odb
	PORT_DB=$(top_dir)/9_final.odb PORT_SPEF=$(top_dir)/9_final.spef PORT_REPORT=$(top_dir)/9_final.ports.txt \
		$(top_stage) scripts/port_slack.tcl > $(top_dir)/logs/port_slack.log 2>&1

# Flat timing of the assembled unit from both levels' final netlists and
# parasitics, at each corner and mode
.PHONY: flat-timing flat-timing-bad
FLAT_TOP_DIR ?= $(top_dir)
FLAT_SLICE_DIR ?= $(slice_dir)
FLAT_RUNS = SS_func SS_shift FF_func FF_shift
FLAT_OUT ?= build/flat
flat_inputs = $(FLAT_TOP_DIR)/9_final.v $(FLAT_SLICE_DIR)/9_final.v $(FLAT_TOP_DIR)/9_final.spef $(FLAT_SLICE_DIR)/9_final.spef
STA = sta -no_init -no_splash -threads $(FLOW_THREADS) -exit

flat_run = rm -rf $(FLAT_OUT)/$(1); \
	FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_DIR=$(FLAT_OUT)/$(1) TOP_V=$(FLAT_TOP_DIR)/9_final.v TOP_SPEF=$(4) \
	SLICE_V=$(FLAT_SLICE_DIR)/9_final.v SLICE_SPEF=$(FLAT_SLICE_DIR)/9_final.spef \
	$(STA) scripts/flat_timing.tcl > $(FLAT_OUT)/$(1).log 2>&1
flat_result = cat $(FLAT_OUT)/$(1)/summary.txt 2>/dev/null || grep "^FLAT\|^Error" $(FLAT_OUT)/$(1).log

flat-timing: $(flat_inputs)
	mkdir -p $(FLAT_OUT)
	failed=""; \
	for run in $(FLAT_RUNS); do \
		$(call flat_run,$$run,$${run%_*},$${run#*_},$(FLAT_TOP_DIR)/9_final.spef) || failed="$$failed $$run"; \
		$(call flat_result,$$run); \
	done; \
	test -z "$$failed" || { echo "flat timing failed:$$failed"; exit 1; }

# The check must reject a top whose trunk to u_slice0 has 100 kohm in series
# at the slice's clock pin, which delays that slice's whole tree.
flat-timing-bad: $(flat_inputs)
	mkdir -p $(FLAT_OUT)/bad
	python3 tests/cases/flat_slow_trunk.py $(FLAT_TOP_DIR)/9_final.spef $(FLAT_OUT)/bad/9_final.spef u_slice0
	if $(call flat_run,bad/FF_func,FF,func,$(FLAT_OUT)/bad/9_final.spef); then \
		echo "flat timing passed a late slice clock"; exit 1; fi
	$(call flat_result,bad/FF_func)
	grep -q "FLAT FAIL clk skew over 100 ps" $(FLAT_OUT)/bad/FF_func/summary.txt

# Forwarding proof on smtbmc z3, and the planted spacing-3 bug that it must catch
.PHONY: formal formal-bad
formal:
	mkdir -p build/formal
	cd formal && sby -f forwarding.sby prove -d ../build/formal/prove > ../build/formal/prove.log 2>&1; \
		status=$$?; tail -3 ../build/formal/prove.log; test $$status -eq 0
	cd formal && sby -f forwarding.sby cover -d ../build/formal/cover > ../build/formal/cover.log 2>&1; \
		status=$$?; tail -3 ../build/formal/cover.log; test $$status -eq 0

formal-bad:
	sh formal/fault_check.sh

# The r2 outline keeps every west, east and south pin of r1
.PHONY: pins-compare pins-compare-bad
PINS_STAGE ?= 9_final
pins-compare:
	for level in ras_top ras_slice; do \
		PINS_FIRST=build/$$level/r1/$(PINS_STAGE).odb PINS_SECOND=build/$$level/r2/$(PINS_STAGE).odb \
			$(OPENROAD) scripts/pins_compare.tcl || exit 1; \
	done

# The comparison must reject a top whose pt_data[5] moved by 1 um.
pins-compare-bad: $(top_dir)/5_place.odb
	mkdir -p build/pins_compare
	BAD_SOURCE=$< BAD_DB=build/pins_compare/moved.odb $(OPENROAD) tests/cases/pins_moved.tcl > build/pins_compare/bad.log
	if PINS_FIRST=$< PINS_SECOND=build/pins_compare/moved.odb $(OPENROAD) scripts/pins_compare.tcl >> build/pins_compare/bad.log; then \
		echo "pin comparison passed a moved pin"; exit 1; fi
	grep "PINS FAIL pt_data\[5\]" build/pins_compare/bad.log

# Tools and kit files of a build (the stage records name neither)
.PHONY: tool-versions
tool-versions:
	mkdir -p build
	scripts/tool_versions.sh > build/tool_versions.txt
	grep -c "^kit" build/tool_versions.txt
