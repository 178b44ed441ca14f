# Standard-cell leakage of both levels of one outline, release 1.0 and ECO'd

# Like the hand-off, the reports read final databases without prerequisites,
# so that no report can rerun a flow stage. Every file is tested first.
LEAKAGE_BASE_SLICE_DIR ?= build/ras_slice/$(REV)
LEAKAGE_BASE_TOP_DIR ?= build/ras_top/$(REV)
LEAKAGE_ECO_SLICE_DIR ?= build/leakage/ras_slice/$(REV)
LEAKAGE_ECO_TOP_DIR ?= build/leakage/ras_top/$(REV)
LEAKAGE_OUT ?= build/leakage/report/$(REV)

leakage_openroad = openroad -no_init -exit -threads 4
leakage_corners = SS TT FF
leakage_role_SS = slow
leakage_role_TT = typical
leakage_role_FF = fast
leakage_slice_macros = $(KIT)/lib/NLDM/fakeregfile_128x64.lib
leakage_top_macros = $(KIT)/lib/NLDM/fakeregfile_128x64.lib $(KIT)/lib/NLDM/fakeregfile_64x64.lib
leakage_top_views = $(leakage_top_macros) $(CURDIR)/$(1)/ras_slice_$(leakage_role_$(2)).lib

# Table row of one report: level, outline, corner, then the columns
leakage_columns = std_cell_leakage_uw std_cells slvt_cells slvt_leakage_uw lvt_cells lvt_leakage_uw \
	rvt_cells rvt_leakage_uw physical_cells macro_leakage_uw register_files
leakage_row = { figure[$$2] = $$3 } END { printf "%s\t%s\t%s", figure["level"], outline, figure["corner"]; \
	count = split(columns, name); for (i = 1; i <= count; i++) printf "\t%s", figure[name[i]]; print "" }

.PHONY: leakage leakage-base leakage-eco-figures leakage-bad leakage-record

# One session: report name, database folder, corner, macro views
define leakage_report
	rm -f $(1).txt
	LEAKAGE_DB=$(2)/9_final.odb LEAKAGE_REPORT=$(1).txt LIB_CORNER=$(3) MACRO_LIBS="$(4)" \
		$(leakage_openroad) scripts/leakage.tcl > $(1).log 2>&1 || { tail -n 3 $(1).log; exit 1; }

endef

# Both levels at every corner: report folder, slice folder, top folder,
# outline. The top reads the slice view of each corner from the slice
# folder beside it.
define leakage_outline
	for file in $(2)/9_final.odb $(3)/9_final.odb $(foreach role,slow typical fast,$(2)/ras_slice_$(role).lib); do \
		test -f $$file || { echo "leakage: $$file is missing"; exit 1; }; \
	done
	mkdir -p $(1)
	$(foreach corner,$(leakage_corners),$(call leakage_report,$(1)/ras_slice_$(corner),$(2),$(corner),$(leakage_slice_macros)))
	$(foreach corner,$(leakage_corners),$(call leakage_report,$(1)/ras_top_$(corner),$(3),$(corner),$(call leakage_top_views,$(2),$(corner))))
	for report in $(foreach level,ras_slice ras_top,$(foreach corner,$(leakage_corners),$(1)/$(level)_$(corner).txt)); do \
		awk -v outline=$(4) -v columns="$(leakage_columns)" '$(leakage_row)' $$report; \
	done > $(1).tsv
	sha256sum $(2)/9_final.odb $(3)/9_final.odb > $(1).sha256
endef

leakage-base:
	$(call leakage_outline,$(LEAKAGE_OUT)/base,$(LEAKAGE_BASE_SLICE_DIR),$(LEAKAGE_BASE_TOP_DIR),$(REV))

leakage-eco-figures:
	$(call leakage_outline,$(LEAKAGE_OUT)/eco,$(LEAKAGE_ECO_SLICE_DIR),$(LEAKAGE_ECO_TOP_DIR),$(REV))

