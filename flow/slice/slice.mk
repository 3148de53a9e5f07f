# ----------------------------------------------------------------------------
# slice.mk    Stages of prec_slice
# ----------------------------------------------------------------------------

include flow/slice/settings.mk

SLICE_LOGS := $(SLICE_DIR)/logs

# ============================================================================
# Synthesis
# ============================================================================

$(SLICE_DIR)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(SLICE_RTL) flow/common/synth.tcl $(call stage_settings,SLICE_SYNTH_)

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/1_synth.stamp $(SYNTH_LIBS)
	$(call run_logged,$(SLICE_LOGS)/1_synth.log,\
	  SYNTH_TOP=prec_slice \
  SYNTH_KEEPDC=$(SLICE_SYNTH_KEEPDC) \
	  SYNTH_RTL='$(SLICE_RTL)' \
	  SYNTH_CELL_LIBS='$(SYNTH_LIBS)' \
	  SYNTH_DFF_LIB='$(filter %_SEQ_LVT_SS_nldm_220123.lib,$(SYNTH_LIBS))' \
	  SYNTH_MACRO_LIBS='$(SRAM_LIB)' \
	  SYNTH_DONT_USE='$(SLICE_SYNTH_DONT_USE)' \
	  SYNTH_PERIOD_PS=$(SLICE_SYNTH_PERIOD_PS) \
	  SYNTH_DRIVER_CELL=$(SLICE_SYNTH_DRIVER) \
	  SYNTH_LOAD_FF=$(SLICE_SYNTH_LOAD_FF) \
	  SYNTH_TIEHI='$(SLICE_SYNTH_TIEHI)' \
	  SYNTH_TIELO='$(SLICE_SYNTH_TIELO)' \
	  SYNTH_BUFFER='$(SLICE_SYNTH_BUFFER)' \
	  SYNTH_OUT_DIR=$(SLICE_DIR) \
	  SYNTH_NETLIST=$@ \
	  $(YOSYS) -c flow/common/synth.tcl)

# ============================================================================
# Floorplan, SRAMs, pins, scan flops and taps
# ============================================================================

SLICE_FLOORPLAN_SOURCES := flow/common/open.tcl flow/common/checks.tcl flow/slice/floorplan.tcl \
                           flow/py/slice_floorplan.py flow/py/scan_swap.py \
                           flow/common/tapcell.tcl flow/py/slice_floorplan_check.py

$(SLICE_DIR)/2_floorplan.stamp: $(SLICE_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(SLICE_FLOORPLAN_SOURCES) $(call stage_settings,SLICE_FP_)

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/2_floorplan.stamp
	$(call run_logged,$(SLICE_LOGS)/2_1_floorplan.log,$(OPENROAD_RUN) flow/slice/floorplan.tcl)
	$(call run_logged,$(SLICE_LOGS)/2_2_macros.log,$(ODB_PYTHON) flow/py/slice_floorplan.py \
	  $(SLICE_DIR)/2_1_floorplan.odb $(SLICE_DIR)/2_2_macros.odb)
	$(call run_logged,$(SLICE_LOGS)/2_3_scan_swap.log,$(ODB_PYTHON) flow/py/scan_swap.py \
	  $(SLICE_DIR)/2_2_macros.odb $(SLICE_DIR)/2_3_scan.odb)
	$(call run_logged,$(SLICE_LOGS)/2_4_tapcell.log,\
	  TAP_INPUT=$(SLICE_DIR)/2_3_scan.odb TAP_OUTPUT=$@ \
	  TAP_DISTANCE=$(SLICE_FP_TAP_DISTANCE) TAP_HALO=$(SLICE_FP_SRAM_HALO) \
	  $(OPENROAD_RUN) flow/common/tapcell.tcl)
	$(call run_logged,$(SLICE_LOGS)/2_5_floorplan_check.log,$(ODB_PYTHON) flow/py/slice_floorplan_check.py $@)

# ============================================================================
# Power grid
# ============================================================================

$(SLICE_DIR)/3_pdn.stamp: $(SLICE_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/common/checks.tcl flow/slice/pdn.tcl $(call stage_settings,SLICE_PDN_)

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/3_pdn.stamp
	$(call run_logged,$(SLICE_LOGS)/3_pdn.log,$(OPENROAD_RUN) flow/slice/pdn.tcl)

# ============================================================================
# Placement
# ============================================================================

$(SLICE_DIR)/4_1_global.stamp: $(SLICE_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) flow/common/open.tcl flow/common/checks.tcl flow/slice/global_place.tcl \
	  $(call stage_settings,SLICE_PLACE_)

$(SLICE_DIR)/4_1_global.odb: $(SLICE_DIR)/4_1_global.stamp
	$(call run_logged,$(SLICE_LOGS)/4_1_global.log,$(OPENROAD_RUN) flow/slice/global_place.tcl)

$(SLICE_DIR)/4_place.stamp: $(SLICE_DIR)/4_1_global.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) flow/common/open.tcl flow/common/checks.tcl flow/py/scan_stitch.py \
	  flow/slice/place.tcl flow/py/layout_image.py \
	  $(call stage_settings,SLICE_PLACE_) $(call stage_settings,SLICE_SCAN_)

$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/4_place.stamp
	$(call run_logged,$(SLICE_LOGS)/4_2_scan_stitch.log,$(ODB_PYTHON) flow/py/scan_stitch.py \
	  --band $(SLICE_SCAN_BAND) --leaf $(SLICE_SCAN_LEAF) --trunk $(SLICE_SCAN_TRUNK) \
	  $(SLICE_DIR)/4_1_global.odb $(SLICE_DIR)/4_2_stitch.odb)
	$(call run_logged,$(SLICE_LOGS)/4_3_place.log,$(OPENROAD_RUN) flow/slice/place.tcl)
	$(call run_logged,$(SLICE_LOGS)/4_4_image.log,PIN_LAYERS='$(SLICE_FP_PIN_LAYERS)' \
	  $(PYTHON) flow/py/layout_image.py $(SLICE_DIR)/4_place.def $(SLICE_DIR)/reports/4_place.png)

# ============================================================================
# Clock tree
# ============================================================================

$(SLICE_DIR)/5_cts.stamp: $(SLICE_DIR)/4_place.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) flow/common/open.tcl flow/common/checks.tcl flow/slice/clock.tcl \
	  flow/slice/reports.tcl flow/common/scan_reorder.tcl flow/common/scan_reorder_stage.tcl flow/slice/cts.tcl \
	  flow/slice/cts_repair.tcl $(call stage_settings,SLICE_PLACE_) \
	  $(call stage_settings,SLICE_CTS_) $(call stage_settings,SLICE_HOLD_)

