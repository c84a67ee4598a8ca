# ==============================================================================
# pair.tcl    Two pifo abstracts placed side by side
# ==============================================================================

# Sourced after flow/settings.tcl, with one corner's libraries and model.

set handoff_dir [setting HANDOFF $build_dir/handoff]
set harness_dir [setting HARNESS $handoff_dir/harness]
set gap         [setting HARNESS_GAP 0]
set flop        DFFHQNx1_ASAP7_75t_R
set corner      [setting HARNESS_CORNER SS]
file mkdir $harness_dir

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $handoff_dir/$design_top.lef
switch -- $corner {
    SS      { set corner_libs $slow_libs }
    FF      { set corner_libs $fast_libs }
    default { error "HARNESS_CORNER must be SS or FF, not '$corner'" }
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_liberty $handoff_dir/${design_top}_$corner.lib

# Clock of each data pin, from the model's arcs
set model_cell [sta::find_liberty_cell $design_top]
foreach arc_set [$model_cell timing_arc_sets] {
    set from [$arc_set from]
    set to   [$arc_set to]
    if {$from ne "NULL" && $to ne "NULL" && [$from name] in {clk tclk} && [$to name] ni {clk tclk}} {
        set pin_clock([$to name]) [$from name]
    }
}

# Pins and directions, from the abstract
set master [[ord::get_db] findMaster $design_top]
set buses {}
foreach term [$master getMTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set direction([regsub {\[.*} $name {}]) [string tolower [$term getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $name {}
    }
}

# ------------------------------------------------------------------------------
# Top netlist
# ------------------------------------------------------------------------------

# Every data pin of both instances meets a flop of its own clock. Clocks,
# resets and test controls come from the top's ports.
set top_ports {clk tclk rst_n trst_n test_mode scan_en}
set instances {u_west u_east}
set netlist [open $harness_dir/pifo_pair.v w]
puts $netlist "module pifo_pair ([join $top_ports {, }]);"
puts $netlist "  input [join $top_ports {, }];"
set flops {}
foreach instance $instances {
    set connections {}
    dict for {base bits} $buses {
        if {$base in $top_ports} {
            lappend connections ".$base\($base\)"
            continue
        }
        set wire ${instance}_$base
        if {[llength $bits]} {
            puts $netlist "  wire \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $wire;"
            set names [lmap bit $bits { list "$base\[$bit\]" "$wire\[$bit\]" }]
        } else {
            puts $netlist "  wire $wire;"
            set names [list [list $base $wire]]
        }
        lappend connections ".$base\($wire\)"
        foreach pair $names {
            lassign $pair pin net
            if {![info exists pin_clock($pin)]} {
                error "pin $pin has no arc to a clock in the model"
            }
            set flop_name [string map {[ _ ] {}} "f_${instance}_$pin"]
            lappend flops [list $flop_name $instance $pin]
            # A launching flop toggles through its own QN.
            set output [expr {$direction($base) eq "input" ? $net : ""}]
            puts $netlist "  $flop $flop_name (.CLK($pin_clock($pin)), .D($net), .QN($output));"
        }
    }
    puts $netlist "  $design_top $instance ([join $connections {, }]);"
}
puts $netlist "endmodule"
close $netlist

read_verilog $harness_dir/pifo_pair.v
link_design pifo_pair

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The blocks sit on the M4 and M5 track grid (0.048 um), with room for the
# flops around them.
set block_width  [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set margin 14.976
set die_width  [expr {2 * $block_width + $gap + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]] -site $site
source $tracks_tcl
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

place_inst -name u_west -origin [list $margin $margin] -orientation R0 -status FIRM
place_inst -name u_east -origin [list [expr {$margin + $block_width + $gap}] $margin] -orientation R0 -status FIRM

# Each flop starts just outside the edge of its pin. Where the edge faces the
# other block, it starts above the pair.
set block [ord::get_db_block]
foreach entry $flops {
    lassign $entry flop_name instance pin
    set iterm [[$block findInst $instance] findITerm $pin]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set west_edge [expr {$margin + ($instance eq "u_east" ? $block_width + $gap : 0)}]
    set east_edge [expr {$west_edge + $block_width}]
    if {abs($x - $west_edge) < 0.01} {
        set x [expr {$x - 2.0}]
    } elseif {abs($x - $east_edge) < 0.01} {
        set x [expr {$x + 1.0}]
    } elseif {$y > $margin + $block_height / 2} {
        set y [expr {$y + 1.0}]
    } else {
        set y [expr {$y - 2.0}]
    }
    if {$x > $margin + $block_width - 1 && $x < $margin + $block_width + $gap + 1 && $gap < 4.0} {
        set y [expr {$margin + $block_height + 1.0}]
    }
    place_inst -name $flop_name -location [list $x $y] -status PLACED
}
detailed_placement
check_placement
