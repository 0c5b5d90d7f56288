# ============================================================================
# checks.mk : the project's own measurements and sign-off
# ============================================================================

.PHONY: check_capture_skew check_clock_skew check_vt_share check_flat_timing check_scan_shift \
        check_parasitics checks_selftest signoff

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# CHECK_SCOPE lane measures the lane partition alone from its furthest
# database, with parasitics from CHECK_LANE_DB_SPEF or else estimated. top
# measures the flat top from the final netlists and SPEF that sign-off writes
# for each level, with the lane's SPEF read once for each lane instance.
# {corner} in a SPEF path stands for SS, TT or FF.
CHECK_SCOPE         ?= lane
CHECK_OUT           ?= build/checks
CHECK_STAGES        := 3_3_place_gp 3_place 4_cts 5_route 6_final

SIGNOFF_LANE_OUT    ?= $(SIGNOFF)/signoff.dqm_lane
SIGNOFF_TOP_OUT     ?= $(SIGNOFF)/signoff.dqm

CHECK_LANE_DB       ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),build/dqm_lane/results/asap7/dqm_lane/base/$(stage).odb)))
CHECK_TOP_DB        ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),build/dqm/results/asap7/dqm/base/$(stage).odb)))
CHECK_LANE_DB_SPEF  ?=

CHECK_LANE_NETLIST  ?= $(SIGNOFF_LANE_OUT)/layout/final.v
CHECK_TOP_NETLIST   ?= $(SIGNOFF_TOP_OUT)/layout/final.v
CHECK_LANE_SPEF     ?= $(SIGNOFF_LANE_OUT)/parasitics/{corner}.spef
CHECK_TOP_SPEF      ?= $(SIGNOFF_TOP_OUT)/parasitics/{corner}.spef

# The scan check simulates the flow's final netlists
CHECK_SCAN_LANE     ?= build/dqm_lane/results/asap7/dqm_lane/base/6_final.v
CHECK_SCAN_TOP      ?= build/dqm/results/asap7/dqm/base/6_final.v
CHECK_SCAN_LEVELS   ?= dqm_lane dqm

CHECK_ENV_lane       = CHECK_DB=$(CHECK_LANE_DB) CHECK_SPEF="$(CHECK_LANE_DB_SPEF)"
CHECK_ENV_top        = CHECK_TOP=dqm CHECK_NETLISTS="$(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)" \
                       CHECK_SPEF="$(CHECK_TOP_SPEF) $(foreach lane,0 1 2 3 4 5 6 7,u_lane$(lane)=$(CHECK_LANE_SPEF))"
CHECK_TOOL_lane      = openroad -no_init -no_splash -exit
CHECK_TOOL_top       = sta -no_init -no_splash -exit

CHECK_RUN            = set -o pipefail; CHECK_OUT=$(CHECK_OUT) CHECK_THREADS=$(NUM_CORES) $(CHECK_ENV_$(CHECK_SCOPE))
CHECK_TOOL           = $(CHECK_TOOL_$(CHECK_SCOPE))

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------
# Each report ends with "N passed, N failed" and the target fails with it.

check_capture_skew:
	@mkdir -p $(CHECK_OUT)
	$(CHECK_RUN) $(CHECK_TOOL) scripts/capture_skew.tcl | tee $(CHECK_OUT)/capture_skew.rpt

check_clock_skew:
	@mkdir -p $(CHECK_OUT)
	$(CHECK_RUN) $(CHECK_TOOL) scripts/clock_skew.tcl | tee $(CHECK_OUT)/clock_skew.rpt

check_flat_timing:
	@mkdir -p $(CHECK_OUT)
	$(CHECK_RUN) $(CHECK_TOOL) scripts/flat_timing.tcl | tee $(CHECK_OUT)/flat_timing.rpt

# Every level that has a database is counted. Until the top is placed that
# is the lane alone, which the report's table shows.
check_vt_share:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; CHECK_OUT=$(CHECK_OUT) CHECK_DB="$(CHECK_LANE_DB) $(CHECK_TOP_DB)" \
	  openroad -no_init -no_splash -exit scripts/vt_share.tcl | tee $(CHECK_OUT)/vt_share.rpt

