# ==============================================================================
# report_classes.tcl    Worst path of each path class, for the trial table
# ==============================================================================

# Reads the database of STAGE (place or global_route), or the final DEF with
# the sign-off's SS parasitics (STAGE signoff, SIGNOFF_DIR), with the
# constraints of MODE (func or shift) at the slow corner, and writes the worst setup path of
# each class of specification section 22 with its levels and Vt mix to
# reports/classes_STAGE_MODE.rpt. The placed database is timed with ideal
# clocks and placement wires, as placement times it; the global-route one
# with the built tree and the global routes, as that stage times it. Nothing
# is saved.

source flow/settings.tcl
set stage [setting STAGE place]
set mode  [setting MODE func]
set constraints_dir [setting CONSTRAINTS constraints]
if {$stage ni {place global_route signoff}} {
    error "STAGE is $stage, not place, global_route or signoff"
}
if {$mode ni {func shift}} {
    error "MODE is $mode, not func or shift"
}

# The mode's own constraints stand in for the functional ones of the flow.
set sdc_file $constraints_dir/pifo_$mode.sdc

# One corner, as the sign-off times each corner on its own: with two loaded,
# the register nearest the mean arrival of both, which the port budgets count
# from, can stand far from that of the slow corner.
if {$stage eq "place"} {
    read_db $build_dir/4_place.odb
    set ::clock_tree_built 0
} elseif {$stage eq "global_route"} {
    read_db $build_dir/6_1_global_route.odb
    set ::clock_tree_built 1
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $build_dir/final.def
    set ::clock_tree_built 1
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
source $rc_tcl
if {$stage eq "place"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
} elseif {$stage eq "signoff"} {
    set spef [setting SIGNOFF_DIR ""]/parasitics/SS.spef
    if {![file exists $spef]} {
        error "no sign-off parasitics at $spef"
    }
    read_spef $spef
} else {
    set_extraction_rules_file $rcx_rules
    set_wire_rc -clock -layer $cts_wire_layer
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    foreach {layer share} $route_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    if {[setting REROUTE 0]} {
        global_route -congestion_iterations $route_iterations
    }
    estimate_parasitics -global_routing
}
# The constraints are read once the wires are known, so that the port budgets
# count from this layout's mean arrival; the mode holds the scan controls.
read_sdc $sdc_file
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

proc register_pins {pattern pin} {
    set pins {}
    foreach cell [get_cells -quiet $pattern] {
        set found [get_pins -quiet -of_objects $cell -filter "name == $pin"]
        if {[llength $found]} {
            lappend pins {*}$found
        }
    }
    return $pins
}

set banks [get_cells {u_bucket.u_bank*.u_macro}]
set bank_clocks {}
set bank_addresses {}
foreach bank $banks {
    lappend bank_clocks    {*}[get_pins -of_objects $bank -filter "name == clk"]
    lappend bank_addresses {*}[get_pins -of_objects $bank -filter "name =~ addr_in*"]
}

set register_clocks [concat [all_registers -edge_triggered -clock_pins] $bank_clocks]

# Name, then the arguments that select its paths
set classes [list \
    walk      [list -from $bank_clocks -to $bank_addresses] \
    bitmap    [list -to [register_pins {u_bitmap.later_word*} D]] \
    ingress   [list -from $register_clocks -to [register_pins {u_ingress.*} D]] \
    pick      [list -from $register_clocks -to [register_pins {u_front.u_pick.*} D]] \
    grant     [list -from [get_ports {gnt_valid gnt_sel}]] \
    enqueue   [list -from [get_ports {enq_valid enq_cfg enq_handle[*] enq_rank[*] enq_elig[*]}]] \
    ready     [list -to [get_ports enq_ready]] \
    advert    [list -to [get_ports {adv_valid[*] adv_handle0[*] adv_handle1[*]}]] \
    desc      [list -to [get_ports {desc_valid desc_reply desc_handle[*] desc_data[*]}]] \
    any       [list -from [all_clocks] -to [all_clocks]] \
]

proc vt_of {master} {
    foreach {suffix vt} {_SL SLVT _L LVT _R RVT} {
        if {[string match "*$suffix" $master]} {
            return $vt
        }
    }
    return other
}

set worst_ends {}
set report [open $report_dir/classes_${stage}_$mode.rpt w]
puts $report "# worst setup path of each class, slow corner, $stage, $mode"
puts $report [format "%-8s %9s %6s %5s %5s %5s %5s  %s" class slack_ps levels RVT LVT SLVT other "start -> end"]
foreach {name selection} $classes {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
        {*}$selection]
    if {[llength $ends] == 0} {
        error "class $name has no timed path"
    }
    set end [lindex $ends 0]
    foreach candidate $ends {
        if {[$candidate slack] < [$end slack]} {
            set end $candidate
        }
    }
    lappend worst_ends $name [list [lindex [lreverse [[$end path] pins]] 0] [[$end path] pin]]
    set path [$end path]
    set pins [lreverse [$path pins]]
    set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
    set levels 0
    set seen {}
    set seen_order {}
    # The clock network ahead of the launching register is no level.
    set launch 0
    for {set i 0} {$i < [llength $pins]} {incr i} {
        if {[get_property [lindex $pins $i] is_register_clock]} {
            set launch $i
        }
    }
    foreach pin [lrange $pins $launch end] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} {
            continue
        }
        set iname [get_full_name $inst]
        if {[dict exists $seen $iname]} {
            continue
        }
        dict set seen $iname 1
        lappend seen_order $inst
        set master [get_property $inst ref_name]
        if {$master eq "" || $master eq $::design_top || [string match {fake*} $master]} {
            continue
        }
        incr levels
        dict incr counts [vt_of $master]
    }
    # A register that launches the path is its first level.
    set start [get_full_name [lindex $pins $launch]]
    set finish [get_full_name [lindex $pins end]]
    puts $report [format "%-8s %9.1f %6d %5d %5d %5d %5d  %s -> %s" $name \
        [expr {[$end slack] * 1e12}] $levels [dict get $counts RVT] [dict get $counts LVT] \
        [dict get $counts SLVT] [dict get $counts other] $start $finish]
}
puts $report ""
foreach {name ends} $worst_ends {
    puts $report "# class $name"
    close $report
    with_output_to_variable text {
        # A path that a register launches starts at the clock port; the
        # worst path to its end is then the class's path.
        set from [lindex $ends 0]
        set selection [list -to [lindex $ends 1]]
        if {[get_full_name $from] ni {clk tclk}} {
            lappend selection -from $from
        }
        report_checks -path_delay max {*}$selection -fields {fanout cap slew} -digits 1
    }
    set report [open $report_dir/classes_${stage}_$mode.rpt a]
    puts $report $text
}
close $report
puts [read [open $report_dir/classes_${stage}_$mode.rpt]]
