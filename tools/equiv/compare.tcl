# ==============================================================================
# compare.tcl    eqcheck of two netlists with registers paired
# ==============================================================================

package require json

array set option {
    -mode      points
    -root      ""
    -name      ""
    -golden    ""
    -candidate ""
    -libs      ""
    -threads   4
    -budget    3600
    -out       ""
    -points    ""
}
array set option $argv

foreach key {-root -name -golden -candidate -libs -out} {
    if {$option($key) eq ""} {
        puts stderr "compare.tcl: $key is missing"
        exit 1
    }
}
if {$option(-mode) ni {points witness}} {
    puts stderr "compare.tcl: -mode is $option(-mode), not points or witness"
    exit 1
}
set mode $option(-mode)

set root   [file normalize $option(-root)]
set folder [file join $root points]
file mkdir $folder

# ------------------------------------------------------------------------------
# Netlist copies without scan_out
# ------------------------------------------------------------------------------

# Both sides lose scan_out, which the chains drive in one and a tie in the other.
proc copy_without_scan_out {source target} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    if {![regexp -indices {module\s+pifo\s*\(} $text header_start]} {
        puts stderr "compare.tcl: no module pifo in $source"
        exit 1
    }
    set header_end [string first ");" $text [lindex $header_start 0]]
    set header [string range $text 0 $header_end]
    set body   [string range $text $header_end+1 end]
    set count [regsub {,\s*\\?scan_out\M\s*} $header " " header]
    incr count [regsub {\(\s*\\?scan_out\M\s*,\s*} $header "(" header]
    incr count [regsub {(\n\s*)output(\s+\[\d+:0\])?\s+\\?scan_out\s*;} $body {\1wire\2 scan_out;} body]
    if {$count != 2} {
        puts stderr "compare.tcl: scan_out not found as one output port of pifo in $source"
        exit 1
    }
    set channel [open $target w]
    puts -nonewline $channel "$header$body"
    close $channel
}

set name $option(-name)
copy_without_scan_out $option(-golden)    [file join $folder ${name}_golden.v]
copy_without_scan_out $option(-candidate) [file join $folder ${name}_candidate.v]

# One 'instance pin' or 'port name' a line. A register's point is its D pin.
proc write_points {path points} {
    set channel [open $path w]
    foreach point $points {
        if {[regexp {^(.*):data$} $point -> instance]} {
            puts $channel "$instance D"
        } elseif {[regexp {^([^.]+)$} $point]} {
            puts $channel "port $point"
        } elseif {[regexp {^(.*)\.([^.]+)$} $point -> instance pin]} {
            puts $channel "$instance $pin"
        } else {
            puts stderr "compare.tcl: cannot place point '$point'"
            exit 1
        }
    }
    close $channel
}

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

# Registers are paired by name. A points sweep lists every compare point that
# one sweep leaves open, a superset of those that differ. A witness run proves
# or refutes the pairing and reports each difference with the values behind it.
if {$mode eq "points"} {
    set search "search: points"
} else {
    set search "max_reported_differences: 100000"
}
set lines [list \
    "input_paths:" \
    "  - [quoted [list points/${name}_golden.v]]" \
    "  - [quoted [list points/${name}_candidate.v]]" \
    "verilog_design1_top: 'pifo'" \
    "verilog_design2_top: 'pifo'" \
    "liberty_files: [quoted $option(-libs)]" \
    "registers: paired" \
    "mode: strict" \
    $search \
    "clock: [quoted {clk tclk}]" \
    "control_rule: off" \
    "constants: {scan_en: 0, test_mode: 0}" \
    "threads: $option(-threads)" \
    "budget_wall_s: $option(-budget)" \
    "report_json: points/$name.json" \
    "log_file: points/$name.log" \
]
set channel [open [file join $folder $name.yaml] w]
puts $channel [join $lines \n]
close $channel

set start [clock seconds]
set status [catch {exec sh -c "cd $root && eqcheck --config points/$name.yaml > points/$name.out 2>&1"}]
puts "$mode run $name [expr {[clock seconds] - $start}] s"

set report_file [file join $folder $name.json]
if {![file exists $report_file]} {
    puts stderr "compare.tcl: no report, see [file join $folder $name.out]"
    exit 1
}
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel
set verdict [dict get $report verdict]

# ------------------------------------------------------------------------------
# Witnesses
# ------------------------------------------------------------------------------

# Each difference adds one pattern to the list: 'pattern', then one
# 'name value' line for each port, register or macro output that it sets. A
# register's value is that of its output pin in the golden netlist.
# The exit code is 0 when the netlists are equal, 3 when they differ.
if {$mode eq "witness"} {
    if {$verdict eq "EQUIVALENT"} {
        puts "witness run $name: equal"
        if {$option(-points) ne ""} {
            write_points $option(-points) {}
        }
        exit 0
    }
    if {$verdict ne "NOT-EQUIVALENT"} {
        puts stderr "compare.tcl: $verdict, [dict get $report why]"
        exit 1
    }
    set differences [dict get $report comparison differences]
    if {[llength $differences] == 0} {
        puts stderr "compare.tcl: not equal, but no difference is reported"
        exit 1
    }
    set points {}
    set channel [open $option(-out) a]
    foreach difference $differences {
        lappend points [dict get $difference golden]
        puts $channel "pattern [dict get $difference golden]"
        # Values named after a macro's cell rather than its instance are left out.
        dict for {leaf level} [dict get $difference witness] {
            if {[string match {$*} $leaf]} {
                continue
            }
            regsub {:q$} $leaf {} leaf
            puts $channel "$leaf $level"
        }
    }
    close $channel
    if {$option(-points) ne ""} {
        write_points $option(-points) $points
    }
    puts "witness run $name: [llength $differences] differences"
    exit 3
}

# ------------------------------------------------------------------------------
# Differing points
# ------------------------------------------------------------------------------

set points {}
if {$verdict eq "EQUIVALENT"} {
    puts "points sweep $name: no compare point differs"
} else {
    set found 0
    foreach reason [dict get $report reasons] {
        if {[dict get $reason code] ne "points-left"} {
            continue
        }
        set found 1
        if {![regexp {(\d+) are not decided} [dict get $reason detail] -> open] || $open != 0} {
            puts stderr "compare.tcl: undecided points: [dict get $reason detail]"
            exit 1
        }
        foreach object [dict get $reason objects] {
            if {![regexp {^differs (\S+)$} $object -> point]} {
                puts stderr "compare.tcl: cannot read point '$object'"
                exit 1
            }
            lappend points $point
        }
        if {[llength $points] != [dict get $reason objects_count]} {
            puts stderr "compare.tcl: [dict get $reason objects_count] points counted, [llength $points] listed"
            exit 1
        }
    }
    if {!$found} {
        puts stderr "compare.tcl: $verdict without a list of points: [dict get $report why]"
        exit 1
    }
    puts "points sweep $name: [llength $points] compare points differ"
}

write_points $option(-out) $points
