# ==============================================================================
# route_layers.tcl    Routing layers of the port nets over a macro
# ==============================================================================

# Sourced by the routing and ECO stages before they route. A build whose
# settings name port_wire_layers has every port net whose pin stands over a
# macro (flow/port_wires.tcl) routed on those layers by both routers and by
# the repairs, and nets behind new buffers keep them.
if {[info exists port_wire_layers] && $port_wire_layers ne ""} {
    source flow/port_wires.tcl
    set port_wire_nets {}
    foreach name [port_nets_over_macros] {
        lappend port_wire_nets [get_nets [string map {[ \\[ ] \\]} $name]]
    }
    if {![llength $port_wire_nets]} {
        error "port_wire_layers is $port_wire_layers, but no port net stands over a macro"
    }
    set_net_routing -layers $port_wire_layers $port_wire_nets
    puts "[llength $port_wire_nets] port nets over a macro routed on $port_wire_layers"
}
