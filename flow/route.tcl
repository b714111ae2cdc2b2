# Fill and detailed route of nse on Metal1 to Metal5
source [file dirname [file normalize [info script]]]/setup.tcl

# Fill cells go in before detailed routing, without decaps, which break the Metal1 rules.
filler_placement $fill_cells
global_connect
check_supplies

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
detailed_route -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_route_layer \
  -output_drc $::env(FLOW_OUTPUT)_drc.rpt -verbose 1
check_antennas

save_stage $::env(FLOW_OUTPUT)

source $flow_dir/wires.tcl
read_routed_wires $::env(FLOW_OUTPUT)
report_clock_trees
report_stage_timing
