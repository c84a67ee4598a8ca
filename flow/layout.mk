# ==============================================================================
# layout.mk    Layout stages of pifo, floorplan to GDS
# ==============================================================================

BUILD    ?= build/pifo
OPENROAD ?= openroad
PYTHON   ?= python3

LAYOUT_LOGS := $(BUILD)/logs
LAYOUT_KEYS := $(BUILD)/keys
LAYOUT_ENV   = BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) \
               $(if $(LAYOUT_SETTINGS),LAYOUT_SETTINGS='$(LAYOUT_SETTINGS)')
LAYOUT_SDC  := $(BUILD)/synth.sdc $(BUILD)/cells/dont_use.txt

# ------------------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------------------

# Each stage reads only the sections of flow/settings.tcl that it needs, so an
# edit restarts the flow from the first stage that uses the changed section.
# A build's own settings (LAYOUT_SETTINGS) have the same sections and follow.

define settings_section
	@mkdir -p $(dir $@)
	@awk -v wanted='^($(1))$$' ' \
	    FNR == 1 { section = ""; title_next = 0 } \
	    /^# -+$$/ && title_next == 0 { title_next = 1; next } \
	    title_next == 1 { section = substr($$0, 3); title_next = 2; next } \
	    title_next == 2 { title_next = 0; next } \
	    section == "" || section ~ wanted { print } \
	' flow/settings.tcl $(LAYOUT_SETTINGS) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

$(BUILD)/settings/floorplan.tcl: FORCE
	$(call settings_section,Design|Kit|Floorplan)

$(BUILD)/settings/pdn.tcl: FORCE
	$(call settings_section,Design|Kit|Power grid)

$(BUILD)/settings/scan.tcl: FORCE
	$(call settings_section,Design|Kit|Scan)

$(BUILD)/settings/place.tcl: FORCE
	$(call settings_section,Design|Kit|Scan|Placement and timing|Spares)

$(BUILD)/settings/cts.tcl: FORCE
	$(call settings_section,Design|Kit|Placement and timing|Clock tree)

$(BUILD)/settings/route.tcl: FORCE
	$(call settings_section,Design|Kit|Placement and timing|Clock tree|Routing)

$(BUILD)/settings/eco.tcl: FORCE
	$(call settings_section,Design|Kit|Placement and timing|Clock tree|Routing|ECO)

$(BUILD)/settings/finish.tcl: FORCE
	$(call settings_section,Design|Kit|Floorplan|Finish)

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------

# A stage key holds the hashes of the stage's script, its settings, its hooks
# and the database that it starts from, then the tool's command line and
# version. write_key rewrites it only when that text changes, so a stage runs
# again on new content and never on dates alone, and a stage that gives the
# same database again stops the chain there.
stage_hooks = $(sort $(wildcard tools/hooks/$(1)_*.tcl))
# The ECO stage routes under the routing stage's layer hook too.
ROUTE_LAYER_HOOKS = $(sort $(wildcard tools/hooks/route_layers*.tcl))
stage_key   = $(call write_key,sha256sum $(filter-out FORCE,$(1)) $(call stage_hooks,$(2)) \
                  && echo '$(PNR)' $(if $(PNR_VERSION),&& $(PNR_VERSION)))

# The pin places that a build's settings may name
LAYOUT_PINS = $(sort $(wildcard flow/pins_*.txt))

$(LAYOUT_KEYS)/floorplan.key: $(BUILD)/settings/floorplan.tcl $(BUILD)/synth.v FORCE
	$(call stage_key,flow/floorplan.tcl $(LAYOUT_PINS) $^,floorplan)

$(LAYOUT_KEYS)/pdn.key: $(BUILD)/settings/pdn.tcl $(BUILD)/1_floorplan.odb FORCE
	$(call stage_key,flow/pdn.tcl $^,pdn)

$(LAYOUT_KEYS)/scan.key: $(BUILD)/settings/scan.tcl $(BUILD)/2_pdn.odb FORCE
	$(call stage_key,flow/scan_swap.tcl $^,scan)

$(LAYOUT_KEYS)/place.key: $(BUILD)/settings/place.tcl $(BUILD)/3_scan.odb $(LAYOUT_SDC) FORCE
	$(call stage_key,flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/port_wires.tcl $^,place)

$(LAYOUT_KEYS)/picture.key: $(BUILD)/placed.def FORCE
	$(call stage_key,flow/picture.tcl flow/settings.tcl $(LAYOUT_SETTINGS) $^,picture)

$(LAYOUT_KEYS)/final_picture.key: $(BUILD)/final.def FORCE
	$(call stage_key,flow/picture.tcl flow/settings.tcl $(LAYOUT_SETTINGS) $^,picture)

$(LAYOUT_KEYS)/cts.key: $(BUILD)/settings/cts.tcl $(BUILD)/4_place.odb $(LAYOUT_SDC) FORCE
	$(call stage_key,flow/cts.tcl flow/load_timing.tcl $^,cts)

$(LAYOUT_KEYS)/global_route.key: $(BUILD)/settings/route.tcl $(BUILD)/5_cts.odb $(LAYOUT_SDC) FORCE
	$(call stage_key,flow/route.tcl flow/load_timing.tcl flow/port_wires.tcl $^,route)