# Every chain at each level is traced in the netlist and shifted in Verilator
check_scan_shift:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; CHECK_OUT=$(CHECK_OUT) CHECK_THREADS=$(NUM_CORES) CHECK_SCAN_LEVELS="$(CHECK_SCAN_LEVELS)" \
	  CHECK_LANE_NETLIST=$(CHECK_SCAN_LANE) CHECK_TOP_NETLIST=$(CHECK_SCAN_TOP) \
	  sta -no_init -no_splash -exit scripts/scan_shift.tcl | tee $(CHECK_OUT)/scan_shift.rpt

# The worst setup endpoints of the routed top at SS, timed once on the flow's
# SPEF and once on sign-off's extraction. An empty CHECK_FLOW_SPEF compares
# the flow's placement estimates instead. The target fails where the flow
# reads more than CHECK_TOLERANCE_PS of slack beyond sign-off's.
CHECK_PARASITICS_DB ?= $(TOP_RESULTS)/6_final.odb
CHECK_FLOW_SPEF     ?= $(TOP_RESULTS)/6_final.spef
CHECK_SIGNOFF_SPEF  ?= $(SIGNOFF_TOP_OUT)/parasitics/SS.spef
CHECK_TOP_LANE_LIB  ?= $(TOP_LANE_VIEWS)/dqm_lane_slow.lib
CHECK_TOLERANCE_PS  ?= 10

CHECK_PARASITICS_RUN = CHECK_THREADS=$(NUM_CORES) CHECK_DB=$(CHECK_PARASITICS_DB) \
                       CHECK_LANE_LIB=$(CHECK_TOP_LANE_LIB) CHECK_SIGNOFF_SPEF=$(CHECK_SIGNOFF_SPEF) \
                       CHECK_TOLERANCE_PS=$(CHECK_TOLERANCE_PS)

check_parasitics:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; CHECK_OUT=$(CHECK_OUT) $(CHECK_PARASITICS_RUN) CHECK_FLOW_SPEF="$(CHECK_FLOW_SPEF)" \
	  openroad -no_init -no_splash -exit scripts/parasitics_compare.tcl | tee $(CHECK_OUT)/parasitics_compare.rpt

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each check runs once on a bad input and must fail on the row that the
# damage targets: one capture flop's data, one tx_credit bit and one
# clk_port flop's clock delayed by two hold buffers, 300 fF on the output
# of one clock gate, two fifths of the lane's logic cells swapped to SLVT,
# a hold margin and a setup margin that no design meets, and a scan chain
# with two scan inputs swapped or one scan enable tied low. The clock check
# is forced to propagate the clocks, so that it measures even a database
# without a tree. The tree slew row must name the loaded gate as its worst
# pin, so that it shows the damage whatever else is over the limit. The
# parasitics check compares sign-off's SPEF with itself while one tx_credit
# pin is delayed in the sign-off session, and needs the routed top and the
# top's sign-off run.
CHECK_SELFTEST := $(CHECK_OUT)/selftest
CHECK_LANE_RUN  = CHECK_OUT=$(CHECK_SELFTEST) CHECK_THREADS=$(NUM_CORES) CHECK_DB=$(CHECK_LANE_DB) CHECK_CORNERS=SS
CHECK_SCAN_RUN  = CHECK_OUT=$(CHECK_SELFTEST) CHECK_THREADS=$(NUM_CORES) CHECK_SCAN_LEVELS=dqm_lane \
                  CHECK_LANE_NETLIST=$(CHECK_SCAN_LANE) CHECK_DAMAGE=tests/cases/scan_damage.tcl

