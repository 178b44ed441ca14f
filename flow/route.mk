# Clock tree, routing, GDS and views

stream_lefs = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
stream_gds = $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Summary of a routed level: $(1) level directory, $(2) detailed route log
define route_summary
	( sed -n 1,4p $(1)/9_final.rpt; grep "clock arrival" $(1)/9_final.rpt; \
	  grep -A10 "Final congestion report" $(1)/logs/7_groute.log | grep "^Total"; \
	  grep "Number of violations" $(2) | tail -1; \
	  grep "Design area" $(1)/logs/9_final.log; \
	  VT_DB=$(1)/9_final.odb $(OPENROAD) scripts/vt_share.tcl | grep "SLVT share" ) > $@
endef

# ---------------------------------------------------------------------------
# Slice
# ---------------------------------------------------------------------------

.PHONY: slice-cts slice-groute slice-route slice-final slice-gds slice-views slice-final-picture slice-summary
slice-cts: $(slice_dir)/6_cts.odb
slice-groute: $(slice_dir)/7_groute.odb
slice-route: $(slice_dir)/8_route.odb
slice-final: $(slice_dir)/9_final.odb
slice-gds: $(slice_dir)/9_final.gds
slice-views: $(slice_dir)/ras_slice.lef
slice-final-picture: $(slice_dir)/9_final.png
slice-summary: $(slice_dir)/9_final.summary

slice_outputs += 6_1_tree.odb 6_cts.odb 7_groute.odb 8_route.odb 9_final.odb 9_final.gds ras_slice.lef 9_final.png 9_final.summary

$(slice_dir)/6_1_tree.odb.inputs: $(slice_dir)/5_place.odb flow/scripts/cts.tcl
$(slice_dir)/6_1_tree.odb: $(slice_dir)/6_1_tree.odb.inputs
	$(slice_stage) flow/scripts/cts.tcl 2>&1 | tee $(slice_dir)/logs/6_1_tree.log
	test -f $@

$(slice_dir)/6_cts.odb.inputs: $(slice_dir)/6_1_tree.odb flow/scripts/cts_repair.tcl flow/scripts/corners.tcl flow/scripts/stage_report.tcl
$(slice_dir)/6_cts.odb: $(slice_dir)/6_cts.odb.inputs
	$(slice_stage) flow/scripts/cts_repair.tcl 2>&1 | tee $(slice_dir)/logs/6_cts.log
	test -f $@

$(slice_dir)/7_groute.odb.inputs: $(slice_dir)/6_cts.odb flow/scripts/groute.tcl flow/scripts/stage_report.tcl
$(slice_dir)/7_groute.odb: $(slice_dir)/7_groute.odb.inputs
	$(slice_stage) flow/scripts/groute.tcl 2>&1 | tee $(slice_dir)/logs/7_groute.log
	test -f $@

$(slice_dir)/8_route.odb.inputs: $(slice_dir)/7_groute.odb flow/scripts/route.tcl
$(slice_dir)/8_route.odb: $(slice_dir)/8_route.odb.inputs
	$(slice_stage) flow/scripts/route.tcl 2>&1 | tee $(slice_dir)/logs/8_route.log
	test -f $@

# The routed slice gets the top's ECO (slew repair with a 20% margin, hold
# repair at the extracted parasitics, a new route) and Vt trim. The first
# routed r2 slice broke the slew limit at FF on 9 pins of lane 3, up to
# 5.7 ps, on a 70-load net driven by an SLVT BUFx10, which a Vt swap cannot
# mend.
slice_outputs += 8_2_eco.odb 8_3_trim.odb
$(slice_dir)/8_2_eco.odb.inputs: $(slice_dir)/8_route.odb flow/scripts/eco.tcl flow/scripts/corners.tcl
$(slice_dir)/8_2_eco.odb: $(slice_dir)/8_2_eco.odb.inputs
	$(slice_stage) flow/scripts/eco.tcl 2>&1 | tee $(slice_dir)/logs/8_2_eco.log
	test -f $@

$(slice_dir)/8_3_trim.odb.inputs: $(slice_dir)/8_2_eco.odb flow/scripts/trim.tcl flow/scripts/corners.tcl
$(slice_dir)/8_3_trim.odb: $(slice_dir)/8_3_trim.odb.inputs
	$(slice_stage) flow/scripts/trim.tcl 2>&1 | tee $(slice_dir)/logs/8_3_trim.log
	test -f $@

$(slice_dir)/9_final.odb.inputs: $(slice_dir)/8_3_trim.odb flow/scripts/finish.tcl flow/scripts/stage_report.tcl
$(slice_dir)/9_final.odb: $(slice_dir)/9_final.odb.inputs
	ROUTED_DB=$(slice_dir)/8_3_trim.odb $(slice_stage) flow/scripts/finish.tcl 2>&1 | tee $(slice_dir)/logs/9_final.log
	test -f $@

