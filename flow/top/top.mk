# ----------------------------------------------------------------------------
# top.mk    Stages of prec_top
# ----------------------------------------------------------------------------

include flow/top/settings.mk

TOP_LOGS := $(TOP_RUN_DIR)/logs

# ============================================================================
# Slice views
# ============================================================================

$(TOP_VIEWS_DIR)/views.stamp: $(TOP_SLICE_DB) FORCE
	@$(STAMP) $@ $(TOP_SLICE_DB) $(TOP_SLICE_SDC) flow/top/slice_views.tcl

$(TOP_VIEWS_DIR)/prec_slice.lef $(TOP_VIEWS_DIR)/prec_slice.lib &: $(TOP_VIEWS_DIR)/views.stamp
	$(call run_logged,$(TOP_VIEWS_DIR)/logs/slice_views.log,$(OPENROAD_RUN) flow/top/slice_views.tcl)

# ============================================================================
# Synthesis
# ============================================================================

# The slice is a black box known by its timing model. The stamp follows the
# slice's port list in its RTL rather than the model, so that a re-placed
# slice does not resynthesise the top.
$(TOP_DIR)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) rtl/slice/prec_slice.sv flow/common/synth.tcl $(call stage_settings,TOP_SYNTH_)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.stamp $(SYNTH_LIBS) | $(TOP_VIEWS_DIR)/prec_slice.lib
	$(call run_logged,$(TOP_DIR)/logs/1_synth.log,\
	  SYNTH_TOP=prec_top \
	  SYNTH_RTL='$(TOP_RTL)' \
	  SYNTH_CELL_LIBS='$(SYNTH_LIBS)' \
	  SYNTH_DFF_LIB='$(filter %_SEQ_LVT_SS_nldm_220123.lib,$(SYNTH_LIBS))' \
	  SYNTH_MACRO_LIBS='$(TOP_VIEWS_DIR)/prec_slice.lib' \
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
# Floorplan, slices, pins and taps
# ============================================================================

$(TOP_RUN_DIR)/2_floorplan.stamp: $(TOP_DIR)/1_synth.v $(TOP_VIEWS_DIR)/prec_slice.lef FORCE
	@$(STAMP) $@ $(TOP_DIR)/1_synth.v $(TOP_VIEWS_DIR)/prec_slice.lef flow/py/top_floorplan.py \
	  flow/common/tapcell.tcl $(call stage_settings,TOP_FP_)

$(TOP_RUN_DIR)/2_floorplan.odb: $(TOP_RUN_DIR)/2_floorplan.stamp
	$(call run_logged,$(TOP_LOGS)/2_1_floorplan.log,$(ODB_PYTHON) flow/py/top_floorplan.py)
	$(call run_logged,$(TOP_LOGS)/2_2_tapcell.log,\
	  TAP_INPUT=$(TOP_RUN_DIR)/2_1_floorplan.odb TAP_OUTPUT=$@ \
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
# Placement, measurement and picture
# ============================================================================

$(TOP_RUN_DIR)/4_place.stamp: $(TOP_RUN_DIR)/3_pdn.odb $(TOP_VIEWS_DIR)/prec_slice.lib FORCE
	@$(STAMP) $@ $< $(TOP_VIEWS_DIR)/prec_slice.lib $(TOP_SDC) flow/common/checks.tcl flow/top/place.tcl \
	  $(call stage_settings,TOP_PLACE_)

$(TOP_RUN_DIR)/4_place.odb: $(TOP_RUN_DIR)/4_place.stamp
	$(call run_logged,$(TOP_LOGS)/4_1_place.log,$(OPENROAD_RUN) flow/top/place.tcl)

$(TOP_RUN_DIR)/reports/4_place.png: $(TOP_RUN_DIR)/4_place.odb flow/py/top_measure.py flow/py/top_picture.py
	$(call run_logged,$(TOP_LOGS)/4_2_measure.log,$(ODB_PYTHON) flow/py/top_measure.py $<)
	$(call run_logged,$(TOP_LOGS)/4_3_picture.log,$(ODB_PYTHON) flow/py/top_picture.py $< $@)

# ============================================================================
# Targets
# ============================================================================

.PHONY: views-top synth-top floorplan-top pdn-top place-top compare-top clean-top

views-top:     $(TOP_VIEWS_DIR)/prec_slice.lib
synth-top:     $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_RUN_DIR)/2_floorplan.odb
pdn-top:       $(TOP_RUN_DIR)/3_pdn.odb
place-top:     $(TOP_RUN_DIR)/4_place.odb $(TOP_RUN_DIR)/reports/4_place.png

# Kept pin edges of the two revisions, from their placed databases
compare-top:
	$(ODB_PYTHON) flow/py/top_measure.py $(TOP_DIR)/reduced/4_place.odb --compare $(TOP_DIR)/base/4_place.odb

clean-top:
	rm -rf $(TOP_DIR)
