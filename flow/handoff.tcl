# ==============================================================================
# handoff.tcl    Netlists, LEF abstract and pin order of pifo
# ==============================================================================

source flow/settings.tcl

set handoff_dir [setting HANDOFF $build_dir/handoff]
set work_dir    $handoff_dir/work
file mkdir $work_dir

read_db [setting FINAL_ODB $build_dir/8_final.odb]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax] - [$die xMin]) / $units}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $units}]

proc um {value} {
    return [format %.3f [expr {double($value) / $::units}]]
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The plain netlist leaves out taps and fill, which have no signal pins. The
# netlist with supplies keeps them, so that it can serve LVS at the top.
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $handoff_dir/$design_top.v
write_verilog -include_pwr_gnd $handoff_dir/$design_top.pg.v

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $work_dir/$design_top.tool.lef

# The tool closes every layer in use over the whole die, the supply pins on M9
# and the implant layers included. Its pins are kept, and the obstructions are
# written again: M1 to M8 closed, M9 closed outside the supply pins.
set supply_boxes {}
foreach name [list $supply_net $ground_net] {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "no supply pin $name in the routed block"
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                error "supply pin $name has a shape on [[$box getTechLayer] getName], not M9"
            }
            lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Rectangles of the die that no supply shape covers, in vertical slabs
proc open_rectangles {die boxes} {
    set edges [list [$die xMin] [$die xMax]]
    foreach box $boxes {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -integer -unique $edges]
    set rectangles {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set covered {}
        foreach box $boxes {
            if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
                lappend covered [list [lindex $box 1] [lindex $box 3]]
            }
        }
        set bottom [$die yMin]
        foreach span [lsort -integer -index 0 $covered] {
            if {[lindex $span 0] > $bottom} {
                lappend rectangles [list $left $bottom $right [lindex $span 0]]
            }
            set bottom [expr {max($bottom, [lindex $span 1])}]
        }
        if {$bottom < [$die yMax]} {
            lappend rectangles [list $left $bottom $right [$die yMax]]
        }
    }
    return $rectangles
}

set tool_lef [open $work_dir/$design_top.tool.lef]
set text [read $tool_lef]
close $tool_lef
set obstruction_start [string first "\n  OBS\n" $text]
if {$obstruction_start < 0} {
    error "the tool's abstract has no obstruction section"
}

set lef [open $handoff_dir/$design_top.lef w]
puts $lef [string range $text 0 [expr {$obstruction_start - 1}]]
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT 0 0 [um [$die xMax]] [um [$die yMax]] ;"
}
puts $lef "    LAYER M9 ;"
foreach rectangle [open_rectangles $die $supply_boxes] {
    puts $lef "      RECT [join [lmap value $rectangle { um $value }]] ;"
}
puts $lef "  END"
puts $lef "END $design_top"
puts $lef "END LIBRARY"
close $lef

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# Edge of a pin shape, from the die side that it touches
proc pin_edge {box} {
    set die $::die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

set rows {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set direction [string tolower [$term getIoType]]
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
        error "pin $name has no shape"
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$term getSigType] in {POWER GROUND}} {
                set edge   supply
                set offset [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set width  [expr {[$box xMax] - [$box xMin]}]
            } else {
                set edge [pin_edge $box]
                if {$edge in {west east}} {
                    set offset [expr {([$box yMin] + [$box yMax]) / 2.0}]
                    set width  [expr {[$box yMax] - [$box yMin]}]
                } else {
                    set offset [expr {([$box xMin] + [$box xMax]) / 2.0}]
                    set width  [expr {[$box xMax] - [$box xMin]}]
                }
            }
            lappend rows [list $edge $offset $name $direction $layer $width]
        }
    }
}

set edge_rank {west 0 north 1 east 2 south 3 inside 4 supply 5}
set rows [lsort -command {apply {{a b} {
    set rank [expr {[dict get $::edge_rank [lindex $a 0]] - [dict get $::edge_rank [lindex $b 0]]}]
    if {$rank != 0} { return $rank }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}]
}}} $rows]

# West and east run from south to north, north and south from west to east,
# and supply straps from west to east. Offsets are pin centres from the die's
# south-west corner.
set order [open $handoff_dir/$design_top.pins w]
puts $order "# $design_top pin order, die [format %.3f $die_width] x [format %.3f $die_height] um"
puts $order [format "%-7s %5s  %-18s %-9s %-5s %10s %9s" \
    edge index pin direction layer offset_um width_um]
set previous ""
foreach row $rows {
    lassign $row edge offset name direction layer width
    if {$edge ne $previous} {
        set index 0
        set previous $edge
    }
    incr index
    puts $order [format "%-7s %5d  %-18s %-9s %-5s %10s %9s" \
        $edge $index $name $direction $layer [um $offset] [um $width]]
}
close $order
puts "pin order: [llength $rows] shapes, die [format %.3f $die_width] x [format %.3f $die_height] um"
