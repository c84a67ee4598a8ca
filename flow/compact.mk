# ==============================================================================
# compact.mk    Compact derivative of release 1.1.1
# ==============================================================================

COMPACT_BUILD    ?= build/compact
COMPACT_SIGNOFF   = build/signoff/$(DESIGN)_compact
COMPACT_MAKE      = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD)

# The derivative lays out the patched RTL of release 1.1.1 from synthesis, in
# an outline of its own.
ifneq ($(filter build/compact%,$(BUILD)),)
RTL := $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
LAYOUT_SETTINGS ?= flow/settings_compact.tcl
else

.PHONY: compact compact-checks compact-signoff

# The layout to GDS, with the final netlist proved against the synthesized one
compact: eco-sources
	@$(COMPACT_MAKE) final
	@$(COMPACT_MAKE) equivalence NETLIST=$(COMPACT_BUILD)/final.v

# The own checks of the final netlist and the reach of its spares. The
# refill-rate bench runs in the patched sources, whose RTL the derivative
# carries.
compact-checks: compact
	@status=0; \
	$(COMPACT_MAKE) CHECK_STAGE=final RESET_STAGES="synth placed final" \
	    MEASURE_SPEF_DIR=$(COMPACT_SIGNOFF)/parasitics \
	    scan-check reset-check cell-audit layout-measure || status=1; \
	$(PYTHON) scripts/spare_reach.py --build $(COMPACT_BUILD) --settings flow/settings_compact.tcl \
	    --report $(COMPACT_BUILD)/checks/spare_reach.txt || status=1; \
	$(MAKE) --no-print-directory -C $(ECO_SRC) -I $(CURDIR) -f $(CURDIR)/tools/tools.mk -f tests/checks.mk \
	    refill-rates CHECKS=$(CURDIR)/$(COMPACT_BUILD)/checks PLATFORM_DIR=$(PLATFORM_DIR) || status=1; \
	exit $$status

# The whole sign-off of release 2.0, the own checks of its netlist and its
# hand-off views. All run even when one fails.
compact-signoff: compact
	@status=0; \
	signoff run signoff/$(DESIGN)_compact.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	$(COMPACT_MAKE) handoff || status=1; \
	exit $$status

# make compact-TARGET makes TARGET in the derivative's build.
compact-%: eco-sources
	@$(COMPACT_MAKE) $*

endif
