# ==============================================================================
# grade.mk    1 GHz speed grade of the compact derivative, release 3.4.1
# ==============================================================================

# The grade lays out the RTL of the derivative from synthesis at a 1.000 ns
# core clock, in the derivative's outline, macro places, pins and spare
# islands. Its constraints stand in constraints/1g and its settings in
# flow/settings_1g.tcl, read after the derivative's (see the Makefile and
# flow/compact.mk).

GRADE_BUILD    ?= build/compact_1g
GRADE_SIGNOFF   = build/signoff/$(DESIGN)_341
GRADE_MAKE      = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD)

ifeq ($(filter build/compact%,$(BUILD)),)

.PHONY: grade grade-checks grade-signoff

# The layout to GDS, timed again in the functional mode, with the final netlist
# proved against the synthesized one
grade: fix-sources
	@$(GRADE_MAKE) final final-timing
	@$(GRADE_MAKE) equivalence NETLIST=$(GRADE_BUILD)/final.v

# The own checks of the final netlist, with the spares held to the reach of
# the derivative
grade-checks: grade
	$(call derivative_checks,$(GRADE_MAKE),$(GRADE_BUILD),$(GRADE_SIGNOFF))

# Release 3.4.1
grade-signoff: grade
	$(call derivative_signoff,signoff/$(DESIGN)_341.toml,grade-checks,$(GRADE_MAKE))

# make grade-TARGET makes TARGET in the grade's build.
grade-%: fix-sources
	@$(GRADE_MAKE) $*

endif