checks_selftest:
	@mkdir -p $(CHECK_SELFTEST)
	! $(CHECK_LANE_RUN) CHECK_DAMAGE=tests/cases/delay_damage.tcl DAMAGE_CELL='u_rx.capture_q*' DAMAGE_PIN=D \
	  openroad -no_init -no_splash -exit scripts/capture_skew.tcl > $(CHECK_SELFTEST)/capture_skew.rpt
	grep -q "^FAIL  capture_skew dqm_lane SS " $(CHECK_SELFTEST)/capture_skew.rpt
	! $(CHECK_LANE_RUN) CHECK_DAMAGE=tests/cases/delay_damage.tcl DAMAGE_PORT='tx_credit[0]' \
	  openroad -no_init -no_splash -exit scripts/capture_skew.tcl > $(CHECK_SELFTEST)/tx_skew.rpt
	grep -q "^FAIL  tx_skew dqm_lane SS " $(CHECK_SELFTEST)/tx_skew.rpt
	! $(CHECK_LANE_RUN) CHECK_DAMAGE=tests/cases/delay_damage.tcl DAMAGE_CELL='u_line_asm.gen_line*' DAMAGE_PIN=CLK \
	  CHECK_CLOCKS=propagated openroad -no_init -no_splash -exit scripts/clock_skew.tcl > $(CHECK_SELFTEST)/clock_skew.rpt
	grep -q "^FAIL  clk_port_skew dqm_lane SS " $(CHECK_SELFTEST)/clock_skew.rpt
	! $(CHECK_LANE_RUN) CHECK_OUT=$(CHECK_SELFTEST)/clock_slew CHECK_DAMAGE=tests/cases/clock_load_damage.tcl \
	  DAMAGE_CELL=u_rx.u_rsp_fifo.u_read_gate.u_icg \
	  openroad -no_init -no_splash -exit scripts/clock_skew.tcl > $(CHECK_SELFTEST)/clock_slew.rpt
	grep -q "^FAIL  clock_tree_slew dqm_lane SS .* at u_rx.u_rsp_fifo.u_read_gate.u_icg/GCLK," \
	  $(CHECK_SELFTEST)/clock_slew.rpt
	! $(CHECK_LANE_RUN) CHECK_DAMAGE=tests/cases/vt_damage.tcl \
	  openroad -no_init -no_splash -exit scripts/vt_share.tcl > $(CHECK_SELFTEST)/vt_share.rpt
	grep -q "^FAIL  slvt_share dqm_lane " $(CHECK_SELFTEST)/vt_share.rpt
	! $(CHECK_LANE_RUN) CHECK_MODES=func CHECK_EXTRA_SDC=tests/cases/hold_uncertainty.sdc \
	  openroad -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECK_SELFTEST)/flat_timing.rpt
	grep -q "^FAIL  hold func_SS " $(CHECK_SELFTEST)/flat_timing.rpt
	! $(CHECK_LANE_RUN) CHECK_OUT=$(CHECK_SELFTEST)/register_setup CHECK_MODES=func \
	  CHECK_EXTRA_SDC=tests/cases/setup_uncertainty.sdc \
	  openroad -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECK_SELFTEST)/register_setup.rpt
	grep -q "^FAIL  register_setup func_SS " $(CHECK_SELFTEST)/register_setup.rpt
	! $(CHECK_SCAN_RUN) DAMAGE_KIND=swap sta -no_init -no_splash -exit scripts/scan_shift.tcl \
	  > $(CHECK_SELFTEST)/scan_swap.rpt
	grep -q "^FAIL  scan_cover dqm_lane " $(CHECK_SELFTEST)/scan_swap.rpt
	! $(CHECK_SCAN_RUN) DAMAGE_KIND=enable sta -no_init -no_splash -exit scripts/scan_shift.tcl \
	  > $(CHECK_SELFTEST)/scan_enable.rpt
	grep -q "^FAIL  scan_shift chain 0 dqm_lane " $(CHECK_SELFTEST)/scan_enable.rpt
	! CHECK_OUT=$(CHECK_SELFTEST) $(CHECK_PARASITICS_RUN) CHECK_FLOW_SPEF=$(CHECK_SIGNOFF_SPEF) \
	  CHECK_SIGNOFF_DAMAGE=tests/cases/delay_damage.tcl DAMAGE_PORT='tx_credit[0]' \
	  openroad -no_init -no_splash -exit scripts/parasitics_compare.tcl > $(CHECK_SELFTEST)/parasitics.rpt
	grep -q "^FAIL  flow_optimism " $(CHECK_SELFTEST)/parasitics.rpt
	@echo "checks_selftest: every check failed on its bad input"

