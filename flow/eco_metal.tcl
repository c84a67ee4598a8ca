# ==============================================================================
# eco_metal.tcl    Metal-only change on spare cells of the routed block
# ==============================================================================

source flow/settings.tcl
file mkdir $report_dir

# ECO_METAL_STEP picks the step: base times the routed database as it stands,
# change rewires it, routes the changed nets and times the result.
set eco_step [setting ECO_METAL_STEP change]
if {$eco_step ni {base change}} {
    error "ECO_METAL_STEP is $eco_step, not base or change"
}
set base_db     [setting ECO_METAL_BASE $build_dir/base/8_final.odb]
set change_file [setting ECO_METAL_CHANGE ""]

read_db $base_db
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
source flow/load_timing.tcl

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc write_figures {path rows} {
    set report [open $path w]
    foreach {label value} $rows {
        puts $report [format "%-32s %s" $label $value]
    }
    close $report
    puts [read [open $path]]
}

# Violations in a report of the detailed router. A missing report fails.
proc count_markers {path} {
    if {![file exists $path]} {
        error "no router report at $path"
    }
    set handle [open $path]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

proc check_markers {path} {
    drt::check_drc -output_file $path
    return [count_markers $path]
}

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

# One command a line, '#' to the end of a line is a comment:
#   net NAME                   a new net
#   connect INSTANCE PIN NET   the pin onto the net; a spare input leaves its tie
#   disconnect INSTANCE PIN    the pin off its net
if {$change_file eq "" || ![file exists $change_file]} {
    error "no change list at '$change_file' (ECO_METAL_CHANGE)"
}
set handle [open $change_file]
set changes {}
set line_number 0
foreach line [split [read $handle] \n] {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $words] == 0} {
        continue
    }
    set arity [dict create net 2 connect 4 disconnect 3]
    set command [lindex $words 0]
    if {![dict exists $arity $command] || [llength $words] != [dict get $arity $command]} {
        error "$change_file:$line_number: cannot read '$line'"
    }
    lappend changes $line_number $words
}
close $handle
if {[llength $changes] == 0} {
    error "$change_file holds no change"
}

# ------------------------------------------------------------------------------
# Base timing
# ------------------------------------------------------------------------------

# The worst setup and hold path through each named net, in one report
proc report_paths {path names} {
    close [open $path w]
    foreach name $names {
        set sta_net [get_nets -quiet $name]
        if {$sta_net eq ""} {
            continue
        }
        report_checks -through $sta_net -corner slow -path_delay max -fields {slew cap} -digits 1 >> $path
        report_checks -through $sta_net -corner fast -path_delay min -fields {slew cap} -digits 1 >> $path
    }
}

# Extraction rewrites the routed wires, so the base is timed in a session of
# its own and the change step never extracts before it has saved. The paths
# go through the nets of the base that the change connects to.
if {$eco_step eq "base"} {
    set markers [check_markers $report_dir/eco_metal_base_markers.rpt]
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    report_stage eco_metal_base
    set base_nets {}
    foreach {line_number words} $changes {
        if {[lindex $words 0] eq "connect" && [$block findNet [lindex $words 3]] ne "NULL"} {
            lappend base_nets [lindex $words 3]
        }
    }
    report_paths $report_dir/eco_metal_base_paths.rpt [lsort -unique $base_nets]
    write_figures $report_dir/eco_metal_base.rpt [list \
        "router markers"             $markers \
        "setup WNS, slow (ps)"       [format %.1f [worst_slack -max -corner slow]] \
        "hold WNS, fast (ps)"        [format %.1f [worst_slack -min -corner fast]]]
    exit
}

# Spares are named spare_ISLAND_KIND after the kinds of the build's settings.
if {![info exists spare_kinds] || ![info exists spare_tie]} {
    error "the settings name no spare kinds"
}
set spare_pattern "^spare_(.+)_([join [dict keys $spare_kinds] |])\$"

