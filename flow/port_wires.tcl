# ==============================================================================
# port_wires.tcl    Port nets whose pins stand over a macro
# ==============================================================================

# Sourced by the routing and ECO stages once the database is read. A pin
# stands over a macro where the point just inside the core, straight in from
# the pin, lies inside a macro. The first cell of such a port stands on the
# far side of the macro, so the net between them runs across it.

proc port_nets_over_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    set nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} {
            error "port [$bterm getName] has no placed pin"
        }
        set x [expr {min(max($x, [$core xMin] + 1), [$core xMax] - 1)}]
        set y [expr {min(max($y, [$core yMin] + 1), [$core yMax] - 1)}]
        foreach box $boxes {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                lappend nets [$net getName]
                break
            }
        }
    }
    return [lsort -unique $nets]
}