# ============================================================================
# Sign-off of every level
# ============================================================================
# Rebuilds both levels to GDS, runs the sign-off command on each, then the
# project's own checks on what was built. Steps run side by side, up to
# SIGNOFF_PARALLEL at once, in the order of SIGNOFF_STEPS as far as their
# inputs allow, so that the top's flow starts as soon as the lane's views
# exist. A step waits for the steps under SIGNOFF_NEEDS and SIGNOFF_AFTER,
# and is skipped only when one under SIGNOFF_NEEDS failed. The target fails
# at the end with the list. Each step's log is kept in SIGNOFF_CHECKS.
SIGNOFF_CHECKS      ?= build/checks/signoff
SIGNOFF_STATUS       = $(SIGNOFF_CHECKS)/status
SIGNOFF_PARALLEL    ?= 3
SIGNOFF_JOBS        ?= 4
TOP_FINAL_TARGET    ?= top_final

# Steps, the critical path first
SIGNOFF_STEPS := lane_final lane_abstract top_final eco_synth eco_layout \
                 signoff_lane signoff_top signoff_eco1 \
                 views flat_timing parasitics_top handoff clock_skew_top insertion_lane \
                 vt_share floorplan_lane floorplan_top scan_shift xprop \
                 flat_timing_eco1 clock_skew_eco1 handoff_eco1 vt_share_eco1 scan_shift_eco1 xprop_eco1

# Builds that a step reads
SIGNOFF_NEEDS_lane_abstract    := lane_final
SIGNOFF_NEEDS_top_final        := lane_abstract
SIGNOFF_NEEDS_eco_synth        := lane_abstract
SIGNOFF_NEEDS_eco_layout       := top_final
SIGNOFF_NEEDS_signoff_lane     := lane_final
SIGNOFF_NEEDS_signoff_top      := top_final
SIGNOFF_NEEDS_signoff_eco1     := signoff_lane eco_synth eco_layout
SIGNOFF_NEEDS_views            := lane_abstract top_final
SIGNOFF_NEEDS_flat_timing      := lane_final top_final
SIGNOFF_NEEDS_parasitics_top   := top_final
SIGNOFF_NEEDS_handoff          := lane_final top_final
SIGNOFF_NEEDS_clock_skew_top   := lane_final top_final
SIGNOFF_NEEDS_insertion_lane   := lane_final
SIGNOFF_NEEDS_vt_share         := lane_final top_final
SIGNOFF_NEEDS_floorplan_lane   := lane_final
SIGNOFF_NEEDS_floorplan_top    := top_final
SIGNOFF_NEEDS_scan_shift       := lane_final top_final
SIGNOFF_NEEDS_flat_timing_eco1 := lane_final eco_layout
SIGNOFF_NEEDS_clock_skew_eco1  := lane_final eco_layout
SIGNOFF_NEEDS_handoff_eco1     := lane_final eco_layout
SIGNOFF_NEEDS_vt_share_eco1    := lane_final eco_layout
SIGNOFF_NEEDS_scan_shift_eco1  := lane_final eco_layout

