# Release 1.1: leakage ECO on the final databases of release 1.0
#
# Each ECO'd level has a folder of its own with the 1.0 file names, so the
# 1.0 databases, views and sign-off stay as they are. The top's ECO times
# the slices with the ECO'd slice's views.

leak_root = build/leakage
leak_slice_dir = $(leak_root)/ras_slice/$(REV)
leak_top_dir = $(leak_root)/ras_top/$(REV)
leak_top_lefs = $(filter-out %/ras_slice.lef,$(top_lefs)) $(CURDIR)/$(leak_slice_dir)/ras_slice.lef
leak_top_libs = $(filter-out %/ras_slice_slow.lib,$(top_libs)) $(CURDIR)/$(leak_slice_dir)/ras_slice_slow.lib

leak_slice_stage = LEVEL=ras_slice BUILD_DIR=$(leak_slice_dir) SOURCE_DIR=$(slice_dir) REV=$(REV) \
	MACRO_LEFS="$(slice_lefs)" MACRO_LIBS="$(slice_libs)" $(OPENROAD)
leak_top_stage = LEVEL=ras_top BUILD_DIR=$(leak_top_dir) SOURCE_DIR=$(top_dir) REV=$(REV) \
	MACRO_LEFS="$(leak_top_lefs)" MACRO_LIBS="$(leak_top_libs)" $(OPENROAD)

$(leak_slice_dir)/%.inputs: stage_command = $(leak_slice_stage)
$(leak_top_dir)/%.inputs: stage_command = $(leak_top_stage)

leak_sourced = eco/leakage_report.tcl eco/leakage_settings.tcl flow/scripts/corners.tcl flow/scripts/stage_report.tcl
leak_slice_views = $(leak_slice_dir)/ras_slice.lef $(foreach corner,slow typical fast,$(leak_slice_dir)/ras_slice_$(corner).lib)

.PHONY: slice-leakage slice-leakage-gds slice-leakage-views top-leakage top-leakage-gds leakage-eco leakage-hashes

slice-leakage: $(leak_slice_dir)/9_final.odb
slice-leakage-gds: $(leak_slice_dir)/9_final.gds
slice-leakage-views: $(leak_slice_dir)/ras_slice.lef
top-leakage: $(leak_top_dir)/9_final.odb
top-leakage-gds: $(leak_top_dir)/9_final.gds
leakage-eco: slice-leakage-gds slice-leakage-views top-leakage-gds

# Slice
# The scan chains are the 1.0 chains, since no cell moves.
$(leak_slice_dir)/9_final.odb.inputs: $(slice_dir)/9_final.odb $(slice_dir)/9_final.spef eco/leakage.tcl \
	$(leak_sourced) constraints/ras_slice.func.sdc
$(leak_slice_dir)/9_final.odb: $(leak_slice_dir)/9_final.odb.inputs
	mkdir -p $(leak_slice_dir)/logs
	$(leak_slice_stage) eco/leakage.tcl 2>&1 | tee $(leak_slice_dir)/logs/9_leakage.log
	$(leak_slice_stage) eco/leakage_report.tcl 2>&1 | tee $(leak_slice_dir)/logs/9_report.log || { rm -f $@; exit 1; }
	cp $(slice_dir)/scan_chains.txt $(slice_dir)/scan_order.txt $(leak_slice_dir)/
	test -f $@

$(leak_slice_dir)/9_final.gds.inputs: $(leak_slice_dir)/9_final.odb
$(leak_slice_dir)/9_final.gds: $(leak_slice_dir)/9_final.gds.inputs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
		--output $(leak_slice_dir)/klayout.lyt --reference-dir $(leak_slice_dir) --lef-files $(stream_lefs) $(slice_lefs)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ras_slice -rd in_def=$(CURDIR)/$(leak_slice_dir)/9_final.def \
		-rd in_files="$(stream_gds)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(leak_slice_dir)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(leak_slice_dir)/logs/9_gds.log

