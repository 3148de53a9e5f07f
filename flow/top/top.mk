# ----------------------------------------------------------------------------
# top.mk    Stages of prec_top
# ----------------------------------------------------------------------------

include flow/top/settings.mk

TOP_LOGS := $(TOP_RUN_DIR)/logs
TOP_SLICE_VIEW_FILES := $(addprefix $(TOP_VIEWS_DIR)/,prec_slice.lef prec_slice_ss.lib prec_slice_ff.lib)

# The routed slice's views are the slice back end's own files, which its
# makefile knows how to rebuild. They are named in the stamps only and are
# never prerequisites, so that building the top never reroutes the slice.
ifeq ($(TOP_SLICE_VIEWS),routed)
TOP_VIEW_TARGETS :=
else
TOP_VIEW_TARGETS := $(TOP_SLICE_VIEW_FILES)
endif

# ============================================================================
# Slice views
# ============================================================================

# The slice database is named in the stamp but is no prerequisite, so that
# building the top never rebuilds the slice: make place-slice comes first.
PLACED_VIEWS := $(TOP_DIR)/views

$(PLACED_VIEWS)/views.stamp: FORCE
	@$(STAMP) $@ $(TOP_SLICE_DB) $(TOP_SLICE_SDC) flow/top/slice_clock.tcl flow/top/slice_views.tcl

$(addprefix $(PLACED_VIEWS)/,prec_slice.lef prec_slice_ss.lib prec_slice_ff.lib) &: $(PLACED_VIEWS)/views.stamp
	$(call run_logged,$(PLACED_VIEWS)/logs/slice_clock.log,\
	  TOP_VIEWS_DIR=$(PLACED_VIEWS) $(OPENROAD_RUN) flow/top/slice_clock.tcl)
	$(call run_logged,$(PLACED_VIEWS)/logs/slice_views_ss.log,\
	  TOP_VIEWS_DIR=$(PLACED_VIEWS) VIEW_CORNER=ss $(OPENROAD_RUN) flow/top/slice_views.tcl)
	$(call run_logged,$(PLACED_VIEWS)/logs/slice_views_ff.log,\
	  TOP_VIEWS_DIR=$(PLACED_VIEWS) VIEW_CORNER=ff $(OPENROAD_RUN) flow/top/slice_views.tcl)

# ============================================================================
# Synthesis
# ============================================================================