# Steps whose files a step reads, whatever their verdict. The top's levels
# check reads the lane's report, the views and the flat scripts read both
# runs' extraction, and eco_source rewrites the ECO's sources, so nothing
# else of the ECO runs beside eco_synth or eco_layout.
SIGNOFF_AFTER_signoff_top      := signoff_lane
SIGNOFF_AFTER_eco_layout       := eco_synth
SIGNOFF_AFTER_views            := signoff_lane signoff_top
SIGNOFF_AFTER_flat_timing      := signoff_lane signoff_top
SIGNOFF_AFTER_parasitics_top   := signoff_top
SIGNOFF_AFTER_handoff          := signoff_lane signoff_top
SIGNOFF_AFTER_clock_skew_top   := signoff_lane signoff_top
SIGNOFF_AFTER_insertion_lane   := signoff_lane
SIGNOFF_AFTER_flat_timing_eco1 := signoff_lane signoff_eco1
SIGNOFF_AFTER_clock_skew_eco1  := signoff_lane signoff_eco1
SIGNOFF_AFTER_handoff_eco1     := signoff_lane signoff_eco1
SIGNOFF_AFTER_vt_share_eco1    := eco_layout
SIGNOFF_AFTER_scan_shift_eco1  := eco_layout
SIGNOFF_AFTER_xprop_eco1       := eco_layout

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@mkdir -p $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(addprefix $(SIGNOFF_STATUS)/,$(SIGNOFF_STEPS))
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  grep -qx PASS $(SIGNOFF_STATUS)/$$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed every step"

# A step's status file holds PASS, FAIL or SKIP. Its recipe never fails, so
# that make goes on with the other steps. Each step runs its own make
# without the job server, so that no flow stage runs beside another.
define signoff_step_rule
$(SIGNOFF_STATUS)/$(1): $(addprefix $(SIGNOFF_STATUS)/,$(SIGNOFF_NEEDS_$(1)) $(SIGNOFF_AFTER_$(1)))
	@missing=""; \
	for need in $(SIGNOFF_NEEDS_$(1)); do \
	  grep -qx PASS $(SIGNOFF_STATUS)/$$$$need || missing="$$$$missing $$$$need"; \
	done; \
	if [ -n "$$$$missing" ]; then \
	  echo SKIP > $$@; echo "SKIP  $(1), needs$$$$missing"; \
	else \
	  echo "RUN   $(1) $$$$(date +%H:%M)"; \
	  if $$(MAKE) -j1 --no-print-directory signoff_step_$(1) > $(SIGNOFF_CHECKS)/$(1).log 2>&1; then \
	    echo PASS > $$@; echo "PASS  $(1) $$$$(date +%H:%M)"; \
	  else \
	    echo FAIL > $$@; echo "FAIL  $(1) $$$$(date +%H:%M), see $(SIGNOFF_CHECKS)/$(1).log"; \
	  fi; \
	fi
endef
$(foreach step,$(SIGNOFF_STEPS),$(eval $(call signoff_step_rule,$(step))))

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
signoff_step_lane_final:
	$(MAKE) --no-print-directory lane_final

signoff_step_lane_abstract:
	$(MAKE) --no-print-directory lane_abstract LANE_ABSTRACT_SOURCE=6_final

signoff_step_top_final:
	$(MAKE) --no-print-directory $(TOP_FINAL_TARGET)

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------
# OPEN exits 0 with every miss on the pending list, but only PASS signs off.
SIGNOFF_VERDICT = python3 -c "import json, sys; sys.exit(json.load(open(sys.argv[1]))['verdict'] != 'PASS')"

signoff_step_signoff_lane:
	signoff run signoff/dqm_lane.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_LANE_OUT)
	$(SIGNOFF_VERDICT) $(SIGNOFF_LANE_OUT)/report.json

signoff_step_signoff_top:
	signoff run signoff/dqm.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_TOP_OUT)
	$(SIGNOFF_VERDICT) $(SIGNOFF_TOP_OUT)/report.json

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views take their parasitics from both sign-off runs above.
signoff_step_views:
	$(MAKE) --no-print-directory views

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The flat top reads the netlists and SPEF of both sign-off runs. The lane's
# own insertion and skew are measured alone as well, against its share of
# the clk_port budget.
SIGNOFF_CHECK = $(MAKE) --no-print-directory CHECK_OUT=$(SIGNOFF_CHECKS)