# One corner a session, as for 1.0
$(leak_slice_dir)/ras_slice.lef.inputs: $(leak_slice_dir)/9_final.odb flow/scripts/views.tcl flow/scripts/libraries.tcl
$(leak_slice_dir)/ras_slice.lef: $(leak_slice_dir)/ras_slice.lef.inputs
	for corner in SS TT FF; do \
		LIB_CORNER=$$corner $(leak_slice_stage) flow/scripts/views.tcl 2>&1 | tee $(leak_slice_dir)/logs/views_$$corner.log || exit 1; \
	done
	test -f $@
$(foreach corner,slow typical fast,$(leak_slice_dir)/ras_slice_$(corner).lib): $(leak_slice_dir)/ras_slice.lef ;

# Top
$(leak_top_dir)/9_final.odb.inputs: $(top_dir)/9_final.odb $(top_dir)/9_final.spef $(leak_slice_views) eco/leakage.tcl \
	$(leak_sourced) constraints/ras_top.func.sdc
$(leak_top_dir)/9_final.odb: $(leak_top_dir)/9_final.odb.inputs
	mkdir -p $(leak_top_dir)/logs
	$(leak_top_stage) eco/leakage.tcl 2>&1 | tee $(leak_top_dir)/logs/9_leakage.log
	$(leak_top_stage) eco/leakage_report.tcl 2>&1 | tee $(leak_top_dir)/logs/9_report.log || { rm -f $@; exit 1; }
	cp $(top_dir)/scan_chains.txt $(top_dir)/scan_order.txt $(leak_top_dir)/
	test -f $@

$(leak_top_dir)/9_final.gds.inputs: $(leak_top_dir)/9_final.odb $(leak_slice_dir)/9_final.gds $(leak_slice_dir)/ras_slice.lef
$(leak_top_dir)/9_final.gds: $(leak_top_dir)/9_final.gds.inputs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
		--output $(leak_top_dir)/klayout.lyt --reference-dir $(leak_top_dir) --lef-files $(stream_lefs) $(leak_top_lefs)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ras_top -rd in_def=$(CURDIR)/$(leak_top_dir)/9_final.def \
		-rd in_files="$(stream_gds) $(CURDIR)/$(leak_slice_dir)/9_final.gds" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(leak_top_dir)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(leak_top_dir)/logs/9_gds.log

# The 1.0 databases, which the ECO reads and never writes
leakage-hashes:
	sha256sum $(foreach level,ras_slice ras_top,$(foreach file,9_final.odb 9_final.gds,build/$(level)/$(REV)/$(file))) \
		$(slice_dir)/ras_slice.lef $(slice_dir)/ras_slice_slow.lib

# ---------------------------------------------------------------------------
# Own checks on the ECO'd databases of one outline
# ---------------------------------------------------------------------------

.PHONY: leakage-flat leakage-scan-shift leakage-vt-share leakage-handoff leakage-pins-compare leakage-checks

leakage-flat: $(leak_top_dir)/9_final.odb $(leak_slice_dir)/9_final.odb
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_DIR=$(leak_top_dir) FLAT_SLICE_DIR=$(leak_slice_dir) \
		FLAT_OUT=$(leak_root)/flat/$(REV)

leakage-scan-shift: $(leak_top_dir)/9_final.odb $(leak_slice_dir)/9_final.odb
	SCAN_STAGE=9_final SCAN_THREADS=$(FLOW_THREADS) scripts/scan_shift.sh $(leak_top_dir) $(leak_slice_dir) \
		$(leak_root)/scan_shift/$(REV)

leakage-vt-share: $(leak_top_dir)/9_final.odb $(leak_slice_dir)/9_final.odb
	VT_DB=$(leak_slice_dir)/9_final.odb $(OPENROAD) scripts/vt_share.tcl
	VT_DB=$(leak_top_dir)/9_final.odb $(OPENROAD) scripts/vt_share.tcl

# The hand-off reads the ECO'd folders in place of the 1.0 ones.
leakage-handoff:
	$(MAKE) --no-print-directory handoff slice_dir=$(leak_slice_dir) top_dir=$(leak_top_dir) \
		HANDOFF_DIR=$(leak_root)/handoff/$(REV)

leakage-pins-compare:
	for level in ras_top ras_slice; do \
		PINS_FIRST=$(leak_root)/$$level/r1/9_final.odb PINS_SECOND=$(leak_root)/$$level/r2/9_final.odb \
			$(OPENROAD) scripts/pins_compare.tcl || exit 1; \
	done
