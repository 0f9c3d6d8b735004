# ---------------------------------------------------------------------------
# source.mk : patched sources of release 1.2
# ---------------------------------------------------------------------------

METAL_BUILD   = $(CURDIR)/build/metal
METAL_SRC     = $(METAL_BUILD)/src
METAL_FLOW    = $(METAL_BUILD)/flow
METAL_RESULTS = $(METAL_FLOW)/results
METAL_PATCHES = $(sort $(wildcard eco/metal/*.patch))

.PHONY: metal-source ci-function-metal

# ===========================================================================
# Patched sources
# ===========================================================================
# Release 1.2 applies its patches on top of the patched sources of release
# 1.1, and writes the bench vectors of its copy afresh.
$(METAL_BUILD)/source.hash: $(ECO_SRC)/.patched FORCE
	@mkdir -p $(METAL_BUILD)
	$(call stamp,$@,$(METAL_PATCHES) $(shell find $(ECO_SRC) -type f -not -path '*/__pycache__/*' -not -path '*/tests/cases/*' -not -name .patched | sort),true)

$(METAL_SRC)/.patched: $(METAL_BUILD)/source.hash
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(METAL_SRC)/
	rm -rf $(METAL_SRC)/tests/cases
	find $(METAL_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(METAL_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(METAL_SRC) < $$patch || exit 1; \
	done
	OMP_NUM_THREADS=1 python3 $(METAL_SRC)/tests/gen_cases.py --output $(METAL_SRC)/tests/cases
	find $(METAL_SRC) -name __pycache__ -prune -exec rm -rf {} +
	touch $@

metal-source: $(METAL_SRC)/.patched

METAL_RTL_FILES = $(addprefix $(METAL_SRC)/,$(RTL_FILES))

# ===========================================================================
# Continuous integration of release 1.2
# ===========================================================================
# Model tests of the patched copy, then the function checks of its RTL
CI_FUNCTION_METAL_DIR = build/signoff/afc_chip_metal.ci_function

ci-function-metal: metal-source
	cd $(METAL_SRC) && python3 -m pytest -q -p no:cacheprovider tests/model
	signoff run signoff/afc_chip_metal.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out $(CI_FUNCTION_METAL_DIR)
