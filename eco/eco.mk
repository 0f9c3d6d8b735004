# ---------------------------------------------------------------------------
# eco.mk : release 1.1 as an ECO on the routed die of release 1.0
# ---------------------------------------------------------------------------

.PHONY: eco-synth

# ===========================================================================
# Synthesis of the new RTL
# ===========================================================================
# The settings of release 1.0, in a flow folder of its own
eco-synth: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)"
