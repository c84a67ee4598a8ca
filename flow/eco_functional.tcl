# ==============================================================================
# eco_functional.tcl    Functional ECO on the routed 1.0 database
# ==============================================================================

source flow/settings.tcl
file mkdir $report_dir

# ECO_STEP picks the step. Each step starts from the database of the one
# before it and saves its own, so a step can be run again on its own.
set eco_step [setting ECO_STEP edit]
set steps    {edit place route repair}
if {$eco_step ni $steps} {
    error "ECO_STEP is $eco_step, not one of $steps"
}
set base_dir    [setting ECO_BASE build/pifo]
set change_file $build_dir/patch/changes.txt

set start_db [dict get {
    edit   base
    place  eco_1_edit.odb
    route  eco_2_place.odb
    repair eco_3_route.odb
} $eco_step]
if {$start_db eq "base"} {
    read_db $base_dir/8_final.odb
} else {
    read_db $build_dir/$start_db
}
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc is_supply {net} {
    return [expr {[$net getSigType] in {POWER GROUND}}]
}

# Signal nets on the pins of the given instances.
proc nets_of {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![is_supply $net]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# Wires of changed nets are taken off, so that the router takes exactly the
# nets without a wire.
proc unroute {nets} {
    set count 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[is_supply $net] || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

proc write_figures {path rows} {
    set report [open $path w]
    foreach {label value} $rows {
        puts $report [format "%-28s %s" $label $value]
    }
    close $report
    puts [read [open $path]]
}

# ------------------------------------------------------------------------------
# Netlist edit
# ------------------------------------------------------------------------------

if {$eco_step eq "edit"} {
    remove_fillers

    if {![file exists $change_file]} {
        error "no change list at $change_file"
    }
    set channel [open $change_file]
    set lines [split [string trim [read $channel]] \n]
    close $channel

    set core    [$block getCoreArea]
    set touched {}
    set port_lines {}
    set added   0
    set removed 0
    set rewired 0
    foreach line $lines {
        set command [lindex $line 0]
        switch -- $command {
            net {
                odb::dbNet_create $block [lindex $line 1]
            }
            cell {
                lassign $line - name master_name x y
                set master [$db findMaster $master_name]
                if {$master eq "NULL"} {
                    error "no cell $master_name for $name"
                }
                set inst [odb::dbInst_create $block $master $name]
                set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x * $dbu)))}]
                set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y * $dbu)))}]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr added
            }
            connect {
                lassign $line - inst_name pin net_name
                set inst [$block findInst $inst_name]
                set net  [$block findNet $net_name]
                if {$inst eq "NULL" || $net eq "NULL"} {
                    error "cannot connect $inst_name/$pin to $net_name"
                }
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    error "$inst_name has no pin $pin"
                }
                # A port buffer is dont_touch, yet a scan chain may end on
                # its input, so the flag is lifted for the connection alone.
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                set old_net [$iterm getNet]
                if {$old_net ne "NULL"} {
                    dict set touched [$old_net getName] 1
                    $iterm disconnect
                    incr rewired
                }
                $iterm connect $net
                $inst setDoNotTouch $kept
                dict set touched $net_name 1
            }
            port {
                # Taken once the removed cells are gone, below.
                lappend port_lines $line
            }
            remove {
                set inst [$block findInst [lindex $line 1]]
                if {$inst eq "NULL"} {
                    error "no instance [lindex $line 1] to remove"
                }
                dict for {name net} [nets_of [list $inst]] {
                    dict set touched $name 1
                }
                odb::dbInst_destroy $inst
                incr removed
            }
            default {
                error "cannot read change '$line'"
            }
        }
    }
    # A port keeps its net, and with it the net's name, where the removed
    # cells left nothing but the port on it: the new driver's pins move onto
    # it. Otherwise the port moves to the new net.
    foreach line $port_lines {
        lassign $line - port_name net_name
        set bterm [$block findBTerm $port_name]
        set net   [$block findNet $net_name]
        if {$bterm eq "NULL" || $net eq "NULL"} {
            error "cannot connect port $port_name to $net_name"
        }
        set port_net [$bterm getNet]
        dict set touched [$port_net getName] 1
        if {[llength [$port_net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $port_net
            }
            odb::dbNet_destroy $net
        } else {
            $bterm disconnect
            $bterm connect $net
            dict set touched $net_name 1
        }
        incr rewired
    }
    global_connect

    # Nets left without pins go. Every other changed net must have exactly
    # one driver.
    set changed {}
    set dropped 0
    dict for {name -} $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set drivers [llength [$net getBTerms]]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr drivers -1
            }
        }
        set loads [expr {[llength [$net getBTerms]] - $drivers}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers == 0 && $loads == 0} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            odb::dbNet_destroy $net
            incr dropped
        } elseif {$drivers != 1} {
            error "net $name has $drivers drivers after the edit"
        } else {
            dict set changed $name $net
        }
    }
    set unrouted [unroute $changed]

    write_verilog -remove_cells [list $tap_cell] $build_dir/patched.v
    write_db $build_dir/eco_1_edit.odb

    write_figures $report_dir/eco_1_edit.rpt [list \
        "changes read"         [llength $lines] \
        "cells added"          $added \
        "cells removed"        $removed \
        "pins rewired"         $rewired \
        "nets changed"         [dict size $changed] \
        "nets dropped"         $dropped \
        "wires taken off"      $unrouted]
}

