# ===========================================================================
# detail_route.tcl : detailed routing
# ===========================================================================

source flow/load.tcl

set_routing_layers -signal $signal_layers
if {[info exists clock_layers]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set antennas [check_antennas -report_file $reports/antennas.txt]
puts "antenna violations after routing: $antennas"

save_stage routed
