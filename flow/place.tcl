# Placement of nse: scan stitching, timing-driven global placement, repair, legalization
source [file dirname [file normalize [info script]]]/setup.tcl

# clock gates, counted again at the end
proc count_clock_gates {} {
  global block clock_gate_masters
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_gate_masters} {
      incr count
    }
  }
  return $count
}
set clock_gates [count_clock_gates]

set_routing_layers -signal $signal_layers

# one tie cell for each load
foreach tie $tie_cells {
  repair_tie_fanout -separation $tie_separation $tie
}

source $flow_dir/regions.tcl

# first placement, for the chains
global_placement -density $place_density
source $flow_dir/scan_chains.tcl

# timed placement of the stitched netlist
global_placement -timing_driven -density $place_density
source $flow_dir/ties.tcl
source $flow_dir/clock_gates.tcl
set split_gates [split_clock_gates]
estimate_parasitics -placement

# port buffers and electrical repair
buffer_ports
repair_design

# legal places and supplies for the new cells
detailed_placement
check_placement -verbose
global_connect
check_supplies
if {[count_clock_gates] != $clock_gates + $split_gates} {
  error "placement left [count_clock_gates] clock gates, of $clock_gates and $split_gates split off"
}

# slow corner timing before the clock tree
report_design_area
set placed_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr placed_cells
  }
}
puts "placed cells $placed_cells"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage $::env(FLOW_OUTPUT)
write_verilog $::env(FLOW_OUTPUT).v

# Every endpoint must be timed; the databases are kept for a look at those that are not.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
if {$setup_messages ne ""} {
  puts $setup_messages
  error "the constraints leave paths untimed"
}
