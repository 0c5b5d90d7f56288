# ============================================================================
# dqm.mk : top level flow targets
# ============================================================================

TOP_BUILD      ?= build/dqm
TOP_CONFIG     := flow/dqm/config.mk
TOP_RESULTS    := $(TOP_BUILD)/results/asap7/dqm/base
TOP_REPORTS    := $(TOP_BUILD)/reports/asap7/dqm/base
TOP_LANE_VIEWS ?= build/dqm_lane/abstract

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 has no scan twin and is kept out of synthesis.
TOP_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS        = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) \
                  LANE_VIEWS=$(TOP_LANE_VIEWS) \
                  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_RTL        := rtl/common/dqm_pkg.sv \
                  $(filter-out %/dqm_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                  $(sort $(wildcard rtl/top/*.sv))
TOP_SDC        := constraints/dqm_func.sdc
TOP_STAMPS     := $(TOP_BUILD)/stamps
TOP_SIGNOFF    ?= build/signoff/dqm
TOP_LANE_ABSTRACT := $(addprefix $(TOP_LANE_VIEWS)/,dqm_lane.lef dqm_lane_slow.lib dqm_lane_fast.lib)

# The routed lane's GDS stands beside a frozen copy of the views, and with
# the lane's results otherwise.
TOP_LANE_GDS   := $(firstword $(wildcard $(TOP_LANE_VIEWS)/6_final.gds) \
                  build/dqm_lane/results/asap7/dqm_lane/base/6_final.gds)

.PHONY: top_synth top_floorplan top_gpl top_place top_place_timing top_cts top_grt \
        top_droute top_droute_resume top_route top_final top_signoff top_force

top_synth:        $(TOP_RESULTS)/1_2_yosys.v
top_floorplan:    $(TOP_RESULTS)/2_floorplan.odb
top_gpl:          $(TOP_RESULTS)/3_3_place_gp.odb
top_place:        $(TOP_RESULTS)/3_place.odb
top_place_timing: $(TOP_REPORTS)/place_timing_slow.rpt
top_cts:          $(TOP_RESULTS)/4_cts.odb
top_grt:          $(TOP_RESULTS)/5_1_grt.odb
top_droute:       $(TOP_RESULTS)/5_2_route_detailed.odb
top_route:        $(TOP_RESULTS)/5_route.odb
top_final:        $(TOP_RESULTS)/6_final.gds $(TOP_REPORTS)/5_5_opens.rpt

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stamp holds the checksums of a stage's inputs and is rewritten only
# when they change, so a stage runs again on new content and not on a new
# file time. A stage's inputs include the stamp of the stage before it.
# Synthesis reads the lane's slow view as a black box once it exists.
TOP_INPUTS_synth     = $(TOP_RTL) $(TOP_SDC) flow/dqm/canonicalize.tcl \
                       $(wildcard $(TOP_LANE_VIEWS)/dqm_lane_slow.lib)
TOP_INPUTS_scan      = $(TOP_RESULTS)/1_2_yosys_plain.v $(TOP_SDC) $(TOP_LANE_ABSTRACT) \
                       flow/dqm/scan_netlist.tcl flow/dqm_lane/scan_swap.tcl
TOP_INPUTS_floorplan = $(TOP_STAMPS)/scan.sum $(addprefix flow/dqm/,floorplan.tcl tapcell.tcl pdn.tcl pins.tcl) \
                       $(wildcard flow/dqm/pins.txt) \
                       flow/dqm/wire_rc.tcl
TOP_INPUTS_gpl       = $(TOP_STAMPS)/floorplan.sum flow/dqm/scan_stitch.tcl flow/common/scan.tcl \
                       $(TOP_LANE_ROUTED_NETLIST)
TOP_INPUTS_place     = $(TOP_STAMPS)/gpl.sum flow/dqm/resize.tcl flow/dqm_lane/supplies.tcl
TOP_INPUTS_cts       = $(TOP_STAMPS)/place.sum $(addprefix flow/dqm/,clock_prep.tcl cts.tcl) \
                       flow/common/clock_cells.tcl \
                       $(wildcard $(addprefix flow/dqm/,clock_taps.tcl clock_tree.tcl scan_order.tcl)) $(TOP_SDC)
TOP_INPUTS_grt       = $(TOP_STAMPS)/cts.sum $(addprefix flow/dqm/,grt.tcl clock_grt.tcl clock_taps.tcl)
TOP_INPUTS_droute    = $(TOP_STAMPS)/grt.sum flow/dqm/droute_passes.tcl
TOP_INPUTS_route     = $(TOP_STAMPS)/droute.sum $(addprefix flow/dqm/,eco.tcl eco_route.tcl clock_eco.tcl clock_taps.tcl clock_leaves.tcl \
                         setup_margin.tcl) \
                       flow/common/eco.tcl \
                       constraints/dqm_shift.sdc
TOP_INPUTS_eco_last  = $(TOP_STAMPS)/route.sum $(addprefix flow/dqm/,eco_last.tcl eco_route.tcl eco_last_clock.tcl \
                         clock_taps.tcl clock_leaves.tcl wide_pieces.py setup_margin.tcl) \
                       flow/common/eco.tcl $(TOP_SDC) constraints/dqm_shift.sdc
TOP_INPUTS_final     = $(TOP_STAMPS)/eco_last.sum $(TOP_LANE_GDS)

TOP_LANE_ROUTED_NETLIST = $(patsubst %.gds,%.v,$(TOP_LANE_GDS))

# The settings file is read by sections, each stage taking the sections of
# its own stage and those before it, so that a new clock tree setting does
# not send the top back to synthesis.
TOP_SETTINGS_synth     = Floorplan
TOP_SETTINGS_scan      = Floorplan
TOP_SETTINGS_floorplan = Placement
TOP_SETTINGS_gpl       = Clock tree and repair
TOP_SETTINGS_place     = Clock tree and repair
TOP_SETTINGS_cts       = Routing

$(TOP_STAMPS)/%.sum: top_force
	@mkdir -p $(@D)
	@{ sha256sum $(TOP_INPUTS_$*); \
	   awk -v stop='# $(TOP_SETTINGS_$*)' '$$0 == stop { exit } { print }' $(TOP_CONFIG); \
	   echo "DONT_USE_CELLS=$(TOP_DONT_USE)"; \
	   $(if $(TOP_ARGS_$*),echo "ARGS=$(TOP_ARGS_$*)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_STAMPS)/scan.sum:      $(TOP_RESULTS)/1_2_yosys.v
$(TOP_STAMPS)/floorplan.sum: $(TOP_RESULTS)/1_synth.odb
$(TOP_STAMPS)/gpl.sum:       $(TOP_RESULTS)/2_floorplan.odb
$(TOP_STAMPS)/place.sum:     $(TOP_RESULTS)/3_3_place_gp.odb
$(TOP_STAMPS)/cts.sum:       $(TOP_RESULTS)/3_place.odb
$(TOP_STAMPS)/grt.sum:       $(TOP_RESULTS)/4_cts.odb
$(TOP_STAMPS)/droute.sum:    $(TOP_RESULTS)/5_1_grt.odb
$(TOP_STAMPS)/route.sum:     $(TOP_RESULTS)/5_2_route_detailed.odb
$(TOP_STAMPS)/eco_last.sum:  $(TOP_RESULTS)/5_4_eco.odb
$(TOP_STAMPS)/final.sum:     $(TOP_RESULTS)/5_route.odb

top_force:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Synthesis needs no lane abstract, so the netlist can be checked before the
# lane is built. The plain netlist is kept beside the one with scan flops.
#
# Yosys numbers the buffers on kept nets that repeat another net (constant
# and pass-through bits of the merge buses) in an order that moves with the
# length of the build folder's path. Those buffers are renamed after the net
# that they drive and the netlist is written sorted, so that every build of
# the same sources gives the same netlist.
TOP_BUF_LIBS   := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*_SS_nldm_*.lib.gz)
TOP_NAMED_BUFS := w:* w:_*_ %d %ci1:+[Y] t:BUF* %i

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth.sum
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	yosys -q -l $(TOP_BUILD)/logs/asap7/dqm/base/1_2_yosys_sort.log -p \
	  "read_liberty -lib $(TOP_BUF_LIBS); read_verilog $@; \
	   rename -hide $(TOP_NAMED_BUFS); rename -wire -suffix _buf $(TOP_NAMED_BUFS); \
	   setattr -unset src; setattr -unset module_not_derived; setattr -mod -unset src; \
	   setattr -mod -unset cells_not_processed; sort; write_verilog -nohex -nodec $@"
	cp $@ $(TOP_RESULTS)/1_2_yosys_plain.v

# Scan flops go into the netlist before its first read with the SDC.
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/scan.sum
	$(TOP_ORFS) run RUN_SCRIPT=flow/dqm/scan_netlist.tcl RUN_LOG_NAME_STEM=1_3_scan_netlist
	$(TOP_ORFS) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sum
	$(TOP_ORFS) do-floorplan

# The chains are stitched in the global placement hook, which writes
# scan_chain.rpt with the reports.
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_STAMPS)/gpl.sum
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sum
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sum
	$(TOP_ORFS) do-4_1_cts do-4_cts

# Global routing is judged alone, on its congestion map and timing, before
# the detailed router starts.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.sum
	$(TOP_ORFS) do-5_1_grt

# The detailed router's own result is kept apart, because the clock ECO
# rewrites the routed database and a change to an ECO script must not send
# the top through the router again.
# The router writes its markers after every pass, so that a route that does
# not converge can be read early, and its database after every pass
# (droute_passes.tcl), so that a route stopped part-way can be taken up
# again. Arguments given this way replace the flow's own, so the seed and
# the pass limit are repeated here.
TOP_ARGS_droute := -or_seed 7 -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

TOP_DROUTE_ENV   = DETAILED_ROUTE_ARGS='$(TOP_ARGS_droute)' \
                   PRE_DETAIL_ROUTE_TCL=flow/dqm/droute_passes.tcl \
                   DROUTE_PASSES=$(abspath $(TOP_RESULTS)/droute_passes)

$(TOP_RESULTS)/5_2_route_detailed.odb: $(TOP_STAMPS)/droute.sum
	rm -rf $(TOP_RESULTS)/droute_passes
	mkdir -p $(TOP_RESULTS)/droute_passes
	cp $< $(TOP_RESULTS)/droute_passes/droute.sum
	$(TOP_ORFS) $(TOP_DROUTE_ENV) do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $@

# A route stopped part-way is taken up from its latest pass database with
# 'make top_droute_resume', if the stage's inputs are still those that the
# passes were routed from. The passes start again on its wires, under the
# same arguments, and their own databases go to a new droute_passes/.
top_droute_resume: $(TOP_STAMPS)/droute.sum
	@cmp -s $< $(TOP_RESULTS)/droute_passes/droute.sum || \
	  { echo "top_droute_resume: no pass databases of the current inputs"; exit 1; }
	@ls $(TOP_RESULTS)/droute_passes/drt_iter*.odb >/dev/null 2>&1 || \
	  { echo "top_droute_resume: no pass database written yet"; exit 1; }
	rm -rf $(TOP_RESULTS)/droute_from
	mv $(TOP_RESULTS)/droute_passes $(TOP_RESULTS)/droute_from
	mkdir -p $(TOP_RESULTS)/droute_passes
	cp $< $(TOP_RESULTS)/droute_passes/droute.sum
	last=$$(ls $(TOP_RESULTS)/droute_from/drt_iter*.odb | sort -V | tail -1); \
	$(TOP_ORFS) $(TOP_DROUTE_ENV) DROUTE_FROM=droute_from/$$(basename $$last) \
	  RUN_LOG_NAME_STEM=5_2_route_resume run RUN_SCRIPT=flow/dqm/droute_resume.tcl
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_detailed.odb

# The clock stage reads the routed clock, moves leaf buffers that stand far
# from their flops (and a cluster's tap if the routed skew needs it). Slew and
# hold misses in both modes are then mended on the routed database, from
# extracted parasitics, and the ECO routes the whole top again from a new
# global route with the detailed route stage's arguments.
TOP_ARGS_route := $(TOP_ARGS_droute)

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_STAMPS)/route.sum
	cp $(TOP_RESULTS)/5_2_route_detailed.odb $(TOP_RESULTS)/5_2_route.odb
	$(TOP_ORFS) RUN_LOG_NAME_STEM=5_2_clock_eco run RUN_SCRIPT=flow/dqm/clock_eco.tcl
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_ORFS) TOP_DROUTE_ARGS='$(TOP_ARGS_route)' RUN_LOG_NAME_STEM=5_4_eco run RUN_SCRIPT=flow/dqm/eco.tcl
	cp $(TOP_RESULTS)/5_route.odb $@

# The route of the whole top that ends the ECO moves shift hold by some
# picoseconds again. The last misses are repaired on the routed database,
# and only their nets are routed, over the kept wires. The stage writes its
# database before the wide piece patch, so a failed stage removes it, or
# the next make would go on from an unpatched top.
TOP_ARGS_eco_last := $(TOP_ARGS_droute)

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/eco_last.sum
	$(TOP_ORFS) TOP_DROUTE_ARGS='$(TOP_ARGS_eco_last)' RUN_LOG_NAME_STEM=5_5_eco_last run RUN_SCRIPT=flow/dqm/eco_last.tcl \
	  || { rm -f $@; exit 1; }

# No net of the routed top may be left open (check_opens.tcl). A failed
# check removes its report, so that the next make runs it again.
$(TOP_REPORTS)/5_5_opens.rpt: $(TOP_RESULTS)/5_route.odb flow/dqm/check_opens.tcl
	$(TOP_ORFS) RUN_LOG_NAME_STEM=5_5_opens run RUN_SCRIPT=flow/dqm/check_opens.tcl || { rm -f $@; exit 1; }

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final.sum
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Placed timing at the slow corner alone, with the flow's estimates.
$(TOP_REPORTS)/place_timing_slow.rpt: $(TOP_RESULTS)/3_place.odb flow/dqm/report_place.tcl
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_SDC=$(TOP_SDC) \
	TOP_LIBS="$$($(TOP_ORFS) print-SLOW_LIB_FILES | sed 's/^[^:]*: //')" \
	TOP_REPORT=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/dqm/report_place.tcl \
	  > $(TOP_REPORTS)/place_timing_slow.log 2>&1

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
top_signoff: $(TOP_RESULTS)/6_final.gds
	signoff run signoff/dqm.toml -j $(NUM_CORES) --out $(TOP_SIGNOFF)
