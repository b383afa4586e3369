# ============================================================================
# Makefile
# Synthesis, layout stages and CI for both levels
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PRECIOUS: build/flow/psd_fit/route.odb build/flow/psd_fit/eco.odb build/flow/psd_fit/eco2.odb build/flow/psd_fit/eco3.odb build/flow/psd_top/eco.odb \
          build/flow/psd_fit/clock_groups_%.rpt
.PHONY: all rules synth floorplan place pictures ci ci-bench ci-probes ci-xcheck ci-flow ci-early ci-floorplan probe-rules probe-tracks probe-antenna probe-clock-pins probe-diode-join probe-diode-mend probe-netlist-support probe-clock-branch probe-diode-mend-cell \
        fit-netlist-support \
        fit-synth fit-floorplan fit-scan fit-power fit-place-global fit-place fit-abstract \
        fit-cts fit-global-route fit-route fit-eco fit-eco2 fit-eco3 fit-finish fit-views fit-early-views fit-zero-wire fit-clock-groups fit-unit-map fit-select-levels fit-placed-classes wire-rc wire-rc-compare \
        top-synth top-floorplan top-scan top-power top-place-global top-place top-trunk signoff \
        clean-flow FORCE

NUM_CORES ?= 8
export NUM_CORES

# The SDCs take at_mean_arrival from the sign-off installation
export SIGNOFF_SDC_TCL := $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

OPENROAD = flow/fixed_env.sh openroad -no_init -exit -threads $(NUM_CORES)
ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           WORK_HOME=$(CURDIR)/build/flow/orfs NUM_CORES=$(NUM_CORES)

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# Every stage depends on a stamp that holds the checksums of its inputs and
# is rewritten only when one of them changes, so that a fresh checkout or a
# touched file does not rebuild what is already up to date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Manufacturability rules
# ----------------------------------------------------------------------------

export RULES_DIR := build/rules
RULES := $(addprefix $(RULES_DIR)/,tracks.tcl reserved.tcl grid.tcl padding.tcl trunk.tcl)

$(RULES_DIR)/rules.inputs: flow/rules/make_rules.tcl flow/rules/clock_trunk.tcl FORCE
	$(stamp)

$(RULES) &: $(RULES_DIR)/rules.inputs
	$(OPENROAD) flow/rules/make_rules.tcl

rules: $(RULES)

# ----------------------------------------------------------------------------
# Fit partition
# ----------------------------------------------------------------------------

FIT      := build/flow/psd_fit
FIT_SDC  ?= constraints/psd_fit.sdc
FIT_RTL  := rtl/psd_fit.v $(wildcard rtl/fit_*.v) rtl/sram_1p.v rtl/reset_sync.v rtl/sync_bit.v \
            rtl/clock_gate.v rtl/psd_build.vh
FIT_ORFS  = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/psd_fit/config.mk SDC_FILE=$(CURDIR)/$(FIT_SDC)
FIT_YOSYS = build/flow/orfs/results/ihp-sg13g2/psd_fit/base/1_2_yosys.v
FIT_STAGE = BUILD_DIR=$(FIT) SDC_FILE=$(FIT_SDC) $(OPENROAD)
STAGE_COMMON := flow/fixed_env.sh flow/libraries.tcl flow/repair.tcl flow/wire_rc.tcl $(FIT_SDC) $(RULES)

# Synthesis. The netlist's source attributes name the RTL relative to the
# checkout, so that its folder does not enter the layout (flow/fixed_env.sh).
$(FIT)/synth.inputs: $(FIT_RTL) $(FIT_SDC) flow/psd_fit/config.mk flow/synth.tcl FORCE
	$(stamp)

$(FIT)/synth.v: $(FIT)/synth.inputs
	$(FIT_ORFS) clean_synth $(CURDIR)/$(FIT_YOSYS)
	sed 's|"$(CURDIR)/|"|g' $(FIT_YOSYS) > $@
	cp build/flow/orfs/reports/ihp-sg13g2/psd_fit/base/synth_stat.txt $(FIT)/synth_stat.txt

# Layout stages, each from the database before it
$(FIT)/floorplan.inputs:    $(FIT)/synth.v            flow/psd_fit/floorplan.tcl flow/psd_fit/north_pins.tcl \
                            $(STAGE_COMMON) FORCE
	$(stamp)
$(FIT)/scan.inputs:         $(FIT)/floorplan.odb      flow/psd_fit/scan.tcl flow/scan_swap.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(FIT)/power.inputs:        $(FIT)/scan.odb           flow/psd_fit/power.tcl        $(STAGE_COMMON) FORCE
	$(stamp)
$(FIT)/place_global.inputs: $(FIT)/power.odb          flow/psd_fit/place_global.tcl flow/psd_fit/north_pins.tcl \
                            $(STAGE_COMMON) FORCE
	$(stamp)
$(FIT)/place.inputs:        $(FIT)/place_global.odb   flow/psd_fit/place.tcl        $(STAGE_COMMON) FORCE
	$(stamp)
$(FIT)/cts.inputs:          $(FIT)/place.odb          flow/psd_fit/cts.tcl flow/clock_groups.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(FIT)/global_route.inputs: $(FIT)/cts.odb           flow/psd_fit/global_route.tcl flow/psd_fit/route_settings.tcl \
                            flow/diodes.tcl \
                            $(STAGE_COMMON) FORCE
	$(stamp)
