# ==============================================================================
# handoff.mk    Hand-off views of pifo and their checks
# ==============================================================================

TIMER        ?= sta -no_init -no_splash -exit
PYTHON       ?= python3

# Release 1.0 stands in build/pifo with its sign-off in build/signoff/pifo.
# Release 1.5 (build/full) is laid out from synthesis in the outline of 1.0,
# reads 8_final.odb and is held to the views of 1.0, whose pins it must keep.
# Any other build folder, such as an ECO's build/eco1 at the commits that
# build it, takes its database from final.odb and is held to the same views.
# A compact build (build/compact, or a trial such as build/compact_stacks) is
# laid out from synthesis with pins of its own. It reads 8_final.odb, has no
# frozen start, and keeps the pin order of 1.0 along each edge.
RELEASE_BUILD    = build/$(DESIGN)
IS_RELEASE       = $(filter $(RELEASE_BUILD),$(patsubst %/,%,$(BUILD)))
IS_COMPACT       = $(filter build/compact%,$(patsubst %/,%,$(BUILD)))
IS_GRADE         = $(filter build/compact_1g%,$(patsubst %/,%,$(BUILD)))
IS_FULL          = $(filter build/full%,$(patsubst %/,%,$(BUILD)))
OWN_OUTLINE      = $(or $(IS_RELEASE),$(IS_COMPACT))
OWN_LAYOUT       = $(or $(OWN_OUTLINE),$(IS_FULL))
SIGNOFF_DIR     ?= build/signoff/$(if $(IS_RELEASE),$(DESIGN),$(DESIGN)_$(notdir $(patsubst %/,%,$(BUILD))))
FINAL_ODB       ?= $(if $(OWN_LAYOUT),$(BUILD)/8_final.odb,$(BUILD)/final.odb)
SCAN_CHAINS     ?= $(BUILD)/scan_chains.txt
RELEASE_HANDOFF ?= $(if $(OWN_OUTLINE),,$(RELEASE_BUILD)/handoff)
FROZEN_START    ?= $(if $(OWN_OUTLINE),,$(RELEASE_BUILD)/final.def)
EDGE_ORDER      ?= $(if $(IS_COMPACT),$(RELEASE_BUILD)/handoff/$(DESIGN).pins)
# The release whose columns of the boundary note's window table describe this
# build: 1.0 for build/pifo, 1.5 for build/full, 3.4.1 for the 1 GHz grade
# and 2.5.1 for any other compact build.
RELEASE_NAME    ?= $(if $(IS_RELEASE),1.0,$(if $(IS_GRADE),3.4.1,$(if $(IS_COMPACT),2.5.1,$(if $(IS_FULL),1.5))))
# Release 2.5.1 replaces 2.0 to 2.5 in their footprint. Its LEF and pin order
# must be those of 2.0 byte for byte, and its windows no tighter than the 2.0
# columns of the note, except where its own section of the notes lists them.
# The 1 GHz grade keeps the LEF and pin order of 2.0 too, but its windows are
# those of its own period, held to its own columns alone.
DROP_IN         ?= $(if $(IS_COMPACT),flow/views_2.0.txt)
OWN_WINDOWS     ?= $(if $(IS_GRADE),--own-windows)

HANDOFF          = $(BUILD)/handoff
HANDOFF_WORK     = $(HANDOFF)/work
HANDOFF_LOGS     = $(HANDOFF)/logs
HANDOFF_KEYS    := $(BUILD)/keys
HANDOFF_ENV      = $(LAYOUT_ENV) HANDOFF=$(HANDOFF) SIGNOFF_DIR=$(SIGNOFF_DIR) FINAL_ODB=$(FINAL_ODB)
CORNERS          = SS TT FF
MODEL_SDC        = $(HANDOFF_WORK)/$(DESIGN)_func_model.sdc
SHIFT_SDC        = $(CONSTRAINTS)/$(DESIGN)_shift.sdc
SHIFT_MODEL_SDC  = $(HANDOFF_WORK)/$(DESIGN)_shift_model.sdc

HANDOFF_VIEWS  = $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pg.v $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).pins
HANDOFF_MODELS = $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_shift_$(corner).lib)
HANDOFF_SPEF   = $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_SDC    = $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc $(HANDOFF)/$(DESIGN)_boundary.txt
HANDOFF_ALL    = $(HANDOFF_VIEWS) $(HANDOFF_MODELS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF)/$(DESIGN).gds \
                 $(HANDOFF)/$(DESIGN)_scan_chains.txt

