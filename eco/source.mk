# ---------------------------------------------------------------------------
# source.mk : patched sources of release 1.1
# ---------------------------------------------------------------------------

ECO_BUILD   = $(CURDIR)/build/eco
ECO_SRC     = $(ECO_BUILD)/src
ECO_FLOW    = $(ECO_BUILD)/flow
ECO_RESULTS = $(ECO_FLOW)/results
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# Sources that the patches touch are copied whole
ECO_COPIED  = rtl tb model tests

.PHONY: eco-source ci-function-eco

# ===========================================================================
# Patched sources
# ===========================================================================
# The release 1.0 sources stay as they are, so that make rebuilds the base
# layout. The change is applied to a copy under build/eco/src, and the
# bench vectors of the copy are written afresh by its patched generator.
$(ECO_BUILD)/source.hash: FORCE
	@mkdir -p $(ECO_BUILD)
	$(call stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort),true)

$(ECO_SRC)/.patched: $(ECO_BUILD)/source.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	rm -rf $(ECO_SRC)/tests/cases
	OMP_NUM_THREADS=1 python3 $(ECO_SRC)/tests/gen_cases.py --output $(ECO_SRC)/tests/cases
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	touch $@

eco-source: $(ECO_SRC)/.patched

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# ===========================================================================
# Continuous integration of release 1.1
# ===========================================================================
# Model tests of the patched copy, then the function checks of its RTL
CI_FUNCTION_ECO_DIR = build/signoff/afc_chip_eco.ci_function

ci-function-eco: eco-source
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider tests/model
	signoff run signoff/afc_chip_eco.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out $(CI_FUNCTION_ECO_DIR)