# ------------------------------------------------------------------------------
# Placement and clock leaves
# ------------------------------------------------------------------------------

if {$eco_step eq "place"} {

    # The base database names every cell that stood before the edit. New
    # cells stand at the centroid of their connections until legalized.
    set channel [open $change_file]
    set new_names {}
    foreach line [split [string trim [read $channel]] \n] {
        if {[lindex $line 0] eq "cell"} {
            dict set new_names [lindex $line 1] 1
        }
    }
    close $channel

    set unchanged {}
    set new_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $new_names [$inst getName]]} {
            lappend new_cells $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            set was([$inst getName]) [$inst getLocation]
            set master_of([$inst getName]) [[$inst getMaster] getName]
            lappend unchanged $inst
        }
    }
    if {[llength $new_cells] != [dict size $new_names]} {
        error "[dict size $new_names] new cells listed, [llength $new_cells] found"
    }

    # Only new cells move while the rest stand LOCKED. The global placer
    # spreads them from the centroids over the room that the removed cells
    # left, weighting the nets of failing paths, where the legalizer alone
    # would pack them into a few rows.
    foreach inst $unchanged {
        $inst setPlacementStatus LOCKED
    }
    source flow/load_timing.tcl
    global_placement -incremental -routability_driven -timing_driven -density $place_density
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }

    # The new logic comes from synthesis unbuffered and unsized, so it gets
    # the repair that the base gave its logic at placement, with every move
    # the repair has. Repair may resize or buffer cells of the base where the
    # new logic meets them; those are counted as resized.
    # Repair changes the cells of failing paths alone (-few_cells) and keeps
    # the base's buffers, since sizing all cells together for area resized
    # most of the base.
    estimate_parasitics -placement
    set setup_placed [worst_slack -max -corner slow]
    repair_design
    repair_timing -setup -setup_margin $setup_margin -few_cells -skip_buffer_removal
    set setup_repaired [worst_slack -max -corner slow]

    # A cell that repair took out is no longer among the unchanged.
    set kept {}
    set taken_out 0
    foreach name [lsort [array names master_of]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr taken_out
        } else {
            lappend kept $inst
        }
    }
    set unchanged $kept
    set kept {}
    foreach name [lsort [dict keys $new_names]] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend kept $inst
        }
    }
    set new_cells $kept

    # Legalization moves new cells, repair buffers and resized cells only.
    set locked {}
    foreach inst $unchanged {
        if {[[$inst getMaster] getName] eq $master_of([$inst getName])} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set repair_cells {}
    foreach inst [$block getInsts] {
        if {![info exists was([$inst getName])] && ![dict exists $new_names [$inst getName]]
            && [$inst getPlacementStatus] eq "PLACED"} {
            lappend repair_cells $inst
        }
    }
    check_placement

    # Clock leaves. The patch hangs each new register on the leaf of its
    # nearest register of the base below the same clock gate or port, which
    # crowds a few leaves once the registers are placed. Each new register is
    # now hung on the nearest leaf below the same root, at most
    # $eco_leaf_added new registers a leaf, and a leaf whose sinks then see a
    # slower clock edge than any register of the base gets a larger buffer.
    set eco_leaf_added 3
    set new_flops {}
    foreach inst $new_cells {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || ![string match {SDF*} [[$inst getMaster] getName]]} {
            continue
        }
        set net [$clock_pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            error "new register [$inst getName] has no clock leaf"
        }
        lappend new_flops $inst
    }
    set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops]
    foreach inst $new_flops {
        set is_new([$inst getName]) 1
    }

    # Base slew limit: the slowest clock edge at a register of the base.
    estimate_parasitics -placement
    set base_slew 0.0
    foreach inst $unchanged {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        if {[[$clock_pin getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} "[$inst getName]/CLK"]]
        if {$pin ne ""} {
            set base_slew [expr {max($base_slew, [get_property $pin slew_max])}]
        }
    }

    proc repeater {inst} {
        return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
    }
    proc net_driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }
    # The root of a leaf: up through buffers and inverters to a gate or port.
    proc leaf_root {net} {
        while 1 {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![repeater [$driver getInst]]} {
                return $net
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    # Leaves below a root through buffers and pairs of inverters, driven by a
    # buffer. The walk is that of the base's clock tree stage (flow/cts.tcl),
    # which stays as released, so it is not shared.
    proc root_leaves {root} {
        set leaves {}
        set pending [list $root 0]
        while {[llength $pending]} {
            set pending [lassign $pending net inverted]
            set has_sink 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[repeater $inst]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend pending $output [expr {$inverted ^ [string match {*INV*} [[$inst getMaster] getName]]}]
                    }
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    set has_sink 1
                }
            }
            set driver [net_driver $net]
            if {$has_sink && !$inverted && $driver ne "NULL" && [repeater [$driver getInst]]} {
                lappend leaves $net
            }
        }
        return $leaves
    }

    set leaves_of {}
    set added_to {}
    set rehung 0
    foreach inst $new_flops {
        set clock_pin [$inst findITerm CLK]
        set leaf [$clock_pin getNet]
        set root [leaf_root $leaf]
        set root_name [$root getName]
        if {![dict exists $leaves_of $root_name]} {
            dict set leaves_of $root_name [root_leaves $root]
        }
        set candidates [dict get $leaves_of $root_name]
        if {[llength $candidates] == 0} {
            error "no leaf below [$root getName] for [$inst getName]"
        }
        lassign [$inst getLocation] x y
        set best ""
        set best_full ""
        foreach candidate $candidates {
            lassign [[[net_driver $candidate] getInst] getLocation] cx cy
            set d [expr {abs($cx - $x) + abs($cy - $y)}]
            set count [expr {[dict exists $added_to [$candidate getName]] ? [dict get $added_to [$candidate getName]] : 0}]
            if {$best_full eq "" || $d < [lindex $best_full 1]} {
                set best_full [list $candidate $d]
            }
            if {$count < $eco_leaf_added && ($best eq "" || $d < [lindex $best 1])} {
                set best [list $candidate $d]
            }
        }
        set chosen [lindex [expr {$best ne "" ? $best : $best_full}] 0]
        dict incr added_to [$chosen getName]
        if {$chosen ne $leaf} {
            $clock_pin disconnect
            $clock_pin connect $chosen
            incr rehung
        }
    }

    # Larger leaf buffers where the new sinks slow the edge, from the tree's
    # own list of buffers.
    estimate_parasitics -placement
    set upsized 0
    set leaf_slew 0.0
    dict for {leaf_name count} $added_to {
        set net [$block findNet $leaf_name]
        set driver [[net_driver $net] getInst]
        while 1 {
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} \
                    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
                if {$pin ne ""} {
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
            if {$worst <= $base_slew} {
                break
            }
            # The next buffer of the tree's own list
            set index [lsearch -exact $cts_buffers [[$driver getMaster] getName]]
            if {$index < 0 || $index == [llength $cts_buffers] - 1} {
                break
            }
            set larger [lindex $cts_buffers [expr {$index + 1}]]
            $driver swapMaster [$db findMaster $larger]
            estimate_parasitics -placement
            incr upsized
        }
        set leaf_slew [expr {max($leaf_slew, $worst)}]
    }
    # Larger buffers are wider: legalize them with the rest locked.
    if {$upsized} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![string match {clkbuf_leaf_*} [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement
    }
    set moved {}
    set resized {}
    foreach inst $unchanged {
        if {[[$inst getMaster] getName] ne $master_of([$inst getName])} {
            lappend resized $inst
        } elseif {[$inst getLocation] ne $was([$inst getName])} {
            lappend moved $inst
        }
    }
    estimate_parasitics -placement
    report_stage eco_2_place
    set unrouted [unroute [nets_of [concat $new_cells $moved $resized $repair_cells]]]
    write_db $build_dir/eco_2_place.odb

    write_figures $report_dir/eco_2_place.rpt [list \
        "cells placed"           [llength $new_cells] \
        "repair cells added"     [llength $repair_cells] \
        "cells resized"          [llength $resized] \
        "cells moved"            [llength $moved] \
        "cells taken out"        $taken_out \
        "setup WNS placed (ps)"  [format %.1f $setup_placed] \
        "setup WNS repaired (ps)" [format %.1f $setup_repaired] \
        "setup WNS, slow (ps)"   [format %.1f [worst_slack -max -corner slow]] \
        "hold WNS, fast (ps)"    [format %.1f [worst_slack -min -corner fast]] \
        "registers clocked"      [llength $new_flops] \
        "registers hung anew"    $rehung \
        "leaf buffers upsized"   $upsized \
        "base clock slew (ps)"   [format %.1f $base_slew] \
        "leaf clock slew (ps)"   [format %.1f $leaf_slew] \
        "wires taken off"        $unrouted]
}

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------