# The layer map is the platform's .lyt, whose LEF paths count from the
# DEF's folder. The register files have no layout and stay empty cells.
$(slice_dir)/9_final.gds.inputs: $(slice_dir)/9_final.odb
$(slice_dir)/9_final.gds: $(slice_dir)/9_final.gds.inputs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
		--output $(slice_dir)/klayout.lyt --reference-dir $(slice_dir) --lef-files $(stream_lefs) $(slice_lefs)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ras_slice -rd in_def=$(CURDIR)/$(slice_dir)/9_final.def \
		-rd in_files="$(stream_gds)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(slice_dir)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(slice_dir)/logs/9_gds.log

# One corner a session: with several loaded, every view gets the slow clock-to-output.
$(slice_dir)/ras_slice.lef.inputs: $(slice_dir)/9_final.odb flow/scripts/views.tcl
$(slice_dir)/ras_slice.lef: $(slice_dir)/ras_slice.lef.inputs
	for corner in SS TT FF; do \
		LIB_CORNER=$$corner $(slice_stage) flow/scripts/views.tcl 2>&1 | tee $(slice_dir)/logs/views_$$corner.log || exit 1; \
	done
	test -f $@

$(slice_dir)/9_final.png.inputs: $(slice_dir)/9_final.odb flow/scripts/picture.tcl flow/scripts/picture.py
$(slice_dir)/9_final.png: $(slice_dir)/9_final.png.inputs
	PICTURE_DB=$(slice_dir)/9_final.odb PICTURE_BOXES=$(slice_dir)/9_final.boxes $(OPENROAD) flow/scripts/picture.tcl > $(slice_dir)/logs/final_picture.log
	klayout -zz -rd boxes_file=$(slice_dir)/9_final.boxes -rd png_file=$@ -rd width=760 -rd height=980 \
		-r flow/scripts/picture.py

$(slice_dir)/9_final.summary.inputs: $(slice_dir)/9_final.odb
$(slice_dir)/9_final.summary: $(slice_dir)/9_final.summary.inputs
	$(call route_summary,$(slice_dir),$(slice_dir)/logs/8_2_eco.log)

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

.PHONY: top-cts top-groute top-route top-final top-gds top-final-picture top-summary
top-cts: $(top_dir)/6_cts.odb
top-groute: $(top_dir)/7_groute.odb
top-route: $(top_dir)/8_route.odb
top-final: $(top_dir)/9_final.odb
top-gds: $(top_dir)/9_final.gds
top-final-picture: $(top_dir)/9_final.png
top-summary: $(top_dir)/9_final.summary

top_outputs += 6_1_tree.odb 6_cts.odb 7_groute.odb 8_route.odb 8_2_eco.odb 8_3_trim.odb 9_final.odb 9_final.gds 9_final.png 9_final.summary

# The top's registers are balanced to the slice's mean flop arrival, which
# the slice's final report gives.
$(top_dir)/6_1_tree.odb.inputs: $(top_dir)/5_place.odb $(slice_dir)/9_final.odb flow/scripts/cts_top.tcl
$(top_dir)/6_1_tree.odb: $(top_dir)/6_1_tree.odb.inputs
	SLICE_REPORT=$(slice_dir)/9_final.rpt $(top_stage) flow/scripts/cts_top.tcl 2>&1 | tee $(top_dir)/logs/6_1_tree.log
	test -f $@

$(top_dir)/6_cts.odb.inputs: $(top_dir)/6_1_tree.odb flow/scripts/cts_repair.tcl flow/scripts/corners.tcl flow/scripts/stage_report.tcl
$(top_dir)/6_cts.odb: $(top_dir)/6_cts.odb.inputs
	$(top_stage) flow/scripts/cts_repair.tcl 2>&1 | tee $(top_dir)/logs/6_cts.log
	test -f $@

$(top_dir)/7_groute.odb.inputs: $(top_dir)/6_cts.odb flow/scripts/groute.tcl flow/scripts/stage_report.tcl
$(top_dir)/7_groute.odb: $(top_dir)/7_groute.odb.inputs
	$(top_stage) flow/scripts/groute.tcl 2>&1 | tee $(top_dir)/logs/7_groute.log
	test -f $@

$(top_dir)/8_route.odb.inputs: $(top_dir)/7_groute.odb flow/scripts/route.tcl
$(top_dir)/8_route.odb: $(top_dir)/8_route.odb.inputs
	$(top_stage) flow/scripts/route.tcl 2>&1 | tee $(top_dir)/logs/8_route.log
	test -f $@

# Hold misses left by extraction and the trunk halves' routed mismatch are
# mended on the routed database.
$(top_dir)/8_2_eco.odb.inputs: $(top_dir)/8_route.odb flow/scripts/eco.tcl
$(top_dir)/8_2_eco.odb: $(top_dir)/8_2_eco.odb.inputs
	$(top_stage) flow/scripts/eco.tcl 2>&1 | tee $(top_dir)/logs/8_2_eco.log
	test -f $@