proc is_spare {inst} {
    return [regexp $::spare_pattern [$inst getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A tie net is one that an island's tie-low cell drives.
proc is_tie_net {net} {
    set driver [net_driver $net]
    return [expr {$driver ne "NULL" && [is_spare $driver]
                  && [string match "*_$::spare_tie" [$driver getName]]}]
}

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------

proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

proc count_masters {pattern} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Layers of every via, for the list of layers that the change touched
array set via_layers {}
foreach via [[[ord::get_db] getTech] getVias] {
    set via_layers([$via getName]) [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
}
foreach via [$block getVias] {
    set via_layers([$via getName]) [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
}

# Every shape of every routed net, one text a shape
set shape_iterator [odb::dbWireShapeItr]
set shape          [odb::dbShape]
proc wire_shapes {} {
    set wires {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set items {}
        $::shape_iterator begin $wire
        while {[$::shape_iterator next $::shape]} {
            if {[$::shape isVia]} {
                set via [$::shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$::shape getVia]
                }
                lappend items "[$via getName] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]"
            } else {
                lappend items "[[$::shape getTechLayer] getName] [$::shape xMin] [$::shape yMin]\
                    [$::shape xMax] [$::shape yMax]"
            }
        }
        dict set wires [$net getName] [lsort $items]
    }
    return $wires
}

set cells_before [cell_places]
set wires_before [wire_shapes]
set taps_before  [count_masters $tap_cell]
set fill_before  0
foreach master $fill_cells {
    incr fill_before [count_masters $master]
}
set markers_before [check_markers $report_dir/eco_metal_markers_before.rpt]

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

proc find_pin {where inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "$where: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        error "$where: $inst_name has no signal pin $pin"
    }
    return $iterm
}

# Pins of dont_touch cells and nets move with the flag lifted for the move
# alone. A spare that the change uses keeps it lifted, as ordinary logic.
proc move_pin {iterm net} {
    set inst    [$iterm getInst]
    set old_net [$iterm getNet]
    set flags {}
    foreach object [list $inst $old_net $net] {
        if {$object ne "NULL"} {
            lappend flags $object [$object isDoNotTouch]
            $object setDoNotTouch 0
        }
    }
    if {$old_net ne "NULL"} {
        $iterm disconnect
        dict set ::touched [$old_net getName] 1
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set ::touched [$net getName] 1
    }
    foreach {object flag} $flags {
        $object setDoNotTouch $flag
    }
    if {[is_spare $inst]} {
        $inst setDoNotTouch 0
        dict set ::used_spares [$inst getName] $inst
    }
}

# A refused change leaves no database of an earlier one behind.
file delete $build_dir/7_eco.odb

set touched     {}
set used_spares {}
set new_nets    {}
set rewired     {}
set connected   0
set disconnected 0
set tie_cuts    0

global_route -start_incremental

foreach {line_number words} $changes {
    set where "$change_file:$line_number"
    switch -- [lindex $words 0] {
        net {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} {
                error "$where: net $name exists already"
            }
            odb::dbNet_create $block $name
            dict set new_nets $name 1
        }
        connect {
            lassign $words - inst_name pin net_name
            set iterm [find_pin $where $inst_name $pin]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "$where: no net $net_name"
            }
            if {[$net getSigType] in {POWER GROUND}} {
                error "$where: $net_name is a supply net"
            }
            set old_net [$iterm getNet]
            if {$old_net ne "NULL"} {
                if {[is_spare [$iterm getInst]] && [$iterm isInputSignal] && [is_tie_net $old_net]} {
                    incr tie_cuts
                } else {
                    error "$where: $inst_name/$pin is on [$old_net getName]; disconnect it first"
                }
            }
            move_pin $iterm $net
            incr connected
            dict set rewired "$inst_name/$pin" $iterm
        }
        disconnect {
            lassign $words - inst_name pin
            set iterm [find_pin $where $inst_name $pin]
            if {[$iterm getNet] eq "NULL"} {
                error "$where: $inst_name/$pin is on no net"
            }
            move_pin $iterm NULL
            incr disconnected
            dict set rewired "$inst_name/$pin" $iterm
        }
    }
}

# ------------------------------------------------------------------------------
# Opens and drivers
# ------------------------------------------------------------------------------

# Every signal pin of a used spare is on a net, and its output has a load.
dict for {name inst} $used_spares {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "open: used spare pin $name/[[$iterm getMTerm] getName] is on no net"
        }
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            error "open: the output of used spare $name drives nothing"
        }
    }
}