$(FIT)/route.inputs:        $(FIT)/global_route.odb   flow/psd_fit/route.tcl flow/psd_fit/route_settings.tcl \
                            flow/detailed_route.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(FIT)/eco.inputs:          $(FIT)/route.odb          flow/psd_fit/eco.tcl flow/psd_fit/eco_reroute.tcl flow/eco.tcl flow/extract.tcl flow/clock_groups.tcl \
                            flow/diodes.tcl \
                            flow/clock_pin_limits.tcl \
                            flow/psd_fit/route_settings.tcl flow/detailed_route.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(FIT)/eco2.inputs:         $(FIT)/eco.odb            flow/psd_fit/eco.tcl flow/psd_fit/eco_reroute.tcl flow/eco.tcl flow/extract.tcl flow/clock_groups.tcl \
                            flow/diodes.tcl \
                            flow/clock_pin_limits.tcl \
                            flow/psd_fit/route_settings.tcl flow/detailed_route.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(FIT)/eco3.inputs:         $(FIT)/eco2.odb           flow/psd_fit/eco.tcl flow/psd_fit/eco_reroute.tcl flow/eco.tcl flow/extract.tcl flow/clock_groups.tcl \
                            flow/diodes.tcl \
                            flow/clock_pin_limits.tcl \
                            flow/psd_fit/route_settings.tcl flow/detailed_route.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(FIT)/final.inputs:        $(FIT)/eco3.odb           flow/psd_fit/finish.tcl flow/stream.py flow/antenna_fix.tcl \
                            flow/diode_join.tcl flow/diodes.tcl flow/wire_shapes.tcl \
                            flow/psd_fit/route_settings.tcl flow/detailed_route.tcl \
                            $(STAGE_COMMON) FORCE
	$(stamp)

$(FIT)/floorplan.odb $(FIT)/outline.tcl &: $(FIT)/floorplan.inputs
	$(FIT_STAGE) flow/psd_fit/floorplan.tcl |& tee $(FIT)/floorplan.log

$(FIT)/scan.odb $(FIT)/power.odb $(FIT)/place_global.odb $(FIT)/place.odb $(FIT)/cts.odb \
$(FIT)/global_route.odb: \
$(FIT)/%.odb: $(FIT)/%.inputs
	$(FIT_STAGE) flow/psd_fit/$*.tcl |& tee $(FIT)/$*.log

# Routing stops with an error after writing route.odb when violations remain
$(FIT)/route.odb: $(FIT)/route.inputs
	$(FIT_STAGE) flow/psd_fit/route.tcl |& tee $(FIT)/route.log

# The ECO on the routed database also stops with an error after writing
# eco.odb when violations remain
$(FIT)/eco.odb: $(FIT)/eco.inputs
	$(FIT_STAGE) flow/psd_fit/eco.tcl |& tee $(FIT)/eco.log

# The second and third ECO passes start from the pass before
$(FIT)/eco2.odb: $(FIT)/eco2.inputs
	ECO_PASS=2 $(FIT_STAGE) flow/psd_fit/eco.tcl |& tee $(FIT)/eco2.log

$(FIT)/eco3.odb: $(FIT)/eco3.inputs
	ECO_PASS=3 $(FIT_STAGE) flow/psd_fit/eco.tcl |& tee $(FIT)/eco3.log

$(FIT)/final.odb $(FIT)/final.gds $(FIT)/final.png &: $(FIT)/final.inputs
	$(FIT_STAGE) flow/psd_fit/finish.tcl |& tee $(FIT)/final.log

# Views, one session a corner; the slow session also writes the abstract
# and the netlists
$(FIT)/views.inputs: $(FIT)/final.odb flow/psd_fit/views.tcl $(FIT_SDC) FORCE
	$(stamp)

$(FIT)/psd_fit_%.lib $(FIT)/final_%.spef &: $(FIT)/views.inputs
	CORNER=$* $(FIT_STAGE) flow/psd_fit/views.tcl |& tee $(FIT)/views_$*.log

$(FIT)/psd_fit.lef $(FIT)/final.v $(FIT)/final_pg.v: $(FIT)/psd_fit_slow.lib

# Routed partition's register clocks by gate group at each corner, one
# session a corner; each fails outside the 0.30 ns window
$(FIT)/clock_groups_%.rpt: $(FIT)/final_%.spef flow/psd_fit/clock_groups_report.tcl flow/clock_groups.tcl
	CORNER=$* $(FIT_STAGE) flow/psd_fit/clock_groups_report.tcl |& tee $(FIT)/clock_groups_$*.log

fit-clock-groups: $(FIT)/clock_groups_slow.rpt $(FIT)/clock_groups_typ.rpt $(FIT)/clock_groups_fast.rpt

# Placed partition by unit and the density map of its global placement
fit-unit-map: $(FIT)/place.odb $(FIT)/place_global.odb flow/psd_fit/unit_map.tcl flow/unit_map.py
	BUILD_DIR=$(FIT) MAP_STAGE=place_global $(OPENROAD) flow/psd_fit/unit_map.tcl |& tee $(FIT)/unit_map_place_global.log
	BUILD_DIR=$(FIT) MAP_STAGE=place $(OPENROAD) flow/psd_fit/unit_map.tcl |& tee $(FIT)/unit_map_place.log
	klayout -zz -r flow/unit_map.py -rd cells=$(FIT)/place_cells.csv -rd bins=$(FIT)/place_bins.csv -rd png=$(FIT)/place
	klayout -zz -r flow/unit_map.py -rd cells=$(FIT)/place_global_cells.csv -rd bins=$(FIT)/place_global_bins.csv \
	  -rd png=$(FIT)/place_global