$(SLICE_DIR)/5_cts.odb: $(SLICE_DIR)/5_cts.stamp
	$(call run_logged,$(SLICE_LOGS)/5_1_tree.log,$(OPENROAD_RUN) flow/slice/cts.tcl)
	$(call run_logged,$(SLICE_LOGS)/5_2_scan.log,SCAN_REORDER_INPUT=$(SLICE_DIR)/5_1_tree.odb \
	  SCAN_REORDER_OUTPUT=$(SLICE_DIR)/5_2_scan.odb SCAN_REORDER_GROUPS='$(SLICE_CTS_SCAN_GROUPS)' \
	  SCAN_REORDER_CLOCKS=core_clk SCAN_REORDER_NO_END= $(OPENROAD_RUN) flow/common/scan_reorder_stage.tcl)
	$(call run_logged,$(SLICE_LOGS)/5_3_repair.log,$(OPENROAD_RUN) flow/slice/cts_repair.tcl)

# ============================================================================
# Routing
# ============================================================================

$(SLICE_DIR)/6_route.stamp: $(SLICE_DIR)/5_cts.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) flow/common/open.tcl flow/common/checks.tcl flow/slice/reports.tcl \
	  flow/slice/route.tcl $(call stage_settings,SLICE_PLACE_) $(call stage_settings,SLICE_CTS_) \
	  $(call stage_settings,SLICE_HOLD_) $(call stage_settings,SLICE_ROUTE_)

$(SLICE_DIR)/6_route.odb: $(SLICE_DIR)/6_route.stamp
	$(call run_logged,$(SLICE_LOGS)/6_route.log,$(OPENROAD_RUN) flow/slice/route.tcl)

# ============================================================================
# Fill, slew ECO, final database, GDS and picture
# ============================================================================

$(SLICE_DIR)/7_1_finish.stamp: $(SLICE_DIR)/6_route.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) flow/common/open.tcl flow/common/checks.tcl flow/slice/reports.tcl \
	  flow/slice/finish.tcl $(call stage_settings,SLICE_FINISH_)

$(SLICE_DIR)/7_1_finish.odb: $(SLICE_DIR)/7_1_finish.stamp
	$(call run_logged,$(SLICE_LOGS)/7_1_finish.log,$(OPENROAD_RUN) flow/slice/finish.tcl)

# The ECO starts from the filled database and its extraction
$(SLICE_DIR)/7_final.stamp: $(SLICE_DIR)/7_1_finish.odb FORCE
	@$(STAMP) $@ $< $(SLICE_DIR)/7_1_finish.spef $(SLICE_SDC) flow/common/open.tcl flow/common/checks.tcl \
	  flow/slice/reports.tcl flow/slice/eco_procs.tcl flow/slice/eco.tcl \
	  $(call stage_settings,SLICE_PLACE_) $(call stage_settings,SLICE_CTS_) \
	  $(call stage_settings,SLICE_ROUTE_) $(call stage_settings,SLICE_FINISH_) \
	  $(call stage_settings,SLICE_ECO_) $(call stage_settings,SLICE_HOLD_)

# A routing run that stops on pins without an access point (DRT-1231) is
# followed by one that routes their nets again too
slice_blocked_pins = sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(SLICE_LOGS)/7_2_eco.log