# Every touched net has exactly one driver. A net that lost all its loads is
# listed, since the cell behind it is then dead logic in place.
set unloaded {}
dict for {name -} $touched {
    set net [$block findNet $name]
    set drivers 0
    set loads   0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers == 0 && $loads > 0} {
        error "open: net $name is left without a driver"
    }
    if {$drivers > 1} {
        error "short: net $name has $drivers drivers"
    }
    if {$loads == 0} {
        lappend unloaded $name
    }
}
dict for {name -} $new_nets {
    if {![dict exists $touched $name]} {
        error "net $name is declared but never connected"
    }
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

dict for {name -} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_metal_congestion.rpt
set stage_start [clock seconds]
detailed_route -output_drc $report_dir/eco_metal_drc.rpt -droute_end_iter $route_end_iter -verbose 1
puts "routing of [dict size $touched] nets [expr {[clock seconds] - $stage_start}] s"

set route_markers [count_markers $report_dir/eco_metal_drc.rpt]
set markers_after [check_markers $report_dir/eco_metal_markers.rpt]
set antennas      [check_antennas -report_file $report_dir/eco_metal_antennas.rpt]
set unrouted {}
dict for {name -} $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}

# ------------------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------------------

# No cell is added, removed, moved, turned or resized, fill and taps included.
set cells_after [cell_places]
set added   0
set removed 0
set resized 0
set moved   0
dict for {name place} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex $place 0] ne [lindex [dict get $cells_before $name] 0]} {
        incr resized
    } elseif {$place ne [dict get $cells_before $name]} {
        incr moved
    }
}
dict for {name place} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
    }
}
set taps_after [count_masters $tap_cell]
set fill_after 0
foreach master $fill_cells {
    incr fill_after [count_masters $master]
}

# ------------------------------------------------------------------------------
# Changed wires
# ------------------------------------------------------------------------------

set wires_after [wire_shapes]
set changed_nets {}
set layers {}
set area [list inf inf -inf -inf]
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
    set old [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
    set new [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : {}}]
    if {$old eq $new} {
        continue
    }
    lappend changed_nets $name
    # Shapes that one side holds and the other lacks
    foreach item [concat $old $new] {
        set count($item) 0
    }
    foreach item $old {
        incr count($item)
    }
    foreach item $new {
        incr count($item) -1
    }
    foreach {item difference} [array get count] {
        if {$difference == 0} {
            continue
        }
        lassign $item layer x0 y0 x1 y1
        set area [list [expr {min($x0, [lindex $area 0])}] [expr {min($y0, [lindex $area 1])}] \
                       [expr {max($x1, [lindex $area 2])}] [expr {max($y1, [lindex $area 3])}]]
        if {[info exists via_layers($layer)]} {
            foreach via_layer $via_layers($layer) {
                dict incr layers $via_layer
            }
        } else {
            dict incr layers $layer
        }
    }
    array unset count
}
set moved_by_router {}
foreach name $changed_nets {
    if {![dict exists $touched $name]} {
        lappend moved_by_router $name
    }
}
set layer_order {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[dict exists $layers [$layer getName]]} {
        lappend layer_order "[$layer getName] ([dict get $layers [$layer getName]])"
    }
}

set net_list [open $report_dir/eco_metal_nets.txt w]
foreach name $changed_nets {
    if {$name in $unloaded} {
        set status "changed, without a load"
    } elseif {[dict exists $touched $name]} {
        set status "changed"
    } else {
        set status "moved by the router"
    }
    puts $net_list [format "%-40s %s" $name $status]
}
close $net_list

# ------------------------------------------------------------------------------
# Distance of each used spare from the cells that the change rewired
# ------------------------------------------------------------------------------