# Buffer levels and loads behind the engine's kept select registers, after
# placement and at the global route
fit-select-levels: $(FIT)/place.odb $(FIT)/global_route.odb flow/psd_fit/select_levels.tcl
	DB=$(FIT)/place.odb REPORT=$(FIT)/select_levels_place.txt $(OPENROAD) flow/psd_fit/select_levels.tcl
	DB=$(FIT)/global_route.odb REPORT=$(FIT)/select_levels_global_route.txt $(OPENROAD) flow/psd_fit/select_levels.tcl

# Placed setup by path class and unit at the slow corner, margins in
fit-placed-classes: $(FIT)/place.odb flow/psd_fit/placed_classes.tcl flow/path_classes.tcl flow/libraries.tcl flow/wire_rc.tcl $(FIT_SDC)
	BUILD_DIR=$(FIT) SDC_FILE=$(FIT_SDC) $(OPENROAD) flow/psd_fit/placed_classes.tcl |& tee $(FIT)/place_classes.log

# Early views from the global route, one session a corner
$(FIT)/early.inputs: $(FIT)/global_route.odb flow/psd_fit/views.tcl flow/wire_rc.tcl $(FIT_SDC) FORCE
	$(stamp)

$(FIT)/early/psd_fit_%.lib: $(FIT)/early.inputs
	CORNER=$* VIEWS_STAGE=global_route $(FIT_STAGE) flow/psd_fit/views.tcl |& tee $(FIT)/views_early_$*.log

$(FIT)/early/psd_fit.lef: $(FIT)/early/psd_fit_slow.lib

# Placed abstract and slow timing view for the top's floorplan
$(FIT)/abstract.inputs: $(FIT)/place.odb flow/psd_fit/abstract.tcl flow/libraries.tcl flow/wire_rc.tcl $(FIT_SDC) FORCE
	$(stamp)

$(FIT)/psd_fit_placed.lef $(FIT)/psd_fit_placed_slow.lib &: $(FIT)/abstract.inputs
	$(FIT_STAGE) flow/psd_fit/abstract.tcl |& tee $(FIT)/abstract.log

fit-synth:        $(FIT)/synth.v
fit-floorplan:    $(FIT)/floorplan.odb
fit-scan:         $(FIT)/scan.odb
fit-power:        $(FIT)/power.odb
fit-place-global: $(FIT)/place_global.odb
fit-place:        $(FIT)/place.odb
fit-abstract:     $(FIT)/psd_fit_placed.lef
fit-cts:          $(FIT)/cts.odb
fit-global-route: $(FIT)/global_route.odb
fit-route:        $(FIT)/route.odb
fit-eco:          $(FIT)/eco.odb
fit-eco2:         $(FIT)/eco2.odb
fit-eco3:         $(FIT)/eco3.odb
fit-finish:       $(FIT)/final.odb
# Support of every register input and output port in each stage's netlist,
# which must equal the floorplan's (flow/netlist_support.tcl): a stage that
# joins a pin to another signal fails here, with its own database named.
# A screen, not a proof: the sign-off's equivalence check is the proof.
FIT_SUPPORT_STAGES := scan power place_global place cts global_route route eco eco2 eco3 final
SUPPORT_SCRIPTS    := flow/netlist_support.tcl scripts/netlist_support.tcl flow/libraries.tcl

$(FIT)/support/floorplan.txt: $(FIT)/floorplan.odb $(SUPPORT_SCRIPTS)
	@mkdir -p $(@D)
	DB=$< SUPPORT=$@ openroad -no_init -exit scripts/netlist_support.tcl |& tee $(@D)/floorplan.log

$(FIT)/support/%.txt: $(FIT)/%.odb $(FIT)/support/floorplan.txt $(SUPPORT_SCRIPTS)
	DB=$< SUPPORT=$@ REFERENCE=$(FIT)/support/floorplan.txt openroad -no_init -exit scripts/netlist_support.tcl \
	  |& tee $(@D)/$*.log

fit-netlist-support: $(foreach stage,$(FIT_SUPPORT_STAGES),$(FIT)/support/$(stage).txt)

fit-views:        $(FIT)/psd_fit_slow.lib $(FIT)/psd_fit_typ.lib $(FIT)/psd_fit_fast.lib
fit-early-views:  $(FIT)/early/psd_fit_slow.lib $(FIT)/early/psd_fit_fast.lib

# Synthesized netlist at the slow corner without wires, worst paths by unit
# and class; it fails while an engine register path is over 4.5 ns
fit-zero-wire: $(FIT)/synth.v flow/zero_wire.tcl flow/path_classes.tcl flow/libraries.tcl $(FIT_SDC)
	BUILD_DIR=$(FIT) SDC_FILE=$(FIT_SDC) sta -no_init -exit -threads $(NUM_CORES) flow/zero_wire.tcl \
	  |& tee $(FIT)/zero_wire.log

# Wire RC per layer for every stage, fitted to the extraction of a routed
# partition (RC_DB, from run RC_RUN)
RC_DB  ?= $(FIT)/route.odb
RC_RUN ?= R46
wire-rc: $(RC_DB) flow/wire_rc_fit.tcl
	@mkdir -p build/wire_rc
	RC_DB=$(RC_DB) RC_RUN=$(RC_RUN) RC_OUT=flow/wire_rc.tcl RC_DATA=build/wire_rc/nets.csv \
	  $(OPENROAD) flow/wire_rc_fit.tcl |& tee build/wire_rc/fit.log

