# ============================================================================
# Makefile : models, bench, flow and sign-off of both levels
# ============================================================================

SHELL     := /bin/bash
NUM_CORES ?= 4
SIGNOFF   := build/signoff
SCRATCH   := build/checks

-include model/model.mk
-include flow/dqm_lane.mk
-include flow/dqm.mk
-include scripts/checks.mk
-include flow/views.mk
-include eco/eco.mk

RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: ci function xprop floorplan_check early

# ----------------------------------------------------------------------------
# Landing checks, as .ci/run calls them
# ----------------------------------------------------------------------------
ci: function xprop floorplan_check early eco_function

# Bench, coverage and mutants at both levels; the lane is tested in place by
# the top's bench, so its mutants are drawn from the lane's RTL alone.
.PHONY: function_lane function_top
function: function_lane function_top

function_lane:
	signoff run signoff/dqm_lane.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF)/ci.dqm_lane.function

function_top:
	signoff run signoff/dqm.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF)/ci.dqm.function

# ----------------------------------------------------------------------------
# Four-state simulation after reset, all tiles running and one stopped;
# the third run leaves out the reset and must fail
# ----------------------------------------------------------------------------
xprop:
	@mkdir -p $(SCRATCH)
	iverilog -g2012 -gsupported-assertions -o $(SCRATCH)/xprop.vvp \
	  tb/cells/*.v tb/models/fakeregfile_128x64.sv $(RTL_FILES) tests/xprop/dqm_xprop_tb.sv
	vvp -n $(SCRATCH)/xprop.vvp | tee $(SCRATCH)/xprop_running.log
	grep -qx "1 passed, 0 failed" $(SCRATCH)/xprop_running.log
	vvp -n $(SCRATCH)/xprop.vvp +stopped_lane=3 | tee $(SCRATCH)/xprop_stopped.log
	grep -qx "1 passed, 0 failed" $(SCRATCH)/xprop_stopped.log
	vvp -n $(SCRATCH)/xprop.vvp +skip_reset | tee $(SCRATCH)/xprop_no_reset.log
	grep -qx "0 passed, 1 failed" $(SCRATCH)/xprop_no_reset.log

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the placed lane
# ----------------------------------------------------------------------------
# The second run damages the database (one south pin moved north, one flop
# back to a plain flop) and must fail.
floorplan_check: lane_gpl
	@mkdir -p $(SCRATCH)
	CHECK_LEVEL=dqm_lane CHECK_DB=$(LANE_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=flow/dqm_lane/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl | tee $(SCRATCH)/floorplan_lane.log
	! CHECK_LEVEL=dqm_lane CHECK_DB=$(LANE_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=flow/dqm_lane/config.mk \
	  CHECK_DAMAGE=tests/cases/floorplan_damage.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(SCRATCH)/floorplan_damaged.log
	grep -q "^FAIL  pin_sides" $(SCRATCH)/floorplan_damaged.log
	grep -q "^FAIL  scan_flops" $(SCRATCH)/floorplan_damaged.log

# The top, placed outside CI. The second run removes one row segment's tap
# and must fail.
.PHONY: floorplan_check_top
floorplan_check_top: top_place
	@mkdir -p $(SCRATCH)
	CHECK_LEVEL=dqm CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=flow/dqm/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl | tee $(SCRATCH)/floorplan_top.log
	! CHECK_LEVEL=dqm CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=flow/dqm/config.mk \
	  CHECK_DAMAGE=tests/cases/tap_damage.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(SCRATCH)/floorplan_top_damaged.log
	grep -q "^FAIL  tap_rows" $(SCRATCH)/floorplan_top_damaged.log

# ----------------------------------------------------------------------------
# Constraints of every level before routing
# ----------------------------------------------------------------------------
early: lane_gpl lane_abstract top_synth
	signoff run signoff/dqm_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out $(SIGNOFF)/ci.dqm_lane.early
	signoff run signoff/dqm.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(NUM_CORES) --out $(SIGNOFF)/ci.dqm.early

# ----------------------------------------------------------------------------
# Bench alone, while working
# ----------------------------------------------------------------------------
.PHONY: bench
bench:
	signoff run signoff/dqm.toml --only lock,design,bench -j $(NUM_CORES) --out $(SIGNOFF)/bench

# ----------------------------------------------------------------------------
# Layout pictures for the README and the run records
# ----------------------------------------------------------------------------
# These read the databases as they are and never run the flow.
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
               asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

.PHONY: picture_lane_placed
picture_lane_placed:
	@mkdir -p $(SCRATCH)
	echo "read_db $(LANE_RESULTS)/3_place.odb; write_def $(SCRATCH)/dqm_lane_place.def" > $(SCRATCH)/lane_def.tcl
	openroad -no_init -no_splash -exit $(SCRATCH)/lane_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py dqm_lane $(SCRATCH)/dqm_lane_place.def runs/pictures/dqm_lane_placed.png $(PICTURE_LEFS)

.PHONY: picture_lane_routed
picture_lane_routed:
	@mkdir -p $(SCRATCH)
	echo "read_db $(LANE_RESULTS)/6_final.odb; write_def $(SCRATCH)/dqm_lane_final.def" > $(SCRATCH)/lane_final_def.tcl
	openroad -no_init -no_splash -exit $(SCRATCH)/lane_final_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py dqm_lane $(SCRATCH)/dqm_lane_final.def runs/pictures/dqm_lane_routed.png $(PICTURE_LEFS)

.PHONY: picture_top_placed
picture_top_placed:
	@mkdir -p $(SCRATCH)
	echo "read_db $(TOP_RESULTS)/3_place.odb; write_def $(SCRATCH)/dqm_place.def" > $(SCRATCH)/top_def.tcl
	openroad -no_init -no_splash -exit $(SCRATCH)/top_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py dqm $(SCRATCH)/dqm_place.def runs/pictures/dqm_placed.png \
	  $(PICTURE_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(TOP_LANE_VIEWS)/dqm_lane.lef

.PHONY: picture_top_routed
picture_top_routed:
	@mkdir -p $(SCRATCH)
	echo "read_db $(TOP_RESULTS)/6_final.odb; write_def $(SCRATCH)/dqm_final.def" > $(SCRATCH)/top_final_def.tcl
	openroad -no_init -no_splash -exit $(SCRATCH)/top_final_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py dqm $(SCRATCH)/dqm_final.def runs/pictures/dqm_routed.png \
	  $(PICTURE_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(TOP_LANE_VIEWS)/dqm_lane.lef