# Recovery at SS of each level against 1.0. Both levels are checked before
# the target fails, so that one miss does not hide the other.
leakage: leakage-base leakage-eco-figures
	status=0; \
	for level in ras_slice ras_top; do \
		LEAKAGE_BEFORE=$(LEAKAGE_OUT)/base/$${level}_SS.txt LEAKAGE_AFTER=$(LEAKAGE_OUT)/eco/$${level}_SS.txt \
			$(leakage_openroad) scripts/leakage.tcl > $(LEAKAGE_OUT)/check_$$level.log 2>&1 || status=1; \
		sed '1,/ORD-0030/d' $(LEAKAGE_OUT)/check_$$level.log; \
	done; \
	exit $$status

# The check must reject the 1.0 slice given as its own ECO, a report with
# a broken line, and a corner whose Liberty is incomplete. The last reads a
# kit of links with one SS file left out.
leakage_bad = build/leakage/bad
leakage_bad_kit = $(leakage_bad)/kit/platforms/asap7
leakage_bad_lib = asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz

leakage-bad:
	test -f $(LEAKAGE_BASE_SLICE_DIR)/9_final.odb
	rm -rf $(leakage_bad)
	mkdir -p $(leakage_bad)/base $(leakage_bad)/eco $(leakage_bad_kit)/lib/NLDM
	$(call leakage_report,$(leakage_bad)/base/ras_slice_SS,$(LEAKAGE_BASE_SLICE_DIR),SS,$(leakage_slice_macros))
	$(call leakage_report,$(leakage_bad)/eco/ras_slice_SS,$(LEAKAGE_BASE_SLICE_DIR),SS,$(leakage_slice_macros))
	if LEAKAGE_BEFORE=$(leakage_bad)/base/ras_slice_SS.txt LEAKAGE_AFTER=$(leakage_bad)/eco/ras_slice_SS.txt \
		$(leakage_openroad) scripts/leakage.tcl > $(leakage_bad)/same.log 2>&1; then \
		echo "leakage check passed the 1.0 slice as its own ECO"; exit 1; fi
	grep "LEAKAGE FAIL ras_slice standard-cell leakage at SS is 0.0% below 1.0" $(leakage_bad)/same.log
	sed '/^FIGURE std_cell_leakage_uw/s/$$/ uW/' $(leakage_bad)/eco/ras_slice_SS.txt > $(leakage_bad)/eco/broken.txt
	if LEAKAGE_BEFORE=$(leakage_bad)/base/ras_slice_SS.txt LEAKAGE_AFTER=$(leakage_bad)/eco/broken.txt \
		$(leakage_openroad) scripts/leakage.tcl > $(leakage_bad)/broken.log 2>&1; then \
		echo "leakage check passed a broken report"; exit 1; fi
	grep "LEAKAGE FAIL cannot parse line 4 of $(leakage_bad)/eco/broken.txt" $(leakage_bad)/broken.log
	ln -s $(KIT)/liberty_suppressions.tcl $(leakage_bad_kit)/
	ln -s $(KIT)/lib/NLDM/* $(leakage_bad_kit)/lib/NLDM/
	rm $(leakage_bad_kit)/lib/NLDM/$(leakage_bad_lib)
	if FLOW_HOME=$(CURDIR)/$(leakage_bad)/kit LEAKAGE_DB=$(LEAKAGE_BASE_SLICE_DIR)/9_final.odb LIB_CORNER=SS \
		MACRO_LIBS="$(leakage_slice_macros)" $(leakage_openroad) scripts/leakage.tcl > $(leakage_bad)/missing.log 2>&1; then \
		echo "leakage report passed a corner without $(leakage_bad_lib)"; exit 1; fi
	grep "LEAKAGE FAIL Liberty of corner SS: .*$(leakage_bad_lib)" $(leakage_bad)/missing.log

# Release 1.0 figures of both outlines, kept in runs/
leakage-record:
	$(call leakage_outline,build/leakage/report/r1/base,build/ras_slice/r1,build/ras_top/r1,r1)
	$(call leakage_outline,build/leakage/report/r2/base,build/ras_slice/r2,build/ras_top/r2,r2)
	( echo "# make leakage-record: leakage of the release 1.0 final databases in uW, taps and fillers at zero"; \
	  echo "level outline corner $(leakage_columns)" | tr ' ' '\t'; \
	  cat build/leakage/report/r1/base.tsv build/leakage/report/r2/base.tsv ) > runs/leakage_1_0.tsv
