# ==============================================================================
# place_options.tcl    Repair effort named by a build's settings
# ==============================================================================

# set_opt_config is kept in the database, so the tree and routing stages
# repair at the same effort. Builds whose settings name no effort are left
# at the default.
if {[info exists repair_effort] && $repair_effort ne ""} {
    set_opt_config -effort $repair_effort
    report_opt_config
}
