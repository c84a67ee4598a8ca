# ==============================================================================
# eco.mk    Functional ECO of release 1.1 on the routed block
# ==============================================================================

ECO_BASE    = build/pifo
ECO_BUILD   = build/eco1
ECO_SRC     = $(ECO_BUILD)/src
ECO_PATCH   = eco/pifo_1.1.patch
ECO_KEYS    = $(ECO_BUILD)/keys
ECO_LOGS    = $(ECO_BUILD)/logs
ECO_SOURCES = rtl tb tests design.json

# The release that the ECO build makes, whose columns of the boundary note's
# window table its hand-off views are held to
ECO_RELEASE = 1.1.1

# A make of the ECO build itself takes the patched RTL, so its synthesis,
# reference and checks never read the 1.0 sources.
ifeq ($(BUILD),$(ECO_BUILD))
RTL := $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
else

define eco_key
	@mkdir -p $(@D)
	$(call write_key,$(1))
endef

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The copy is made afresh and patched in a scratch folder, so a patch that
# does not apply leaves no half-patched sources behind.
$(ECO_KEYS)/src.key: FORCE
	$(call eco_key,sha256sum $(ECO_PATCH) $$(find $(ECO_SOURCES) -type f | LC_ALL=C sort))

$(ECO_SRC)/design.json: $(ECO_KEYS)/src.key
	@echo "patched sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r $(ECO_SOURCES) $(ECO_SRC).new/
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC).new -i $(CURDIR)/$(ECO_PATCH)
	@mv $(ECO_SRC).new $(ECO_SRC)

# ------------------------------------------------------------------------------
# Synthesis and reference of the patched RTL
# ------------------------------------------------------------------------------

ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD)

# The ECO build's make would take its final views for targets of the base
# flow and lay the patched netlist out from scratch, so it leaves them alone.
ECO_KEEP = -o $(ECO_BUILD)/final.v -o $(ECO_BUILD)/final.def -o $(ECO_BUILD)/scan_chains.txt

.PHONY: eco-sources eco-synth eco-reference

eco-sources: $(ECO_SRC)/design.json

eco-synth: eco-sources
	@$(ECO_MAKE) synth

eco-reference: eco-synth
	@$(ECO_MAKE) equivalence NETLIST=$(ECO_BUILD)/synth.v

# ------------------------------------------------------------------------------
# Netlist patch
# ------------------------------------------------------------------------------

include tools/eco.mk

ECO_PATCH_DIR = $(ECO_BUILD)/patch
ECO_ROUNDS    = 10
ECO_LIBS      = $(filter-out $(MACRO_LIBS),$(EQUIV_LIBS))
ECO_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
ECO_PATCHED   = $(ECO_PATCH_DIR)/changes.txt $(ECO_PATCH_DIR)/patched.v $(ECO_PATCH_DIR)/scan_chains.txt \
                $(ECO_PATCH_DIR)/summary.txt

$(ECO_BUILD)/settings/scan.tcl: FORCE
	$(call settings_section,Design|Kit|Scan)

$(ECO_KEYS)/patch.key: eco-synth $(ECO_BUILD)/settings/scan.tcl FORCE
	$(call eco_key,sha256sum scripts/eco_patch.py tools/equiv/compare.tcl tools/eco.mk \
	    $(ECO_BASE)/final.v $(ECO_BASE)/final.def $(ECO_BASE)/scan_chains.txt $(ECO_BUILD)/synth.v \
	    $(ECO_BUILD)/settings/scan.tcl $(ECO_LEFS) $(EQUIV_LIBS) && echo rounds=$(ECO_ROUNDS) && $(EQUIV_VERSION))

