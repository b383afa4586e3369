# ============================================================================
# Makefile
# Synthesis, layout stages and CI for both levels
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place pictures ci ci-bench ci-flow ci-early ci-floorplan \
        fit-synth fit-floorplan fit-scan fit-power fit-place-global fit-place \
        top-synth top-floorplan top-power top-place-global top-place \
        clean-flow

NUM_CORES ?= 8
export NUM_CORES

# The SDCs take at_mean_arrival from the sign-off installation
export SIGNOFF_SDC_TCL := $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           WORK_HOME=$(CURDIR)/build/flow/orfs NUM_CORES=$(NUM_CORES)

all: place

# ----------------------------------------------------------------------------
# Manufacturability rules
# ----------------------------------------------------------------------------

export RULES_DIR := build/rules
RULES := $(addprefix $(RULES_DIR)/,tracks.tcl reserved.tcl grid.tcl padding.tcl trunk.tcl)

$(RULES) &: flow/rules/make_rules.tcl flow/rules/clock_trunk.tcl
	$(OPENROAD) flow/rules/make_rules.tcl

# ----------------------------------------------------------------------------
# Fit partition
# ----------------------------------------------------------------------------

FIT     := build/flow/psd_fit
FIT_SDC ?= constraints/psd_fit.sdc
FIT_RTL := rtl/psd_fit.v $(wildcard rtl/fit_*.v) rtl/sram_1p.v rtl/reset_sync.v rtl/sync_bit.v \
           rtl/psd_build.vh
FIT_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/psd_fit/config.mk SDC_FILE=$(CURDIR)/$(FIT_SDC)

$(FIT)/synth.v: $(FIT_RTL) $(FIT_SDC) flow/psd_fit/config.mk flow/synth.tcl
	$(FIT_ORFS) clean_synth $(CURDIR)/build/flow/orfs/results/ihp-sg13g2/psd_fit/base/1_2_yosys.v
	mkdir -p $(FIT)
	cp build/flow/orfs/results/ihp-sg13g2/psd_fit/base/1_2_yosys.v $@
	cp build/flow/orfs/reports/ihp-sg13g2/psd_fit/base/synth_stat.txt $(FIT)/synth_stat.txt

$(FIT)/%.odb: flow/psd_fit/%.tcl flow/libraries.tcl $(FIT_SDC) $(RULES)
	BUILD_DIR=$(FIT) SDC_FILE=$(FIT_SDC) $(OPENROAD) $< |& tee $(FIT)/$*.log

$(FIT)/floorplan.odb:    $(FIT)/synth.v
$(FIT)/scan.odb:         $(FIT)/floorplan.odb
$(FIT)/power.odb:        $(FIT)/scan.odb
$(FIT)/place_global.odb: $(FIT)/power.odb
$(FIT)/place.odb:        $(FIT)/place_global.odb

$(FIT)/psd_fit_placed.lef: $(FIT)/place.odb flow/psd_fit/abstract.tcl
	BUILD_DIR=$(FIT) $(OPENROAD) flow/psd_fit/abstract.tcl |& tee $(FIT)/abstract.log

fit-synth:        $(FIT)/synth.v
fit-floorplan:    $(FIT)/floorplan.odb
fit-scan:         $(FIT)/scan.odb
fit-power:        $(FIT)/power.odb
fit-place-global: $(FIT)/place_global.odb
fit-place:        $(FIT)/place.odb

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

TOP     := build/flow/psd_top
TOP_SDC ?= constraints/psd_top.sdc
TOP_RTL := rtl/psd_top.v $(wildcard rtl/top_*.v) rtl/sram_2p_256x32.v rtl/clock_gate.v $(FIT_RTL)
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/psd_top/config.mk SDC_FILE=$(CURDIR)/$(TOP_SDC)

$(TOP)/synth.v: $(TOP_RTL) $(TOP_SDC) flow/psd_top/config.mk flow/synth.tcl
	$(TOP_ORFS) clean_synth $(CURDIR)/build/flow/orfs/results/ihp-sg13g2/psd_top/base/1_2_yosys.v
	mkdir -p $(TOP)
	cp build/flow/orfs/results/ihp-sg13g2/psd_top/base/1_2_yosys.v $@
	cp build/flow/orfs/reports/ihp-sg13g2/psd_top/base/synth_stat.txt $(TOP)/synth_stat.txt

$(TOP)/%.odb: flow/psd_top/%.tcl flow/libraries.tcl $(TOP_SDC) $(RULES) $(FIT)/psd_fit_placed.lef
	BUILD_DIR=$(TOP) FIT_DIR=$(FIT) SDC_FILE=$(TOP_SDC) $(OPENROAD) $< |& tee $(TOP)/$*.log

$(TOP)/floorplan.odb:    $(TOP)/synth.v
$(TOP)/power.odb:        $(TOP)/floorplan.odb
$(TOP)/place_global.odb: $(TOP)/power.odb
$(TOP)/place.odb:        $(TOP)/place_global.odb

top-synth:        $(TOP)/synth.v
top-floorplan:    $(TOP)/floorplan.odb
top-power:        $(TOP)/power.odb
top-place-global: $(TOP)/place_global.odb
top-place:        $(TOP)/place.odb

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

synth:     fit-synth top-synth
floorplan: fit-floorplan top-floorplan
place:     fit-place top-place

# Layout pictures
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*P_*_c2_bm_bist.lef)

$(FIT)/place.png: $(FIT)/place.odb flow/picture.tcl flow/picture.py
	BUILD_DIR=$(FIT) $(OPENROAD) flow/picture.tcl
	klayout -zz -r flow/picture.py -rd def_file=$(FIT)/place.def -rd png_file=$@ \
	  -rd lef_files="$(PICTURE_LEFS)"

pictures: $(FIT)/place.png

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-bench:
	signoff run signoff/psd_fit.toml --only lock,design,bench
	signoff run signoff/psd_top.toml --only lock,design,bench

ci-flow: $(FIT)/place_global.odb

ci-early: ci-flow
	signoff run signoff/psd_fit.toml --early $(FIT)/place_global.odb

ci-floorplan: ci-flow

CI_STEPS := ci-bench ci-flow ci-early ci-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step failed"; \
	    break; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean-flow:
	rm -rf build/flow build/rules