$(top_dir)/8_3_trim.odb.inputs: $(top_dir)/8_2_eco.odb flow/scripts/trim.tcl
$(top_dir)/8_3_trim.odb: $(top_dir)/8_3_trim.odb.inputs
	$(top_stage) flow/scripts/trim.tcl 2>&1 | tee $(top_dir)/logs/8_3_trim.log
	test -f $@

$(top_dir)/9_final.odb.inputs: $(top_dir)/8_3_trim.odb flow/scripts/finish.tcl flow/scripts/stage_report.tcl
$(top_dir)/9_final.odb: $(top_dir)/9_final.odb.inputs
	ROUTED_DB=$(top_dir)/8_3_trim.odb $(top_stage) flow/scripts/finish.tcl 2>&1 | tee $(top_dir)/logs/9_final.log
	test -f $@

# The slices are streamed from their own GDS.
$(top_dir)/9_final.gds.inputs: $(top_dir)/9_final.odb $(slice_dir)/9_final.gds
$(top_dir)/9_final.gds: $(top_dir)/9_final.gds.inputs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
		--output $(top_dir)/klayout.lyt --reference-dir $(top_dir) --lef-files $(stream_lefs) $(top_lefs)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ras_top -rd in_def=$(CURDIR)/$(top_dir)/9_final.def \
		-rd in_files="$(stream_gds) $(CURDIR)/$(slice_dir)/9_final.gds" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(top_dir)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(top_dir)/logs/9_gds.log

$(top_dir)/9_final.png.inputs: $(top_dir)/9_final.odb flow/scripts/picture.tcl flow/scripts/picture.py
$(top_dir)/9_final.png: $(top_dir)/9_final.png.inputs
	PICTURE_DB=$(top_dir)/9_final.odb PICTURE_BOXES=$(top_dir)/9_final.boxes $(OPENROAD) flow/scripts/picture.tcl > $(top_dir)/logs/final_picture.log
	klayout -zz -rd boxes_file=$(top_dir)/9_final.boxes -rd png_file=$@ -rd width=1400 -rd height=560 \
		-r flow/scripts/picture.py

# The unit with each slice's own cells and banks, and no power grid. No
# prerequisites, so that a picture never rebuilds a stage.
.PHONY: unit-picture
UNIT_PICTURE ?= $(top_dir)/unit.png
UNIT_PICTURE_SIZE ?= 1400 560
unit-picture:
	test -f $(top_dir)/9_final.odb
	test -f $(slice_dir)/9_final.odb
	PICTURE_DB=$(top_dir)/9_final.odb SLICE_DB=$(slice_dir)/9_final.odb PICTURE_BOXES=$(top_dir)/unit.boxes \
		$(OPENROAD) flow/scripts/unit_picture.tcl > $(top_dir)/logs/unit_picture.log
	klayout -zz -rd boxes_file=$(top_dir)/unit.boxes -rd png_file=$(UNIT_PICTURE) -rd width=$(word 1,$(UNIT_PICTURE_SIZE)) \
		-rd height=$(word 2,$(UNIT_PICTURE_SIZE)) -r flow/scripts/picture.py

$(top_dir)/9_final.summary.inputs: $(top_dir)/9_final.odb
$(top_dir)/9_final.summary: $(top_dir)/9_final.summary.inputs
	$(call route_summary,$(top_dir),$(top_dir)/logs/8_2_eco.log)

# ---------------------------------------------------------------------------
# Inputs that every OpenROAD stage reads
# ---------------------------------------------------------------------------

# The stage scripts source the kit's libraries or corners, the level's
# settings, the stage report and the stitcher; the top's stages read the
# slice's abstract and its timing views too. Each stage's record lists them
# all, so that a change in any of them reruns the stages from the first.
flow_sourced = flow/scripts/libraries.tcl flow/scripts/corners.tcl flow/scripts/stage_report.tcl flow/scripts/stitch.tcl
slice_view_files = $(slice_dir)/ras_slice.lef $(foreach corner,slow typical fast,$(slice_dir)/ras_slice_$(corner).lib)
# The views stage writes the three Liberty views beside the abstract.
$(foreach corner,slow typical fast,$(slice_dir)/ras_slice_$(corner).lib): $(slice_dir)/ras_slice.lef ;
stage_records = $(patsubst %,$(1)/%.inputs,$(filter-out 1_synth.v,$(filter %.odb %.rpt %.lef,$(2))))
$(call stage_records,$(slice_dir),$(slice_outputs)): $(flow_sourced) flow/ras_slice/settings.tcl
$(call stage_records,$(top_dir),$(top_outputs)): $(flow_sourced) flow/ras_top/settings.tcl $(slice_view_files)
