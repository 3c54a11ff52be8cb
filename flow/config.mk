# ----------------------------------------------------------------------------
# config.mk : flow settings for festoon_rse, by stage
# ----------------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
RTL_DIR      ?= $(PROJECT_ROOT)/rtl
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_1P_64x64_c2_bm_bist \
                RM_IHPSG13_1P_512x32_c2_bm_bist \
                RM_IHPSG13_1P_256x48_c2_bm_bist

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = festoon_rse
export DESIGN_NICKNAME = festoon_rse

# ============================================================================
# Libraries
# ============================================================================

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

export CORNERS        = slow typ fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Synthesis maps against the slow corner, where sign-off's setup binds
export LIB_FILES = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES          = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(PROJECT_ROOT)/constraints/festoon_rse_w.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8138
export ABC_AREA               = 1
export SYNTH_HIERARCHICAL     = 1
export REMOVE_ABC_BUFFERS     = 1

# The FFT delay lines and the sorter's reciprocal table are meant as flops
export SYNTH_MEMORY_MAX_BITS = 16384

# ============================================================================
# Scan
# ============================================================================

export SCAN_CHAINS = 8

# ============================================================================
# Floorplan
# ============================================================================

# The 64x64 pairs' channels are 100 um wide: at 80 um their east mouths
# filled and global routing sent nets across the SRAMs. The stack stands a
# band away from the west edge so that each channel opens at both ends.
export CORE_UTILIZATION      = 52
# Outline fixed at RTL freeze (specification, section 8.1)
export FROZEN_DIE            = 2133.60 1254.96
# Each RTL change after the freeze moves the utilization on the frozen
# outline: 51.89% at the freeze, 52.50% after the channelizer split, 52.56%
# after the bridge mend
export UTILIZATION_TOLERANCE = 1.0
export DIE_ASPECT_RATIO      = 1.7
export CORE_MARGIN           = 17.5
export PLACE_SITE            = CoreSite
export SRAM_CHANNEL          = 100
export HALO_PIN_EDGE         = 10
export HALO_OTHER_EDGE       = 40
export SRAM_PAIR_GAP         = 40
export SRAM_WEST_BAND        = 200
export CHANNEL_DENSITY       = 40
export MOUTH_BLOCKAGE        = 20
export ROW_MIN_WIDTH         = 14

# ============================================================================
# Pins
# ============================================================================

export PIN_ORDER_FILE  = $(FLOW_DIR)/festoon_rse.pins
export PIN_LAYER       = Metal4
export PIN_PITCH_NORTH = 1.44
export PIN_PITCH_SOUTH = 4.80

# ============================================================================
# Power grid
# ============================================================================

export CORE_STRAP_PITCH = 75.6
export CORE_M5_PITCH    = 37.8
export CORE_M5_WIDTH    = 1.2
export SRAM_STRAP_PITCH = 32.0
export SRAM_STRAP_WIDTH = 1.8

# ============================================================================
# Placement and routing
# ============================================================================

export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export PLACE_DENSITY       = 0.65
export PLACE_TIMING_DRIVEN = 1
export TIE_SEPARATION      = 10


# Clock tree, routing and finishing
include $(FLOW_DIR)/layout.mk
