# ============================================================================
# eco.mk : functional ECO 1 on a patched copy of the sources
# ============================================================================

ECO1        := build/eco1
ECO1_SOURCE := $(ECO1)/src
ECO1_PATCH  := eco/functional_1.patch

.PHONY: eco_source eco_function eco_patch

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The released sources are never patched in place, so that the build still
# makes the released database.
eco_source:
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)/tests
	cp -r rtl tb constraints $(ECO1_SOURCE)/
	cp -r tests/cases $(ECO1_SOURCE)/tests/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SOURCE) < $(ECO1_PATCH)
	python3 eco/design_copy.py $(ECO1_SOURCE) $(ECO1)/design.json

# ----------------------------------------------------------------------------
# Bench, coverage and mutants of the patched design
# ----------------------------------------------------------------------------
eco_function: eco_source
	signoff run signoff/dqm_eco1.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF)/ci.dqm_eco1.function

# ----------------------------------------------------------------------------
# Patch from an edited copy
# ----------------------------------------------------------------------------
# Edit the files under build/eco1/src after eco_source, then remake the
# patch against a fresh copy of the released files. diff ends with 1 when
# the trees differ, and the file dates are dropped from the patch.
eco_patch:
	rm -rf $(ECO1)/released
	mkdir -p $(ECO1)/released/tests
	cp -r rtl tb constraints $(ECO1)/released/
	cp -r tests/cases $(ECO1)/released/tests/
	cd $(ECO1) && diff -ruN released src | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' > $(CURDIR)/$(ECO1_PATCH); \
	  test $${PIPESTATUS[0]} -eq 1

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The equivalence check compares the changed layout with the patched RTL's
# own synthesis, made by the top's synthesis rule in a folder of its own.
ECO1_RTL     = $(addprefix $(ECO1_SOURCE)/,$(TOP_RTL))
ECO1_SYNTH  := $(ECO1)/synth/results/asap7/dqm/base/1_2_yosys.v

.PHONY: eco_synth eco_layout

eco_synth: eco_source
	$(MAKE) --no-print-directory TOP_BUILD=$(ECO1)/synth TOP_RTL="$(ECO1_RTL)" \
	  VERILOG_FILES="$(ECO1_RTL)" $(ECO1_SYNTH)

# ----------------------------------------------------------------------------
# Netlist change on the released routed top
# ----------------------------------------------------------------------------
# functional_1.tcl edits the released top's 6_final database and routes the
# changed nets. The flow's own final steps then write the GDS and reports.
ECO1_FLOW    := $(ECO1)/flow
ECO1_RESULTS := $(ECO1_FLOW)/results/asap7/dqm/base
ECO1_REPORTS := $(ECO1_FLOW)/reports/asap7/dqm/base
ECO1_STAMPS  := $(ECO1)/stamps
ECO1_START   := $(TOP_RESULTS)/6_final.odb
ECO1_SDC     := $(ECO1_SOURCE)/constraints/dqm_func.sdc

ECO1_ORFS     = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO1_FLOW) \
                LANE_VIEWS=$(TOP_LANE_VIEWS) \
                NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

ECO1_INPUTS   = $(ECO1_START) eco/functional_1.tcl $(ECO1_PATCH) flow/common/eco.tcl flow/dqm/eco_route.tcl

eco_layout: eco_source
	$(MAKE) --no-print-directory $(ECO1_RESULTS)/6_final.gds

$(ECO1_STAMPS)/layout.sum: top_force
	@mkdir -p $(@D)
	@sha256sum $(ECO1_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_RESULTS)/5_route.odb: $(ECO1_STAMPS)/layout.sum
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO1_SDC) $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_ORFS) ECO_ROOT=$(CURDIR) ECO_START_DB=$(abspath $(ECO1_START)) ECO_SDC=$(abspath $(ECO1_SDC)) \
	  ECO_DROUTE_ARGS='$(TOP_ARGS_droute)' RUN_LOG_NAME_STEM=5_5_eco1 run RUN_SCRIPT=eco/functional_1.tcl

# No net of the changed top may be left open, as in the top's own flow
$(ECO1_REPORTS)/5_5_opens.rpt: $(ECO1_RESULTS)/5_route.odb flow/dqm/check_opens.tcl
	$(ECO1_ORFS) RUN_LOG_NAME_STEM=5_5_opens run RUN_SCRIPT=flow/dqm/check_opens.tcl || { rm -f $@; exit 1; }

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/5_route.odb $(ECO1_REPORTS)/5_5_opens.rpt
	$(ECO1_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
