# ==============================================================================
# spares.tcl    Spare-cell islands, placed and fixed ahead of global placement
# ==============================================================================

# Sourced by place.tcl when a build's settings name spare kinds (section
# Spares). Every spare is placed FIXED, so that global placement,
# legalization, the clock tree, hold repair and the router work around it.
# Gates and tie cells are dont_touch. The flops are not, since the tree
# builder takes no dont_touch sink, and they join the clk tree and the scan
# chains like any other register.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc spare_um {value} {
    return [expr {round($value * $::dbu)}]
}

array set spare_master {}
foreach {kind master_name} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare kind $kind: no master $master_name"
    }
    set spare_master($kind) $master
}
foreach kind [concat $spare_tie $spare_flop $spare_gates] {
    if {![info exists spare_master($kind)]} {
        error "spare kind $kind has no master in spare_kinds"
    }
}

proc spare_width {kinds} {
    set width 0
    foreach kind $kinds {
        incr width [[set ::spare_master($kind)] getWidth]
    }
    return $width
}

# Kinds cut into rows of at most width, in their order
proc island_rows {kinds width} {
    set rows {}
    set row  {}
    foreach kind $kinds {
        if {[llength $row] && [spare_width [concat $row $kind]] > $width} {
            lappend rows $row
            set row {}
        }
        lappend row $kind
    }
    lappend rows $row
    return $rows
}

# ------------------------------------------------------------------------------
# Obstacles
# ------------------------------------------------------------------------------

set core      [$block getCoreArea]
set site_w    [spare_um $site_width]
set row_h     [spare_um $row_height]
set clearance [spare_um $spare_clearance]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                                  [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}
# Grid islands keep the clearance from the channels too, so that none stands
# in a channel's mouth, where the port buffers and the busiest routing are.
set channel_boxes    {}
set channel_keepouts {}
foreach {lx ly ux uy} $channels {
    lappend channel_boxes [list [spare_um $lx] [spare_um $ly] [spare_um $ux] [spare_um $uy]]
    lappend channel_keepouts [list [expr {[spare_um $lx] - $clearance}] [expr {[spare_um $ly] - $clearance}] \
                                   [expr {[spare_um $ux] + $clearance}] [expr {[spare_um $uy] + $clearance}]]
}