# Nets without a wire are found again after the database is read. Each is
# taken off one pin and put back inside the incremental session, which marks
# it for the global router, and the detailed router then takes exactly those.
# Pins of dont_touch cells (port buffers) cannot be taken off.
proc route_changes {report_name} {
    global_route -start_incremental
    set nets [unrouted_nets]
    dict for {name net} $nets {
        set marked 0
        foreach iterm [$net getITerms] {
            if {![[$iterm getInst] isDoNotTouch]} {
                $iterm disconnect
                $iterm connect $net
                set marked 1
                break
            }
        }
        if {!$marked} {
            error "net $name has only dont_touch pins and cannot be marked for routing"
        }
    }
    global_route -end_incremental -congestion_report_file $::report_dir/${report_name}_congestion.rpt
    detailed_route -output_drc $::report_dir/${report_name}_drc.rpt \
        -droute_end_iter $::route_end_iter -verbose 1
    return [dict size $nets]
}

if {$eco_step eq "route"} {
    source flow/load_timing.tcl

    set stage_start [clock seconds]
    set routed [route_changes eco_3_route]
    puts "routing of $routed nets [expr {[clock seconds] - $stage_start}] s"
    set violations [check_antennas -report_file $report_dir/eco_3_antennas.rpt]
    check_placement

    # Extraction drops the router's patches, so the database is saved first.
    write_db $build_dir/eco_3_route.odb

    extract_parasitics -ext_model_file $rcx_rules -for_timing
    report_stage eco_3_route
    write_figures $report_dir/eco_3_route.rpt [list \
        "nets routed"            $routed \
        "antenna violations"     $violations \
        "setup WNS, slow (ps)"   [format %.1f [worst_slack -max -corner slow]] \
        "hold WNS, fast (ps)"    [format %.1f [worst_slack -min -corner fast]]]
}