# A hand-off step in the place-and-route tool: $(1) script, $(2) log name,
# $(3) more environment.
define run_handoff
	@mkdir -p $(HANDOFF_LOGS)
	@echo "$(strip $(3)) $(PNR) $(1)"
	@start=$$(date +%s); \
	$(3) $(HANDOFF_ENV) $(PNR) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	    || { tail -n 30 $(HANDOFF_LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_LOGS)/times.txt
endef

# ------------------------------------------------------------------------------
# Keys
# ------------------------------------------------------------------------------

# The views are built from whatever routed database the build folder holds,
# and never start the layout flow. A missing database stops the key.

# The models read the sign-off run's parasitics, so that run must have read
# this very layout. The check stops make before any model is written.
$(HANDOFF_KEYS)/handoff_parasitics.key: FORCE
	@$(PYTHON) scripts/check_views.py parasitics --build $(BUILD) --handoff $(HANDOFF) --signoff $(SIGNOFF_DIR) \
	    $(if $(FROZEN_START),--frozen-start $(FROZEN_START))
	$(call write_key,sha256sum $(BUILD)/final.def $(foreach corner,$(CORNERS),$(SIGNOFF_DIR)/parasitics/$(corner).spef))

$(HANDOFF_KEYS)/handoff.key: FORCE
	$(call write_key,sha256sum flow/handoff.tcl flow/settings.tcl $(LAYOUT_SETTINGS) $(FINAL_ODB) \
	    && echo '$(PNR)' $(if $(PNR_VERSION),&& $(PNR_VERSION)))

$(HANDOFF_KEYS)/handoff_gds.key: FORCE
	$(call write_key,sha256sum $(BUILD)/final.gds)

$(HANDOFF_KEYS)/handoff_chains.key: FORCE
	$(call write_key,sha256sum $(SCAN_CHAINS))

.PRECIOUS: $(HANDOFF_KEYS)/handoff_model_%.key $(HANDOFF_KEYS)/handoff_shift_model_%.key

MODEL_HOOKS = $(wildcard tools/hooks/handoff_model.tcl)

$(HANDOFF_KEYS)/handoff_model_%.key: $(HANDOFF_KEYS)/handoff_parasitics.key $(MODEL_SDC) FORCE
	$(call write_key,sha256sum flow/handoff_model.tcl flow/handoff_corner.tcl $(MODEL_HOOKS) flow/settings.tcl $(LAYOUT_SETTINGS) \
	    $(FINAL_ODB) $(MODEL_SDC) $(SIGNOFF_DIR)/parasitics/$*.spef \
	    && echo '$(PNR)' $(if $(PNR_VERSION),&& $(PNR_VERSION)))

$(HANDOFF_KEYS)/handoff_shift_model_%.key: $(HANDOFF_KEYS)/handoff_parasitics.key $(SHIFT_MODEL_SDC) FORCE
	$(call write_key,sha256sum flow/handoff_model.tcl flow/handoff_corner.tcl flow/handoff_shift.tcl $(MODEL_HOOKS) \
	    flow/settings.tcl $(LAYOUT_SETTINGS) $(FINAL_ODB) $(SHIFT_MODEL_SDC) $(SIGNOFF_DIR)/parasitics/$*.spef \
	    && echo '$(PNR)' $(if $(PNR_VERSION),&& $(PNR_VERSION)))

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

$(HANDOFF_VIEWS) &: $(HANDOFF_KEYS)/handoff.key
	$(call run_handoff,flow/handoff.tcl,views)

# The models are written without the assumed input driver, which would
# otherwise be counted into every arc, the clock's included.
$(HANDOFF_WORK)/$(DESIGN)_%_model.sdc: $(CONSTRAINTS)/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell\b/d' $< > $@.new
	@if grep -q 'set_driving_cell' $@.new; then echo "driving cells left in $@"; rm -f $@.new; exit 1; fi
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

# One corner a session: with several loaded, the fast model would take the
# slow clock-to-output.
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_KEYS)/handoff_model_%.key
	$(call run_handoff,flow/handoff_model.tcl,model_$*,CORNER=$* MODE=func MODEL_SDC=$(MODEL_SDC))

