# ============================================================================
# config.mk : flow settings of the top level
# ============================================================================

export DESIGN_NAME       = dqm
export DESIGN_NICKNAME   = dqm
export PLATFORM          = asap7

TOP_FLOW                := flow/dqm

# The lane partition is a hard macro here, read from its abstract.
LANE_VIEWS              ?= build/dqm_lane/abstract
LANE_LEF                 = $(LANE_VIEWS)/dqm_lane.lef
SRAM_LEF                 = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# A frozen copy of the views holds the routed lane's GDS and netlist beside
# them. The lane's own build keeps them with its results.
LANE_ROUTED              = $(if $(wildcard $(LANE_VIEWS)/6_final.gds),$(LANE_VIEWS),build/dqm_lane/results/asap7/dqm_lane/base)
export TOP_LANE_NETLIST  = $(LANE_ROUTED)/6_final.v
SRAM_LIB                 = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The lane sources stay out: dqm_lane is taken from its Liberty view.
export VERILOG_FILES     = rtl/common/dqm_pkg.sv \
                           $(filter-out %/dqm_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                           $(sort $(wildcard rtl/top/*.sv))
export SDC_FILE          = constraints/dqm_func.sdc

# The tree step sources the SDC again under this name, because ORFS has
# unset SDC_FILE by then.
export TOP_SDC_FILE      = constraints/dqm_func.sdc

# The flow leaves scan_en free in the functional SDC, see its mode section.
export TOP_SCAN_EN_FREE  = 1

# ----------------------------------------------------------------------------
# Cells, macros and corners
# ----------------------------------------------------------------------------
# The first flavour gives the flops, ties and clock buffers.
export ASAP7_USE_VT      = LVT RVT SLVT
export GDS_ALLOW_EMPTY   = fake.*
export ADDITIONAL_GDS    = $(LANE_ROUTED)/6_final.gds

# Until the lane abstract exists, synthesis alone can run, with the lane as a
# black box that has the ports of its RTL.
ifneq ($(wildcard $(LANE_LEF)),)
LANE_SLOW_LIB            = $(LANE_VIEWS)/dqm_lane_slow.lib
LANE_FAST_LIB            = $(LANE_VIEWS)/dqm_lane_fast.lib
export ADDITIONAL_LEFS   = $(SRAM_LEF) $(LANE_LEF)
else
export VERILOG_FILES    += $(sort $(wildcard rtl/lane/*.sv))
export SYNTH_BLACKBOXES  = dqm_lane
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/canonicalize.tcl
export ADDITIONAL_LEFS   = $(SRAM_LEF)
endif
export ADDITIONAL_LIBS   = $(SRAM_LIB) $(LANE_SLOW_LIB)

# The register file has a typical view only, so both corners read it and
# the SDC derates it by 10%.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_SLOW_LIB)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_FAST_LIB)
export LAYER_PARASITICS_FILE = flow/dqm/wire_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CORNER            = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export ADDER_MAP_FILE    =
export SYNTH_ARGS        = -noabc
export ABC_AREA          = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The lane row sets the die. Across are eight lanes and seven channels,
# and from the bottom up the south port rows, a lane and the top strip, all
# inside an edge margin. In the strip the lane outputs and the two merge
# chains take the band under the register file row, then come the row itself
# (33.6 um) and the packer. Strip and band heights are set from the global
# route congestion of the placed top.
EDGE_MARGIN              = 1.08
export LANE_CHANNEL      = 8.0
export PORT_STRIP        = 3.24
export TOP_STRIP         = 80.0
export MACRO_ROW_GAP     = 30.0

DIE_SIZE := $(shell awk '$$1 == "SIZE" { \
    printf "%.3f %.3f", 8 * $$2 + 7 * $(LANE_CHANNEL) + 2 * $(EDGE_MARGIN), \
                        2 * $(EDGE_MARGIN) + $(PORT_STRIP) + $$4 + $(TOP_STRIP); exit }' \
    $(LANE_LEF) 2>/dev/null)

export DIE_AREA          = 0 0 $(DIE_SIZE)
export CORE_AREA         = $(EDGE_MARGIN) $(EDGE_MARGIN) \
                           $(shell echo $(DIE_SIZE) | awk '{printf "%.3f %.3f", $$1 - $(EDGE_MARGIN), $$2 - $(EDGE_MARGIN)}')

export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl

# The floorplan step removes the synthesis buffers instead of sizing for
# setup without wires, which only chased the lane views without their tree.
export REMOVE_ABC_BUFFERS = 1

# Rows are cut this far from every lane and register file.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# The top takes the lane's own tap cell, RVT, instead of the LVT one that
# its first flavour would give. The well check of the merged GDS counts a
# tap only if the top's database holds its master, so with the LVT tap every
# n-well inside the lanes (1,440 in all) was reported without one.
export TAP_CELL_NAME     = TAPCELL_ASAP7_75t_R
export TAPCELL_TCL       = $(TOP_FLOW)/tapcell.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PDN_TCL           = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL      = $(TOP_FLOW)/pins.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The top's cells fill 12% of the rows, so the placer's density sets how
# tightly each unit clusters. At 0.60 the queue manager east of the register
# file row reached 82 to 96% in 10 um squares once the tree's hold buffers
# were in (about 130 a square), and the detailed router's first pass left
# 33,266 violations there and elsewhere.
export PLACE_DENSITY     = 0.45

# Slew is repaired to 80% of Liberty's limits (256 ps of 320 at SS). The
# rebuild of release 1.0 moved one pin's slew by at least 42 ps, to 358 ps.
export SLEW_MARGIN       = 20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL    = $(TOP_FLOW)/resize.tcl
export POST_DETAIL_PLACE_TCL = flow/dqm_lane/supplies.tcl

# The chains are stitched by location once the flops have their places.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# SLVT BUFx12f throughout, estimated on M5 as in the lanes. The register
# files and the lockup latches are taken off the tree while it is built.
export CTS_BUF_LIST      = BUFx12f_ASAP7_75t_SL

# The tap hooks centre each cluster on the lanes' flops, whose own insertion
# is read from the lane's views.
export TOP_LANE_SLOW_LIB = $(LANE_VIEWS)/dqm_lane_slow.lib
export TOP_LANE_FAST_LIB = $(LANE_VIEWS)/dqm_lane_fast.lib

# The trunk and the cluster taps are built in the hook, and the builder
# works only below the cluster roots, which the hook appends with -clk_nets.
# CTS_ARGS replaces every stock argument.
export CTS_ARGS          = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
                           -balance_levels
export PRE_CTS_TCL       = $(TOP_FLOW)/clock_prep.tcl

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(TOP_FLOW)/cts.tcl

# The cluster taps are picked again on the global route's parasitics, after
# its repair, and only the tap nets are rerouted.
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/clock_grt.tcl
# Hold is repaired to 10 ps, as in the lanes. At 20 ps the repair reached
# its buffer limit (RSZ-0060) after 8,627 buffers: at FF the register file
# inputs, whose hold time is 50 ps at every corner, lacked 47 ns in all over
# 627 pins, and 3,730 scan inputs lacked 46 ns, most of it the margin.
export HOLD_SLACK_MARGIN = 10

# Setup is repaired to 15 ps, above the 13.1 ps by which a rebuild of
# release 1.0 on another machine moved the latest clock sink. The ECO
# rounds take it as 1.5% on every late delay (16.7 ps of a cycle), which
# leaves the lockup latches' borrowing alone (setup_margin.tcl).
export SETUP_SLACK_MARGIN = 15
export TOP_SETUP_DERATE  = 1.015

# The stage metrics are not read here, and each costs about half a minute.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt.tcl
export OR_SEED           = 7