# The slice is a black box known by its timing model. The stamp follows the
# slice's port list in its RTL rather than the model, so that a re-placed
# slice does not resynthesise the top.
$(TOP_DIR)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) rtl/slice/prec_slice.sv flow/common/synth.tcl $(call stage_settings,TOP_SYNTH_)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.stamp $(SYNTH_LIBS) | $(TOP_VIEW_TARGETS)
	$(call run_logged,$(TOP_DIR)/logs/1_synth.log,\
	  SYNTH_TOP=prec_top \
  SYNTH_KEEPDC=$(TOP_SYNTH_KEEPDC) \
	  SYNTH_RTL='$(TOP_RTL)' \
	  SYNTH_CELL_LIBS='$(SYNTH_LIBS)' \
	  SYNTH_DFF_LIB='$(filter %_SEQ_LVT_SS_nldm_220123.lib,$(SYNTH_LIBS))' \
	  SYNTH_MACRO_LIBS='$(TOP_VIEWS_DIR)/prec_slice_ss.lib' \
	  SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' \
	  SYNTH_PERIOD_PS=$(TOP_SYNTH_PERIOD_PS) \
	  SYNTH_DRIVER_CELL=$(TOP_SYNTH_DRIVER) \
	  SYNTH_LOAD_FF=$(TOP_SYNTH_LOAD_FF) \
	  SYNTH_TIEHI='$(TOP_SYNTH_TIEHI)' \
	  SYNTH_TIELO='$(TOP_SYNTH_TIELO)' \
	  SYNTH_BUFFER='$(TOP_SYNTH_BUFFER)' \
	  SYNTH_OUT_DIR=$(TOP_DIR) \
	  SYNTH_NETLIST=$@ \
	  $(YOSYS) -c flow/common/synth.tcl)

# ============================================================================
# Floorplan, slices, pins, scan flops and taps
# ============================================================================

$(TOP_RUN_DIR)/2_floorplan.stamp: $(TOP_DIR)/1_synth.v $(TOP_VIEW_TARGETS) FORCE
	@$(STAMP) $@ $(TOP_DIR)/1_synth.v $(TOP_VIEWS_DIR)/prec_slice.lef flow/py/top_floorplan.py \
	  flow/py/scan_swap.py flow/common/tapcell.tcl $(call stage_settings,TOP_FP_)

$(TOP_RUN_DIR)/2_floorplan.odb: $(TOP_RUN_DIR)/2_floorplan.stamp
	$(call run_logged,$(TOP_LOGS)/2_1_floorplan.log,$(ODB_PYTHON) flow/py/top_floorplan.py)
	$(call run_logged,$(TOP_LOGS)/2_2_scan_swap.log,$(ODB_PYTHON) flow/py/scan_swap.py \
	  --keep '$(TOP_FP_SCAN_KEEP)' $(TOP_RUN_DIR)/2_1_floorplan.odb $(TOP_RUN_DIR)/2_2_scan.odb)
	$(call run_logged,$(TOP_LOGS)/2_3_tapcell.log,\
	  TAP_INPUT=$(TOP_RUN_DIR)/2_2_scan.odb TAP_OUTPUT=$@ \
	  TAP_DISTANCE=$(TOP_FP_TAP_DISTANCE) TAP_HALO=$(TOP_FP_SLICE_HALO) \
	  $(OPENROAD_RUN) flow/common/tapcell.tcl)

# ============================================================================
# Power grid
# ============================================================================

$(TOP_RUN_DIR)/3_pdn.stamp: $(TOP_RUN_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/common/checks.tcl flow/top/pdn.tcl $(call stage_settings,TOP_PDN_)

$(TOP_RUN_DIR)/3_pdn.odb: $(TOP_RUN_DIR)/3_pdn.stamp
	$(call run_logged,$(TOP_LOGS)/3_pdn.log,$(OPENROAD_RUN) flow/top/pdn.tcl)

# ============================================================================
# Placement, scan stitching, measurement and picture
# ============================================================================

TOP_TIMING_INPUTS = $(TOP_SLICE_VIEW_FILES) $(TOP_SDC) flow/common/open.tcl flow/common/checks.tcl

$(TOP_RUN_DIR)/4_1_global.stamp: $(TOP_RUN_DIR)/3_pdn.odb $(TOP_VIEW_TARGETS) FORCE
	@$(STAMP) $@ $(TOP_RUN_DIR)/3_pdn.odb $(TOP_TIMING_INPUTS) flow/top/global_place.tcl \
	  $(call stage_settings,TOP_PLACE_)

$(TOP_RUN_DIR)/4_1_global.odb: $(TOP_RUN_DIR)/4_1_global.stamp
	$(call run_logged,$(TOP_LOGS)/4_1_global.log,$(OPENROAD_RUN) flow/top/global_place.tcl)

$(TOP_RUN_DIR)/4_place.stamp: $(TOP_RUN_DIR)/4_1_global.odb FORCE
	@$(STAMP) $@ $< $(TOP_TIMING_INPUTS) flow/py/top_scan_stitch.py flow/top/place.tcl \
	  $(call stage_settings,TOP_PLACE_) $(call stage_settings,TOP_SCAN_)

$(TOP_RUN_DIR)/4_place.odb: $(TOP_RUN_DIR)/4_place.stamp
	$(call run_logged,$(TOP_LOGS)/4_2_scan_stitch.log,$(ODB_PYTHON) flow/py/top_scan_stitch.py \
	  --chains $(TOP_SCAN_CHAINS) --no-end '$(TOP_SCAN_NO_END)' --band $(TOP_SCAN_BAND) \
	  --leaf $(TOP_SCAN_LEAF) --trunk $(TOP_SCAN_TRUNK) \
	  $(TOP_RUN_DIR)/4_1_global.odb $(TOP_RUN_DIR)/4_2_stitch.odb)
	$(call run_logged,$(TOP_LOGS)/4_3_place.log,$(OPENROAD_RUN) flow/top/place.tcl)

$(TOP_RUN_DIR)/reports/4_place.png: $(TOP_RUN_DIR)/4_place.odb flow/py/top_measure.py flow/py/top_picture.py
	$(call run_logged,$(TOP_LOGS)/4_4_measure.log,$(ODB_PYTHON) flow/py/top_measure.py $<)
	$(call run_logged,$(TOP_LOGS)/4_5_picture.log,$(ODB_PYTHON) flow/py/top_picture.py $< $@)

# ============================================================================
# Clock trees and repair
# ============================================================================

$(TOP_RUN_DIR)/5_cts.stamp: $(TOP_RUN_DIR)/4_place.odb FORCE
	@$(STAMP) $@ $< $(TOP_TIMING_INPUTS) flow/top/clock.tcl flow/common/scan_reorder.tcl \
	  flow/common/scan_reorder_stage.tcl flow/top/cts.tcl flow/top/cts_repair.tcl \
	  $(call stage_settings,TOP_CTS_) $(call stage_settings,TOP_SCAN_) $(call stage_settings,TOP_HOLD_)

$(TOP_RUN_DIR)/5_cts.odb: $(TOP_RUN_DIR)/5_cts.stamp
	$(call run_logged,$(TOP_LOGS)/5_1_clock.log,$(OPENROAD_RUN) flow/top/cts.tcl)
	$(call run_logged,$(TOP_LOGS)/5_2_scan.log,SCAN_REORDER_INPUT=$(TOP_RUN_DIR)/5_1_clock.odb \
	  SCAN_REORDER_OUTPUT=$(TOP_RUN_DIR)/5_2_scan.odb SCAN_REORDER_GROUPS='$(TOP_CTS_SCAN_GROUPS)' \
	  SCAN_REORDER_CLOCKS='core_clk fabric_clk' SCAN_REORDER_NO_END='$(TOP_SCAN_NO_END)' \
	  SCAN_REORDER_DETOUR=$(TOP_SCAN_DETOUR) \
	  $(OPENROAD_RUN) flow/common/scan_reorder_stage.tcl)
	$(call run_logged,$(TOP_LOGS)/5_3_repair.log,$(OPENROAD_RUN) flow/top/cts_repair.tcl)

# ============================================================================
# Routing
# ============================================================================

$(TOP_RUN_DIR)/6_1_global_route.stamp: $(TOP_RUN_DIR)/5_cts.odb FORCE
	@$(STAMP) $@ $< $(TOP_TIMING_INPUTS) flow/top/clock.tcl flow/top/long_nets.tcl flow/top/global_route.tcl $(TOP_GRT_RC_TCL) \
	  $(call stage_settings,TOP_GRT_) $(call stage_settings,TOP_HOLD_)

$(TOP_RUN_DIR)/6_1_global_route.odb: $(TOP_RUN_DIR)/6_1_global_route.stamp
	$(call run_logged,$(TOP_LOGS)/6_1_global_route.log,$(OPENROAD_RUN) flow/top/global_route.tcl)

$(TOP_RUN_DIR)/6_route.stamp: $(TOP_RUN_DIR)/6_1_global_route.odb FORCE
	@$(STAMP) $@ $< flow/top/detail_route.tcl $(call stage_settings,TOP_DRT_)

$(TOP_RUN_DIR)/6_route.odb: $(TOP_RUN_DIR)/6_route.stamp
	$(call run_logged,$(TOP_LOGS)/6_2_detail_route.log,$(OPENROAD_RUN) flow/top/detail_route.tcl)

# ============================================================================
# Fill, final database, netlist and GDS
# ============================================================================

# The slice GDS is merged as the prec_slice cell once the slice back end has
# written it. Until then the stamp stops on the missing file, unless
# TOP_GDS_ABSTRACT=1 asks for the slice's abstract in its place, which is
# good for viewing only. The slice GDS is named in the stamp and is no
# prerequisite, so that the top never rebuilds the slice.
TOP_ECO_FILES   := $(addprefix $(TOP_RUN_DIR)/,7_3_eco.odb 7_3_eco.def 7_3_eco.v 7_3_eco.sdc 7_3_eco.spef)
TOP_FINAL_FILES := $(addprefix $(TOP_RUN_DIR)/,7_final.odb 7_final.def 7_final.v 7_final.sdc 7_final.spef)
TOP_GDS_SLICE   := $(if $(TOP_GDS_ABSTRACT),,$(TOP_SLICE_GDS))

$(TOP_RUN_DIR)/7_1_finish.stamp: $(TOP_RUN_DIR)/6_route.odb FORCE
	@$(STAMP) $@ $< $(TOP_TIMING_INPUTS) flow/top/clock.tcl flow/top/finish.tcl $(call stage_settings,TOP_FINISH_)

$(TOP_RUN_DIR)/7_1_finish.odb $(TOP_RUN_DIR)/7_1_finish.spef &: $(TOP_RUN_DIR)/7_1_finish.stamp
	$(call run_logged,$(TOP_LOGS)/7_1_finish.log,$(OPENROAD_RUN) flow/top/finish.tcl)

# The ECO repairs what extraction shows, on the routed and filled database
$(TOP_RUN_DIR)/7_final.stamp: $(TOP_RUN_DIR)/7_1_finish.odb FORCE
	@$(STAMP) $@ $< $(TOP_RUN_DIR)/7_1_finish.spef $(TOP_TIMING_INPUTS) flow/top/clock.tcl \
	  flow/slice/eco_procs.tcl flow/top/long_nets.tcl flow/top/ports.tcl flow/top/eco.tcl flow/top/eco_route.tcl $(TOP_GRT_RC_TCL) \
	  $(call stage_settings,TOP_FINISH_) $(call stage_settings,TOP_GRT_) $(call stage_settings,TOP_DRT_) \
	  $(call stage_settings,TOP_ECO_) $(call stage_settings,TOP_HOLD_)

# A routing run that stops on a pin without access point (DRT-1231) is
# followed by one that routes every net again from its guides
$(TOP_ECO_FILES) &: $(TOP_RUN_DIR)/7_final.stamp
	$(call run_logged,$(TOP_LOGS)/7_2_eco.log,$(OPENROAD_RUN) flow/top/eco.tcl)
	$(call run_logged,$(TOP_LOGS)/7_3_eco_route.log,{ $(OPENROAD_RUN) flow/top/eco_route.tcl || \
	  { grep -q DRT-1231 $(TOP_LOGS)/7_3_eco_route.log && \
	    TOP_ECO_REROUTE=all $(OPENROAD_RUN) flow/top/eco_route.tcl; }; })

# A last round upsizes the weak drivers that routing left over the slew
# limit, on the extracted wires
$(TOP_RUN_DIR)/7_4_slew.stamp: $(TOP_RUN_DIR)/7_3_eco.odb FORCE
	@$(STAMP) $@ $< $(TOP_RUN_DIR)/7_3_eco.spef $(TOP_TIMING_INPUTS) flow/top/clock.tcl \
	  flow/slice/eco_procs.tcl flow/top/eco_slew.tcl $(TOP_GRT_RC_TCL) \
	  $(call stage_settings,TOP_FINISH_) $(call stage_settings,TOP_GRT_) $(call stage_settings,TOP_DRT_) \
	  $(call stage_settings,TOP_ECO_) $(call stage_settings,TOP_HOLD_)

# A round whose detailed route stops on a pin without access point
# (DRT-1231) is dropped, and the stage writes the routed database unchanged
$(TOP_FINAL_FILES) &: $(TOP_RUN_DIR)/7_4_slew.stamp
	$(call run_logged,$(TOP_LOGS)/7_4_slew.log,{ $(OPENROAD_RUN) flow/top/eco_slew.tcl || \
	  { grep -q DRT-1231 $(TOP_LOGS)/7_4_slew.log && \
	    TOP_ECO_SLEW_ROUND=0 $(OPENROAD_RUN) flow/top/eco_slew.tcl; }; })

$(TOP_RUN_DIR)/7_gds.stamp: $(TOP_RUN_DIR)/7_final.def FORCE
	@$(STAMP) $@ $< $(TOP_VIEWS_DIR)/prec_slice.lef $(TOP_GDS_SLICE) flow/py/top_gds.py

$(TOP_RUN_DIR)/7_final.gds: $(TOP_RUN_DIR)/7_gds.stamp
	$(call run_logged,$(TOP_LOGS)/7_5_gds.log,$(PYTHON) flow/py/top_gds.py \
	  --slice-gds '$(TOP_GDS_SLICE)' $(TOP_RUN_DIR)/7_final.def $@)

$(TOP_RUN_DIR)/reports/7_final.png: $(TOP_RUN_DIR)/7_final.odb flow/py/top_picture.py
	$(call run_logged,$(TOP_LOGS)/7_6_picture.log,$(ODB_PYTHON) flow/py/top_picture.py $< $@)

# sign-off reads each revision as build/top_REVISION
$(BUILD)/top_$(TOP_REVISION): | $(TOP_RUN_DIR)/7_final.gds
	ln -sfn $(abspath $(TOP_RUN_DIR)) $@

# ============================================================================
# Targets
# ============================================================================

.PHONY: views-top synth-top floorplan-top pdn-top place-top cts-top global-route-top route-top \
        final-top compare-top clean-top

views-top:        $(TOP_VIEW_TARGETS)
synth-top:        $(TOP_DIR)/1_synth.v
floorplan-top:    $(TOP_RUN_DIR)/2_floorplan.odb
pdn-top:          $(TOP_RUN_DIR)/3_pdn.odb
place-top:        $(TOP_RUN_DIR)/4_place.odb $(TOP_RUN_DIR)/reports/4_place.png
cts-top:          $(TOP_RUN_DIR)/5_cts.odb
global-route-top: $(TOP_RUN_DIR)/6_1_global_route.odb
route-top:        $(TOP_RUN_DIR)/6_route.odb
final-top:        $(TOP_FINAL_FILES) $(TOP_RUN_DIR)/7_final.gds $(TOP_RUN_DIR)/reports/7_final.png \
                  $(BUILD)/top_$(TOP_REVISION)

# Kept pin edges of the two revisions, from their final databases
compare-top:
	$(ODB_PYTHON) flow/py/top_measure.py $(TOP_DIR)/reduced/7_final.odb --compare $(TOP_DIR)/base/7_final.odb

clean-top:
	rm -rf $(TOP_DIR)
