# ----------------------------------------------------------------------------
# common.mk    Tools, kit views and stage macros
# ----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM

ifeq ($(wildcard $(PLATFORM_DIR)/config.mk),)
$(error the ASAP7 platform is not under FLOW_HOME ($(FLOW_HOME)))
endif

# ============================================================================
# Tools
# ============================================================================

THREADS  ?= 8
BUILD    ?= build
YOSYS    ?= yosys
OPENROAD ?= openroad
PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

OPENROAD_RUN = $(OPENROAD) -no_splash -no_init -exit -threads $(THREADS)
ODB_PYTHON   = $(OPENROAD) -python -no_splash -no_init
STAMP        = $(PYTHON) flow/common/stamp.py

# stage_settings PREFIX: the values of a stage's settings, for its stamp
stage_settings = $(foreach v,$(sort $(filter $(1)%,$(.VARIABLES))),--setting '$(v)=$($(v))')

# run_logged LOG,COMMAND: the tool's output goes to its log, which ends with
# the stage time. On a failure the tail of the log is shown.
run_logged = @mkdir -p $(dir $(1)); start=$$(date +%s); \
  if $(2) > $(1) 2>&1; then \
    echo "$(notdir $(1)): $$(( $$(date +%s) - start )) s" | tee -a $(1); \
  else \
    tail -n 40 $(1); echo "$(1): failed"; exit 1; \
  fi

# ============================================================================
# Physical views
# ============================================================================

export TECH_LEF       := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS      := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                         $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export SRAM_LEF       := $(KIT_LEF_DIR)/fakeram_256x128.lef
export TRACKS_TCL     := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RC_TCL         := $(PLATFORM_DIR)/setRC.tcl
export SITE           := asap7sc7p5t

# Taps, and the kit's reach from a cell to a tap along each well (um)
export TAP_CELL       := TAPCELL_ASAP7_75t_L
export KIT_TAP_REACH  := 30

# ============================================================================
# Timing views
# ============================================================================

# kit_libs VT CORNER
kit_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

export SRAM_LIB := $(KIT_LIB_DIR)/fakeram_256x128.lib
export LIBS_SS  := $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS) $(SRAM_LIB)
export LIBS_FF  := $(call kit_libs,LVT,FF) $(call kit_libs,SLVT,FF) $(SRAM_LIB)

# Yosys and ABC read no compressed Liberty, so synthesis takes plain copies
SYNTH_LIB_DIR := $(BUILD)/synth_libs
SYNTH_LIBS    := $(addprefix $(SYNTH_LIB_DIR)/,$(notdir $(patsubst %.gz,%,$(call kit_libs,LVT,SS))))

$(SYNTH_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(SYNTH_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@
