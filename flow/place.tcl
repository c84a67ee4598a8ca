# ==============================================================================
# place.tcl    Placement, scan stitching and placed timing of pifo
# ==============================================================================

source flow/settings.tcl
file mkdir $report_dir

read_db $build_dir/3_scan.odb
set block [ord::get_db_block]
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}

# Stop on a constraint that matches nothing
with_output_to_variable sdc_log {
    read_sdc $sdc_file
}
puts -nonewline $sdc_log
if {[regexp -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing).*$} $sdc_log unmatched]} {
    error "constraint matches nothing: $unmatched"
}

source $rc_tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Cell list
# ------------------------------------------------------------------------------

if {![file exists $dont_use_file]} {
    error "no cell list at $dont_use_file"
}
set dont_use {}
set list_file [open $dont_use_file]
foreach line [split [read $list_file] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} {
        lappend dont_use {*}$line
    }
}
close $list_file

# The list also names SRAM-Vt cells, which are not loaded.
set_dont_use [get_lib_cells -quiet $dont_use]

# Options of the repair steps that a build's settings name. The database keeps
# them for the later stages.
foreach hook [lsort [glob -nocomplain tools/hooks/place_options*.tcl]] {
    source $hook
}

# ------------------------------------------------------------------------------
# Global placement and stitching
# ------------------------------------------------------------------------------

set stage_start [clock seconds]
if {[info exists spare_kinds] && [llength $spare_kinds]} {
    source flow/spares.tcl
}
global_placement -density $place_density
source flow/scan_stitch.tcl

# Stop on an unclocked register or an unconstrained endpoint. check_setup also
# lists the first stages of the reset synchronizers, whose only constraint is a
# set_max_delay from an unclocked port, so each listed pin is looked up again.
with_output_to_variable setup_log {
    check_setup -verbose -no_clock -unconstrained_endpoints
}
set unclocked     {}
set unconstrained {}
foreach line [split $setup_log \n] {
    if {[string match {Warning:*unclocked*} $line]} {
        set kind unclocked
    } elseif {[string match {Warning:*unconstrained*} $line]} {
        set kind unconstrained
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$kind eq "unclocked" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
            lappend $kind $name
        }
    }
}
if {[llength $unclocked] || [llength $unconstrained]} {
    error "[llength $unclocked] unclocked register pins ([lrange $unclocked 0 4]),\
        [llength $unconstrained] unconstrained endpoints ([lrange $unconstrained 0 4])"
}

global_placement -density $place_density -timing_driven -incremental
puts "global placement [expr {[clock seconds] - $stage_start}] s"

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every signal port gets a buffer at its pin, unless a buffer already stands
# alone on its net. With port_buffers_held set, a port whose pin stands over a
# macro (flow/port_wires.tcl) has its port buffer held where placement
# legalizes it (below), and a buffer that stands alone on its net moves to the
# pin and takes the port buffer's master. The clock pins get their trees later.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
# A pin that stands over a macro gets its buffer on the far side of the
# macro, straight in from the pin. Legalized at the pin, the buffer would land
# in the nearest channel, whose mouth it would crowd.
set core_box [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

proc clear_of_macros {x y} {
    set box $::core_box
    set inside_x [expr {min(max($x, [$box xMin] + 1), [$box xMax] - 1)}]
    set inside_y [expr {min(max($y, [$box yMin] + 1), [$box yMax] - 1)}]
    set moved 0
    foreach pass $::macro_boxes {
        set hit 0
        foreach macro $::macro_boxes {
            if {$inside_x <= [$macro xMin] || $inside_x >= [$macro xMax]
                || $inside_y <= [$macro yMin] || $inside_y >= [$macro yMax]} {
                continue
            }
            if {$y <= [$box yMin]} {
                set inside_y [expr {[$macro yMax] + 1}]
            } elseif {$y >= [$box yMax]} {
                set inside_y [expr {[$macro yMin] - 1}]
            } elseif {$x <= [$box xMin]} {
                set inside_x [expr {[$macro xMax] + 1}]
            } else {
                set inside_x [expr {[$macro xMin] - 1}]
            }
            set hit 1
            set moved 1
        }
        if {!$hit} {
            break
        }
    }
    if {$moved} {
        return [list $inside_x $inside_y]
    }
    return [list $x $y]
}

set over_macros {}
if {$port_buffers_held} {
    source flow/port_wires.tcl
    set over_macros [port_nets_over_macros]
}
set buffered {}
set held     {}
set adopted  {}
foreach bterm [$block getBTerms] {
    set net  [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
        continue
    }
    set hold_it [expr {[$net getName] in $over_macros}]
    lassign [$bterm getFirstPinLocation] found x y
    lassign [clear_of_macros $x $y] x y
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match {BUF*} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        # A held port keeps the buffer that stands alone on its net as its
        # port buffer, moved to the pin and given the port buffer's master.
        if {$hold_it} {
            set inst [[lindex $iterms 0] getInst]
            $inst swapMaster [[ord::get_db] findMaster $port_buffer]
            $inst setLocation $x $y
            $inst setDoNotTouch 1
            lappend held $inst
            lappend adopted $name
        }
        continue
    }
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] -buffer_cell $port_buffer \
        -location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]] \
        -buffer_name port_buffer_$label -net_name ${label}_buffered
    lappend buffered $name
    if {$hold_it} {
        set found {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match port_buffer_${label}* [[$iterm getInst] getName]]} {
                lappend found [$iterm getInst]
            }
        }
        if {[llength $found] != 1} {
            error "port $name: [llength $found] port buffers on its net"
        }
        lappend held {*}$found
    }
}
# Repair takes out buffers that it finds useless, such as those on the reset
# pins, whose paths carry only a maximum delay.
set_dont_touch [get_cells port_buffer_*]
puts "[llength $buffered] ports buffered; [llength $held] port buffers over a macro held,\
    [llength $adopted] of them the buffer that stood alone on the net"

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