$(LAYOUT_KEYS)/route.key: $(BUILD)/settings/route.tcl $(BUILD)/6_1_global_route.odb $(LAYOUT_SDC) FORCE
	$(call stage_key,flow/route.tcl flow/load_timing.tcl flow/port_wires.tcl $^,route)

$(LAYOUT_KEYS)/eco.key: $(BUILD)/settings/eco.tcl $(BUILD)/6_route.odb $(LAYOUT_SDC) FORCE
	$(call stage_key,flow/eco.tcl flow/load_timing.tcl flow/port_wires.tcl $(ROUTE_LAYER_HOOKS) \
	    $(CONSTRAINTS)/pifo_shift.sdc $^,eco)

$(LAYOUT_KEYS)/finish.key: $(BUILD)/settings/finish.tcl $(BUILD)/7_eco.odb FORCE
	$(call stage_key,flow/finish.tcl scripts/gds_dates.py $^,finish)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Every stage saves its database. A failing stage shows the end of its log, and
# wall times go to stage_times.txt.
define run_stage
	@mkdir -p $(LAYOUT_LOGS)
	@echo "$(strip $(3) $(LAYOUT_ENV)) $(PNR) $(1)"
	@start=$$(date +%s); \
	$(3) $(LAYOUT_ENV) $(PNR) $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 \
	    || { tail -n 30 $(LAYOUT_LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_LOGS)/stage_times.txt
endef

$(BUILD)/1_floorplan.odb: $(LAYOUT_KEYS)/floorplan.key
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

$(BUILD)/2_pdn.odb: $(LAYOUT_KEYS)/pdn.key
	$(call run_stage,flow/pdn.tcl,2_pdn)

$(BUILD)/3_scan.odb: $(LAYOUT_KEYS)/scan.key
	$(call run_stage,flow/scan_swap.tcl,3_scan)

LAYOUT_PLACED := $(BUILD)/4_place.odb $(BUILD)/placed.def $(BUILD)/placed.v $(BUILD)/scan_chains.txt

$(LAYOUT_PLACED) &: $(LAYOUT_KEYS)/place.key
	$(call run_stage,flow/place.tcl,4_place)

$(BUILD)/placed.png: $(LAYOUT_KEYS)/picture.key
	@$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
	    > $(LAYOUT_LOGS)/picture.log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/picture.log; exit 1; }

$(BUILD)/5_cts.odb: $(LAYOUT_KEYS)/cts.key
	$(call run_stage,flow/cts.tcl,5_cts)

# Global and detailed routing share one script and save a database each, so a
# detailed route can start again from the global one.
$(BUILD)/6_1_global_route.odb: $(LAYOUT_KEYS)/global_route.key
	$(call run_stage,flow/route.tcl,6_1_global_route,ROUTE_STEP=global)

$(BUILD)/6_route.odb: $(LAYOUT_KEYS)/route.key
	$(call run_stage,flow/route.tcl,6_2_route,ROUTE_STEP=detail)

$(BUILD)/7_eco.odb: $(LAYOUT_KEYS)/eco.key
	$(call run_stage,flow/eco.tcl,7_eco)

LAYOUT_FINAL := $(BUILD)/8_final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds

$(LAYOUT_FINAL) &: $(LAYOUT_KEYS)/finish.key
	$(call run_stage,flow/finish.tcl,8_final)

# The finished block timed again in the functional mode, with every section
# of the settings that the timing reads
$(BUILD)/settings/final_timing.tcl: FORCE
	$(call settings_section,Design|Kit|Power grid|Placement and timing|Clock tree|Routing)

$(BUILD)/reports/8_final_timing.rpt: $(BUILD)/settings/final_timing.tcl $(BUILD)/8_final.odb $(LAYOUT_SDC) \
        flow/final_timing.tcl flow/load_timing.tcl
	@mkdir -p $(@D)
	@$(LAYOUT_ENV) $(PNR) flow/final_timing.tcl > $(LAYOUT_LOGS)/8_final_timing.log 2>&1 \
	    || { rm -f $@; tail -n 5 $(LAYOUT_LOGS)/8_final_timing.log; exit 1; }
	@head -n 5 $@

$(BUILD)/final.png: $(LAYOUT_KEYS)/final_picture.key
	@$(LAYOUT_ENV) PICTURE_DEF=$(BUILD)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit \
	    flow/picture.tcl > $(LAYOUT_LOGS)/final_picture.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_LOGS)/final_picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

LAYOUT_RESULTS := $(LAYOUT_PLACED) $(BUILD)/placed.png

.PHONY: floorplan pdn scan place layout-picture layout-check cts global-route route eco finish final final-timing

floorplan:      $(BUILD)/1_floorplan.odb
pdn:            $(BUILD)/2_pdn.odb
scan:           $(BUILD)/3_scan.odb
place:          $(LAYOUT_PLACED)
cts:            $(BUILD)/5_cts.odb
global-route:   $(BUILD)/6_1_global_route.odb
route:          $(BUILD)/6_route.odb
eco:            $(BUILD)/7_eco.odb
finish:         $(LAYOUT_FINAL)
final:          $(LAYOUT_FINAL) $(BUILD)/final.png
final-timing:   $(BUILD)/reports/8_final_timing.rpt

layout-picture: $(BUILD)/placed.png

layout-check: $(LAYOUT_PLACED)
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) $(if $(LAYOUT_SETTINGS),--settings '$(LAYOUT_SETTINGS)')

include flow/pictures.mk
