# Routed ECO of nse: timing and hold repair on extracted wires, then an incremental route
source [file dirname [file normalize [info script]]]/setup.tcl
source [file dirname [file normalize [info script]]]/wires.tcl

# Routed wires as sign-off reads them: extracted with the kit's nominal rules, then each
# corner's capacitance scaled as routed_wire_scale gives.
proc read_routed_wires {} {
  global rcx_rules routed_wire_scale timing_corners
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  set spef $::env(FLOW_OUTPUT)_wires.spef
  write_spef $spef
  foreach corner $timing_corners {
    set scaled $::env(FLOW_OUTPUT)_wires_$corner.spef
    write_scaled_spef $spef $scaled [dict get $routed_wire_scale $corner]
    if {[llength $timing_corners] > 1} {
      read_spef -corner $corner $scaled
    } else {
      read_spef $scaled
    }
  }
}

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_routed_wires
puts "timing of the routed design"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# repair, with the fillers out of the way
remove_fillers
global_route -start_incremental

# memory clocks
# On routed wires the tree clocks some memories well ahead of the earliest register, and
# the skew budget counts their clock pins too. A buffer ahead of such a pin, and a second
# where one is not enough, brings it in line. Hold repair below then pads the memory
# inputs.
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
set earliest_register 1e9
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $macro_master} {
    set earliest_register [expr {min($earliest_register, [clock_arrival $pin])}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set pin [get_pins "[$inst getName]/$macro_clock_pin"]
  set box [[$inst findITerm $macro_clock_pin] getBBox]
  set location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
  set added 0
  while {$added < $memory_clock_buffers && [clock_arrival $pin] < $earliest_register - $memory_clock_lead} {
    set buffer [insert_buffer -buffer_cell $memory_clock_buffer -load_pins $pin -location $location \
      -buffer_name memory_clock -net_name memory_clock]
    set_dont_touch $buffer
    incr added
  }
  puts [format "%-22s clock at %.3f ns after %d buffers, earliest register %.3f ns" \
    [$inst getName] [clock_arrival $pin] $added $earliest_register]
}

repair_design -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_route_layer \
  -output_drc $::env(FLOW_OUTPUT)_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_supplies
check_antennas

save_stage $::env(FLOW_OUTPUT)

read_routed_wires
report_clock_trees
report_stage_timing
