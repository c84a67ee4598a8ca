# ==============================================================================
# compact.mk    Compact derivative, release 2.5.1
# ==============================================================================

COMPACT_BUILD    ?= build/compact
COMPACT_SIGNOFF   = build/signoff/$(DESIGN)_251
COMPACT_MAKE      = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD)

# The derivative lays out the patched RTL from synthesis, in an outline of its
# own.
# The 1 GHz grade reads its own settings after the derivative's.
ifneq ($(filter build/compact_1g%,$(BUILD)),)
LAYOUT_SETTINGS ?= flow/settings_compact.tcl flow/settings_1g.tcl
endif
ifneq ($(filter build/compact%,$(BUILD)),)
RTL := $(sort $(wildcard $(FIX_SRC)/rtl/*.sv))
LAYOUT_SETTINGS ?= flow/settings_compact.tcl
else

.PHONY: compact compact-checks compact-signoff

# The layout to GDS, with the final netlist proved against the synthesized one
compact: fix-sources
	@$(COMPACT_MAKE) final
	@$(COMPACT_MAKE) equivalence NETLIST=$(COMPACT_BUILD)/final.v

# The own checks of a derivative's final netlist and the reach of its spares:
# $(1) the make of its build, $(2) its build folder, $(3) its sign-off folder.
# The refill-rate bench runs in the patched sources, whose RTL the derivative
# carries.
define derivative_checks
	@status=0; \
	$(1) CHECK_STAGE=final RESET_STAGES="synth placed final" \
	    MEASURE_SPEF_DIR=$(3)/parasitics \
	    scan-check reset-check cell-audit layout-measure || status=1; \
	$(PYTHON) scripts/spare_reach.py --build $(2) --settings flow/settings_compact.tcl \
	    --report $(2)/checks/spare_reach.txt || status=1; \
	$(MAKE) --no-print-directory -C $(FIX_SRC) -I $(CURDIR) -f $(CURDIR)/tools/tools.mk -f tests/checks.mk \
	    refill-rates CHECKS=$(CURDIR)/$(2)/checks PLATFORM_DIR=$(PLATFORM_DIR) || status=1; \
	exit $$status
endef

# The whole sign-off of a derivative, its own checks and its hand-off views,
# all run even when one fails: $(1) the configuration, $(2) the checks target,
# $(3) the make of its build.
define derivative_signoff
	@status=0; \
	signoff run $(1) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory $(2) || status=1; \
	$(3) handoff || status=1; \
	exit $$status
endef

compact-checks: compact
	$(call derivative_checks,$(COMPACT_MAKE),$(COMPACT_BUILD),$(COMPACT_SIGNOFF))

# Release 2.5.1
compact-signoff: compact
	$(call derivative_signoff,signoff/$(DESIGN)_251.toml,compact-checks,$(COMPACT_MAKE))

# make compact-TARGET makes TARGET in the derivative's build.
compact-%: fix-sources
	@$(COMPACT_MAKE) $*

endif
