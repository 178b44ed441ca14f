# Both outlines from the checkout to GDS, the leakage ECO of release 1.1,
# its sign-off and our own checks
#
# The steps below form one graph that make runs with SIGNOFF_JOBS jobs and
# --keep-going, so that a failed step stops only the steps behind it. Each
# step is one make of one outline (REV), run with -j1, so that the stages of
# a level never run side by side. r2 starts from r1's netlist and chain order
# (the r1 global placement of each level), so its builds wait for those.
# What ships is the ECO'd design: each level's ECO reads its 1.0 final
# database, and the sign-off runs are those of the ECO configurations. The
# 1.0 configurations are not run here (make signoff-1.0 runs them).
#
# Two top detailed routes take 16 to 18 GB each, so the two slice sign-offs
# run one after the other beside them. Every step's time and largest process
# go into steps.txt, and the machine's memory into memory.txt.

.PHONY: signoff signoff-steps
SIGNOFF_OUT ?= build/signoff/make
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SLICE_SIGNOFF_THREADS ?= 5
TOP_SIGNOFF_THREADS ?= 6

measured = /usr/bin/time -f "%e s, %M kB: $@" -a -o $(SIGNOFF_OUT)/steps.txt

# signoff run ends with exit 0 on SIGNOFF OPEN and PARTIAL too, so its
# verdict line is read. Arguments: configuration, outline, cores.
signoff_run = $(measured) signoff run signoff/$(1).toml -D rev=$(2) $(SIGNOFF_FLAGS) -j $(3) --out $(SIGNOFF_OUT)/$(1)_$(2) \
	> $(SIGNOFF_OUT)/$(1)_$(2).log 2>&1; tail -1 $(SIGNOFF_OUT)/$(1)_$(2).log; \
	grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/$(1)_$(2).log

outline_make = $(measured) $(MAKE) --no-print-directory -j1 REV=$(1)

# The own checks of one outline. Arguments: outline.
define own_checks
	$(call outline_make,$(1)) check-floorplan check-floorplan-top
	$(call outline_make,$(1)) flat-timing FLAT_OUT=build/flat/$(1)
	$(call outline_make,$(1)) scan-shift SCAN_STAGE=9_final
	$(call outline_make,$(1)) four-state
	$(call outline_make,$(1)) vt-share VT_STAGE=9_final
endef

signoff:
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/steps.txt
	date -u +"make signoff: start %Y-%m-%d %H:%M:%S" | tee $(SIGNOFF_OUT)/times.txt
	scripts/memory_log.sh $(SIGNOFF_OUT)/memory.txt $$PPID > /dev/null 2>&1 &
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-steps
	date -u +"make signoff: end %Y-%m-%d %H:%M:%S" | tee -a $(SIGNOFF_OUT)/times.txt
	@echo "make signoff: both outlines passed"

signoff-steps: so-sign-leak-top-r1 so-sign-leak-top-r2 so-leak-checks-r1 so-leak-checks-r2
	$(MAKE) --no-print-directory -j1 leakage-pins-compare

# Release 1.0 as it was signed off: the 1.0 configurations and own checks
.PHONY: signoff-1.0 signoff-1.0-steps
signoff-1.0:
	mkdir -p $(SIGNOFF_OUT)
	date -u +"make signoff-1.0: start %Y-%m-%d %H:%M:%S" | tee $(SIGNOFF_OUT)/times.txt
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-1.0-steps
	date -u +"make signoff-1.0: end %Y-%m-%d %H:%M:%S" | tee -a $(SIGNOFF_OUT)/times.txt

signoff-1.0-steps: so-checks-r1 so-checks-r2
	$(MAKE) --no-print-directory -j1 pins-compare

.PHONY: so-slice-global-r1 so-slice-r1 so-slice-r2 so-top-global-r1 so-top-r1 so-top-r2 \
	so-sign-slice-r1 so-sign-slice-r2 so-handoff-r1 so-handoff-r2 so-sign-top-r1 so-sign-top-r2 \
	so-checks-r1 so-checks-r2

stamp = date -u +"%H:%M:%S $@" >> $(SIGNOFF_OUT)/times.txt

so-slice-global-r1:
	$(call outline_make,r1) slice-global
	$(stamp)
so-slice-r1: so-slice-global-r1
	$(call outline_make,r1) slice-gds slice-views slice-summary
	$(stamp)
so-slice-r2: so-slice-global-r1
	$(call outline_make,r2) slice-gds slice-views slice-summary
	$(stamp)
so-top-global-r1: so-slice-r1
	$(call outline_make,r1) top-global
	$(stamp)