# Global-route estimates of RC_GR_DB with the platform's table and with
# flow/wire_rc.tcl against the slow extraction of RC_DB, net by net
RC_GR_DB ?= $(FIT)/global_route.odb
RC_DIR   := build/wire_rc
RC_STEP   = RC_DB=$(RC_DB) RC_GR_DB=$(RC_GR_DB) RC_RUN=$(RC_RUN) RC_DIR=$(RC_DIR) SDC_FILE=$(FIT_SDC)
wire-rc-compare: $(RC_DB) $(RC_GR_DB) flow/wire_rc_compare.tcl flow/wire_rc.tcl $(FIT_SDC)
	@mkdir -p $(RC_DIR)
	$(RC_STEP) RC_STEP=extracted $(OPENROAD) flow/wire_rc_compare.tcl |& tee $(RC_DIR)/extracted.log
	$(RC_STEP) RC_STEP=estimated RC_NAME=before RC_FILE=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  $(OPENROAD) flow/wire_rc_compare.tcl |& tee $(RC_DIR)/before.log
	$(RC_STEP) RC_STEP=estimated RC_NAME=after RC_FILE=flow/wire_rc.tcl \
	  $(OPENROAD) flow/wire_rc_compare.tcl |& tee $(RC_DIR)/after.log
	$(RC_STEP) RC_STEP=report RC_NAMES="before after" RC_REPORT=$(RC_DIR)/compare.txt \
	  $(OPENROAD) flow/wire_rc_compare.tcl

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

TOP      := build/flow/psd_top
TOP_SDC  ?= constraints/psd_top.sdc
TOP_RTL  := rtl/psd_top.v $(wildcard rtl/top_*.v) rtl/sram_2p_256x32.v rtl/clock_gate.v $(FIT_RTL)
TOP_ORFS  = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/psd_top/config.mk SDC_FILE=$(CURDIR)/$(TOP_SDC)
TOP_YOSYS = build/flow/orfs/results/ihp-sg13g2/psd_top/base/1_2_yosys.v
TOP_STAGE = BUILD_DIR=$(TOP) FIT_DIR=$(FIT_VIEW_DIR) FIT_VIEWS=$(TOP_FIT_VIEWS) SDC_FILE=$(TOP_SDC) $(OPENROAD)

# The top takes the routed partition's views once they exist, or when the
# hand-off or the sign-off is made, and until then those of its placed
# database (FIT_VIEWS=placed or final on the command line chooses).
# FIT_VIEWS=early takes views of the partition's global route, with its
# clock tree, from a folder of their own.
FIT_VIEWS ?= $(if $(or $(wildcard $(FIT)/psd_fit.lef),$(filter handoff signoff,$(MAKECMDGOALS))),final,placed)
FIT_VIEW_DIR := $(FIT)
TOP_FIT_VIEWS := $(FIT_VIEWS)
ifeq ($(FIT_VIEWS),final)
FIT_VIEW_FILES := $(FIT)/psd_fit.lef $(FIT)/psd_fit_slow.lib $(FIT)/psd_fit_typ.lib $(FIT)/psd_fit_fast.lib
else ifeq ($(FIT_VIEWS),early)
FIT_VIEW_DIR   := $(FIT)/early
TOP_FIT_VIEWS  := final
FIT_VIEW_FILES := $(FIT_VIEW_DIR)/psd_fit.lef $(FIT_VIEW_DIR)/psd_fit_slow.lib $(FIT_VIEW_DIR)/psd_fit_fast.lib
else
FIT_VIEW_FILES := $(FIT)/psd_fit_placed.lef $(FIT)/psd_fit_placed_slow.lib
endif
TOP_COMMON := flow/fixed_env.sh flow/libraries.tcl flow/wire_rc.tcl flow/psd_top/partition_views.tcl flow/psd_top/mode_slack.tcl $(TOP_SDC) $(RULES) $(FIT_VIEW_FILES)

$(TOP)/synth.inputs: $(TOP_RTL) $(TOP_SDC) flow/psd_top/config.mk flow/synth.tcl FORCE
	$(stamp)

$(TOP)/synth.v: $(TOP)/synth.inputs
	$(TOP_ORFS) clean_synth $(CURDIR)/$(TOP_YOSYS)
	sed 's|"$(CURDIR)/|"|g' $(TOP_YOSYS) > $@
	cp build/flow/orfs/reports/ihp-sg13g2/psd_top/base/synth_stat.txt $(TOP)/synth_stat.txt

$(TOP)/floorplan.inputs:    $(TOP)/synth.v          flow/psd_top/floorplan.tcl    $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/scan.inputs:         $(TOP)/floorplan.odb    flow/psd_top/scan.tcl flow/scan_swap.tcl $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/power.inputs:        $(TOP)/scan.odb         flow/psd_top/power.tcl        $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/place_global.inputs: $(TOP)/power.odb        flow/psd_top/place_global.tcl $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/place.inputs:        $(TOP)/place_global.odb flow/psd_top/place.tcl        $(TOP_COMMON) FORCE
	$(stamp)

$(TOP)/trunk.inputs:        $(TOP)/place.odb        flow/psd_top/trunk.tcl flow/psd_top/trunk_pins.tcl \
                            $(TOP_COMMON) FORCE
	$(stamp)

