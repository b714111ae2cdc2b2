# Clock trees of nse, then timing and hold repair against them
source [file dirname [file normalize [info script]]]/setup.tcl

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# trees for clk and pclk from their pins
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter {*}[tool_options clock_tree_synthesis]
detailed_placement

# Port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# memory clocks
# The tree starts most memories 0.1 to 0.25 ns ahead of the earliest register, and routing
# spreads the registers by another 0.2 ns, which takes the skew over all sinks, memory clock
# pins included, to the edge of its budget. A buffer ahead of such a pin, up to the given
# count, brings it in line before timing and hold repair.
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
    estimate_parasitics -placement
    incr added
  }
  puts [format "%-22s clock at %.3f ns after %d buffers, earliest register %.3f ns" \
    [$inst getName] [clock_arrival $pin] $added $earliest_register]
}
detailed_placement
estimate_parasitics -placement

# pclk at its registers
# The chip balanced its clocks on release 1.2, whose pclk tree reached its registers
# 0.74 ns after the port at this stage. Gating the APB words can leave the tree
# shallower (0.59 ns in one layout, 0.12 ns early at the APB registers once routed), so
# buffers ahead of its root bring the mean arrival back into line.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set pclk_sinks [all_registers -clock [get_clocks pclk] -clock_pins]
set pclk_loads [get_pins -of_objects [get_nets -of_objects [get_ports pclk]] -filter "direction==input"]
set pclk_box [[$block findBTerm pclk] getBBox]
set pclk_buffers {}
while {[llength $pclk_buffers] < $pclk_root_buffers
       && [mean_arrival $pclk_sinks] < $pclk_arrival_ns - $pclk_arrival_tolerance_ns} {
  set buffer [insert_buffer -buffer_cell $pclk_root_buffer -load_pins $pclk_loads \
    -location [list [expr {[$pclk_box xMin] / $dbu}] [expr {[$pclk_box yMax] / $dbu + 5.0}]] \
    -buffer_name pclk_root -net_name pclk_root]
  lappend pclk_buffers $buffer
  set pclk_loads [get_pins -of_objects $buffer -filter "direction==input"]
  estimate_parasitics -placement
}
set added [llength $pclk_buffers]
foreach buffer $pclk_buffers {
  set_dont_touch $buffer
}
puts [format "pclk registers at %.3f ns after %d root buffers" [mean_arrival $pclk_sinks] $added]
detailed_placement
estimate_parasitics -placement
report_clock_trees

# timing and hold repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_clock_trees
report_stage_timing
save_stage $::env(FLOW_OUTPUT)