# ------------------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------------------

if {$eco_step eq "repair"} {
    source flow/load_timing.tcl
    extract_parasitics -ext_model_file $rcx_rules -for_timing

    set setup_before [worst_slack -max -corner slow]
    set hold_before  [worst_slack -min -corner fast]
    puts [format "before repair: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

    foreach inst [$block getInsts] {
        set was([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    set repaired 0
    if {$setup_before < $setup_margin || $hold_before < $hold_margin} {
        set repaired 1

        # Cells of failing paths alone, with the base's buffers kept, as at
        # placement.
        repair_design
        repair_timing -setup -setup_margin $setup_margin -few_cells -skip_buffer_removal
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_max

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

        set changed {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![info exists was($name)] || $was($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
                lappend changed $inst
            }
        }
        unroute [nets_of $changed]
        route_changes eco_4_repair
    }

    # The repair of routed timing is the router's own command, so it stands in
    # a hook, as in the routing stage of the base.
    set stage_start [clock seconds]
    foreach hook [lsort [glob -nocomplain tools/hooks/route_repair*.tcl]] {
        source $hook
    }
    puts "repair on routed wires [expr {[clock seconds] - $stage_start}] s"

    set violations [check_antennas -report_file $report_dir/eco_4_antennas.rpt]
    audit_cells
    check_placement

    set added   0
    set resized 0
    set moved   0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists was($name)]} {
            incr added
        } elseif {[lindex $was($name) 0] ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {[lindex $was($name) 1] ne [$inst getLocation]} {
            incr moved
        }
    }

    write_db $build_dir/7_eco.odb

    extract_parasitics -ext_model_file $rcx_rules -for_timing
    report_stage eco_4_repair
    write_figures $report_dir/eco_4_repair.rpt [list \
        "repair run"             $repaired \
        "setup WNS before (ps)"  [format %.1f $setup_before] \
        "hold WNS before (ps)"   [format %.1f $hold_before] \
        "setup WNS after (ps)"   [format %.1f [worst_slack -max -corner slow]] \
        "hold WNS after (ps)"    [format %.1f [worst_slack -min -corner fast]] \
        "buffers added"          $added \
        "cells resized"          $resized \
        "cells moved"            $moved \
        "antenna violations"     $violations]
}