$(TOP)/cts.inputs:          $(TOP)/trunk.odb        flow/psd_top/cts.tcl flow/clock_groups.tcl flow/repair.tcl $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/global_route.inputs: $(TOP)/cts.odb         flow/psd_top/global_route.tcl flow/psd_top/route_settings.tcl flow/diodes.tcl \
                            flow/psd_top/trunk_pins.tcl flow/wire_shapes.tcl $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/route.inputs:        $(TOP)/global_route.odb flow/psd_top/route.tcl flow/psd_top/route_detail.tcl \
                            flow/psd_top/route_settings.tcl flow/psd_top/trunk_pins.tcl flow/wire_shapes.tcl \
                            $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/eco.inputs:          $(TOP)/route.odb        flow/psd_top/eco.tcl flow/eco.tcl flow/diodes.tcl flow/extract.tcl \
                            flow/diode_join.tcl flow/clock_pin_limits.tcl \
                            flow/psd_top/route_settings.tcl flow/detailed_route.tcl flow/repair.tcl \
                            flow/wire_shapes.tcl $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/final.inputs:        $(TOP)/eco.odb          flow/psd_top/finish.tcl flow/stream.py \
                            $(FIT)/final.gds $(TOP_COMMON) FORCE
	$(stamp)

$(TOP)/%.odb: $(TOP)/%.inputs
	$(TOP_STAGE) flow/psd_top/$*.tcl |& tee $(TOP)/$*.log

$(TOP)/eco.odb: $(TOP)/eco.inputs
	$(TOP_STAGE) flow/psd_top/eco.tcl |& tee $(TOP)/eco.log

# Global routing stops with an error after writing global_route_overflow.odb
# when overflow remains. Routing stops with an error after writing route.odb
# when violations remain, and the ECO likewise after writing eco.odb
.PRECIOUS: $(TOP)/route.odb

$(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.def &: $(TOP)/final.inputs
	$(TOP_STAGE) flow/psd_top/finish.tcl |& tee $(TOP)/final.log

# Parasitics and timing, one session a corner; the slow session also writes
# the netlist
$(TOP)/views.inputs: $(TOP)/final.odb flow/psd_top/views.tcl $(TOP_COMMON) FORCE
	$(stamp)

$(TOP)/final_%.spef $(TOP)/psd_top_%.lib $(TOP)/views_%.rpt &: $(TOP)/views.inputs
	CORNER=$* $(TOP_STAGE) flow/psd_top/views.tcl |& tee $(TOP)/views_$*.log

$(TOP)/final.v $(TOP)/final_pg.v $(TOP)/psd_top.lef: $(TOP)/final_slow.spef

top-synth:        $(TOP)/synth.v
top-floorplan:    $(TOP)/floorplan.odb
top-scan:         $(TOP)/scan.odb
top-power:        $(TOP)/power.odb
top-place-global: $(TOP)/place_global.odb
top-place:        $(TOP)/place.odb
top-trunk:        $(TOP)/trunk.odb
top-cts:          $(TOP)/cts.odb
top-global-route: $(TOP)/global_route.odb
top-route:        $(TOP)/route.odb
top-eco:          $(TOP)/eco.odb
top-finish:       $(TOP)/final.odb
top-views:        $(TOP)/final_slow.spef $(TOP)/final_typ.spef $(TOP)/final_fast.spef \
                  $(TOP)/psd_top_slow.lib $(TOP)/psd_top_typ.lib $(TOP)/psd_top_fast.lib
top-picture:      $(TOP)/final.png

# Placed top by unit, the partitions and SRAMs outlined
top-unit-map: $(TOP)/place.odb flow/psd_top/unit_map.tcl flow/unit_map.py
	BUILD_DIR=$(TOP) MAP_STAGE=place $(OPENROAD) flow/psd_top/unit_map.tcl |& tee $(TOP)/unit_map_place.log
	klayout -zz -r flow/unit_map.py -rd cells=$(TOP)/place_cells.csv -rd png=$(TOP)/place -rd width=1800

.PHONY: top-cts top-global-route top-route top-eco top-finish top-views top-picture top-unit-map top-check-floorplan

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

synth:     fit-synth top-synth
floorplan: fit-floorplan top-floorplan
place:     fit-place top-place

# Layout pictures. The DEF goes to a folder of its own, because KLayout also
# reads every LEF that lies beside it.
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/, \
                 RM_IHPSG13_1P_256x48_c2_bm_bist.lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                 RM_IHPSG13_1P_64x64_c2_bm_bist.lef RM_IHPSG13_2P_256x32_c2_bm_bist.lef)

$(FIT)/place.png: $(FIT)/place.odb flow/picture.tcl flow/picture.py
	BUILD_DIR=$(FIT) $(OPENROAD) flow/picture.tcl
	klayout -zz -r flow/picture.py -rd def_file=$(FIT)/picture/place.def -rd png_file=$@ \
	  -rd width=400 -rd lef_files="$(PICTURE_LEFS)"

$(TOP)/place.png: $(TOP)/place.odb $(FIT)/psd_fit_placed.lef flow/picture.tcl flow/picture.py
	BUILD_DIR=$(TOP) $(OPENROAD) flow/picture.tcl
	klayout -zz -r flow/picture.py -rd def_file=$(TOP)/picture/place.def -rd png_file=$@ \
	  -rd width=900 -rd lef_files="$(PICTURE_LEFS) $(FIT)/psd_fit_placed.lef"

# The routed top is drawn from its GDS, which holds the partitions' own
# layout, so that their cells and wires show
$(TOP)/final.png: $(TOP)/final.gds flow/picture_gds.py
	klayout -zz -r flow/picture_gds.py -rd gds_file=$(TOP)/final.gds -rd png_file=$@ -rd width=900

pictures: $(FIT)/place.png $(TOP)/place.png

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------

