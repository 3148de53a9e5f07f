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

# signoff_run NAME,ARGUMENTS,JOBS: a sign-off run counts only with SIGNOFF
# PASS, since OPEN and PARTIAL also end with status 0
signoff_run = echo "signoff: $(1)"; \
  signoff run $(2) --record -j $(3) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_LOGS)/$(1).log | tail -n 1); \
  if [[ $$verdict == "SIGNOFF PASS"* ]]; then result=PASS; else result=FAIL; fi; \
  printf '%-4s  %-28s %s\n' $$result '$(1)' "$${verdict:-no verdict}" >> $(SIGNOFF_SUMMARY)

# The two revisions of the top build and sign off side by side, each on
# SIGNOFF_TOP_THREADS, while the slice's sign-off takes the rest
SIGNOFF_TOP_THREADS   ?= 6
SIGNOFF_SLICE_THREADS ?= 3
SIGNOFF_RUN_THREADS   ?= 7

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_SUMMARY)

# The slice and the top's netlist, which both revisions share
	@$(call signoff_step,build-prec_slice,$(MAKE) --no-print-directory slice)
	@$(call signoff_step,synth-prec_top,$(MAKE) --no-print-directory synth-top)

# Both revisions to GDS, beside the slice's sign-off
	@{ $(call signoff_run,signoff-prec_slice,signoff/prec_slice.toml,$(SIGNOFF_SLICE_THREADS)); } & \
	$(foreach variant,$(SIGNOFF_VARIANTS),\
	  { $(call signoff_step,build-prec_top-$(variant),$(MAKE) --no-print-directory final-top \
	    TOP_REVISION=$(variant) THREADS=$(SIGNOFF_TOP_THREADS)); } & ) \
	wait

# Sign-off of both revisions, which reads the slice's run
	@$(foreach variant,$(SIGNOFF_VARIANTS),\
	  { $(call signoff_run,signoff-prec_top-$(variant),signoff/prec_top.toml -D variant=$(variant),$(SIGNOFF_RUN_THREADS)); } & ) \
	wait

# Own checks on the netlists and parasitics that sign-off wrote, each
# revision beside the other
	@{ $(call signoff_step,scan-shift-prec_slice,$(PYTHON) scripts/scan_shift_sim.py prec_slice --threads 2); } & \
	$(foreach variant,$(SIGNOFF_VARIANTS),\
	  { $(call signoff_step,scan-shift-prec_top-$(variant),$(PYTHON) scripts/scan_shift_sim.py prec_top --variant $(variant) --threads 2);\
	    $(call signoff_step,four-state-prec_top-$(variant),$(PYTHON) scripts/four_state_sim.py --variant $(variant)); } & \
	  { $(call signoff_step,flat-timing-prec_top-$(variant),$(PYTHON) scripts/flat_timing.py --variant $(variant) --threads 4); } & \
	  { $(foreach corner,SS FF,$(call signoff_step,boundary-prec_top-$(variant)-$(corner),$(PYTHON) scripts/boundary_compare.py \
	      --variant $(variant) --corner $(corner) --threads 2 --out $(BUILD)/own_checks/boundary/$(variant)_$(corner));) } & ) \
	wait
	@$(call signoff_step,targets,$(ODB_PYTHON) -exit scripts/check_targets.py --variants $(SIGNOFF_VARIANTS))
	@$(call signoff_step,compare-top,$(MAKE) --no-print-directory compare-top)

# Verdict
	@echo
	@cat $(SIGNOFF_SUMMARY)
	@if grep -q '^FAIL' $(SIGNOFF_SUMMARY); then \
	  echo "signoff: $$(grep -c '^FAIL' $(SIGNOFF_SUMMARY)) of $$(wc -l < $(SIGNOFF_SUMMARY)) steps failed"; exit 1; \
	fi
	@echo "signoff: every level passed sign-off and the project's checks"
