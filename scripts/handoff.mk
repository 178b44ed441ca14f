# Hand-off views of both levels of one outline

# The views are read from the final databases of slice_dir and top_dir
# without prerequisites, so that packaging never reruns a flow stage. Every
# file it needs is tested first.
HANDOFF_DIR ?= build/handoff/$(REV)
handoff_slice = $(HANDOFF_DIR)/ras_slice
handoff_top = $(HANDOFF_DIR)/ras_top
handoff_work = $(HANDOFF_DIR)/work
handoff_roles = SS:slow TT:typical FF:fast
register_file_libs = $(filter-out %/ras_slice_slow.lib,$(top_libs))

level_final = 9_final.odb 9_final.v 9_final.spef 9_final.gds scan_chains.txt scan_order.txt
slice_final = $(foreach file,$(level_final) ras_slice.lef ras_slice_slow.lib ras_slice_typical.lib \
	ras_slice_fast.lib,$(slice_dir)/$(file))
top_final = $(foreach file,$(level_final),$(top_dir)/$(file))

.PHONY: handoff handoff-files handoff-slice handoff-top handoff-top-views pin-order pin-order-update

handoff: handoff-slice handoff-top pin-order
	git describe --always --dirty --abbrev=40 > $(HANDOFF_DIR)/sources.txt
	for level in $(slice_dir) $(top_dir); do \
		echo "$$level $$(sha256sum < $$level/9_final.odb | cut -d' ' -f1)"; \
	done >> $(HANDOFF_DIR)/sources.txt
	cd $(HANDOFF_DIR) && sha256sum ras_slice/* ras_top/* pin_order.tsv > SHA256SUMS

handoff-files:
	for file in $(slice_final) $(top_final); do \
		test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done

# Netlist, layout, parasitics and scan chains as the flow wrote them. The
# kit has one extraction rule set, so each corner's SPEF is the same
# extraction.
define handoff_copy
	mkdir -p $(2) $(handoff_work)
	cp $(1)/9_final.gds $(2)/$(3).gds
	cp $(1)/9_final.v $(2)/$(3).v
	for role in slow typical fast; do cp $(1)/9_final.spef $(2)/$(3)_$$role.spef; done
	cp $(1)/scan_chains.txt $(2)/$(3).scan_chains.tsv
	cp $(1)/scan_order.txt $(2)/$(3).scan_order.tsv
endef

# Each mode's SDC as read on the final database, with its port budgets
# referred to a named register. Every view is removed before its session, so
# that a failed session cannot leave an old one in place.
define handoff_sdc
	for mode in func shift; do \
		rm -f $(2)/$(3).$$mode.sdc; \
		LEVEL=$(3) VIEW_DB=$(1)/9_final.odb VIEW_SPEF=$(1)/9_final.spef VIEW_SDC=constraints/$(3).$$mode.sdc \
			VIEW_OUT=$(2)/$(3).$$mode.sdc VIEW_CLOCKS=$(handoff_work)/$(3)_$$mode.clock MACRO_LIBS="$(4)" \
			$(OPENROAD) scripts/handoff_sdc.tcl > $(handoff_work)/$(3)_sdc_$$mode.log 2>&1 || exit 1; \
		test -s $(2)/$(3).$$mode.sdc || exit 1; \
	done
endef

handoff-slice: handoff-files
	$(call handoff_copy,$(slice_dir),$(handoff_slice),ras_slice)
	cp $(slice_dir)/ras_slice.lef $(slice_dir)/ras_slice_{slow,typical,fast}.lib $(handoff_slice)/
	$(call handoff_sdc,$(slice_dir),$(handoff_slice),ras_slice,$(slice_libs))

handoff-top: handoff-files handoff-top-views
	$(call handoff_copy,$(top_dir),$(handoff_top),ras_top)
	$(call handoff_sdc,$(top_dir),$(handoff_top),ras_top,$(top_libs))
	( printf 'corner\tclock\tclock_pin_driver\tmean_arrival_ps\n'; \
	  cat $(handoff_work)/ras_top_{slow,typical,fast}.clock $(handoff_work)/ras_top_func.clock ) \
		> $(handoff_top)/clock_arrival.tsv

# The unit's abstract and timing views, one corner a session, each reading
# the slice's view of its corner for the four slices
handoff-top-views: handoff-files
	mkdir -p $(handoff_top) $(handoff_work)
	sed '/^set_driving_cell/d' constraints/ras_top.func.sdc > $(handoff_work)/ras_top.func.view.sdc
	rm -f $(handoff_top)/ras_top.lef $(handoff_top)/ras_top_*.lib
	for pair in $(handoff_roles); do \
		corner=$${pair%:*}; role=$${pair#*:}; \
		LEVEL=ras_top LIB_CORNER=$$corner VIEW_DB=$(top_dir)/9_final.odb VIEW_SPEF=$(top_dir)/9_final.spef \
			VIEW_SDC=$(handoff_work)/ras_top.func.view.sdc VIEW_OUT=$(handoff_top) VIEW_WORK=$(handoff_work) \
			MACRO_LIBS="$(register_file_libs) $(CURDIR)/$(slice_dir)/ras_slice_$$role.lib" \
			$(OPENROAD) scripts/handoff_views.tcl > $(handoff_work)/ras_top_views_$$corner.log 2>&1 || exit 1; \
		test -s $(handoff_top)/ras_top_$$role.lib || exit 1; \
	done
	test -s $(handoff_top)/ras_top.lef

# Pin order of both levels, which doc/pin_order_$(REV).tsv keeps
pin-order: handoff-files
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/pin_order.tsv
	PIN_OUTLINE=$(REV) PIN_LEVELS="ras_top $(top_dir)/9_final.odb ras_slice $(slice_dir)/9_final.odb" \
		PIN_TABLE=$(HANDOFF_DIR)/pin_order.tsv $(OPENROAD) scripts/pin_order.tcl
	cmp -s $(HANDOFF_DIR)/pin_order.tsv doc/pin_order_$(REV).tsv || \
		echo "pin order of $(REV) differs from doc/pin_order_$(REV).tsv (make pin-order-update)"

pin-order-update: pin-order
	cp $(HANDOFF_DIR)/pin_order.tsv doc/pin_order_$(REV).tsv
