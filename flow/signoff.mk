# ----------------------------------------------------------------------------
# signoff.mk    Full rebuild, sign-off runs and the project's checks
# ----------------------------------------------------------------------------

SIGNOFF_VARIANTS := base reduced
SIGNOFF_LOGS     := $(BUILD)/own_checks/signoff
SIGNOFF_SUMMARY  := $(SIGNOFF_LOGS)/summary.txt

# signoff_step NAME,COMMAND: runs a step whatever failed before it, with its
# output in its own log, and adds its outcome to the summary
signoff_step = echo "signoff: $(1)"; \
  if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
  printf '%-4s  %-28s %s\n' $$result '$(1)' '$(SIGNOFF_LOGS)/$(1).log' >> $(SIGNOFF_SUMMARY)

# signoff_run NAME,ARGUMENTS: a sign-off run counts only with SIGNOFF PASS,
# since OPEN and PARTIAL also end with status 0
signoff_run = echo "signoff: $(1)"; \
  signoff run $(2) -j $(THREADS) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_LOGS)/$(1).log | tail -n 1); \
  if [[ $$verdict == "SIGNOFF PASS"* ]]; then result=PASS; else result=FAIL; fi; \
  printf '%-4s  %-28s %s\n' $$result '$(1)' "$${verdict:-no verdict}" >> $(SIGNOFF_SUMMARY)

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_SUMMARY)

# Every level to GDS
	@$(call signoff_step,build-prec_slice,$(MAKE) --no-print-directory slice)
	@$(foreach variant,$(SIGNOFF_VARIANTS),\
	  $(call signoff_step,build-prec_top-$(variant),$(MAKE) --no-print-directory final-top TOP_REVISION=$(variant));)

# Sign-off of each level, the slice first since the top's levels check reads its run
	@$(call signoff_run,signoff-prec_slice,signoff/prec_slice.toml)
	@$(foreach variant,$(SIGNOFF_VARIANTS),\
	  $(call signoff_run,signoff-prec_top-$(variant),signoff/prec_top.toml -D variant=$(variant));)

# Own checks on the netlists and parasitics that sign-off wrote
	@$(call signoff_step,scan-shift-prec_slice,$(PYTHON) scripts/scan_shift_sim.py prec_slice --threads $(THREADS))
	@$(foreach variant,$(SIGNOFF_VARIANTS),\
	  $(call signoff_step,scan-shift-prec_top-$(variant),$(PYTHON) scripts/scan_shift_sim.py prec_top --variant $(variant) --threads $(THREADS));\
	  $(call signoff_step,four-state-prec_top-$(variant),$(PYTHON) scripts/four_state_sim.py --variant $(variant));\
	  $(call signoff_step,flat-timing-prec_top-$(variant),$(PYTHON) scripts/flat_timing.py --variant $(variant) --threads $(THREADS));)
	@$(call signoff_step,targets,$(ODB_PYTHON) -exit scripts/check_targets.py --variants $(SIGNOFF_VARIANTS))

# Verdict
	@echo
	@cat $(SIGNOFF_SUMMARY)
	@if grep -q '^FAIL' $(SIGNOFF_SUMMARY); then \
	  echo "signoff: $$(grep -c '^FAIL' $(SIGNOFF_SUMMARY)) of $$(wc -l < $(SIGNOFF_SUMMARY)) steps failed"; exit 1; \
	fi
	@echo "signoff: every level passed sign-off and the project's checks"
