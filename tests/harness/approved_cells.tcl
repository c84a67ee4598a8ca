# ==============================================================================
# approved_cells.tcl    Approved cell list for the harness's own repairs
# ==============================================================================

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
set_dont_use [get_lib_cells -quiet $dont_use]
