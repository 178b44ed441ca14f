# Pompeion-RAS

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

.PHONY: all
all: slice-place top-place

# ---------------------------------------------------------------------------
# Physical flow: ORFS synthesis, then our own OpenROAD stages per level
# ---------------------------------------------------------------------------

FLOW_THREADS ?= 4
REV ?= r1
slice_rtl = $(sort $(wildcard $(CURDIR)/rtl/common/*.sv $(CURDIR)/rtl/slice/*.sv))
top_rtl = $(sort $(wildcard $(CURDIR)/rtl/common/*.sv $(CURDIR)/rtl/slice/*.sv $(CURDIR)/rtl/top/*.sv))
KIT = $(FLOW_HOME)/platforms/asap7

# The platform sets DONT_USE_CELLS itself, so only the command line can add
# DFFHQx4 (no scan twin) and free the ICG cells that the RTL instantiates.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	PROJECT_ROOT=$(CURDIR) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*"
OPENROAD = openroad -no_init -exit -threads $(FLOW_THREADS)

slice_dir ?= build/ras_slice/$(REV)
top_dir ?= build/ras_top/$(REV)
slice_lefs = $(KIT)/lef/fakeregfile_128x64.lef
slice_libs = $(KIT)/lib/NLDM/fakeregfile_128x64.lib
top_lefs = $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeregfile_64x64.lef $(CURDIR)/$(slice_dir)/ras_slice.lef
top_libs = $(KIT)/lib/NLDM/fakeregfile_128x64.lib $(KIT)/lib/NLDM/fakeregfile_64x64.lib $(CURDIR)/$(slice_dir)/ras_slice_slow.lib

# Revision r2 starts from the frozen r1 netlist and keeps the r1 chain order.
ifneq ($(REV),r1)
slice_frozen = FROZEN_DIR=build/ras_slice/r1
top_frozen = FROZEN_DIR=build/ras_top/r1
endif

slice_stage = LEVEL=ras_slice BUILD_DIR=$(slice_dir) REV=$(REV) $(slice_frozen) \
	MACRO_LEFS="$(slice_lefs)" MACRO_LIBS="$(slice_libs)" $(OPENROAD)
top_stage = LEVEL=ras_top BUILD_DIR=$(top_dir) REV=$(REV) $(top_frozen) \
	MACRO_LEFS="$(top_lefs)" MACRO_LIBS="$(top_libs)" $(OPENROAD)

# Each stage output T depends on its record T.inputs alone. The record holds
# the stage's command and the sha256 of each of its inputs, and its date moves
# only when that text changes, so a touched file or a fresh checkout over a
# recorded build reruns nothing. A rerun stage whose output comes out
# different reruns the next one.
.PHONY: FORCE
FORCE:

# Recorded command of each level
$(slice_dir)/%.inputs: stage_command = $(slice_stage)
$(top_dir)/%.inputs: stage_command = $(top_stage)

# The thread count is left out of the record, because CI runs with 8 threads
# where a hand run uses 4 on the same build folder.
recorded_command = $(strip $(subst $(CURDIR),.,$(subst -threads $(FLOW_THREADS),,$(subst NUM_CORES=$(FLOW_THREADS),,$(stage_command)))))
input_mode = $(if $(filter $@,$(ADOPT_INPUTS)),--adopt,$(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run))

# The record is written while make expands this line, which happens under
# make -n as well, and the + has make read its date again afterwards. A dry
# run thus lists only the stages that would really run.
%.inputs: FORCE
	+@$(shell scripts/input_hash.sh $(input_mode) $@ '$(recorded_command)' $(patsubst $(CURDIR)/%,%,$(filter-out FORCE,$^)) || echo false)

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-global slice-place slice-abstract slice-picture
slice-synth: $(slice_dir)/1_synth.v
slice-floorplan: $(slice_dir)/2_floorplan.odb
slice-pdn: $(slice_dir)/3_pdn.odb
slice-scan: $(slice_dir)/4_scan.odb
slice-global: $(slice_dir)/5_1_global.odb
slice-place: $(slice_dir)/5_place.rpt
slice-abstract: $(slice_dir)/ras_slice.lef
slice-picture: $(slice_dir)/5_place.png

slice_outputs = 1_synth.v 2_floorplan.odb 3_pdn.odb 4_scan.odb 5_1_global.odb 5_place.odb 5_place.rpt 5_place.png

ifeq ($(REV),r1)
# ORFS does not see a change of the configuration, so its results go first.
$(slice_dir)/1_synth.v.inputs: stage_command = $(filter-out $(MAKE),$(ORFS))
$(slice_dir)/1_synth.v.inputs: $(slice_rtl) flow/ras_slice/config.mk constraints/ras_slice.func.sdc
$(slice_dir)/1_synth.v: $(slice_dir)/1_synth.v.inputs
	rm -rf $(slice_dir)/orfs
	mkdir -p $(slice_dir)/logs
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ras_slice/config.mk WORK_HOME=$(CURDIR)/$(slice_dir)/orfs \
		RTL_FILES="$(slice_rtl)" ADDITIONAL_LEFS="$(slice_lefs)" ADDITIONAL_LIBS="$(slice_libs)" \
		$(CURDIR)/$(slice_dir)/orfs/results/asap7/ras_slice/base/1_2_yosys.v
	cp $(slice_dir)/orfs/results/asap7/ras_slice/base/1_2_yosys.v $@
	cp $(slice_dir)/orfs/reports/asap7/ras_slice/base/synth_stat.txt $(slice_dir)/1_synth.stat
else
$(slice_dir)/1_synth.v.inputs: build/ras_slice/r1/1_synth.v build/ras_slice/r1/5_1_global.odb
$(slice_dir)/1_synth.v: $(slice_dir)/1_synth.v.inputs
	mkdir -p $(slice_dir)/logs
	cp build/ras_slice/r1/1_synth.v $@
endif

$(slice_dir)/2_floorplan.odb.inputs: $(slice_dir)/1_synth.v flow/ras_slice/floorplan.tcl flow/scripts/libraries.tcl constraints/ras_slice.func.sdc
$(slice_dir)/2_floorplan.odb: $(slice_dir)/2_floorplan.odb.inputs
	$(slice_stage) flow/ras_slice/floorplan.tcl 2>&1 | tee $(slice_dir)/logs/2_floorplan.log
	test -f $@

$(slice_dir)/3_pdn.odb.inputs: $(slice_dir)/2_floorplan.odb flow/ras_slice/pdn.tcl
$(slice_dir)/3_pdn.odb: $(slice_dir)/3_pdn.odb.inputs
	$(slice_stage) flow/ras_slice/pdn.tcl 2>&1 | tee $(slice_dir)/logs/3_pdn.log
	test -f $@

$(slice_dir)/4_scan.odb.inputs: $(slice_dir)/3_pdn.odb flow/scripts/scan.tcl
$(slice_dir)/4_scan.odb: $(slice_dir)/4_scan.odb.inputs
	$(slice_stage) flow/scripts/scan.tcl 2>&1 | tee $(slice_dir)/logs/4_scan.log
	test -f $@

$(slice_dir)/5_1_global.odb.inputs: $(slice_dir)/4_scan.odb flow/scripts/global.tcl flow/scripts/stitch.tcl flow/ras_slice/settings.tcl
$(slice_dir)/5_1_global.odb: $(slice_dir)/5_1_global.odb.inputs
	$(slice_stage) flow/scripts/global.tcl 2>&1 | tee $(slice_dir)/logs/5_1_global.log
	test -f $@

$(slice_dir)/5_place.odb.inputs: $(slice_dir)/5_1_global.odb flow/scripts/place.tcl
$(slice_dir)/5_place.odb: $(slice_dir)/5_place.odb.inputs
	$(slice_stage) flow/scripts/place.tcl 2>&1 | tee $(slice_dir)/logs/5_place.log
	test -f $@

$(slice_dir)/5_place.rpt.inputs: $(slice_dir)/5_place.odb flow/scripts/report.tcl
$(slice_dir)/5_place.rpt: $(slice_dir)/5_place.rpt.inputs
	$(slice_stage) flow/scripts/report.tcl 2>&1 | tee $(slice_dir)/logs/5_report.log
	test -f $@

# The views come from the routed slice (flow/route.mk).

$(slice_dir)/5_place.png.inputs: $(slice_dir)/5_place.odb flow/scripts/picture.tcl flow/scripts/picture.py
$(slice_dir)/5_place.png: $(slice_dir)/5_place.png.inputs
	PICTURE_DB=$(slice_dir)/5_place.odb PICTURE_BOXES=$(slice_dir)/5_place.boxes $(OPENROAD) flow/scripts/picture.tcl > $(slice_dir)/logs/picture.log
	klayout -zz -rd boxes_file=$(slice_dir)/5_place.boxes -rd png_file=$@ -rd width=760 -rd height=980 \
		-r flow/scripts/picture.py

.PHONY: top-synth top-floorplan top-pdn top-scan top-global top-place top-picture
top-synth: $(top_dir)/1_synth.v
top-floorplan: $(top_dir)/2_floorplan.odb
top-pdn: $(top_dir)/3_pdn.odb
top-scan: $(top_dir)/4_scan.odb
top-global: $(top_dir)/5_1_global.odb
top-place: $(top_dir)/5_place.rpt
top-picture: $(top_dir)/5_place.png

top_outputs = 1_synth.v 2_floorplan.odb 3_pdn.odb 4_scan.odb 5_1_global.odb 5_place.odb 5_place.rpt 5_place.png

ifeq ($(REV),r1)
# The slices are black boxes here. Their views join from the floorplan on.
$(top_dir)/1_synth.v.inputs: stage_command = $(filter-out $(MAKE),$(ORFS))
$(top_dir)/1_synth.v.inputs: $(top_rtl) flow/ras_top/config.mk flow/ras_top/canonicalize.tcl constraints/ras_top.func.sdc
$(top_dir)/1_synth.v: $(top_dir)/1_synth.v.inputs
	rm -rf $(top_dir)/orfs
	mkdir -p $(top_dir)/logs
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ras_top/config.mk WORK_HOME=$(CURDIR)/$(top_dir)/orfs \
		RTL_FILES="$(top_rtl)" ADDITIONAL_LEFS="$(filter-out %/ras_slice.lef,$(top_lefs))" \
		ADDITIONAL_LIBS="$(filter-out %/ras_slice_slow.lib,$(top_libs))" \
		$(CURDIR)/$(top_dir)/orfs/results/asap7/ras_top/base/1_2_yosys.v
	cp $(top_dir)/orfs/results/asap7/ras_top/base/1_2_yosys.v $@
	cp $(top_dir)/orfs/reports/asap7/ras_top/base/synth_stat.txt $(top_dir)/1_synth.stat
else
$(top_dir)/1_synth.v.inputs: build/ras_top/r1/1_synth.v build/ras_top/r1/5_1_global.odb
$(top_dir)/1_synth.v: $(top_dir)/1_synth.v.inputs
	mkdir -p $(top_dir)/logs
	cp build/ras_top/r1/1_synth.v $@
endif

$(top_dir)/2_floorplan.odb.inputs: $(top_dir)/1_synth.v $(slice_dir)/ras_slice.lef flow/ras_top/floorplan.tcl flow/scripts/libraries.tcl constraints/ras_top.func.sdc
$(top_dir)/2_floorplan.odb: $(top_dir)/2_floorplan.odb.inputs
	$(top_stage) flow/ras_top/floorplan.tcl 2>&1 | tee $(top_dir)/logs/2_floorplan.log
	test -f $@

$(top_dir)/3_pdn.odb.inputs: $(top_dir)/2_floorplan.odb flow/ras_top/pdn.tcl
$(top_dir)/3_pdn.odb: $(top_dir)/3_pdn.odb.inputs
	$(top_stage) flow/ras_top/pdn.tcl 2>&1 | tee $(top_dir)/logs/3_pdn.log
	test -f $@

$(top_dir)/4_scan.odb.inputs: $(top_dir)/3_pdn.odb flow/scripts/scan.tcl
$(top_dir)/4_scan.odb: $(top_dir)/4_scan.odb.inputs
	$(top_stage) flow/scripts/scan.tcl 2>&1 | tee $(top_dir)/logs/4_scan.log
	test -f $@

$(top_dir)/5_1_global.odb.inputs: $(top_dir)/4_scan.odb flow/scripts/global.tcl flow/scripts/stitch.tcl flow/ras_top/settings.tcl
$(top_dir)/5_1_global.odb: $(top_dir)/5_1_global.odb.inputs
	$(top_stage) flow/scripts/global.tcl 2>&1 | tee $(top_dir)/logs/5_1_global.log
	test -f $@

$(top_dir)/5_place.odb.inputs: $(top_dir)/5_1_global.odb flow/scripts/place.tcl
$(top_dir)/5_place.odb: $(top_dir)/5_place.odb.inputs
	$(top_stage) flow/scripts/place.tcl 2>&1 | tee $(top_dir)/logs/5_place.log
	test -f $@

$(top_dir)/5_place.rpt.inputs: $(top_dir)/5_place.odb flow/scripts/report.tcl
$(top_dir)/5_place.rpt: $(top_dir)/5_place.rpt.inputs
	$(top_stage) flow/scripts/report.tcl 2>&1 | tee $(top_dir)/logs/5_report.log
	test -f $@

$(top_dir)/5_place.png.inputs: $(top_dir)/5_place.odb flow/scripts/picture.tcl flow/scripts/picture.py
$(top_dir)/5_place.png: $(top_dir)/5_place.png.inputs
	PICTURE_DB=$(top_dir)/5_place.odb PICTURE_BOXES=$(top_dir)/5_place.boxes $(OPENROAD) flow/scripts/picture.tcl > $(top_dir)/logs/picture.log
	klayout -zz -rd boxes_file=$(top_dir)/5_place.boxes -rd png_file=$@ -rd width=1400 -rd height=560 \
		-r flow/scripts/picture.py

# ---------------------------------------------------------------------------
# Stage records for an existing build folder
# ---------------------------------------------------------------------------

# A fresh checkout dates every source after the build, so outputs without a
# record would all rerun. This takes each existing output of the levels in
# ADOPT_LEVELS as built from the inputs as they are now, so it is only for a
# build that is known to be current. The inner make runs with -n, which
# writes the records but runs no stage.
ADOPT_LEVELS ?= slice top
adopt_records = $(foreach level,$(ADOPT_LEVELS),$(patsubst %,$($(level)_dir)/%.inputs,$($(level)_outputs)))

.PHONY: adopt-inputs
adopt-inputs:
	@$(MAKE) --no-print-directory -n ADOPT_INPUTS="$(adopt_records)" $(adopt_records) > /dev/null

# ---------------------------------------------------------------------------
# Floorplan and scan check, and the lean flow that CI runs on the slice
# ---------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-top check-floorplan-bad check-floorplan-bad-chains ci-flow
check-floorplan: $(slice_dir)/5_1_global.odb
	LEVEL=ras_slice CHECK_DB=$< $(OPENROAD) scripts/floorplan_check.tcl

check-floorplan-top: $(top_dir)/5_place.odb
	LEVEL=ras_top CHECK_DB=$< $(OPENROAD) scripts/floorplan_check.tcl

# The check must reject a slice with a mirrored bank and a pin on the north edge.
check-floorplan-bad: $(slice_dir)/5_1_global.odb
	BAD_SOURCE=$< BAD_DB=$(slice_dir)/bad_floorplan.odb $(OPENROAD) tests/cases/bad_floorplan.tcl
	if LEVEL=ras_slice CHECK_DB=$(slice_dir)/bad_floorplan.odb $(OPENROAD) scripts/floorplan_check.tcl \
		> $(slice_dir)/logs/bad_floorplan.log 2>&1; then \
		echo "floorplan check passed a bad floorplan"; exit 1; fi
	grep "FAIL macros" $(slice_dir)/logs/bad_floorplan.log
	grep "FAIL pin-sides" $(slice_dir)/logs/bad_floorplan.log

# It must also reject chains out of balance and out of clock order.
check-floorplan-bad-chains: $(slice_dir)/5_1_global.odb
	BAD_SOURCE=$< BAD_ORDER=$(slice_dir)/scan_order.txt BAD_DB=$(slice_dir)/bad_chains.odb \
		$(OPENROAD) tests/cases/bad_chain_order.tcl
	if LEVEL=ras_slice CHECK_DB=$(slice_dir)/bad_chains.odb $(OPENROAD) scripts/floorplan_check.tcl \
		> $(slice_dir)/logs/bad_chains.log 2>&1; then \
		echo "floorplan check passed chains out of balance and order"; exit 1; fi
	grep "FAIL chain-balance" $(slice_dir)/logs/bad_chains.log
	grep "FAIL chain-order" $(slice_dir)/logs/bad_chains.log

ci-flow: check-floorplan check-floorplan-bad check-floorplan-bad-chains

include scripts/project.mk
include scripts/signoff.mk
include scripts/bench.mk
include scripts/leakage.mk
-include scripts/handoff.mk
-include flow/route.mk
-include eco/leakage.mk