signoff_step_flat_timing:
	$(SIGNOFF_CHECK) check_flat_timing CHECK_SCOPE=top

signoff_step_parasitics_top:
	$(SIGNOFF_CHECK) check_parasitics

signoff_step_handoff:
	$(SIGNOFF_CHECK) check_capture_skew CHECK_SCOPE=top

signoff_step_clock_skew_top:
	$(SIGNOFF_CHECK) check_clock_skew CHECK_SCOPE=top

signoff_step_insertion_lane:
	$(MAKE) --no-print-directory -k check_capture_skew check_clock_skew CHECK_OUT=$(SIGNOFF_CHECKS)/lane \
	  CHECK_SCOPE=lane CHECK_LANE_DB=$(LANE_RESULTS)/6_final.odb CHECK_LANE_DB_SPEF='$(CHECK_LANE_SPEF)'

signoff_step_vt_share:
	$(SIGNOFF_CHECK) check_vt_share \
	  CHECK_LANE_DB=$(LANE_RESULTS)/6_final.odb CHECK_TOP_DB=$(TOP_RESULTS)/6_final.odb

# Outline, utilization, pins, channels and macros are placement targets
signoff_step_floorplan_lane:
	set -o pipefail; CHECK_LEVEL=dqm_lane CHECK_DB=$(LANE_RESULTS)/3_place.odb \
	  CHECK_CONFIG=flow/dqm_lane/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl | tee $(SIGNOFF_CHECKS)/floorplan_lane.rpt

signoff_step_floorplan_top:
	set -o pipefail; CHECK_LEVEL=dqm CHECK_DB=$(TOP_RESULTS)/3_place.odb \
	  CHECK_CONFIG=flow/dqm/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl | tee $(SIGNOFF_CHECKS)/floorplan_top.rpt

signoff_step_scan_shift:
	$(SIGNOFF_CHECK) check_scan_shift

signoff_step_xprop:
	$(MAKE) --no-print-directory xprop

# ----------------------------------------------------------------------------
# Functional ECO 1
# ----------------------------------------------------------------------------
# The ECO is made on the routed top built above, judged by its own
# configuration, and measured by the same own checks on its database.
SIGNOFF_ECO1_OUT ?= $(SIGNOFF)/signoff.dqm_eco1
SIGNOFF_ECO1      = $(MAKE) --no-print-directory CHECK_OUT=$(SIGNOFF_CHECKS)/eco1 \
                    SIGNOFF_TOP_OUT=$(SIGNOFF_ECO1_OUT) CHECK_TOP_DB=$(ECO1_RESULTS)/6_final.odb \
                    CHECK_SDC_func=$(abspath $(ECO1_SDC))

signoff_step_eco_synth:
	$(MAKE) --no-print-directory eco_synth

signoff_step_eco_layout:
	$(MAKE) --no-print-directory eco_layout

signoff_step_signoff_eco1:
	signoff run signoff/dqm_eco1.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_ECO1_OUT)
	$(SIGNOFF_VERDICT) $(SIGNOFF_ECO1_OUT)/report.json

signoff_step_flat_timing_eco1:
	$(SIGNOFF_ECO1) check_flat_timing CHECK_SCOPE=top

signoff_step_clock_skew_eco1:
	$(SIGNOFF_ECO1) check_clock_skew CHECK_SCOPE=top

signoff_step_handoff_eco1:
	$(SIGNOFF_ECO1) check_capture_skew CHECK_SCOPE=top

signoff_step_vt_share_eco1:
	$(SIGNOFF_ECO1) check_vt_share CHECK_LANE_DB=$(LANE_RESULTS)/6_final.odb

signoff_step_scan_shift_eco1:
	$(SIGNOFF_ECO1) check_scan_shift CHECK_SCAN_TOP=$(ECO1_RESULTS)/6_final.v

signoff_step_xprop_eco1:
	$(MAKE) --no-print-directory xprop SCRATCH=$(ECO1)/xprop \
	  RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO1)/design.json'))['files']))")"