# Cells that the floorplan placed (taps and end caps), by row
array set fixed_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    lappend fixed_spans([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc boxes_overlap {a b} {
    lassign $a alx aly aux auy
    lassign $b blx bly bux buy
    return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

# An island of rows {width ...} with its lower left corner at x y is free when
# it stays in the core, clear of the macros and, when asked, the channels by
# the clearance, and clear of every cell already placed.
proc island_free {x y widths avoid_channels} {
    set core $::core
    set top  [expr {$y + [llength $widths] * $::row_h}]
    set wide 0
    foreach width $widths {
        set wide [expr {max($wide, $width)}]
    }
    if {$x < [$core xMin] || $y < [$core yMin] || $x + $wide > [$core xMax] || $top > [$core yMax]} {
        return 0
    }
    set box [list $x $y [expr {$x + $wide}] $top]
    set obstacles $::macro_boxes
    if {$avoid_channels} {
        set obstacles [concat $obstacles $::channel_keepouts]
    }
    foreach obstacle $obstacles {
        if {[boxes_overlap $box $obstacle]} {
            return 0
        }
    }
    set row_y $y
    foreach width $widths {
        if {[info exists ::fixed_spans($row_y)]} {
            foreach span $::fixed_spans($row_y) {
                lassign $span sx ex
                if {$x < $ex && $sx < $x + $width} {
                    return 0
                }
            }
        }
        incr row_y $::row_h
    }
    return 1
}

# The free place nearest to the island's wanted centre, searched outwards in
# sites and rows up to a reach in each direction; {} when none.
proc place_island {cx cy widths reach_x reach_y avoid_channels} {
    set core $::core
    set wide 0
    foreach width $widths {
        set wide [expr {max($wide, $width)}]
    }
    set x0 [expr {[$core xMin] + (($cx - $wide / 2 - [$core xMin]) / $::site_w) * $::site_w}]
    set y0 [expr {[$core yMin] + (($cy - [llength $widths] * $::row_h / 2 - [$core yMin]) / $::row_h) * $::row_h}]
    set best {}
    set best_distance {}
    for {set dy 0} {$dy <= $reach_y} {incr dy $::row_h} {
        foreach y [lsort -unique [list [expr {$y0 - $dy}] [expr {$y0 + $dy}]]] {
            for {set dx 0} {$dx <= $reach_x} {incr dx $::site_w} {
                foreach x [lsort -unique [list [expr {$x0 - $dx}] [expr {$x0 + $dx}]]] {
                    if {$best_distance ne "" && $dx + $dy >= $best_distance} {
                        continue
                    }
                    if {[island_free $x $y $widths $avoid_channels]} {
                        set best [list $x $y]
                        set best_distance [expr {$dx + $dy}]
                    }
                }
            }
        }
        if {$best_distance ne "" && $dy >= $best_distance} {
            break
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Island places
# ------------------------------------------------------------------------------

# islands: name and rows, each row {x y kinds}
set islands {}

proc add_island {name kinds cx cy row_width reach_x reach_y avoid_channels} {
    set rows   [island_rows [concat $::spare_tie $kinds] [spare_um $row_width]]
    set widths [lmap row $rows {spare_width $row}]
    set place  [place_island $cx $cy $widths $reach_x $reach_y $avoid_channels]
    if {$place eq ""} {
        return 0
    }
    lassign $place x y
    set island_rows {}
    foreach row $rows width $widths {
        lappend island_rows [list $x $y $row]
        lappend ::fixed_spans($y) [list $x [expr {$x + $width}]]
        incr y $::row_h
    }
    lappend ::islands [list $name $island_rows]
    return 1
}

# A grid of n columns and m rows fills the core, so that its centres stand half
# a pitch from every core edge. Where a centre meets a macro, the island moves
# to the nearest free place within half a pitch, and is left out beyond.
proc add_grid {prefix kinds pitch row_width} {
    set core   $::core
    set width  [expr {[$core xMax] - [$core xMin]}]
    set height [expr {[$core yMax] - [$core yMin]}]
    set columns [expr {int(ceil(double($width) / [spare_um $pitch]))}]
    set rows    [expr {int(ceil(double($height) / [spare_um $pitch]))}]
    set step_x  [expr {double($width) / $columns}]
    set step_y  [expr {double($height) / $rows}]
    set placed  0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set cx [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
            set cy [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
            set name [format "%s%02d_%02d" $prefix $column $row]
            incr placed [add_island $name $kinds $cx $cy $row_width \
                [expr {round($step_x / 2)}] [expr {round($step_y / 2)}] 1]
        }
    }
    puts [format "spare grid %s: %d x %d at %.3f x %.3f um, %d islands" $prefix $columns $rows \
        [expr {$step_x / $::dbu}] [expr {$step_y / $::dbu}] $placed]
}

add_grid g $spare_gates $spare_pitch      $spare_row_width
add_grid f $spare_flop  $spare_flop_pitch $spare_row_width

# Channel islands stand in the middle of each channel at fractions of its
# height: gates at spare_channel_places, flops at spare_channel_flop_places.
set channel 0
foreach box $channel_boxes {
    lassign $box lx ly ux uy
    set cx [expr {($lx + $ux) / 2}]
    foreach {prefix kinds fractions} [list c $spare_gates $spare_channel_places d $spare_flop $spare_channel_flop_places] {
        set place 0
        foreach fraction $fractions {
            if {![add_island [format "%s%d_%d" $prefix $channel $place] $kinds $cx \
                    [expr {round($ly + $fraction * ($uy - $ly))}] $spare_row_width [spare_um 1.0] $row_h 0]} {
                error "no room for spare island $prefix of channel $channel at $fraction of its height"
            }
            incr place
        }
    }
    incr channel
}

# ------------------------------------------------------------------------------
# Cells and ties
# ------------------------------------------------------------------------------

proc port_net_of {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: port $name has no net"
    }
    return [$bterm getNet]
}
set clock_net  [port_net_of $scan_clock]
set enable_net [port_net_of $scan_enable_port]

proc row_at {y} {
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return $row
        }
    }
    error "spares: no row at [expr {double($y) / $::dbu}] um"
}

set spare_count 0
set spare_flops 0
foreach island $islands {
    lassign $island name rows
    set tie_net [odb::dbNet_create $block spare_${name}_tie]
    set members {}
    foreach row $rows {
        lassign $row x y kinds
        set orient [[row_at $y] getOrient]
        foreach kind $kinds {
            set inst [odb::dbInst_create $block $spare_master($kind) spare_${name}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$spare_master($kind) getWidth]
            incr spare_count
            lappend members $kind $inst
        }
    }
    foreach {kind inst} $members {
        if {$kind eq $spare_tie} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $tie_net
                }
            }
            $inst setDoNotTouch 1
        } elseif {$kind eq $spare_flop} {
            [$inst findITerm D]   connect $tie_net
            [$inst findITerm SE]  connect $enable_net
            [$inst findITerm CLK] connect $clock_net
            incr spare_flops
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
}
global_connect
puts [format "spares: %d islands, %d cells, %d flops" [llength $islands] $spare_count $spare_flops]