# Every compare point left open between the layout and the new netlist is
# rebuilt from the new netlist, reusing layout nets of the same signature.
# Registers that one side lacks get stubs, so the two pair by name. Each
# round then proves the reused nets through probe ports, and those left open
# are rebuilt in the next. A last paired comparison proves the whole patch.
$(ECO_PATCHED) &: $(ECO_KEYS)/patch.key
	@rm -rf $(ECO_PATCH_DIR)
	@mkdir -p $(ECO_PATCH_DIR)
	@$(PYTHON) scripts/eco_patch.py --old $(ECO_BASE)/final.v --old-def $(ECO_BASE)/final.def \
	    --old-chains $(ECO_BASE)/scan_chains.txt --new $(ECO_BUILD)/synth.v \
	    --settings $(ECO_BUILD)/settings/scan.tcl --lef $(ECO_LEFS) \
	    --stubs $(ECO_PATCH_DIR)/layout_stubs.v $(ECO_PATCH_DIR)/synth_stubs.v \
	    --changes $(ECO_PATCH_DIR)/changes.txt --chains $(ECO_PATCH_DIR)/scan_chains.txt \
	    --summary $(ECO_PATCH_DIR)/summary.txt --netlist $(ECO_PATCH_DIR)/patched.v $(ECO_LIBS)
	@$(ECO_COMPARE) -mode points -root $(ECO_PATCH_DIR) -name layout \
	    -golden $(ECO_PATCH_DIR)/layout_stubs.v -candidate $(ECO_PATCH_DIR)/synth_stubs.v \
	    -out $(ECO_PATCH_DIR)/open_points.txt
	@start=$$(date +%s); \
	for round in $$(seq $(ECO_ROUNDS)); do \
	    $(PYTHON) scripts/eco_patch.py --old $(ECO_BASE)/final.v --old-def $(ECO_BASE)/final.def \
	        --old-chains $(ECO_BASE)/scan_chains.txt --new $(ECO_BUILD)/synth.v \
	        --settings $(ECO_BUILD)/settings/scan.tcl --lef $(ECO_LEFS) \
	        --force $(ECO_PATCH_DIR)/open_points.txt --probes $(ECO_PATCH_DIR)/probes \
	        --banned $(ECO_PATCH_DIR)/banned.txt --seed $$round \
	        --changes $(ECO_PATCH_DIR)/changes.txt --chains $(ECO_PATCH_DIR)/scan_chains.txt \
	        --summary $(ECO_PATCH_DIR)/summary.txt --netlist $(ECO_PATCH_DIR)/patched.v $(ECO_LIBS) \
	        > $(ECO_PATCH_DIR)/patch_$$round.log 2>&1 || { tail -n 20 $(ECO_PATCH_DIR)/patch_$$round.log; exit 1; }; \
	    $(ECO_COMPARE) -mode points -root $(ECO_PATCH_DIR) -name probes_$$round \
	        -golden $(ECO_PATCH_DIR)/probes/golden.v -candidate $(ECO_PATCH_DIR)/probes/candidate.v \
	        -out $(ECO_PATCH_DIR)/probes/open.txt || exit 1; \
	    open=$$(grep -c '^port eco_probe_' $(ECO_PATCH_DIR)/probes/open.txt); \
	    echo "round $$round: $$(grep -h '^cells added' $(ECO_PATCH_DIR)/summary.txt), $$open reused nets unproved"; \
	    if [ $$open -eq 0 ]; then break; fi; \
	done; \
	if [ $$open -ne 0 ]; then echo "FAIL  reused nets still unproved after $(ECO_ROUNDS) rounds"; exit 1; fi; \
	$(ECO_COMPARE) -mode witness -root $(ECO_PATCH_DIR) -name patched \
	    -golden $(ECO_BUILD)/synth.v -candidate $(ECO_PATCH_DIR)/patched.v -out $(ECO_PATCH_DIR)/patterns.txt \
	    || { echo "FAIL  the patch differs from the new netlist"; exit 1; }; \
	echo "patch computed in $$(( $$(date +%s) - start )) s"; \
	sed -n '1,/^$$/p' $(ECO_PATCH_DIR)/summary.txt

.PHONY: eco-patch

eco-patch: $(ECO_PATCHED)

# ------------------------------------------------------------------------------
# Layout steps
# ------------------------------------------------------------------------------

ECO_ENV = BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR)
ECO_SDC = $(ECO_BUILD)/synth.sdc $(ECO_BUILD)/cells/dont_use.txt

define eco_stage_key
	@mkdir -p $(@D)
	$(call stage_key,$(1),$(2))
endef