so-top-r1: so-top-global-r1
	$(call outline_make,r1) top-gds top-summary
	$(stamp)
so-top-r2: so-slice-r2 so-top-global-r1
	$(call outline_make,r2) top-gds top-summary
	$(stamp)

so-sign-slice-r1: so-slice-r1
	$(call signoff_run,ras_slice,r1,$(SLICE_SIGNOFF_THREADS))
	$(stamp)
so-sign-slice-r2: so-slice-r2 so-slice-r1
	$(call signoff_run,ras_slice,r2,$(SLICE_SIGNOFF_THREADS))
	$(stamp)

# The top's sign-off holds the committed pin order to the hand-off's, and its
# levels check reads the slice's sign-off report.
so-handoff-r1: so-top-r1
	$(call outline_make,r1) handoff
	$(stamp)
so-handoff-r2: so-top-r2
	$(call outline_make,r2) handoff
	$(stamp)
so-sign-top-r1: so-handoff-r1 so-sign-slice-r1
	$(call signoff_run,ras_top,r1,$(TOP_SIGNOFF_THREADS))
	$(stamp)
so-sign-top-r2: so-handoff-r2 so-sign-slice-r2 so-top-r1
	$(call signoff_run,ras_top,r2,$(TOP_SIGNOFF_THREADS))
	$(stamp)

so-checks-r1: so-sign-top-r1
	$(call own_checks,r1)
	$(stamp)
so-checks-r2: so-sign-top-r2 so-checks-r1
	$(call own_checks,r2)
	$(stamp)

# ---------------------------------------------------------------------------
# Leakage ECO (eco/leakage.mk)
# ---------------------------------------------------------------------------

.PHONY: so-leak-slice-r1 so-leak-slice-r2 so-sign-leak-slice-r1 so-sign-leak-slice-r2 so-leak-top-r1 \
	so-leak-top-r2 so-leak-handoff-r1 so-leak-handoff-r2 so-sign-leak-top-r1 so-sign-leak-top-r2 \
	so-leak-checks-r1 so-leak-checks-r2

# The own checks of one ECO'd outline. The ECO moves no cell, so the
# floorplan check reads the 1.0 placement, which [frozen] holds the final
# database to. Flat timing runs in the top's ECO step, before its GDS.
define leak_checks
	$(call outline_make,$(1)) check-floorplan check-floorplan-top
	$(call outline_make,$(1)) leakage-scan-shift
	$(call outline_make,$(1)) four-state
	$(call outline_make,$(1)) leakage-vt-share
	$(call outline_make,$(1)) leakage
endef

so-leak-slice-r1: so-slice-r1
	$(call outline_make,r1) slice-leakage-gds slice-leakage-views
	$(stamp)
so-leak-slice-r2: so-slice-r2
	$(call outline_make,r2) slice-leakage-gds slice-leakage-views
	$(stamp)
so-sign-leak-slice-r1: so-leak-slice-r1
	$(call signoff_run,ras_slice_leakage,r1,$(SLICE_SIGNOFF_THREADS))
	$(stamp)
so-sign-leak-slice-r2: so-leak-slice-r2 so-sign-leak-slice-r1
	$(call signoff_run,ras_slice_leakage,r2,$(SLICE_SIGNOFF_THREADS))
	$(stamp)

so-leak-top-r1: so-top-r1 so-leak-slice-r1
	$(call outline_make,r1) top-leakage leakage-flat top-leakage-gds
	$(stamp)
so-leak-top-r2: so-top-r2 so-leak-slice-r2
	$(call outline_make,r2) top-leakage leakage-flat top-leakage-gds
	$(stamp)
so-leak-handoff-r1: so-leak-top-r1
	$(call outline_make,r1) leakage-handoff
	$(stamp)
so-leak-handoff-r2: so-leak-top-r2
	$(call outline_make,r2) leakage-handoff
	$(stamp)
so-sign-leak-top-r1: so-leak-handoff-r1 so-sign-leak-slice-r1
	$(call signoff_run,ras_top_leakage,r1,$(TOP_SIGNOFF_THREADS))
	$(stamp)
so-sign-leak-top-r2: so-leak-handoff-r2 so-sign-leak-slice-r2
	$(call signoff_run,ras_top_leakage,r2,$(TOP_SIGNOFF_THREADS))
	$(stamp)

# The own checks read databases only, so they run beside the top's sign-off.
so-leak-checks-r1: so-leak-handoff-r1
	$(call leak_checks,r1)
	$(stamp)
so-leak-checks-r2: so-leak-handoff-r2 so-leak-checks-r1
	$(call leak_checks,r2)
	$(stamp)
