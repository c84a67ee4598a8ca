# ==============================================================================
# Makefile    Build of the pifo block
# ==============================================================================

DESIGN       = pifo
BUILD       ?= build/pifo
FRONT_BANKS ?= 4

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM

SHELL        = /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The 1 GHz grade, built in build/compact_1g, has constraints of its own in
# constraints/1g, beside the 893 MHz files, and its sign-off in
# build/signoff/pifo_341. The sign-offs of the derivative and of release 1.5
# are in build/signoff/pifo_251 and pifo_15.
ifneq ($(filter build/compact_1g%,$(BUILD)),)
CONSTRAINTS ?= constraints/1g
SIGNOFF_DIR ?= build/signoff/$(DESIGN)_341
endif
ifeq ($(patsubst %/,%,$(BUILD)),build/compact)
SIGNOFF_DIR ?= build/signoff/$(DESIGN)_251
endif
ifeq ($(patsubst %/,%,$(BUILD)),build/full)
SIGNOFF_DIR ?= build/signoff/$(DESIGN)_15
endif
# Release 1.0 keeps its own constraints, whose chain 23 holds tclk flops alone.
ifeq ($(patsubst %/,%,$(BUILD)),build/pifo)
CONSTRAINTS ?= constraints/1.0
endif
CONSTRAINTS ?= constraints

RTL       := $(sort $(wildcard rtl/*.sv))
FUNC_SDC   = $(CONSTRAINTS)/pifo_func.sdc
SDC_FILES := $(sort $(wildcard $(CONSTRAINTS)/*.sdc))

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

LIB_NAMES  = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
             SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
vt_libs    = $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(1)_$(2),$(LIB_NAMES)))

MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib

# Synthesis maps to RVT and LVT. Timing repair may add SLVT, so the later
# netlists are proved with all three.
SYNTH_LIBS = $(call vt_libs,RVT,SS) $(call vt_libs,LVT,SS)
EQUIV_LIBS = $(SYNTH_LIBS) $(call vt_libs,SLVT,SS) $(MACRO_LIBS)

# The cell list is cut from every Vt of the slow corner, including the
# multi-bit flops, so its names cover the fast corner too.
CELL_LIBS := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*))
DONT_USE   = $(BUILD)/cells/dont_use.txt

include tools/tools.mk
-include flow/layout.mk
include tests/checks.mk
include flow/handoff.mk

# The patched sources of releases 1.5, 2.5.1 and 3.4.1
include fix/fix.mk

# Release 1.5 in the outline of release 1.0
include flow/full.mk

# The compact derivative with spare cells, release 2.5.1
include flow/compact.mk

# The 1 GHz speed grade of the derivative, release 3.4.1
include flow/grade.mk

# ------------------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------------------

# A stage runs again when the hash of its inputs changes, never on dates alone.
# A key is rewritten only when its text differs, so its date moves with content.
KEYS = $(BUILD)/keys
# The new text goes to a file of its own for each shell, since parallel makes
# of two builds can write the key of the patched sources at once.
define write_key
	@mkdir -p $(KEYS)
	@new=$@.new$$$$; { $(1); } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

.PHONY: FORCE
FORCE:

$(KEYS)/cells.key: FORCE
	$(call write_key,sha256sum scripts/cell_list.py $(CELL_LIBS))

$(KEYS)/synth.key: $(DONT_USE) FORCE
	$(call write_key,sha256sum tools/synth.tcl tools/tools.mk $(RTL) $(SDC_FILES) $(DONT_USE) $(MACRO_LIBS) $(SYNTH_LIBS) \
	    && echo FRONT_BANKS=$(FRONT_BANKS) && $(SYNTH_VERSION))

$(KEYS)/ref.key: FORCE
	$(call write_key,sha256sum tools/tools.mk $(RTL) $(EQUIV_LIBS) && echo FRONT_BANKS=$(FRONT_BANKS) && $(SYNTH_VERSION))

# ------------------------------------------------------------------------------
# Approved cell list
# ------------------------------------------------------------------------------

$(DONT_USE): $(KEYS)/cells.key
	@python3 scripts/cell_list.py --out $(@D) $(CELL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(BUILD)/synth.v: $(KEYS)/synth.key
	$(SYNTH_RUN)

# The layout reads the functional constraints beside the netlist. The copy is
# left alone when its text is unchanged, so later stages keep their dates.
$(BUILD)/synth.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

NETLIST      ?= $(BUILD)/synth.v
NETLIST_NAME  = $(basename $(notdir $(NETLIST)))

$(BUILD)/equiv/ref.v: $(KEYS)/ref.key
	$(REF_RUN)

$(KEYS)/equiv_$(NETLIST_NAME).key: $(NETLIST) $(BUILD)/equiv/ref.v $(BUILD)/synth.v FORCE
	$(call write_key,sha256sum tools/equiv/job.tcl tools/tools.mk $(NETLIST) $(BUILD)/equiv/ref.v \
	    $(BUILD)/synth/stages/ladder.txt $(EQUIV_LIBS) && $(EQUIV_VERSION))

$(BUILD)/equiv/$(NETLIST_NAME).pass: $(KEYS)/equiv_$(NETLIST_NAME).key
	$(EQUIV_RUN)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: all cells synth equivalence ci signoff handoff versions clean

all: synth equivalence $(LAYOUT_PLACED)

cells: $(DONT_USE)

synth: $(BUILD)/synth.v $(BUILD)/synth.sdc

equivalence: $(BUILD)/equiv/$(NETLIST_NAME).pass

# CI takes the flow through global placement, holds its constraints to the
# specification's limits and proves the placed netlist.
ci:
	scripts/ci_checks.sh

# The whole sign-off, then the project's own checks of the final netlist and
# the hand-off views, which read the sign-off's parasitics, for release 1.0,
# release 1.5, release 2.5.1 and release 3.4.1. All run even when one fails,
# and make fails if any did.
SIGNOFF_JOBS ?= 8

signoff: $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/synth.v
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) checks CHECK_STAGE=final MEASURE_SPEF_DIR=$(SIGNOFF_DIR)/parasitics || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) --no-print-directory full-signoff || status=1; \
	$(MAKE) --no-print-directory compact-signoff || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	exit $$status

# Views for the chip's integration, built from the routed database and checked
# against each other.
handoff: $(HANDOFF)/checks/views.pass

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
