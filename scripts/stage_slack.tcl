# Worst setup slack of a saved stage by class of endpoint, on placement estimates or on
# the routed wires as sign-off reads them

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
source $flow_dir/wires.tcl

if {$::env(STAGE_WIRES) eq "routed"} {
  read_routed_wires $::env(STAGE_OUTPUT)
} elseif {$::env(STAGE_WIRES) eq "placement"} {
  set_routing_layers -signal $signal_layers
  estimate_parasitics -placement
} else {
  error "STAGE_WIRES must be routed or placement, not $::env(STAGE_WIRES)"
}

# endpoint classes
# The power update's class ends at its sums and codes and at the power memories' inputs.
set classes [dict create \
  power_update {u_power.g_memory* u_mem_power_*} \
  all {*}]
set report [open $::env(STAGE_OUTPUT).txt w]
dict for {class patterns} $classes {
  set ends {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        lappend ends $pin
      }
    }
  }
  if {[llength $ends] == 0} {
    error "no endpoints in class $class"
  }
  set paths [find_timing_paths -path_delay max -to $ends -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no timed path into class $class"
  }
  set path [lindex $paths 0]
  set line [format "stage_slack %s %s %s: %.3f ns at %s" $::env(STAGE_NAME) $::env(STAGE_WIRES) $class \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay max -to [get_pins -of_objects [get_cells u_mem_power_*] -filter "direction == input"] \
  -format full_clock_expanded -fields {cap slew fanout} -digits 3
