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
if {![info exists routed_hold_margin]} {
  set routed_hold_margin $hold_margin
}
puts "timing of the routed design"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# memory inputs near their slew limit
# A one-stage gate that drives a memory pin passes on the slow edge of its select, which
# the repairs, aiming at the limits alone, do not mend by sizing (run record "nse2k
# closure"). Each memory input whose slew on the routed wires exceeds the target gets a
# buffer beside the pin.
set memory_input_pins {}
if {[info exists memory_input_slew_target_ns]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $memory_input_slew_target_ns} {
        lappend memory_input_pins $pin $iterm
      }
    }
  }
}

# weak buffers of the clock trunk above the latest registers
# The tree builder puts some buf_1 and buf_2 inside the trunk, where each adds a slow stage
# ahead of every register below; the latest registers sat behind one, 5 ps past the
# insertion limit at slow.
set trunk_buffers {}
if {[info exists clock_late_window_ns]} {
  set sinks [all_registers -clock [get_clocks $clock_port] -clock_pins]
  set latest 0.0
  foreach sink $sinks {
    set latest [expr {max($latest, [get_property $sink arrival_max_rise])}]
  }
  foreach sink $sinks {
    if {[get_property $sink arrival_max_rise] < $latest - $clock_late_window_ns} {
      continue
    }
    set net [[$block findITerm [get_full_name $sink]] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      if {![string match clkbuf_* [$buffer getName]] && [[$buffer getMaster] getName] ni $clock_gate_masters} {
        break
      }
      set registers 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![string match clkbuf_* [[$load getInst] getName]]
            && [[[$load getInst] getMaster] getName] ni $clock_gate_masters} {
          incr registers
        }
      }
      if {$registers == 0 && [[$buffer getMaster] getName] in $clock_trunk_weak_buffers} {
        dict set trunk_buffers $buffer 1
      }
      set input [$buffer findITerm A]
      if {$input eq "NULL"} {
        set input [$buffer findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  puts [format "clock: latest register at %.3f ns, %d weak trunk buffers above those within %.2f ns of it" \
    $latest [dict size $trunk_buffers] $clock_late_window_ns]
}

# repair, with the fillers out of the way
remove_fillers
global_route -start_incremental
if {[dict size $trunk_buffers] > 0} {
  set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
  foreach buffer [dict keys $trunk_buffers] {
    puts "clock: [$buffer getName] [[$buffer getMaster] getName] sized to $clock_trunk_buffer"
    $buffer swapMaster $trunk_master
  }
}
set dbu [$block getDbUnitsPerMicron]
foreach {pin iterm} $memory_input_pins {
  set box [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set y [expr {$y - [$macro yMin] / double($dbu) < [$macro yMax] / double($dbu) - $y ? $y - 4.0 : $y + 4.0}]
  puts [format "memory input %s: slew %.3f ns, buffered at %.1f %.1f um" [get_full_name $pin] \
    [get_property $pin slew_max] $x $y]
  set_dont_touch [insert_buffer -buffer_cell $memory_input_buffer -load_pins $pin -location [list $x $y] \
    -buffer_name memory_input -net_name memory_input]
}

# Crossing registers take the other clock's data through an 8 ns maximum delay with no
# hold check in functional mode, and shift mode, which times them against the skew of the
# two trees, is repaired only at the tree stage. A delay cell ahead of each gives back the
# hold that routing took (run record "nse2k closure").
if {[info exists crossing_delay_registers]} {
  set delayed 0
  foreach pattern $crossing_delay_registers {
    foreach pin [get_pins -of_objects [get_cells $pattern] -filter "lib_pin_name == $register_data_pin"] {
      set_dont_touch [insert_buffer -buffer_cell $crossing_delay_cell -load_pins $pin \
        -buffer_name crossing_delay -net_name crossing_delay]
      incr delayed
    }
  }
  puts "crossing registers: $delayed given a $crossing_delay_cell ahead of their data"
}
repair_design -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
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
  repair_timing -hold -hold_margin $routed_hold_margin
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
