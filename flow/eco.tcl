# Routed ECO of nse: timing and hold repair on extracted wires, then an incremental route
source [file dirname [file normalize [info script]]]/setup.tcl
source [file dirname [file normalize [info script]]]/wires.tcl

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Detailed route of the nets that the repair changed or whose wires it took off
# A call of the router ends once its violation count falls too slowly. Around a crowded
# area, as channel A's mouth at the east column gap of nse2k, the wires that it keeps leave
# too little room: one call left 513 violations there, and a second call on its own wires
# stalled at 92. Where violations are left, every signal wire is therefore taken off and
# the whole design routed anew, global routes first, as the route stage does. Routed from
# the incremental session's global routes instead, nse2k still had 200 violations after
# 27 minutes.
proc drc_count {report} {
  set count 0
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

proc route_repaired_nets {} {
  global block bottom_route_layer top_route_layer
  set report $::env(FLOW_OUTPUT)_drc.rpt
  detailed_route -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_route_layer \
    -output_drc $report -verbose 1
  set violations [drc_count $report]
  puts "routing violations after the incremental detailed route: $violations"
  if {$violations == 0} {
    return
  }

  # whole route
  set taken 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "wires of $taken nets taken off for a whole route"
  global_route
  detailed_route -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_route_layer \
    -output_drc $report -verbose 1
  set violations [drc_count $report]
  puts "routing violations after the whole route: $violations"
  if {$violations > 0} {
    error "$violations routing violations left by the detailed route, see $report"
  }
}

read_routed_wires $::env(FLOW_OUTPUT)
puts "timing of the routed design"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# repair, with the fillers out of the way
remove_fillers
global_route -start_incremental
repair_design -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin
# Hold buffers go in after the slew repair, and a small one can be left driving a long
# wire to a memory pin (a buf_1 over 400 um to A_DIN, 0.72 ns against 0.60), so their
# nets are mended once more.
repair_design -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
route_repaired_nets
filler_placement $fill_cells
global_connect

# second pass on the rerouted wires
# The reroute can lengthen a net after its repair, as it took a hold buffer's wire to a
# memory data pin past the pin's slew limit (run area_recovery), so slew and load are
# read again and mended once more where they fail, with hold repaired after the new
# buffers.
read_routed_wires $::env(FLOW_OUTPUT)
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "limit violations on the rerouted wires: $limit_violations"
if {$limit_violations > 0} {
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
  repair_timing -hold -hold_margin $hold_margin
  repair_design -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  route_repaired_nets
  filler_placement $fill_cells
  global_connect
}
check_supplies
check_antennas

save_stage $::env(FLOW_OUTPUT)

read_routed_wires $::env(FLOW_OUTPUT)
report_clock_trees
report_stage_timing