# The rewired cells are those of the base whose pins the change moved or
# whose outputs gained or lost a load.
set rewired_cells {}
dict for {pin_name iterm} $rewired {
    if {![is_spare [$iterm getInst]]} {
        dict set rewired_cells [[$iterm getInst] getName] [$iterm getInst]
    }
}
dict for {name -} $touched {
    set driver [net_driver [$block findNet $name]]
    if {$driver ne "NULL" && ![is_spare $driver]} {
        dict set rewired_cells [$driver getName] $driver
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set reach_rows {}
dict for {name inst} $used_spares {
    lassign [centre $inst] x y
    set nearest ""
    dict for {cell_name cell} $rewired_cells {
        lassign [centre $cell] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $cell_name]
        }
    }
    if {$nearest eq ""} {
        lappend reach_rows $name "[[$inst getMaster] getName], no cell of the base rewired"
    } else {
        lappend reach_rows $name "[[$inst getMaster] getName], [um [lindex $nearest 0]] um from [lindex $nearest 1]"
    }
}
write_figures $report_dir/eco_metal_spares.rpt $reach_rows

# ------------------------------------------------------------------------------
# Stops
# ------------------------------------------------------------------------------

set faults {}
if {$added || $removed || $resized || $moved} {
    lappend faults "cells changed: $added added, $removed removed, $resized resized, $moved moved"
}
if {$taps_after != $taps_before || $fill_after != $fill_before} {
    lappend faults "taps $taps_before to $taps_after, fill $fill_before to $fill_after"
}
if {$route_markers || $markers_after} {
    lappend faults "router markers: $route_markers after routing, $markers_after in the check"
}
if {$antennas} {
    lappend faults "$antennas antenna violations"
}
if {[llength $unrouted]} {
    lappend faults "[llength $unrouted] changed nets without a wire, such as [lindex $unrouted 0]"
}

set figures [list \
    "changes read"                 [expr {[llength $changes] / 2}] \
    "pins connected"               $connected \
    "pins disconnected"            $disconnected \
    "spare inputs cut from ties"   $tie_cuts \
    "nets added"                   [dict size $new_nets] \
    "spares used"                  [dict size $used_spares] \
    "cells added"                  $added \
    "cells removed"                $removed \
    "cells resized"                $resized \
    "cells moved"                  $moved \
    "taps before, after"           "$taps_before $taps_after" \
    "fill before, after"           "$fill_before $fill_after" \
    "nets changed"                 [dict size $touched] \
    "nets without a load"          [llength $unloaded] \
    "nets rerouted"                [llength $changed_nets] \
    "nets moved by the router"     [llength $moved_by_router] \
    "layers touched (shapes)"      [join $layer_order " "] \
    "area of the changed shapes"   [expr {[llength $changed_nets] ? [join [lmap value $area {um $value}] " "] : "none"}] \
    "router markers before"        $markers_before \
    "router markers after"         $markers_after \
    "antenna violations"           $antennas]

if {[llength $faults]} {
    write_figures $report_dir/eco_metal.rpt $figures
    error "metal-only change refused: [join $faults {; }]"
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the database is saved first, and
# taken back if the timing fails.
set saved $build_dir/7_eco.odb
write_db $saved.new

extract_parasitics -ext_model_file $rcx_rules -for_timing
set setup_slack [worst_slack -max -corner slow]
set hold_slack  [worst_slack -min -corner fast]
report_stage eco_metal

# The worst setup and hold path through every changed net but the ties
set path_nets {}
dict for {name -} $touched {
    set net [$block findNet $name]
    if {[net_driver $net] ne "NULL" && ![is_tie_net $net]} {
        lappend path_nets $name
    }
}
report_paths $report_dir/eco_metal_paths.rpt $path_nets

lappend figures \
    "setup WNS, slow (ps)"         [format %.1f $setup_slack] \
    "hold WNS, fast (ps)"          [format %.1f $hold_slack]
write_figures $report_dir/eco_metal.rpt $figures

if {$setup_slack < 0 || $hold_slack < 0} {
    file delete $saved.new
    error [format "timing fails after the change: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}
file rename -force $saved.new $saved