$(HANDOFF)/$(DESIGN)_shift_%.lib: $(HANDOFF_KEYS)/handoff_shift_model_%.key
	$(call run_handoff,flow/handoff_model.tcl,model_shift_$*,CORNER=$* MODE=shift MODEL_SDC=$(SHIFT_MODEL_SDC))

$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_KEYS)/handoff_parasitics.key
	@mkdir -p $(@D)
	cp $(SIGNOFF_DIR)/parasitics/$*.spef $@

$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_KEYS)/handoff_gds.key
	@mkdir -p $(@D)
	cp $(BUILD)/final.gds $@

$(HANDOFF)/$(DESIGN)_scan_chains.txt: $(HANDOFF_KEYS)/handoff_chains.key
	@mkdir -p $(@D)
	cp $(SCAN_CHAINS) $@

$(HANDOFF)/$(DESIGN)_%.sdc: $(CONSTRAINTS)/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The boundary note is the section of the integration notes that says what the
# top must supply at the ports, without its ruled lines. The note of a compact
# build or of release 1.5 also carries the subsection that gives the windows of
# its release (section 12.1 for 1.5, 14.1 for 2.5.1, 15.1 for 3.4.1), without its
# trailing blank lines.
INTEGRATION_NOTES ?= doc/integration.rst
WINDOW_SECTION    ?= $(if $(or $(IS_COMPACT),$(IS_FULL)),Port windows of release $(RELEASE_NAME))

$(HANDOFF)/$(DESIGN)_boundary.txt: $(INTEGRATION_NOTES)
	@mkdir -p $(@D)
	@awk 'previous ~ /^-+$$/ && /^[0-9]+\. / { keep = /Boundary/ } \
	    keep && !/^-+$$/ { print } \
	    { previous = $$0 }' $< > $@.new
	@test -s $@.new || { echo "no Boundary section in $<"; rm -f $@.new; exit 1; }
	@test -z '$(WINDOW_SECTION)' || awk -v title='$(WINDOW_SECTION)' '{ text[NR] = $$0 } \
	    END { for (n = 1; n <= NR; n++) { \
	        heading = text[n] ~ /^[0-9]+\.[0-9]+ / && text[n + 1] ~ /^=+$$/; \
	        if (heading || text[n] ~ /^-+$$/) keep = heading && substr(text[n], index(text[n], " ") + 1) == title; \
	        if (keep && text[n] == "") blank = blank "\n"; \
	        else if (keep) { printf "%s%s\n", blank, text[n]; blank = ""; found = 1 } } \
	    exit !found }' $< >> $@.new || { echo "no subsection '$(WINDOW_SECTION)' in $<"; rm -f $@.new; exit 1; }
	@mv -f $@.new $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# An ECO's views are also held to the pins, abstract and pin order of release
# 1.0, and a compact build's to the pin order of 1.0 along each edge and to
# the hashes of the 2.0 abstract and pin order. All must exist.
RELEASE_VIEWS = $(if $(RELEASE_HANDOFF),$(RELEASE_HANDOFF)/$(DESIGN).lef $(RELEASE_HANDOFF)/$(DESIGN).pins \
                    $(RELEASE_BUILD)/final.def) $(EDGE_ORDER) $(DROP_IN)
RELEASE_CHECKS = $(if $(RELEASE_HANDOFF),--release $(RELEASE_HANDOFF))$(if $(EDGE_ORDER), --edge-order $(EDGE_ORDER)) \
                 $(if $(DROP_IN),--drop-in $(DROP_IN)) $(OWN_WINDOWS)

$(HANDOFF)/checks/views.pass: $(HANDOFF_ALL) scripts/check_views.py scripts/check_floorplan.py \
        flow/handoff_ports.tcl flow/handoff_corner.tcl flow/handoff_shift.tcl $(FUNC_SDC) $(SHIFT_SDC) \
        $(RELEASE_VIEWS)
	@rm -f $@
	@start=$$(date +%s); \
	$(PYTHON) scripts/check_views.py views --build $(BUILD) --handoff $(HANDOFF) --signoff $(SIGNOFF_DIR) \
	    --scan-chains $(SCAN_CHAINS) --timer "$(TIMER)" --constraints $(CONSTRAINTS) $(RELEASE_CHECKS) \
	    --release-name "$(RELEASE_NAME)" && \
	echo "checks $$(( $$(date +%s) - start )) s" >> $(HANDOFF_LOGS)/times.txt
	@touch $@