# The partition goes to GDS and is signed off first, since the top reads its
# views. The project's own scripts follow, on both levels. Every check runs
# even when an earlier one fails, with its output in build/signoff/logs, and
# the run ends with one line per check: its result and its last output line.
SIGNOFF_LOGS := build/signoff/logs

signoff: fit-views top-views
	@mkdir -p $(SIGNOFF_LOGS); \
	results=(); failed=0; \
	check() { \
	  local name=$$1; shift; \
	  echo "signoff: $$name: $$*"; \
	  if "$$@" |& tee $(SIGNOFF_LOGS)/$$name.log; then \
	    results+=("$$(printf '%-16s pass  %s' $$name "$$(tail -n 1 $(SIGNOFF_LOGS)/$$name.log)")"); \
	  else \
	    results+=("$$(printf '%-16s FAIL  %s' $$name "$$(tail -n 1 $(SIGNOFF_LOGS)/$$name.log)")"); \
	    failed=$$((failed + 1)); \
	  fi; \
	}; \
	check psd_fit         signoff run signoff/psd_fit.toml; \
	check psd_top         signoff run signoff/psd_top.toml; \
	check support_fit     $(MAKE) --no-print-directory fit-netlist-support; \
	check tracks_fit      openroad -no_init -exit -db $(FIT)/final.odb scripts/track_report.tcl; \
	check tracks_top      openroad -no_init -exit -db $(TOP)/final.odb scripts/track_report.tcl; \
	check scan_fit        env SCAN_TOP=psd_fit SCAN_DB=$(FIT)/final.odb \
	                      openroad -no_init -exit scripts/scan_shift.tcl; \
	check scan_top        env SCAN_TOP=psd_top SCAN_NETLISTS="$(TOP)/final.v $(FIT)/final.v" \
	                      openroad -no_init -exit scripts/scan_shift.tcl; \
	check clock_fit       env CLOCK_DB=$(FIT)/final.odb CLOCK_SPEF_SLOW=$(FIT)/final_slow.spef \
	                      CLOCK_SPEF_TYP=$(FIT)/final_typ.spef CLOCK_SPEF_FAST=$(FIT)/final_fast.spef \
	                      openroad -no_init -exit scripts/clock_flat.tcl; \
	check clock_func      env CLOCK_MODE=func sta -no_init -exit scripts/clock_flat.tcl; \
	check clock_shift     env CLOCK_MODE=shift sta -no_init -exit scripts/clock_flat.tcl; \
	check slew_fit        env SLEW_DB=$(FIT)/final.odb openroad -no_init -exit scripts/clock_slew.tcl; \
	check slew_top        env SLEW_DB=$(TOP)/final.odb openroad -no_init -exit scripts/clock_slew.tcl; \
	check utilization_fit env UTIL_START_DB=$(FIT)/floorplan.odb \
	                      openroad -no_init -exit -db $(FIT)/final.odb scripts/utilization.tcl; \
	check utilization_top env UTIL_START_DB=$(TOP)/floorplan.odb \
	                      openroad -no_init -exit -db $(TOP)/final.odb scripts/utilization.tcl; \
	check gds_fit         klayout -b -r scripts/gds_check.py -rd gds=$(FIT)/final.gds; \
	check gds_top         klayout -b -r scripts/gds_check.py -rd gds=$(TOP)/final.gds; \
	check antenna_fit     python3 scripts/antenna_strict.py $(FIT)/final.gds psd_fit $(FIT)/antenna_strict.lyrdb; \
	check antenna_top     python3 scripts/antenna_strict.py $(TOP)/final.gds psd_top $(TOP)/antenna_strict.lyrdb; \
	check reset_xcheck    tclsh scripts/reset_xcheck.tcl; \
	check idle_power      tclsh scripts/idle_power.tcl; \
	echo "signoff summary:"; \
	printf '  %s\n' "$${results[@]}"; \
	echo "signoff: $$(( $${#results[@]} - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Both levels' views in one folder with a listing, each abstract written from
# the routed database with Metal5 open on every reserved track. A failing
# track report is kept and listed rather than stopping the hand-off, which
# goes on from the best routed database.
HANDOFF          := build/handoff
HANDOFF_ABSTRACT := flow/abstract_lef.tcl flow/abstract_check.tcl $(RULES)
HANDOFF_TRACKS   := scripts/track_report.tcl flow/wire_shapes.tcl flow/rules/clock_trunk.tcl $(RULES)
HANDOFF_FILES    := $(foreach level,psd_fit psd_top, \
                      $(addprefix $(HANDOFF)/$(level)/,$(level).lef track_report.txt gds_check.txt))

.PHONY: handoff probe-abstract

# The top's views must rest on the routed partition's
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(FIT_VIEWS),final)
$(error make handoff builds the top on the routed partition: give FIT_VIEWS=final)
endif
endif

$(HANDOFF)/psd_fit/psd_fit.lef: $(FIT)/final.odb $(HANDOFF_ABSTRACT)
	@mkdir -p $(@D)
	ABSTRACT_LEF=$@ $(OPENROAD) -db $< flow/abstract_lef.tcl |& tee $(@D)/abstract.log

$(HANDOFF)/psd_top/psd_top.lef: $(TOP)/final.odb $(HANDOFF_ABSTRACT)
	@mkdir -p $(@D)
	ABSTRACT_LEF=$@ $(OPENROAD) -db $< flow/abstract_lef.tcl |& tee $(@D)/abstract.log

$(HANDOFF)/psd_fit/track_report.txt: $(FIT)/final.odb $(HANDOFF_TRACKS)
	@mkdir -p $(@D)
	$(OPENROAD) -db $< scripts/track_report.tcl > $@ 2>&1 || true

