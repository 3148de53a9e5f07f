# ----------------------------------------------------------------------------
# handoff.mk    Views of prec_top for chip integration
# ----------------------------------------------------------------------------

# The views are taken from the final files as they stand. None of them is a
# prerequisite, so that a hand-off never rebuilds the top or the slice: the
# stamps name them and stop on a missing one.
HANDOFF_TOP_DIR     ?= $(TOP_RUN_DIR)
HANDOFF_SLICE_DIR   ?= $(BUILD)/slice
HANDOFF_OUT         ?= $(BUILD)/handoff/$(TOP_REVISION)
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE_DIR)/views
HANDOFF_LOGS        := $(HANDOFF_OUT)/logs
HANDOFF_READS       := $(HANDOFF_OUT)/read_back

HANDOFF_TOP_FILES   := $(addprefix $(HANDOFF_TOP_DIR)/,7_final.odb 7_final.v 7_final.spef 7_final.gds)
HANDOFF_SLICE_FILES := $(HANDOFF_SLICE_DIR)/7_final.spef \
                       $(addprefix $(HANDOFF_SLICE_VIEWS)/,prec_slice.v prec_slice.lef prec_slice_ss.lib \
                         prec_slice_tt.lib prec_slice_ff.lib)

export HANDOFF_TOP_DIR HANDOFF_SLICE_VIEWS HANDOFF_OUT

HANDOFF_LIBS_ss := $(LIBS_SS)
HANDOFF_LIBS_tt := $(call kit_libs,LVT,TT) $(call kit_libs,SLVT,TT) $(SRAM_LIB)
HANDOFF_LIBS_ff := $(LIBS_FF)

# The kit's extraction rules hold one RC corner, so one SPEF of each level
# serves every corner and is linked under each corner's name
HANDOFF_CORNERS     := ss tt ff
HANDOFF_SPEF        := $(foreach level,prec_top prec_slice,$(HANDOFF_OUT)/$(level).spef \
                         $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(level)_$(corner).spef))
HANDOFF_COPIES      := $(addprefix $(HANDOFF_OUT)/,prec_top.gds prec_top.v prec_slice.v prec_slice.lef \
                         prec_slice_ss.lib prec_slice_tt.lib prec_slice_ff.lib) $(HANDOFF_SPEF)
HANDOFF_TIMING      := $(addprefix $(HANDOFF_OUT)/,prec_top_ss.lib prec_top_tt.lib prec_top_ff.lib \
                         prec_top_shift_ss.lib prec_top_shift_tt.lib prec_top_shift_ff.lib \
                         prec_top_func.sdc prec_top_shift.sdc)
HANDOFF_VIEWS       := $(HANDOFF_COPIES) $(HANDOFF_TIMING) $(HANDOFF_OUT)/prec_top.lef $(HANDOFF_OUT)/prec_top_pins.csv

# ============================================================================
# Final files
# ============================================================================

$(HANDOFF_OUT)/copies.stamp: FORCE
	@for file in $(HANDOFF_TOP_FILES) $(HANDOFF_SLICE_FILES); do \
	  [[ -f $$file ]] || { echo "handoff: $$file is missing; build the revision to GDS first"; exit 1; }; \
	done
	@$(STAMP) $@ $(HANDOFF_TOP_FILES) $(HANDOFF_SLICE_FILES)

$(HANDOFF_COPIES) &: $(HANDOFF_OUT)/copies.stamp
	cp $(HANDOFF_TOP_DIR)/7_final.gds $(HANDOFF_OUT)/prec_top.gds
	cp $(HANDOFF_TOP_DIR)/7_final.v $(HANDOFF_OUT)/prec_top.v
	cp $(HANDOFF_TOP_DIR)/7_final.spef $(HANDOFF_OUT)/prec_top.spef
	cp $(HANDOFF_SLICE_DIR)/7_final.spef $(HANDOFF_OUT)/prec_slice.spef
	cp $(addprefix $(HANDOFF_SLICE_VIEWS)/,prec_slice.v prec_slice.lef prec_slice_ss.lib prec_slice_tt.lib \
	  prec_slice_ff.lib) $(HANDOFF_OUT)
	for corner in $(HANDOFF_CORNERS); do \
	  ln -sfn prec_top.spef $(HANDOFF_OUT)/prec_top_$$corner.spef; \
	  ln -sfn prec_slice.spef $(HANDOFF_OUT)/prec_slice_$$corner.spef; \
	done

# ============================================================================
# Abstract and pin list
# ============================================================================

$(HANDOFF_OUT)/abstract.stamp: $(HANDOFF_OUT)/copies.stamp FORCE
	@$(STAMP) $@ $(HANDOFF_TOP_DIR)/7_final.odb flow/handoff/abstract.tcl

