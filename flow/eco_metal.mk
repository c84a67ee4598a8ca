# ==============================================================================
# eco_metal.mk    Metal-only change on the spares of release 2.1
# ==============================================================================

ECO_METAL_BUILD   ?= build/eco_trial
ECO_METAL_BASE    ?= build/compact
ECO_METAL_CASE    ?= repeated_grant
ECO_METAL_CHANGE   = tests/cases/$(ECO_METAL_CASE).change
ECO_METAL_PATCH    = tests/cases/$(ECO_METAL_CASE).patch
ECO_METAL_CONFIG   = signoff/pifo_compact_trial.toml
ECO_METAL_SRC      = $(ECO_METAL_BUILD)/src
ECO_METAL_SETTINGS = flow/settings_compact.tcl

# The sign-off checks of a change that leaves every cell in place
ECO_METAL_CHECKS   = frozen,routing,antenna,drc,lvs,slack,electrical,clocks

# A make of the change's own build reads the patched RTL of the case, for
# its synthesis and equivalence reference, and the layout settings of 2.1.
ifeq ($(BUILD),$(ECO_METAL_BUILD))
RTL := $(sort $(wildcard $(ECO_METAL_SRC)/rtl/*.sv))
LAYOUT_SETTINGS ?= $(ECO_METAL_SETTINGS)
else

ECO_METAL_KEYS = $(ECO_METAL_BUILD)/keys
ECO_METAL_LOGS = $(ECO_METAL_BUILD)/logs
ECO_METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_METAL_BUILD)

# The change's build makes its layout views from the database of the change
# alone, never from a flow of its own.
ECO_METAL_KEEP = -o $(ECO_METAL_BUILD)/7_eco.odb -o $(ECO_METAL_BUILD)/final.v -o $(ECO_METAL_BUILD)/final.def

define eco_metal_key
	@mkdir -p $(@D)
	$(call write_key,$(1))
endef

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The sources of 2.0 (those of 1.1.1) with the patch of the case on top,
# made in a scratch folder so that a patch that does not apply leaves nothing.
$(ECO_METAL_KEYS)/src.key: FORCE
	$(call eco_metal_key,sha256sum $(ECO_PATCH) $(ECO_METAL_PATCH) $$(find $(ECO_SOURCES) -type f | LC_ALL=C sort))

$(ECO_METAL_SRC)/design.json: $(ECO_METAL_KEYS)/src.key
	@echo "sources of $(ECO_METAL_CASE) in $(ECO_METAL_SRC)"
	@rm -rf $(ECO_METAL_SRC) $(ECO_METAL_SRC).new
	@mkdir -p $(ECO_METAL_SRC).new
	@cp -r $(ECO_SOURCES) $(ECO_METAL_SRC).new/
	@for patch in $(ECO_PATCH) $(ECO_METAL_PATCH); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_METAL_SRC).new -i $(CURDIR)/$$patch || exit 1; \
	done
	@mv $(ECO_METAL_SRC).new $(ECO_METAL_SRC)

# The design description of the patched sources, for the sign-off
# configuration, with its paths moved into them
$(ECO_METAL_BUILD)/design.json: $(ECO_METAL_SRC)/design.json
	@$(PYTHON) -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); root = sys.argv[2]; \
	    design["files"] = [f"{root}/{path}" for path in design["files"]]; \
	    design["bench"]["files"] = [f"{root}/{path}" for path in design["bench"]["files"]]; \
	    design["model"] = root + "/" + design["model"]; \
	    open(sys.argv[3], "w").write(json.dumps(design, indent=2) + "\n")' $< $(ECO_METAL_SRC) $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

# ------------------------------------------------------------------------------
# Base
# ------------------------------------------------------------------------------

# A copy of the routed 2.1 database and its views, so that a rebuild of the
# base never meets a change half done. The base database is named by its
# full path, which no rule of the base build matches, so a base that exists
# is never rebuilt here. From a clean checkout it is built first.
ECO_METAL_BASE_DB    = $(abspath $(ECO_METAL_BASE)/8_final.odb)
ECO_METAL_BASE_FILES = 8_final.odb final.def final.v scan_chains.txt

$(ECO_METAL_BASE_DB):
	@echo "no routed database of release 2.1 in $(ECO_METAL_BASE): building it first"
	@$(MAKE) --no-print-directory compact

$(ECO_METAL_KEYS)/base.key: $(ECO_METAL_BASE_DB) FORCE
	$(call eco_metal_key,sha256sum $(addprefix $(ECO_METAL_BASE)/,$(ECO_METAL_BASE_FILES)))

$(ECO_METAL_BUILD)/base/8_final.odb: $(ECO_METAL_KEYS)/base.key
	@rm -rf $(@D).new
	@mkdir -p $(@D).new
	@cp $(addprefix $(ECO_METAL_BASE)/,$(ECO_METAL_BASE_FILES)) $(@D).new/
	@rm -rf $(@D)
	@mv $(@D).new $(@D)

# Constraints and cell list of the change's build
$(ECO_METAL_BUILD)/cells/dont_use.txt $(ECO_METAL_BUILD)/synth.sdc &: $(ECO_METAL_SRC)/design.json
	@$(ECO_METAL_MAKE) cells $(ECO_METAL_BUILD)/synth.sdc

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

ECO_METAL_ENV   = BUILD=$(ECO_METAL_BUILD) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) \
                  LAYOUT_SETTINGS=$(ECO_METAL_SETTINGS) ECO_METAL_BASE=$(ECO_METAL_BUILD)/base/8_final.odb \
                  ECO_METAL_CHANGE=$(ECO_METAL_CHANGE)
ECO_METAL_INPUT = $(ECO_METAL_BUILD)/settings/eco_metal.tcl $(ECO_METAL_BUILD)/base/8_final.odb \
                  $(ECO_METAL_BUILD)/synth.sdc $(ECO_METAL_BUILD)/cells/dont_use.txt

$(ECO_METAL_BUILD)/settings/eco_metal.tcl: LAYOUT_SETTINGS = $(ECO_METAL_SETTINGS)
$(ECO_METAL_BUILD)/settings/eco_metal.tcl: FORCE
	$(call settings_section,Design|Kit|Power grid|Placement and timing|Clock tree|Routing|Finish|Spares)

$(ECO_METAL_KEYS)/eco_metal_base.key: $(ECO_METAL_INPUT) $(ECO_METAL_CHANGE) FORCE
	@mkdir -p $(@D)
	$(call stage_key,flow/eco_metal.tcl flow/load_timing.tcl $^,eco_metal)

$(ECO_METAL_KEYS)/eco_metal.key: $(ECO_METAL_INPUT) $(ECO_METAL_CHANGE) FORCE
	@mkdir -p $(@D)
	$(call stage_key,flow/eco_metal.tcl flow/load_timing.tcl $^,eco_metal)

# $(1) step, $(2) log name
define eco_metal_step
	@mkdir -p $(ECO_METAL_LOGS)
	@echo "ECO_METAL_STEP=$(1) $(ECO_METAL_ENV) $(PNR) flow/eco_metal.tcl"
	@start=$$(date +%s); \
	ECO_METAL_STEP=$(1) $(ECO_METAL_ENV) $(PNR) flow/eco_metal.tcl > $(ECO_METAL_LOGS)/$(2).log 2>&1 \
	    || { tail -n 30 $(ECO_METAL_LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(ECO_METAL_LOGS)/stage_times.txt
endef

$(ECO_METAL_BUILD)/reports/eco_metal_base.rpt: $(ECO_METAL_KEYS)/eco_metal_base.key
	$(call eco_metal_step,base,eco_metal_base)

$(ECO_METAL_BUILD)/7_eco.odb: $(ECO_METAL_KEYS)/eco_metal.key
	$(call eco_metal_step,change,eco_metal)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The finish stage of the flow writes the database, DEF, netlist and GDS of
# the change. Its fill finds no free site in the filled base, which the change
# step and the sign-off's frozen base layers both hold to. The scan chains
# are those of the base.
.PHONY: eco-metal-finish

eco-metal-finish: $(ECO_METAL_BUILD)/7_eco.odb
	@$(ECO_METAL_MAKE) -o $(ECO_METAL_BUILD)/7_eco.odb finish
	@cmp -s $(ECO_METAL_BUILD)/base/scan_chains.txt $(ECO_METAL_BUILD)/scan_chains.txt \
	    || cp $(ECO_METAL_BUILD)/base/scan_chains.txt $(ECO_METAL_BUILD)/scan_chains.txt

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: eco-metal eco-metal-sources eco-metal-equivalence eco-metal-signoff

eco-metal-sources: $(ECO_METAL_BUILD)/design.json

# The change with the base timed beside it, and the views
eco-metal: eco-metal-sources $(ECO_METAL_BUILD)/reports/eco_metal_base.rpt eco-metal-finish
	@cat $(ECO_METAL_BUILD)/reports/eco_metal.rpt

# The final netlist is proved equal to the patched RTL in two steps. The
# synthesis of the patched RTL, which the layout does not use, is proved equal
# to the RTL. The final netlist is then compared with it register by register,
# and the checker pairs each rewired spare flop with the new register of the
# RTL that it stands for. The spare flops left on their ties get stubs of the
# same names in a copy of the synthesized netlist, which hold 0 and drive
# nothing, because a register without a partner stops that comparison.
ECO_METAL_PAIR = $(ECO_METAL_BUILD)/pair

.PHONY: eco-metal-synth

eco-metal-synth: eco-metal-sources $(ECO_METAL_BUILD)/cells/dont_use.txt
	@$(ECO_METAL_MAKE) synth

$(ECO_METAL_PAIR)/golden.v: eco-metal-synth eco-metal
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import re, sys; \
	    final = open(sys.argv[2]).read(); \
	    spares = [name for name, body in re.findall(r"\n\s*\S+\s+(spare_\w+)\s*\((.*?)\);", final, re.S) \
	              if re.search(r"\.D\(\s*spare_\w+_tie\s*\)", body)]; \
	    text = open(sys.argv[1]).read(); end = text.rindex("endmodule"); \
	    stubs = "".join(f"  wire {name}_stub;\n  $(ECO_METAL_STUB) {name} (.CLK(clk), .D(1\x27b0), .QN({name}_stub));\n" \
	                    for name in spares); \
	    open(sys.argv[3], "w").write(text[:end] + stubs + text[end:]); \
	    print(f"{len(spares)} spare flops on their ties get stubs")' \
	    $(ECO_METAL_BUILD)/synth.v $(ECO_METAL_BUILD)/final.v $@.new
	@mv $@.new $@

ECO_METAL_STUB = DFFHQNx1_ASAP7_75t_L

eco-metal-equivalence: $(ECO_METAL_PAIR)/golden.v
	@$(ECO_METAL_MAKE) $(ECO_METAL_KEEP) equivalence NETLIST=$(ECO_METAL_BUILD)/synth.v
	@rm -f $(ECO_METAL_PAIR)/differences.txt
	@$(ECO_COMPARE) -mode witness -root $(ECO_METAL_PAIR) -name final \
	    -golden $(ECO_METAL_PAIR)/golden.v -candidate $(ECO_METAL_BUILD)/final.v \
	    -out $(ECO_METAL_PAIR)/differences.txt \
	    || { echo "FAIL  the final netlist differs from the synthesized one"; exit 1; }
	@$(PYTHON) -c 'import json, sys; \
	    registers = json.load(open(sys.argv[1]))["registers"]; \
	    print(registers["paired"], "registers paired"); \
	    [print(f"renamed  {golden}  {final}") for golden, final in registers["renamed"]]' \
	    $(ECO_METAL_PAIR)/points/final.json

# The sign-off checks that a metal-only change can answer, in a folder of the
# change's own build
eco-metal-signoff: eco-metal-equivalence
	signoff run $(ECO_METAL_CONFIG) --only $(ECO_METAL_CHECKS) -j $(THREADS) --out $(ECO_METAL_BUILD)/signoff

endif
