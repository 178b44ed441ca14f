# Both outlines from the checkout to GDS, their sign-off and our own checks

.PHONY: signoff signoff-outline
SIGNOFF_OUT ?= build/signoff/make

# Each step stops the target on its first failure. The top's sign-off
# holds the committed pin order to the hand-off's, so the views come first. signoff run ends with
# exit 0 on SIGNOFF OPEN and PARTIAL too, so its verdict line is read.
signoff_run = signoff run signoff/$(1).toml -D rev=$(REV) -j $(FLOW_THREADS) --out $(SIGNOFF_OUT)/$(1)_$(REV) \
	> $(SIGNOFF_OUT)/$(1)_$(REV).log 2>&1; tail -1 $(SIGNOFF_OUT)/$(1)_$(REV).log; \
	grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/$(1)_$(REV).log

signoff:
	$(MAKE) --no-print-directory signoff-outline REV=r1
	$(MAKE) --no-print-directory signoff-outline REV=r2
	$(MAKE) --no-print-directory pins-compare
	@echo "make signoff: both outlines passed"

signoff-outline:
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory slice-gds slice-views slice-summary top-gds top-summary
	$(call signoff_run,ras_slice)
	$(MAKE) --no-print-directory handoff
	$(call signoff_run,ras_top)
	$(MAKE) --no-print-directory check-floorplan check-floorplan-top
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=build/flat/$(REV)
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=9_final
	$(MAKE) --no-print-directory four-state
	$(MAKE) --no-print-directory vt-share VT_STAGE=9_final
