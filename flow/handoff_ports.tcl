# ==============================================================================
# handoff_ports.tcl    Port slacks of the flat block or its model
# ==============================================================================

# Run in the timer with VIEW set to flat or model and MODE to func or shift.
# Both views read the mode's constraints as signed off, so the two tables
# differ only by the model.

source flow/settings.tcl
source flow/handoff_corner.tcl

set view     [setting VIEW ""]
set mode     [setting MODE func]
set sdc      [setting PORT_SDC constraints/${design_top}_$mode.sdc]
set table    [setting PORT_TABLE ""]
set netlist  [setting PORT_NETLIST ""]
set model    [setting PORT_MODEL ""]
if {$table eq "" || $netlist eq ""} {
    error "PORT_TABLE and PORT_NETLIST must be set"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

switch -- $view {
    flat {
        foreach lib $corner_libs {
            read_liberty $lib
        }
        read_verilog $netlist
        link_design $design_top
        read_spef $spef_file
    }
    model {
        # The block's own input driver comes from the cell library.
        foreach lib $corner_libs {
            if {[string match *_INVBUF_RVT_* [file tail $lib]]} {
                read_liberty $lib
            }
        }
        read_liberty $model
        read_verilog $netlist
        link_design ${design_top}_model_top
    }
    default {
        error "VIEW must be flat or model, not '$view'"
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The tree is not marked as built, so port budgets count from the clock edge
# at the pins, the same in both views. Inside the model session the lines that
# name the block's own cells find nothing and are left to warn.
read_sdc $sdc
if {$mode eq "shift"} {
    source flow/handoff_shift.tcl
}
set_propagated_clock [all_clocks]
if {$view eq "flat"} {
    write_sdc -no_timestamp $table.sdc
}

# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------

set out [open $table w]
puts $out "# port direction setup_slack_ps hold_slack_ps"
foreach port [get_ports *] {
    set name [get_full_name $port]
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    puts $out [format "%-18s %-7s %14s %14s" $name [get_property $port direction] \
        [expr {$setup eq "" ? "none" : $setup}] [expr {$hold eq "" ? "none" : $hold}]]
}
close $out