$(HANDOFF)/psd_top/track_report.txt: $(TOP)/final.odb $(HANDOFF_TRACKS)
	@mkdir -p $(@D)
	$(OPENROAD) -db $< scripts/track_report.tcl > $@ 2>&1 || true

$(HANDOFF)/psd_fit/gds_check.txt: $(FIT)/final.gds scripts/gds_check.py
	@mkdir -p $(@D)
	klayout -b -r scripts/gds_check.py -rd gds=$< |& tee $@

$(HANDOFF)/psd_top/gds_check.txt: $(TOP)/final.gds scripts/gds_check.py
	@mkdir -p $(@D)
	klayout -b -r scripts/gds_check.py -rd gds=$< |& tee $@

handoff: fit-views top-views fit-finish top-finish rules $(HANDOFF_FILES) flow/handoff.tcl
	HANDOFF_DIR=$(HANDOFF) FIT_DIR=$(FIT) TOP_DIR=$(TOP) tclsh flow/handoff.tcl

# The abstract check seen to fail on broken copies of each abstract
probe-abstract: $(HANDOFF)/psd_fit/psd_fit.lef $(HANDOFF)/psd_top/psd_top.lef
	ABSTRACT_LEF=$(HANDOFF)/psd_fit/psd_fit.lef tclsh tests/cases/rules/abstract_probe.tcl
	ABSTRACT_LEF=$(HANDOFF)/psd_top/psd_top.lef tclsh tests/cases/rules/abstract_probe.tcl

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The floorplan check reads the flow's own settings from the environment
CHECK_FLOORPLAN = MACRO_PLACE_HALO="20 20" MAX_ROUTING_LAYER=Metal5 \
                  FLOORPLAN_SCAN=stitched $(OPENROAD)

ci-bench:
	signoff run signoff/psd_fit.toml --only lock,design,bench,mutants,coverage
	signoff run signoff/psd_top.toml --only lock,design,bench,mutants,coverage

# The flow runs through global placement and legalizes, because cells that
# repair and tie insertion put after global placement sit in the SRAM
# keep-outs until then.
ci-flow: $(FIT)/place.odb

ci-early: $(FIT)/place.odb $(TOP)/synth.v
	signoff run signoff/psd_fit.toml --early $(FIT)/place.odb
	signoff run signoff/psd_top.toml --early $(TOP)/synth.v

ci-floorplan: $(FIT)/place.odb $(FIT)/power.odb $(RULES)
	START_DB=$(FIT)/power.odb $(CHECK_FLOORPLAN) -db $(FIT)/place.odb scripts/check_floorplan.tcl

# The same check on the placed top (not part of CI, which builds no top)
top-check-floorplan: $(TOP)/place.odb $(RULES)
	$(CHECK_FLOORPLAN) -db $(TOP)/place.odb scripts/check_floorplan.tcl

ci-xcheck:
	tclsh scripts/reset_xcheck.tcl

# The testbench with its RTL probes: the readout FIFO's room, the clock
# edges at gated registers and the substitution loop's rows, and two runs in
# which the merge sees every horizon late. The probes look inside the
# design, which the sign-off's netlist and mutant builds flatten, so they run
# here on the RTL. A run's further plusargs follow its name after commas.
PROBE_DIR   := build/probes
PROBE_RUNS  := backpressure idle backpressure,horizon_lag=1 pileup,horizon_lag=2
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_, \
               1P_core_behavioral_bm_bist.v 1P_256x48_c2_bm_bist.v 1P_256x32_c2_bm_bist.v \
               1P_64x64_c2_bm_bist.v 2P_core_behavioral_bm_bist_ideal.v 2P_256x32_c2_bm_bist.v)

