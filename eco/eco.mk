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
	cp -r rtl tb $(ECO1_SOURCE)/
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
	cp -r rtl tb $(ECO1)/released/
	cp -r tests/cases $(ECO1)/released/tests/
	cd $(ECO1) && diff -ruN released src | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' > $(CURDIR)/$(ECO1_PATCH); \
	  test $${PIPESTATUS[0]} -eq 1