$(HANDOFF_OUT)/prec_top.lef: $(HANDOFF_OUT)/abstract.stamp
	$(call run_logged,$(HANDOFF_LOGS)/abstract.log,\
	  HANDOFF_LEF=$@ $(OPENROAD_RUN) flow/handoff/abstract.tcl)

$(HANDOFF_OUT)/pins.stamp: $(HANDOFF_OUT)/copies.stamp FORCE
	@$(STAMP) $@ $(HANDOFF_TOP_DIR)/7_final.odb flow/py/pin_list.py

$(HANDOFF_OUT)/prec_top_pins.csv: $(HANDOFF_OUT)/pins.stamp
	$(call run_logged,$(HANDOFF_LOGS)/pin_list.log,\
	  $(ODB_PYTHON) flow/py/pin_list.py --revision $(TOP_REVISION) $(HANDOFF_TOP_DIR)/7_final.odb $@)

# ============================================================================
# Timing models and constraints
# ============================================================================

# The flat sessions run in OpenSTA itself, which can give a slice's SPEF the
# path of its instance
HANDOFF_STA    ?= sta -no_init -no_splash -exit -threads $(THREADS)
HANDOFF_MODELS := $(HANDOFF_OUT)/model
HANDOFF_MODES  := func_ss func_tt func_ff shift_ss shift_tt shift_ff

# handoff_ports MODE,CORNER: flat timing of the mode and corner, which gives
# every port's derated check and delay
handoff_ports = $(call run_logged,$(HANDOFF_LOGS)/ports_$(1)_$(2).log,\
  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS='$(HANDOFF_LIBS_$(2))' \
  HANDOFF_ASYNC_INPUTS='$(TOP_ASYNC_INPUTS)' HANDOFF_PORTS=$(HANDOFF_MODELS)/$(1)_$(2).ports \
  $(HANDOFF_STA) flow/handoff/port_timing.tcl)

# handoff_model MODE,CORNER: one timing model a session, written by
# write_timing_model over the slice views, with the flat figures put in
handoff_model = $(call run_logged,$(HANDOFF_LOGS)/model_$(1)_$(2).log,\
  SIGNOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS='$(HANDOFF_LIBS_$(2))' \
  HANDOFF_RAW=$(HANDOFF_MODELS)/$(1)_$(2).nominal.lib $(OPENROAD_RUN) flow/handoff/model.tcl \
  && $(PYTHON) flow/py/derate_model.py $(HANDOFF_MODELS)/$(1)_$(2).nominal.lib \
    $(HANDOFF_MODELS)/$(1)_$(2).ports $(HANDOFF_OUT)/prec_top_$(1).sdc \
    $(HANDOFF_OUT)/prec_top_$(if $(filter func,$(1)),,$(1)_)$(2).lib --liberty $(HANDOFF_LIBS_$(2)))

# handoff_sdc MODE: the flat SDC of one mode
handoff_sdc = $(call run_logged,$(HANDOFF_LOGS)/sdc_$(1).log,\
  SIGNOFF_MODE=$(1) HANDOFF_SDC=$(HANDOFF_OUT)/prec_top_$(1).sdc $(OPENROAD_RUN) flow/handoff/constraints.tcl)

$(HANDOFF_OUT)/timing.stamp: $(HANDOFF_OUT)/copies.stamp FORCE
	@$(STAMP) $@ $(HANDOFF_TOP_DIR)/7_final.odb $(HANDOFF_TOP_DIR)/7_final.spef \
	  $(addprefix $(HANDOFF_SLICE_VIEWS)/,prec_slice_ss.lib prec_slice_tt.lib prec_slice_ff.lib) $(TOP_SDC) \
	  flow/common/open.tcl flow/common/checks.tcl flow/handoff/model.tcl flow/handoff/constraints.tcl \
	  flow/handoff/flat.tcl flow/handoff/port_timing.tcl flow/py/derate_model.py

# The models read the flat SDC of their mode, and the flat sessions the
# netlists and SPEF of both levels as handed off
$(HANDOFF_TIMING) &: $(HANDOFF_OUT)/timing.stamp $(HANDOFF_COPIES)
	$(call handoff_sdc,func)
	$(call handoff_sdc,shift)
	$(call handoff_ports,func,ss)
	$(call handoff_model,func,ss)
	$(call handoff_ports,func,tt)
	$(call handoff_model,func,tt)
	$(call handoff_ports,func,ff)
	$(call handoff_model,func,ff)
	$(call handoff_ports,shift,ss)
	$(call handoff_model,shift,ss)
	$(call handoff_ports,shift,tt)
	$(call handoff_model,shift,tt)
	$(call handoff_ports,shift,ff)
	$(call handoff_model,shift,ff)

