# ============================================================================
# config.mk
# ORFS synthesis settings for the fit partition
# ============================================================================

export DESIGN_NAME  = psd_fit
export PLATFORM     = ihp-sg13g2
export FLOW_VARIANT = base

# Sources
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/psd_fit.v \
                        $(filter-out %/fit_engine_tb.v,$(wildcard $(PROJECT_ROOT)/rtl/fit_*.v)) \
                        $(PROJECT_ROOT)/rtl/sram_1p.v \
                        $(PROJECT_ROOT)/rtl/reset_sync.v \
                        $(PROJECT_ROOT)/rtl/sync_bit.v \
                        $(PROJECT_ROOT)/rtl/clock_gate.v
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/psd_fit.sdc

# Memories
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS      = RM_IHPSG13_1P_256x48_c2_bm_bist \
             RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast

# Synthesis maps against the slow corner, where setup is signed off
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT           = $(PROJECT_ROOT)/flow/synth.tcl
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
