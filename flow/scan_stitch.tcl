# ==============================================================================
# scan_stitch.tcl    Scan chains stitched by location
# ==============================================================================

# Sourced by place.tcl after the first global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_scan_flop {inst} {
    return [string match {SDF*} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    set base [[$inst getMaster] getName]
    return [expr {[string match {BUF*} $base] || [string match {INV*} $base] || [string match {HB*} $base]}]
}

# Port that clocks a flop, through clock gates, buffers and inverters.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        set input  [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "no clock port found for [$inst getName]"
}

# Where the D input comes from, through buffers and inverters.
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        if {[is_scan_flop $source]} {
            return [list flop $source]
        }
        if {![is_repeater $source]} {
            break
        }
        set net [[$source findITerm A] getNet]
    }
    return [list logic {}]
}

# ------------------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------------------

set core      [$block getCoreArea]
set core_ly   [$core yMin]
set band      [expr {round($scan_stripe_height * [$block getDefUnits])}]
array set domain {}
set clock_flops {}
set timer_flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    if {![string match {SDFH*} [[$inst getMaster] getName]]} {
        error "[$inst getName] is clocked on the falling edge, which the chain order does not handle"
    }
    set root [clock_root $inst]
    set domain($inst) $root
    if {$root eq $scan_clock} {
        lappend clock_flops $inst
    } elseif {$root eq $scan_timer_clock} {
        lappend timer_flops $inst
    } else {
        error "[$inst getName] is clocked from $root"
    }
}

# A synchronizer's first stage samples an asynchronous port or a flop of the
# other clock. No chain may end on one, because its output then reaches a port.
proc first_stage {inst} {
    lassign [data_source $inst] kind source
    if {$kind eq "port"} {
        return [expr {$source in $::async_ports}]
    }
    if {$kind eq "flop"} {
        return [expr {$::domain($source) ne $::domain($inst)}]
    }
    return 0
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Serpentine over horizontal bands: left to right in even bands, right to left
# in odd ones, so neighbours in a chain stand close together.
proc serpentine_key {inst} {
    lassign [$inst getLocation] x y
    set row [expr {($y - $::core_ly) / $::band}]
    set run [expr {$row % 2 ? -$x : $x}]
    return [list $row $run]
}

proc serpentine_order {a b} {
    lassign [serpentine_key $a] row_a run_a
    lassign [serpentine_key $b] row_b run_b
    if {$row_a != $row_b} {
        return [expr {$row_a - $row_b}]
    }
    return [expr {$run_a < $run_b ? -1 : ($run_a > $run_b)}]
}

set clock_flops [lsort -command serpentine_order $clock_flops]
set timer_flops [lsort -command serpentine_order $timer_flops]

set clock_chains [expr {$scan_chain_count - 1}]
set total        [llength $clock_flops]
set timer_count  [llength $timer_flops]
if {$timer_count > $scan_chain_max} {
    error "$timer_count $scan_timer_clock flops do not fit one chain of at most $scan_chain_max"
}
if {$total > $scan_chain_count * $scan_chain_max - $timer_count} {
    error "$total $scan_clock flops do not fit $scan_chain_count chains of at most $scan_chain_max"
}
if {$scan_timer_chain != $clock_chains} {
    error "the timer chain must be the last one"
}

# The clk flops fill the other chains evenly. Where they do not fit there,
# the timer chain takes the first of them, nearest the south edge, ahead of
# its own flops. Its output then stays on tclk, and its one crossing is from
# clk, whose later tree keeps the hold of that shift path.
set borrowed 0
if {$total > $clock_chains * $scan_chain_max} {
    set all      [expr {$total + $timer_count}]
    set borrowed [expr {$total - $clock_chains * ($all / $scan_chain_count) - min($all % $scan_chain_count, $clock_chains)}]
}
set share        [expr {($total - $borrowed) / $clock_chains}]
set extra        [expr {($total - $borrowed) % $clock_chains}]
set chains       {}
set start        $borrowed
for {set chain 0} {$chain < $clock_chains} {incr chain} {
    set length [expr {$share + ($chain < $extra)}]
    lappend chains [lrange $clock_flops $start [expr {$start + $length - 1}]]
    incr start $length
}
lappend chains [concat [lrange $clock_flops 0 [expr {$borrowed - 1}]] $timer_flops]

# Move the last flop that is no first stage to the end of the chain.
set ordered {}
foreach members $chains {
    if {[llength $members] > $scan_chain_max} {
        error "scan chain of [llength $members] flops, limit $scan_chain_max"
    }
    if {[llength $members] == 0} {
        error "empty scan chain"
    }
    for {set k [expr {[llength $members] - 1}]} {$k >= 0} {incr k -1} {
        if {![first_stage [lindex $members $k]]} {
            break
        }
    }
    if {$k < 0} {
        error "scan chain of first stages only"
    }
    set last    [lindex $members $k]
    set members [concat [lreplace $members $k $k] [list $last]]
    lappend ordered $members
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# The port is tied low until now, behind a tie cell and perhaps buffers: remove
# them as far as they serve this port alone.
proc release_port {port_net} {
    set net $port_net
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match {TIE*} [[$inst getMaster] getName]]} {
            set next NULL
        } elseif {[is_repeater $inst]} {
            set next [[$inst findITerm A] getNet]
        } else {
            error "[$net getName] is driven by [$inst getName], not by a tie cell"
        }
        odb::dbInst_destroy $inst
        if {$net ne $port_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        if {$next eq "NULL" || [llength [$next getITerms]] > 1 || [llength [$next getBTerms]] > 0} {
            break
        }
        set net $next
    }
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# Each scan flop inverts, so a chain of odd length ends on an inverter and
# every chain passes its data through unchanged.
set chain_file [open $scan_chain_file w]
puts $chain_file [format "# %-6s %-8s %-6s %-14s %-14s %s" chain position clock scan_in scan_out instance]
for {set chain 0} {$chain < [llength $ordered]} {incr chain} {
    set members [lindex $ordered $chain]
    set in_name  ${scan_in_pattern}\[$chain\]
    set out_name ${scan_out_pattern}\[$chain\]

    set previous [port_net $in_name]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    set out_net [port_net $out_name]
    release_port $out_net

    set last [lindex $members end]
    if {[llength $members] % 2} {
        set flavour  [lindex [split [[$last getMaster] getName] _] end]
        set master   [$db findMaster ${scan_inverter}_ASAP7_75t_$flavour]
        set inverter [odb::dbInst_create $block $master scan_out_inverter_$chain]
        [$inverter findITerm A] connect $previous
        [$inverter findITerm Y] connect $out_net
        $inverter setLocation {*}[$last getLocation]
        $inverter setPlacementStatus PLACED
    } else {
        [$block findBTerm $out_name] connect $previous
        odb::dbNet_destroy $out_net
    }

    set position 0
    foreach inst $members {
        puts $chain_file [format "  %-6d %-8d %-6s %-14s %-14s %s" $chain $position \
            $domain($inst) $in_name $out_name [$inst getName]]
        incr position
    }
}
close $chain_file
global_connect

set lengths {}
foreach members $ordered {
    lappend lengths [llength $members]
}
puts [format "scan chains: %d, %d to %d flops, timer chain %d flops" [llength $ordered] \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [llength [lindex $ordered end]]]