# ============================================================================
# Read-back
# ============================================================================

# handoff_read VIEW,MODE,CORNER: one session of the read-back. The model
# session takes the reference clock arrivals of flat timing at its mode and
# corner, which its ports are compared with.
handoff_read = $(call run_logged,$(HANDOFF_READS)/$(1)_$(2)_$(3).log,\
  HANDOFF_READ=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_LIBS='$(HANDOFF_LIBS_$(3))' \
  HANDOFF_REPORTS=$(HANDOFF_READS)/$(1)_$(2)_$(3) \
  HANDOFF_REFERENCE="$$(sed -n 's/^reference \(\S*\) \(\S*\) /\1_\2 /p' $(HANDOFF_MODELS)/$(2)_$(3).ports 2>/dev/null)" \
  $(OPENROAD_RUN) flow/handoff/read_back.tcl)

$(HANDOFF_READS)/summary.txt: $(HANDOFF_VIEWS) flow/handoff/read_back.tcl flow/py/compare_ports.py
	@rm -f $(HANDOFF_READS)/*.log
	@mkdir -p $(HANDOFF_READS)/flat/top $(HANDOFF_READS)/flat/slice
	@ln -sfn $(abspath $(HANDOFF_OUT))/prec_top_ss.spef $(HANDOFF_READS)/flat/top/SS.spef
	@ln -sfn $(abspath $(HANDOFF_OUT))/prec_slice_ss.spef $(HANDOFF_READS)/flat/slice/SS.spef
	$(call handoff_read,netlist,func,ss)
	$(call handoff_read,model,func,ss)
	$(call handoff_read,netlist,func,tt)
	$(call handoff_read,model,func,tt)
	$(call handoff_read,netlist,func,ff)
	$(call handoff_read,model,func,ff)
	$(call handoff_read,netlist,shift,ss)
	$(call handoff_read,model,shift,ss)
	$(call handoff_read,netlist,shift,tt)
	$(call handoff_read,model,shift,tt)
	$(call handoff_read,netlist,shift,ff)
	$(call handoff_read,model,shift,ff)
# Every port of the models against flat timing, setup and hold, within 5 ps
	$(call run_logged,$(HANDOFF_READS)/ports.log,\
	  $(PYTHON) flow/py/compare_ports.py --limit 5 --report $(HANDOFF_READS)/ports.txt \
	    --flat $(foreach session,$(HANDOFF_MODES),$(session)=$(HANDOFF_MODELS)/$(session).ports) \
	    --model $(foreach session,$(HANDOFF_MODES),$(session)=$(HANDOFF_READS)/model_$(session)/ports.txt))
# The project's flat timing reads the handed-off netlists and SPEF of both
# levels. A miss there is reported in the summary, and only a session that
# gave no slack stops the read-back.
	$(call run_logged,$(HANDOFF_READS)/flat_func_ss.log,\
	  { $(PYTHON) scripts/flat_timing.py --variant $(TOP_REVISION) --modes func --corners SS \
	    --top $(HANDOFF_OUT)/prec_top.v --slice $(HANDOFF_OUT)/prec_slice.v \
	    --top-parasitics $(HANDOFF_READS)/flat/top --slice-parasitics $(HANDOFF_READS)/flat/slice \
	    --sdc $(HANDOFF_OUT)/prec_top_func.sdc --out $(HANDOFF_READS)/flat --threads $(THREADS) || true; })
	@grep -Eq '^(PASS|FAIL) +func SS +setup [-+]' $(HANDOFF_READS)/flat_func_ss.log || \
	  { echo "handoff: flat timing gave no slack, see $(HANDOFF_READS)/flat_func_ss.log"; exit 1; }
	@for log in $(HANDOFF_READS)/{netlist,model}_*.log; do \
	  printf '%-18s' $$(basename $$log .log); \
	  sed -n 's/^READBACK \(\S*\) \(\S*\)$$/ \1 \2/p' $$log | tr -d '\n'; echo; \
	done > $@
	@grep -E '^(PASS|FAIL) +func SS' $(HANDOFF_READS)/flat_func_ss.log >> $@
	@grep -E '^(func|shift)_|^compare_ports' $(HANDOFF_READS)/ports.log >> $@
	@cat $@

# ============================================================================
# Targets
# ============================================================================

.PHONY: handoff pin-list

handoff: $(HANDOFF_VIEWS) $(HANDOFF_READS)/summary.txt

# The committed pin list of the revision, from its hand-off
pin-list: $(HANDOFF_OUT)/prec_top_pins.csv
	cp $< doc/pins_$(TOP_REVISION).csv
