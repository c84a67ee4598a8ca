# ==============================================================================
# full.mk    Release 1.5 in the outline of release 1.0
# ==============================================================================

# Release 1.5 lays out the patched RTL from synthesis in the outline, macro
# places and pins of release 1.0, with the settings of 1.0 and the pin places
# of flow/pins_1.0.txt.

FULL_BUILD   ?= build/full
FULL_SIGNOFF  = build/signoff/$(DESIGN)_15
FULL_MAKE     = $(MAKE) --no-print-directory BUILD=$(FULL_BUILD)

ifneq ($(filter build/full%,$(BUILD)),)
RTL := $(sort $(wildcard $(FIX_SRC)/rtl/*.sv))
LAYOUT_SETTINGS ?= flow/settings_full.tcl
else

.PHONY: full full-checks full-signoff

# The layout to GDS, timed again in the functional mode, with the final netlist
# proved against the synthesized one
full: fix-sources
	@$(FULL_MAKE) final final-timing
	@$(FULL_MAKE) equivalence NETLIST=$(FULL_BUILD)/final.v

# The own checks of the final netlist. The refill-rate bench runs in the
# patched sources, whose RTL the release carries.
full-checks: full
	@status=0; \
	$(FULL_MAKE) CHECK_STAGE=final RESET_STAGES="synth placed final" \
	    MEASURE_SPEF_DIR=$(FULL_SIGNOFF)/parasitics \
	    scan-check reset-check cell-audit layout-measure || status=1; \
	$(MAKE) --no-print-directory -C $(FIX_SRC) -I $(CURDIR) -f $(CURDIR)/tools/tools.mk -f tests/checks.mk \
	    refill-rates CHECKS=$(CURDIR)/$(FULL_BUILD)/checks PLATFORM_DIR=$(PLATFORM_DIR) || status=1; \
	exit $$status

# Release 1.5, held to the routed layout of 1.0 as its frozen start
full-signoff: full $(BUILD)/final.def
	$(call derivative_signoff,signoff/$(DESIGN)_15.toml,full-checks,$(FULL_MAKE))

# make full-TARGET makes TARGET in the release's build.
full-%: fix-sources
	@$(FULL_MAKE) $*

endif