ci-probes:
	rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DRTL_PROBES \
	  -j $(NUM_CORES) --build-jobs $(NUM_CORES) -Itb -Irtl --top-module psd_tb -Mdir $(PROBE_DIR) -o bench \
	  tb/psd_tb.sv $(sort $(wildcard rtl/*.v)) $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v \
	  $(SRAM_MODELS) > $(PROBE_DIR)/build.log 2>&1 || { tail -20 $(PROBE_DIR)/build.log; exit 1; }
	for run in $(PROBE_RUNS); do \
	  $(PROBE_DIR)/bench +test=$${run//,/ +} +period_ns=7.5 > $(PROBE_DIR)/$$run.log 2>&1 \
	    && grep -qx 'BENCH PASS' $(PROBE_DIR)/$$run.log && ! grep -Eq '^(BENCH FAIL|%Error|ERROR)' $(PROBE_DIR)/$$run.log \
	    || { echo "ci-probes: $$run failed"; tail -20 $(PROBE_DIR)/$$run.log; exit 1; }; \
	  echo "ci-probes: $$run passed"; \
	done

# The layout steps run beside the simulation steps, since the two share no
# files and each leaves cores idle; the placed partition's steps follow.
CI_SIM_STEPS    := ci-bench ci-probes ci-xcheck probe-antenna probe-clock-pins probe-diode-join probe-diode-mend probe-netlist-support \
                   probe-clock-branch probe-diode-mend-cell
CI_LAYOUT_STEPS := ci-early ci-floorplan

ci:
	@mkdir -p build; passed=0; failed=0; \
	$(MAKE) --no-print-directory ci-flow > build/ci-flow.log 2>&1 & flow=$$!; \
	for step in $(CI_SIM_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step failed"; \
	  fi; \
	done; \
	if wait $$flow; then \
	  passed=$$((passed + 1)); \
	  tail -n 5 build/ci-flow.log; \
	  for step in $(CI_LAYOUT_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); \
	      echo "ci: $$step failed"; \
	    fi; \
	  done; \
	else \
	  failed=$$((failed + 1)); \
	  tail -n 40 build/ci-flow.log; \
	  echo "ci: ci-flow failed, so $(CI_LAYOUT_STEPS) did not run"; \
	fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Probes that show each rule check failing on a database that breaks it
probe-rules: $(FIT)/place.odb $(RULES)
	$(CHECK_FLOORPLAN) -db $(FIT)/place.odb tests/cases/rules/floorplan_probe.tcl

probe-tracks: $(FIT)/final.odb $(RULES)
	$(OPENROAD) -db $(FIT)/final.odb tests/cases/rules/track_report_probe.tcl

# The strict antenna check on a cell with a long input wire and no diode:
# it must fail with a Metal1 ratio item
probe-antenna: tests/cases/rules/antenna_probe.py scripts/antenna_strict.py
	@mkdir -p build/probe
	klayout -b -r tests/cases/rules/antenna_probe.py -rd gds=build/probe/antenna_probe.gds
	@if python3 scripts/antenna_strict.py build/probe/antenna_probe.gds antenna_probe build/probe/antenna_probe.lyrdb \
	    | tee build/probe/antenna_probe.log; then \
	  echo "probe-antenna: FAIL the check passed a layout that breaks the rule"; exit 1; \
	fi; \
	grep -q "^antenna_strict: Ant.b_Metal1: " build/probe/antenna_probe.log || \
	  { echo "probe-antenna: FAIL the check failed without the Metal1 item"; exit 1; }; \
	echo "probe-antenna: the check fails the probe on its Metal1 ratio"

# The clock pin limit check must fail on SRAM clock pins at the far end of a
# long clock net, and the clock load split must give them a buffer of
# their own, within their limit
probe-clock-pins: tests/cases/rules/clock_pin_probe.tcl flow/clock_pin_limits.tcl flow/repair.tcl
	PROBE_DIR=build/probe $(OPENROAD) tests/cases/rules/clock_pin_probe.tcl |& tee build/probe-clock-pins.log; \
	  grep -qx "clock_pin_probe: PASS" build/probe-clock-pins.log

# The diode join check must refuse a diode that joins the wire only through
# a higher metal, and take one joined on Metal2
probe-diode-join: tests/cases/rules/diode_join_probe.tcl tests/cases/rules/probe_def.tcl tests/cases/rules/probe_setup.tcl flow/diode_join.tcl flow/diodes.tcl flow/wire_shapes.tcl
	PROBE_DIR=build/probe $(OPENROAD) tests/cases/rules/diode_join_probe.tcl |& tee build/probe-diode-join.log; \
	  grep -qx "diode_join_probe: PASS" build/probe-diode-join.log

# The netlist support screen must keep a buffered and resized netlist and
# name a register whose input was joined to another signal
probe-netlist-support: tests/cases/rules/netlist_support_probe.tcl tests/cases/rules/probe_def.tcl tests/cases/rules/probe_setup.tcl flow/netlist_support.tcl flow/libraries.tcl
	PROBE_DIR=build/probe $(OPENROAD) tests/cases/rules/netlist_support_probe.tcl |& tee build/probe-netlist-support.log; \
	  grep -qx "netlist_support_probe: PASS" build/probe-netlist-support.log

# The top's join mend must give a routed cell input that a block output
# drives a diode joined on Metal2 or below, among cells that fail the
# placement check before it, and add no placement fault
probe-diode-mend-cell: tests/cases/rules/diode_mend_cell_probe.tcl tests/cases/rules/probe_def.tcl tests/cases/rules/probe_setup.tcl flow/diode_join.tcl flow/diodes.tcl \
                       flow/wire_shapes.tcl flow/detailed_route.tcl flow/libraries.tcl
	PROBE_DIR=build/probe $(OPENROAD) tests/cases/rules/diode_mend_cell_probe.tcl |& tee build/probe-diode-mend-cell.log; \
	  grep -qx "diode_mend_cell_probe: PASS" build/probe-diode-mend-cell.log

# A branch from the clock port to far late registers must leave a gated
# register behind its clock gate, and the netlist screen must name a clock
# pin joined past its gate
probe-clock-branch: tests/cases/rules/clock_branch_probe.tcl tests/cases/rules/probe_def.tcl tests/cases/rules/probe_setup.tcl flow/clock_groups.tcl flow/netlist_support.tcl \
                    flow/libraries.tcl
	PROBE_DIR=build/probe $(OPENROAD) tests/cases/rules/clock_branch_probe.tcl |& tee build/probe-clock-branch.log; \
	  grep -qx "clock_branch_probe: PASS" build/probe-clock-branch.log

# The join mend must give routed ports, whose diode stands off the pin's
# track or is missing, a diode joined on the pin's layer
probe-diode-mend: tests/cases/rules/diode_mend_probe.tcl tests/cases/rules/probe_def.tcl tests/cases/rules/probe_setup.tcl flow/diode_join.tcl flow/diodes.tcl flow/wire_shapes.tcl \
                  flow/detailed_route.tcl flow/libraries.tcl
	PROBE_DIR=build/probe $(OPENROAD) tests/cases/rules/diode_mend_probe.tcl |& tee build/probe-diode-mend.log; \
	  grep -qx "diode_mend_probe: PASS" build/probe-diode-mend.log

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean-flow:
	rm -rf build/flow build/rules