# ------------------------------------------------------------------------------
# Harness
# ------------------------------------------------------------------------------

HARNESS_GAP ?= 0
HARNESS      = $(HANDOFF)/harness_gap_$(HARNESS_GAP)
# The 1 GHz grade's harness runs at its own period.
HARNESS_SDC ?= tests/harness/$(if $(IS_GRADE),harness_1g,harness).sdc

# Two copies of the abstract and the slow model, abutted and timed at the top.
# With HARNESS_GAP (um) they stand apart and the pair is routed as well, which
# takes about ten minutes. Outside CI.
$(HARNESS)/harness.rpt: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_SS.lib $(wildcard tests/harness/*)
	@mkdir -p $(@D)
	@echo "harness of $(HANDOFF) in $(@D)"
	@$(LAYOUT_ENV) HANDOFF=$(HANDOFF) HARNESS=$(HARNESS) HARNESS_GAP=$(HARNESS_GAP) HARNESS_SDC=$(HARNESS_SDC) \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	    tests/harness/harness.tcl > $(HARNESS)/harness.log 2>&1 || { tail -n 30 $(HARNESS)/harness.log; exit 1; }
	@sed -n '1,/^max_delay/p' $@ | sed '$$d'; sed -n '/^global routes/,$$p' $@

.PHONY: handoff-harness
handoff-harness: $(HARNESS)/harness.rpt

# ------------------------------------------------------------------------------
# Hold at a top
# ------------------------------------------------------------------------------

HOLD_GAP     ?= 11.76
HOLD_HARNESS  = $(HANDOFF)/hold_gap_$(HOLD_GAP)
HOLD_ENV      = $(LAYOUT_ENV) HANDOFF=$(HANDOFF) HARNESS=$(HOLD_HARNESS) HARNESS_GAP=$(HOLD_GAP) HARNESS_SDC=$(HARNESS_SDC)
HOLD_SCRIPTS  = tests/harness/pair.tcl tests/harness/approved_cells.tcl $(HARNESS_SDC) flow/settings.tcl

# A harness session in the place-and-route tool: $(1) script, $(2) more environment.
define run_hold
	@mkdir -p $(HOLD_HARNESS)
	@echo "$(strip $(2)) $(PNR) tests/harness/$(1).tcl"
	@$(2) $(HOLD_ENV) $(PNR) tests/harness/$(1).tcl > $(HOLD_HARNESS)/$(1)$(3).log 2>&1 \
	    || { tail -n 30 $(HOLD_HARNESS)/$(1)$(3).log; exit 1; }
endef

# The pair stands apart at the pitch of the integration notes. Its tree is
# built at SS, its hold is repaired at FF with the top's own buffers, and it is
# timed again at SS and at FF, each corner in a session of its own.
$(HOLD_HARNESS)/tree.odb: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_SS.lib $(DONT_USE) \
        tests/harness/harness_tree.tcl $(HOLD_SCRIPTS) $(wildcard tools/hooks/cts_options*.tcl)
	$(call run_hold,harness_tree,HARNESS_CORNER=SS)

$(HOLD_HARNESS)/hold.odb: $(HOLD_HARNESS)/tree.odb $(HANDOFF)/$(DESIGN)_FF.lib tests/harness/harness_hold.tcl
	$(call run_hold,harness_hold,HARNESS_CORNER=FF)

$(HOLD_HARNESS)/corner_%.rpt: $(HOLD_HARNESS)/hold.odb $(HANDOFF)/$(DESIGN)_%.lib tests/harness/harness_corner.tcl
	$(call run_hold,harness_corner,HARNESS_CORNER=$*,_$*)

$(HOLD_HARNESS)/hold.pass: $(HOLD_HARNESS)/corner_SS.rpt $(HOLD_HARNESS)/corner_FF.rpt scripts/check_views.py
	@rm -f $@
	$(PYTHON) scripts/check_views.py harness --harness $(HOLD_HARNESS)
	@touch $@

.PHONY: handoff-hold
handoff-hold: $(HOLD_HARNESS)/hold.pass
