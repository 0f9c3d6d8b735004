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

.PHONY: eco-source

# ===========================================================================
# Patched sources
# ===========================================================================
# The release 1.0 sources stay as they are, so that make rebuilds the base
# layout. The change is applied to a copy under build/eco/src.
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
	touch $@

eco-source: $(ECO_SRC)/.patched

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

