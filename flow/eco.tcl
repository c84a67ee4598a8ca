# ==============================================================================
# eco.tcl    Timing ECO on the routed block
# ==============================================================================

source flow/settings.tcl
file mkdir $report_dir

read_db $build_dir/6_route.odb
set block [ord::get_db_block]
source flow/load_timing.tcl
foreach hook [lsort [glob -nocomplain tools/hooks/route_layers*.tcl]] {
    source $hook
}
extract_parasitics -ext_model_file $rcx_rules -for_timing

set setup_before [worst_slack -max -corner slow]
set hold_before  [worst_slack -min -corner fast]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------

# Local changes only: no pin swaps, rebuilt cones or removed buffers, so that
# the touched nets can be found from the cells that changed. Unchanged cells
# stay where they are while the new and resized ones are legalized around
# them, and every net of a changed cell is routed again.
proc repair_round {repairs label} {
    set block $::block
    foreach inst [$block getInsts] {
        set was([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach net [$block getNets] {
        set terminals([$net getName]) [llength [$net getITerms]]
    }

    global_route -start_incremental
    uplevel #0 $repairs

    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists was($name)] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex $was($name) 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists was($name)] && $was($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![info exists terminals($name)] || $terminals($name) != [llength [$net getITerms]]} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "[dict size $touched] nets rerouted"

    global_route -end_incremental
    detailed_route -output_drc $::report_dir/${label}_drc.rpt -droute_end_iter $::route_end_iter -verbose 1
    check_antennas -report_file $::report_dir/${label}_antennas.rpt
    audit_cells
    check_placement
}

# ------------------------------------------------------------------------------
# Functional mode
# ------------------------------------------------------------------------------

# The routed database passes through unchanged when nothing misses.
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin} {
    repair_round {
        repair_timing -setup -setup_margin $eco_setup_margin \
            -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
        repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_max
    } 7_eco
}

# ------------------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------------------

# A marker that the route left is cleared by making room at the cells that it
# names: each gets one free site on both sides, its neighbours within two rows
# and 2 um are legalized around it while every other cell stays, and the nets
# of the named and moved cells are routed again.
proc marker_cells {report} {
    set cells {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        foreach source $sources {
            set name [string range $source [expr {[string first : $source] + 1}] end]
            if {[string match net:* $source]} {
                set net [$::block findNet $name]
                if {$net ne "NULL"} {
                    foreach iterm [$net getITerms] {
                        dict set cells [[$iterm getInst] getName] [$iterm getInst]
                    }
                }
            } elseif {[string match inst:* $source]} {
                set inst [$::block findInst $name]
                if {$inst ne "NULL"} {
                    dict set cells $name $inst
                }
            }
        }
    }
    close $handle
    return $cells
}

proc near {inst boxes reach} {
    set box [$inst getBBox]
    foreach other $boxes {
        lassign $other lx ly ux uy
        if {[$box xMax] > $lx - $reach && [$box xMin] < $ux + $reach
            && [$box yMax] > $ly - $reach && [$box yMin] < $uy + $reach} {
            return 1
        }
    }
    return 0
}

proc clear_markers {label} {
    set block $::block
    for {set round 1} {1} {incr round} {
        set report $::report_dir/${label}_markers_$round.rpt
        detailed_route -check_only -output_drc $report -verbose 0
        set cells [marker_cells $report]
        if {[dict size $cells] == 0} {
            break
        }
        if {$round > $::eco_marker_rounds} {
            error "router markers left after [expr {$round - 1}] rounds, see $report"
        }

        set named {}
        set boxes {}
        dict for {name inst} $cells {
            if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
                lappend named $inst
                set box [$inst getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set reach [expr {2 * [$block getDefUnits]}]
        set held  {}
        foreach inst [$block getInsts] {
            set placed_at([$inst getName]) [$inst getLocation]
            if {[$inst getPlacementStatus] eq "PLACED" && ![near $inst $boxes $reach]} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        set_placement_padding -instances [get_cells [lmap inst $named {$inst getName}]] -left 1 -right 1
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        set_placement_padding -instances [get_cells [lmap inst $named {$inst getName}]] -left 0 -right 0

        set nets {}
        foreach inst [$block getInsts] {
            if {$inst ni $named && $placed_at([$inst getName]) eq [$inst getLocation]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] $net
                }
            }
        }
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "round $round: [llength $named] cells at router markers given room, [dict size $nets] nets routed again"
        detailed_route -output_drc $::report_dir/${label}_drc_$round.rpt -droute_end_iter $::route_end_iter -verbose 1
        check_placement
    }
}

clear_markers 7_eco

# Extraction drops the router's patches, so the database is saved first.
write_db $build_dir/7_eco.odb

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage 7_eco

# ------------------------------------------------------------------------------
# Shift-mode hold
# ------------------------------------------------------------------------------

# The reset pins have a hold check in shift mode alone, where their budget
# counts from the mean clock arrival, so the layout's functional constraints
# never repair it. A build that names the shift constraints times them here in
# place of the functional ones, and repairs their hold misses.
if {$eco_shift_constraints ne ""} {
    # Reading the shift constraints replaces the functional ones, so a hold
    # buffer of the shift repair could take a functional path past its setup.
    # A build that names eco_shift_keep_slack holds every net of a functional
    # path within that setup slack while shift hold is repaired.
    set kept_nets {}
    if {$eco_shift_keep_slack ne ""} {
        set kept [dict create]
        foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $eco_shift_keep_slack \
                -group_path_count 1000000 -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] {
                foreach net [get_nets -quiet -of_objects $pin] {
                    dict set kept [get_full_name $net] $net
                }
            }
        }
        set kept_nets [dict values $kept]
        puts "[llength $kept_nets] nets of functional paths within $eco_shift_keep_slack ps held"
    }
    read_sdc -mode shift $eco_shift_constraints
    set_propagated_clock [all_clocks]
    set shift_hold [worst_slack -min -corner fast]
    puts [format "shift mode: hold %.1f ps" $shift_hold]
    if {$shift_hold < $hold_margin} {
        if {[llength $kept_nets]} {
            set_dont_touch $kept_nets
        }
        repair_round {
            repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_max
        } 7_eco_shift
        clear_markers 7_eco_shift
        if {[llength $kept_nets]} {
            unset_dont_touch $kept_nets
        }
        write_db $build_dir/7_eco.odb
        extract_parasitics -ext_model_file $rcx_rules -for_timing
    }
    set shift_report [open $report_dir/7_eco_shift_timing.rpt w]
    puts $shift_report [format "%-24s %10.1f ps" "shift hold WNS, fast" [worst_slack -min -corner fast]]
    puts $shift_report [format "%-24s %10.1f ps" "shift hold WNS, slow" [worst_slack -min -corner slow]]
    close $shift_report
}