$(SLICE_DIR)/7_final.odb: $(SLICE_DIR)/7_final.stamp
	$(call run_logged,$(SLICE_LOGS)/7_2_eco.log,{ $(OPENROAD_RUN) flow/slice/eco.tcl || \
	  { pins="$$($(slice_blocked_pins))"; test -n "$$pins" && \
	    SLICE_ECO_REROUTE_PINS="$$pins" $(OPENROAD_RUN) flow/slice/eco.tcl; }; })

$(SLICE_DIR)/7_final.gds: $(SLICE_DIR)/7_final.odb flow/py/stream_gds.py flow/py/routed_image.py
	$(call run_logged,$(SLICE_LOGS)/7_3_gds.log,$(PYTHON) flow/py/stream_gds.py \
	  $(SLICE_DIR)/7_final.def $@ --top prec_slice --technology $(SLICE_FINISH_TECHNOLOGY) \
	  --lefs $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --layouts $(SLICE_FINISH_LAYOUTS) \
	  --black-boxes '$(SLICE_FINISH_BLACK_BOX)')
	$(call run_logged,$(SLICE_LOGS)/7_4_image.log,$(PYTHON) flow/py/routed_image.py \
	  $(SLICE_DIR)/7_final.def $(SLICE_DIR)/reports/7_final.png --lefs $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF))

# ============================================================================
# Views for the top
# ============================================================================

# Each corner's model is written in a session of its own
SLICE_VIEWS := $(addprefix $(SLICE_VIEWS_DIR)/,prec_slice.lef prec_slice.v \
                 prec_slice_ss.lib prec_slice_tt.lib prec_slice_ff.lib)

$(SLICE_VIEWS_DIR)/views.stamp: $(SLICE_DIR)/7_final.odb FORCE
	@$(STAMP) $@ $< $(SLICE_DIR)/7_final.spef $(SLICE_SDC) flow/slice/views.tcl flow/py/merge_views.py \
	  $(call stage_settings,SLICE_VIEWS_)

# slice_merge CORNER: one table of the corner's models over the transitions,
# with the slice's derates that views.tcl measured
slice_merge = $(PYTHON) flow/py/merge_views.py $(SLICE_VIEWS_DIR)/prec_slice_$(1).lib \
  --max-transition $(SLICE_VIEWS_MAX_TRANSITION) \
  --ocv $(SLICE_VIEWS_DIR)/transitions/prec_slice_$(1)_ocv.txt --models \
  $(foreach slew,$(SLICE_VIEWS_SLEWS),$(slew)=$(SLICE_VIEWS_DIR)/transitions/prec_slice_$(1)_$(slew).lib)

$(SLICE_VIEWS) &: $(SLICE_VIEWS_DIR)/views.stamp
	$(call run_logged,$(SLICE_LOGS)/8_views_ss.log,SLICE_VIEW_CORNER=ss SLICE_VIEW_LIBS='$(SLICE_VIEWS_LIBS_SS)' \
	  $(OPENROAD_RUN) flow/slice/views.tcl)
	$(call run_logged,$(SLICE_LOGS)/8_merge_ss.log,$(call slice_merge,ss))
	$(call run_logged,$(SLICE_LOGS)/8_views_tt.log,SLICE_VIEW_CORNER=tt SLICE_VIEW_LIBS='$(SLICE_VIEWS_LIBS_TT)' \
	  $(OPENROAD_RUN) flow/slice/views.tcl)
	$(call run_logged,$(SLICE_LOGS)/8_merge_tt.log,$(call slice_merge,tt))
	$(call run_logged,$(SLICE_LOGS)/8_views_ff.log,SLICE_VIEW_CORNER=ff SLICE_VIEW_LIBS='$(SLICE_VIEWS_LIBS_FF)' \
	  $(OPENROAD_RUN) flow/slice/views.tcl)
	$(call run_logged,$(SLICE_LOGS)/8_merge_ff.log,$(call slice_merge,ff))

# ============================================================================
# Targets
# ============================================================================

.PHONY: synth-slice floorplan-slice pdn-slice place-slice cts-slice route-slice final-slice views-slice
.PHONY: slice signoff-slice ci-slice clean-slice

synth-slice:     $(SLICE_DIR)/1_synth.v
floorplan-slice: $(SLICE_DIR)/2_floorplan.odb
pdn-slice:       $(SLICE_DIR)/3_pdn.odb
place-slice:     $(SLICE_DIR)/4_place.odb
cts-slice:       $(SLICE_DIR)/5_cts.odb
route-slice:     $(SLICE_DIR)/6_route.odb
final-slice:     $(SLICE_DIR)/7_final.gds
views-slice:     $(SLICE_VIEWS)
slice:           final-slice views-slice

# Sign-off reads the final database and GDS; it takes long, so it is no
# part of slice
signoff-slice: slice
	signoff run signoff/prec_slice.toml --out $(BUILD)/signoff/prec_slice

# CI stops at global placement, where the floorplan, grid and constraint
# checks have all run once
ci-slice: $(SLICE_DIR)/4_1_global.odb
	@grep -m 1 "cells$$" $(SLICE_DIR)/synth_stat.txt
	@grep -h -E "^[0-9]_.*\.log: [0-9]+ s$$" $(SLICE_LOGS)/*.log

clean-slice:
	rm -rf $(SLICE_DIR)
