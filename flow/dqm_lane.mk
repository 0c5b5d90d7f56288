# ============================================================================
# dqm_lane.mk : lane partition flow and abstract targets
# ============================================================================

LANE_BUILD    := build/dqm_lane
LANE_CONFIG   := flow/dqm_lane/config.mk
LANE_RESULTS  := $(LANE_BUILD)/results/asap7/dqm_lane/base
LANE_REPORTS  := $(LANE_BUILD)/reports/asap7/dqm_lane/base
LANE_STAMPS   := $(LANE_BUILD)/stamps
LANE_VIEWS    := $(LANE_BUILD)/abstract

# The abstract comes from the routed lane. CI, which does not route, takes
# it from the placed lane to synthesize the top.
LANE_ABSTRACT_SOURCE ?= 6_final

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 has no scan twin and is kept out of synthesis.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LANE_ORFS      = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_BUILD) \
                 NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(LANE_DONT_USE)'

LANE_RTL      := rtl/common/dqm_pkg.sv \
                 $(filter-out %/dqm_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                 $(sort $(wildcard rtl/lane/*.sv))
LANE_SDC      := constraints/dqm_lane_func.sdc
LANE_FLOORPLAN_HOOKS := $(addprefix flow/dqm_lane/,floorplan.tcl scan_swap.tcl pdn.tcl pins.tcl pins.txt wire_rc.tcl)
LANE_SIGNOFF  := build/signoff/lane

.PHONY: lane_synth lane_floorplan lane_gpl lane_scan lane_place lane_cts lane_grt lane_route \
        lane_eco lane_final lane_abstract lane_signoff lane_force

lane_synth:     $(LANE_RESULTS)/1_synth.odb
lane_floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane_gpl:       $(LANE_REPORTS)/check_place.log
lane_scan:      $(LANE_REPORTS)/check_place.log $(LANE_REPORTS)/scan_chain.rpt
lane_place:     $(LANE_REPORTS)/place_timing_slow.rpt
lane_cts:       $(LANE_RESULTS)/4_cts.odb
lane_grt:       $(LANE_RESULTS)/5_1_grt.odb
lane_route:     $(LANE_RESULTS)/5_route.odb
lane_eco:       $(LANE_RESULTS)/6_1_fill.odb
lane_final:     $(LANE_RESULTS)/6_final.gds
lane_abstract:  $(LANE_VIEWS)/dqm_lane.lef $(addprefix $(LANE_VIEWS)/dqm_lane_,slow.lib fast.lib typ.lib)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stamp holds the checksums of a stage's inputs and is rewritten only
# when they change, so a stage runs again on new content and not on a new
# file time. A stage's inputs include the stamp of the stage before it.
LANE_INPUTS_synth     = $(LANE_RTL) $(LANE_SDC) $(LANE_CONFIG)
LANE_INPUTS_floorplan = $(LANE_RESULTS)/1_2_yosys.v $(LANE_SDC) $(LANE_CONFIG) $(LANE_FLOORPLAN_HOOKS)
LANE_INPUTS_gpl       = $(LANE_STAMPS)/floorplan.sum flow/dqm_lane/supplies.tcl flow/dqm_lane/scan_stitch.tcl \
                        flow/common/scan.tcl
LANE_INPUTS_place     = $(LANE_STAMPS)/gpl.sum
LANE_INPUTS_cts       = $(LANE_STAMPS)/place.sum $(addprefix flow/dqm_lane/,clock_cells.tcl cts.tcl gate_tree.tcl scan_hold.tcl) $(LANE_SDCS) \
                        flow/common/clock_cells.tcl
LANE_INPUTS_grt       = $(LANE_STAMPS)/cts.sum
LANE_INPUTS_route     = $(LANE_STAMPS)/grt.sum
LANE_INPUTS_eco       = $(LANE_STAMPS)/route.sum flow/dqm_lane/eco.tcl constraints/dqm_lane_shift.sdc \
                        flow/common/eco.tcl
LANE_INPUTS_final     = $(LANE_STAMPS)/eco.sum
LANE_INPUTS_abstract  = $(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb $(LANE_SDC)

$(LANE_STAMPS)/%.sum: lane_force
	@mkdir -p $(@D)
	@{ sha256sum $(LANE_INPUTS_$*); echo "DONT_USE_CELLS=$(LANE_DONT_USE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANE_STAMPS)/floorplan.sum: $(LANE_RESULTS)/1_synth.odb
$(LANE_STAMPS)/gpl.sum:       $(LANE_RESULTS)/2_floorplan.odb
$(LANE_STAMPS)/place.sum:     $(LANE_REPORTS)/check_place.log
$(LANE_STAMPS)/cts.sum:       $(LANE_RESULTS)/3_place.odb
$(LANE_STAMPS)/grt.sum:       $(LANE_RESULTS)/4_cts.odb
$(LANE_STAMPS)/route.sum:     $(LANE_RESULTS)/5_1_grt.odb
$(LANE_STAMPS)/eco.sum:       $(LANE_RESULTS)/5_route.odb
$(LANE_STAMPS)/final.sum:     $(LANE_RESULTS)/6_1_fill.odb
$(LANE_STAMPS)/abstract.sum:  $(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).$(if $(filter 6_final,$(LANE_ABSTRACT_SOURCE)),gds,odb)

lane_force:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(LANE_RESULTS)/1_synth.odb: $(LANE_STAMPS)/synth.sum
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_STAMPS)/floorplan.sum
	$(LANE_ORFS) do-floorplan

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_STAMPS)/gpl.sum
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(LANE_RESULTS)/3_place.odb: $(LANE_STAMPS)/place.sum
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The chain is stitched in the global placement hook, which writes this report.
$(LANE_REPORTS)/scan_chain.rpt: $(LANE_RESULTS)/3_3_place_gp.odb

# Hold at the scan inputs is repaired in the shift mode, in a session of its
# own on the tree database.
$(LANE_RESULTS)/4_cts.odb: $(LANE_STAMPS)/cts.sum
	$(LANE_ORFS) do-4_1_cts do-4_cts
	$(LANE_ORFS) RUN_LOG_NAME_STEM=4_2_scan_hold run RUN_SCRIPT=flow/dqm_lane/scan_hold.tcl

# Global routing is judged alone, on its congestion map and timing, before
# the detailed router starts.
$(LANE_RESULTS)/5_1_grt.odb: $(LANE_STAMPS)/grt.sum
	$(LANE_ORFS) do-5_1_grt

$(LANE_RESULTS)/5_route.odb: $(LANE_STAMPS)/route.sum
	$(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Shift hold is repaired once more on the routed lane, at the fast corner on
# extracted parasitics, and the ECO's result takes the place of the fill
# stage's.
$(LANE_RESULTS)/6_1_fill.odb: $(LANE_STAMPS)/eco.sum
	$(LANE_ORFS) RUN_LOG_NAME_STEM=5_4_eco run RUN_SCRIPT=flow/dqm_lane/eco.tcl
	$(LANE_ORFS) do-6_1_fill.sdc

$(LANE_RESULTS)/6_final.gds: $(LANE_STAMPS)/final.sum
	$(LANE_ORFS) do-6_final.sdc do-6_report do-gds

# Both modes' constraints, the supplies and the macros are checked on the
# global placement, and the target fails on any miss, including a name in an
# SDC that matches nothing. The functional SDC is read as the flow reads it.
LANE_SDCS := $(LANE_SDC) constraints/dqm_lane_shift.sdc

$(LANE_REPORTS)/check_place.log: $(LANE_RESULTS)/3_3_place_gp.odb flow/dqm_lane/check_place.tcl $(LANE_SDCS)
	LANE_DB=$< LANE_SDC=$(LANE_SDC) LANE_SDCS="$(LANE_SDCS)" LANE_SCAN_EN_FREE=1 \
	LANE_LIBS="$$($(LANE_ORFS) print-SLOW_LIB_FILES | sed 's/^[^:]*: //')" \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/dqm_lane/check_place.tcl \
	  > $@.part 2>&1 || { grep '^FAIL\|Error' $@.part; exit 1; }
	@if grep 'not found\|no valid objects' $@.part; then exit 1; fi
	mv $@.part $@

# Placed timing at the slow corner alone, with the flow's estimates.
$(LANE_REPORTS)/place_timing_slow.rpt: $(LANE_RESULTS)/3_place.odb flow/dqm_lane/report_place.tcl
	LANE_DB=$(LANE_RESULTS)/3_place.odb LANE_SDC=$(LANE_SDC) \
	LANE_LIBS="$$($(LANE_ORFS) print-SLOW_LIB_FILES | sed 's/^[^:]*: //')" \
	LANE_REPORT=$@.part PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/dqm_lane/report_place.tcl \
	  > $(LANE_REPORTS)/place_timing_slow.log 2>&1
	mv $@.part $@

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output. The typical view
# serves the top's power analysis.
LANE_VIEW_LIBS_slow   = SLOW_LIB_FILES
LANE_VIEW_LIBS_fast   = FAST_LIB_FILES
LANE_VIEW_LIBS_typ    = TC_NLDM_LIB_FILES

$(LANE_VIEWS)/dqm_lane_%.lib: $(LANE_STAMPS)/abstract.sum flow/views/timing_view.tcl
	@mkdir -p $(@D)/work
	VIEW_DB=$(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb VIEW_SPEF=$(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).spef \
	VIEW_WIRE_RC=flow/dqm_lane/wire_rc.tcl VIEW_SDC=$(LANE_SDC) VIEW_CELL=dqm_lane VIEW_CORNER=$* \
	VIEW_FORWARDED=tx_fclk VIEW_LIB=$@ VIEW_WORK=$(@D)/work $(if $(filter slow,$*),VIEW_LEF=$(@D)/dqm_lane.lef) \
	VIEW_LIBS="$$($(LANE_ORFS) print-$(LANE_VIEW_LIBS_$*) | sed 's/^[^:]*: //')" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/views/timing_view.tcl \
	  > $(LANE_VIEWS)/abstract_$*.log 2>&1

$(LANE_VIEWS)/dqm_lane.lef: $(LANE_VIEWS)/dqm_lane_slow.lib

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
lane_signoff: $(LANE_RESULTS)/6_final.gds
	signoff run signoff/dqm_lane.toml -j 8 --out $(LANE_SIGNOFF)