# $(1) step, $(2) log name
define eco_step
	@mkdir -p $(ECO_LOGS)
	@echo "ECO_STEP=$(1) $(ECO_ENV) $(PNR) flow/eco_functional.tcl"
	@start=$$(date +%s); \
	ECO_STEP=$(1) $(ECO_ENV) $(PNR) flow/eco_functional.tcl > $(ECO_LOGS)/$(2).log 2>&1 \
	    || { tail -n 30 $(ECO_LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/stage_times.txt
	@sed -n '/^[a-z][a-z ,()]*  \+[-0-9]/p' $(ECO_BUILD)/reports/$(2).rpt
endef

$(ECO_BUILD)/settings/edit.tcl: FORCE
	$(call settings_section,Design|Kit|Floorplan)

$(ECO_BUILD)/settings/place.tcl: FORCE
	$(call settings_section,Design|Kit|Placement and timing|Clock tree)

$(ECO_BUILD)/settings/route.tcl: FORCE
	$(call settings_section,Design|Kit|Placement and timing|Clock tree|Routing)

$(ECO_BUILD)/settings/finish.tcl: FORCE
	$(call settings_section,Design|Kit|Floorplan|Finish)

# The base database is named by its full path, which no rule of the base
# build matches, so the ECO never rebuilds a base that exists. From a clean
# checkout, where it is missing, the base flow builds it first.
ECO_BASE_DB = $(abspath $(ECO_BASE)/8_final.odb)

$(ECO_BASE_DB):
	@echo "no routed database of release 1.0 in $(ECO_BASE): building it first"
	@$(MAKE) --no-print-directory BUILD=$(ECO_BASE) finish

$(ECO_KEYS)/edit.key: $(ECO_BUILD)/settings/edit.tcl $(ECO_BASE_DB) $(ECO_PATCH_DIR)/changes.txt FORCE
	$(call eco_stage_key,flow/eco_functional.tcl $^,eco)

$(ECO_KEYS)/place.key: $(ECO_BUILD)/settings/place.tcl $(ECO_BUILD)/eco_1_edit.odb $(ECO_SDC) FORCE
	$(call eco_stage_key,flow/eco_functional.tcl flow/load_timing.tcl $(ECO_PATCH_DIR)/changes.txt $^,eco)

$(ECO_KEYS)/route.key: $(ECO_BUILD)/settings/route.tcl $(ECO_BUILD)/eco_2_place.odb $(ECO_SDC) FORCE
	$(call eco_stage_key,flow/eco_functional.tcl flow/load_timing.tcl $^,eco)

$(ECO_KEYS)/repair.key: $(ECO_BUILD)/settings/route.tcl $(ECO_BUILD)/eco_3_route.odb $(ECO_SDC) FORCE
	$(call eco_stage_key,flow/eco_functional.tcl flow/load_timing.tcl $^,route)

$(ECO_KEYS)/finish.key: $(ECO_BUILD)/settings/finish.tcl $(ECO_BUILD)/7_eco.odb FORCE
	$(call eco_stage_key,flow/finish.tcl scripts/gds_dates.py $^,finish)

$(ECO_BUILD)/eco_1_edit.odb $(ECO_BUILD)/patched.v &: $(ECO_KEYS)/edit.key
	$(call eco_step,edit,eco_1_edit)

$(ECO_BUILD)/eco_2_place.odb: $(ECO_KEYS)/place.key
	$(call eco_step,place,eco_2_place)

$(ECO_BUILD)/eco_3_route.odb: $(ECO_KEYS)/route.key
	$(call eco_step,route,eco_3_route)

$(ECO_BUILD)/7_eco.odb: $(ECO_KEYS)/repair.key
	$(call eco_step,repair,eco_4_repair)

# The finish of the base writes the fill and the views of the ECO build. Its
# chains come from the patch.
ECO_FINAL = $(ECO_BUILD)/8_final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds

$(ECO_FINAL) &: $(ECO_KEYS)/finish.key
	@mkdir -p $(ECO_LOGS)
	@echo "$(ECO_ENV) $(PNR) flow/finish.tcl"
	@start=$$(date +%s); \
	$(ECO_ENV) $(PNR) flow/finish.tcl > $(ECO_LOGS)/8_final.log 2>&1 || { tail -n 30 $(ECO_LOGS)/8_final.log; exit 1; }; \
	echo "8_final $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/stage_times.txt
	@ln -f $(ECO_BUILD)/8_final.odb $(ECO_BUILD)/final.odb

$(ECO_BUILD)/scan_chains.txt: $(ECO_PATCH_DIR)/scan_chains.txt
	@cmp -s $< $@ || cp $< $@

# ------------------------------------------------------------------------------
# Sign-off design description
# ------------------------------------------------------------------------------

# The patched design's own list of files and bench runs, with paths into the
# patched sources, so the two never part.
eco/design.json: $(ECO_SRC)/design.json
	@$(PYTHON) -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); root = sys.argv[2]; \
	    design["files"] = [f"{root}/{path}" for path in design["files"]]; \
	    design["bench"]["files"] = [f"{root}/{path}" for path in design["bench"]["files"]]; \
	    design["model"] = root + "/" + design["model"]; \
	    open(sys.argv[3], "w").write(json.dumps(design, indent=2) + "\n")' $< $(ECO_SRC) $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: eco-edit eco-prove-patch eco-place eco-route eco-repair eco-finish eco-equivalence eco-checks

eco-edit:        $(ECO_BUILD)/eco_1_edit.odb
eco-place:       $(ECO_BUILD)/eco_2_place.odb
eco-route:       $(ECO_BUILD)/eco_3_route.odb
eco-repair:      $(ECO_BUILD)/7_eco.odb
eco-finish:      $(ECO_FINAL) $(ECO_BUILD)/scan_chains.txt eco/design.json

# The patched netlist is proved before the layout moves a cell, and the final
# one after it.
eco-prove-patch: eco-reference $(ECO_BUILD)/patched.v
	@$(ECO_MAKE) equivalence NETLIST=$(ECO_BUILD)/patched.v

eco-equivalence: eco-reference eco-finish
	@$(ECO_MAKE) $(ECO_KEEP) equivalence NETLIST=$(ECO_BUILD)/final.v

# The own checks of the final netlist. The refill-rate bench runs in the
# patched sources, since the patch brings its own cases.
eco-checks: eco-finish
	@status=0; \
	$(ECO_MAKE) $(ECO_KEEP) CHECK_STAGE=final RESET_STAGES="synth final" \
	    MEASURE_SPEF_DIR=build/signoff/$(DESIGN)_eco1/parasitics \
	    scan-check reset-check cell-audit layout-measure || status=1; \
	$(MAKE) --no-print-directory -C $(ECO_SRC) -I $(CURDIR) -f $(CURDIR)/tools/tools.mk -f tests/checks.mk \
	    refill-rates CHECKS=$(CURDIR)/$(ECO_BUILD)/checks PLATFORM_DIR=$(PLATFORM_DIR) || status=1; \
	exit $$status

# The layout target of the base is the timing ECO of 1.0, which this adds to,
# so make eco brings both up to date.
eco: eco-prove-patch eco-equivalence

# The whole sign-off of release 1.1, the own checks of its netlist and its
# hand-off views, which are held to those of release 1.0. All run even when
# one fails.
.PHONY: eco-signoff

eco-signoff: eco
	@status=0; \
	signoff run signoff/$(DESIGN)_eco1.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(ECO_MAKE) $(ECO_KEEP) -o $(ECO_BUILD)/final.gds -o $(ECO_BUILD)/8_final.odb handoff || status=1; \
	exit $$status

# Pictures of the ECO's layout, with the cells that 1.0 does not hold
.PHONY: eco-pictures

eco-pictures: eco-finish
	@$(ECO_MAKE) $(ECO_KEEP) $(ECO_BUILD)/pictures/layout.png
	@$(LAYOUT_ENV) BUILD=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit \
	    flow/picture_eco.tcl > $(ECO_BUILD)/pictures/logs/eco_cells.log 2>&1 \
	    || { tail -n 30 $(ECO_BUILD)/pictures/logs/eco_cells.log; exit 1; }

endif