set stage_start [clock seconds]
estimate_parasitics -placement
# The scan enable is held by case analysis in the functional constraints, and
# would keep all its loads on the port without -case_ports.
repair_design -case_ports
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement
# The steps after placement move cells along late paths, which would take held
# port buffers off their pins, so these are fixed.
foreach inst $held {
    $inst setPlacementStatus FIRM
}
puts "repair and legalization [expr {[clock seconds] - $stage_start}] s"

# Audit against the approved list
foreach name $dont_use {
    set is_barred($name) 1
}
set barred {}
foreach inst [$block getInsts] {
    if {[info exists is_barred([[$inst getMaster] getName])]} {
        lappend barred [$inst getName]
    }
}
if {[llength $barred]} {
    error "[llength $barred] cells off the approved list, such as [lindex $barred 0]"
}

write_db      $build_dir/4_place.odb
write_def     $build_dir/placed.def
write_verilog -remove_cells [list $tap_cell] $build_dir/placed.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

set timing_report $report_dir/4_place_timing.rpt
report_worst_slack -max -digits 1                 > $timing_report
report_tns -digits 1                              >> $timing_report
report_worst_slack -min -digits 1                 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
    -format end                                   >> $timing_report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1           >> $timing_report

# Scan enable tree, level by level from the port
set level_nets  [list [[$block findBTerm $scan_enable_port] getNet]]
set tree_levels 0
set tree_cells  0
set max_fanout  0
while {[llength $level_nets] > 0} {
    incr tree_levels
    set next_nets {}
    foreach net $level_nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set master [[$iterm getInst] getMaster]
            if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
                incr tree_cells
                lappend next_nets [[$iterm getInst] findITerm Y]
            }
        }
        set max_fanout [expr {max($max_fanout, $loads)}]
    }
    set level_nets {}
    foreach iterm $next_nets {
        if {[$iterm getNet] ne "NULL"} {
            lappend level_nets [$iterm getNet]
        }
    }
}

# SLVT share, and where each unit stands by the first part of its names
set logic_cells 0
set slvt_cells  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    incr logic_cells
    if {[string match {*_SL} [$master getName]]} {
        incr slvt_cells
    }
    set name [$inst getName]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    lassign [$inst getLocation] x y
    if {![info exists unit_cells($unit)]} {
        set unit_cells($unit) 0
        set unit_x($unit)     0
        set unit_y($unit)     0
    }
    incr unit_cells($unit)
    incr unit_x($unit) $x
    incr unit_y($unit) $y
}

set design_report [open $report_dir/4_place.rpt w]
puts $design_report [format "%-32s %8d"     "logic cells"                     $logic_cells]
puts $design_report [format "%-32s %8.1f %%" "SLVT share"                      [expr {100.0 * $slvt_cells / $logic_cells}]]
puts $design_report [format "%-32s %8d"     "$scan_enable_port tree levels"   $tree_levels]
puts $design_report [format "%-32s %8d"     "$scan_enable_port tree buffers"  $tree_cells]
puts $design_report [format "%-32s %8d"     "$scan_enable_port largest fanout" $max_fanout]
puts $design_report ""
puts $design_report [format "%-32s %8s %8s %8s" unit cells x_um y_um]
set dbu [$block getDefUnits]
foreach unit [lsort [array names unit_cells]] {
    set count $unit_cells($unit)
    puts $design_report [format "%-32s %8d %8.1f %8.1f" $unit $count \
        [expr {double($unit_x($unit)) / $count / $dbu}] [expr {double($unit_y($unit)) / $count / $dbu}]]
}
close $design_report
report_design_area >> $report_dir/4_place.rpt
report_cell_usage -verbose > $report_dir/4_place_cells.rpt

# Spares and their dont_touch flags, which the DEF does not carry
if {[info exists spare_kinds] && [llength $spare_kinds]} {
    set spare_report [open $report_dir/4_place_spares.rpt w]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            puts $spare_report [format "cell  %-28s %d" [$inst getName] [$inst isDoNotTouch]]
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_*_tie [$net getName]]} {
            puts $spare_report [format "net   %-28s %d" [$net getName] [$net isDoNotTouch]]
        }
    }
    close $spare_report
}

# Static drop at the slow corner, fed on every M9 strap
set_pdnsim_net_voltage -net $supply_net -voltage [setting SUPPLY_VOLTAGE 0.63]
set_pdnsim_net_voltage -net $ground_net -voltage 0.0
analyze_power_grid -net $supply_net -source_type STRAPS
analyze_power_grid -net $ground_net -source_type STRAPS

set stage_start [clock seconds]
global_route -allow_congestion -verbose -congestion_report_file $report_dir/4_place_congestion.rpt
puts "congestion estimate [expr {[clock seconds] - $stage_start}] s"

if {[file exists tools/hooks/place_report.tcl]} {
    source tools/hooks/place_report.tcl
}
