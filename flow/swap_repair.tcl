# Repair of the SWAP_ENABLE ECO's nets: fanout, slew, load, setup and hold, by new buffers
source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/swap_place.tcl

set output $::env(FLOW_OUTPUT)
set edited [swap_read_list $::env(SWAP_EDITED_NETS)]
set old_nets [swap_read_list $::env(SWAP_OLD_NETS)]
set pins_before [swap_net_pins]

# Only the edited nets may change. Every other net is held, and every cell is held at its
# size, release 1.1's because it is frozen and the edit's own because a larger one would
# no longer fit its sites; repair can then only add buffers on the edited nets.
set editable [dict create]
foreach name $edited {
  dict set editable $name 1
}
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $editable [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
set old_insts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    $inst setDoNotTouch 1
  }
  dict set old_insts [$inst getName] 1
}
puts "held: $held_nets nets, [dict size $old_insts] cells; editable: [llength $edited] nets"

set_routing_layers -signal $signal_layers
estimate_parasitics -placement
puts "timing of the edit on placement estimates"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
swap_report_edited $edited

repair_design -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# the repair's buffers in free sites, where repair put them
swap_find_free_sites
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]]} {
    lappend new_cells $inst
    set box [$inst getBBox]
    swap_place $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set edited [lsort -unique [concat $edited [swap_changed_nets $pins_before [swap_net_pins]]]]
set edited [lmap name $edited {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]

# antenna diodes
# A long new net can gather more metal on one layer than a gate at its far end may see,
# and the held wires leave the router few ways to hop layers. Every input that lies over
# 250 um from the new cell that drives it gets a diode beside it. Release 1.1's nets keep
# to the ways they took before, and diodes on them crowded the column gap.
set driven_by_new [dict create]
foreach name [concat [swap_read_list $::env(SWAP_EDIT_CELLS)] [lmap inst $new_cells {$inst getName}]] {
  dict set driven_by_new $name 1
}
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_reach [expr {250 * $dbu}]
set diodes 0
foreach name $edited {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set source {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $driven_by_new [[$iterm getInst] getName]]} {
      set source [[$iterm getInst] getBBox]
    }
  }
  if {$source eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $diode_master} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - ([$source xMin] + [$source xMax]) / 2) + abs($y - ([$source yMin] + [$source yMax]) / 2) > $diode_reach} {
      set diode [odb::dbInst_create $block $diode_master "swap_diode_[incr diodes]"]
      swap_place $diode $x $y
      [$diode findITerm A] connect $net
      lappend new_cells $diode
    }
  }
}
puts "antenna diodes: $diodes"

set removed_fill [swap_refill swap_fill_repair]
global_connect
check_supplies
check_placement -verbose

set cell_counts [dict create]
foreach inst $new_cells {
  dict incr cell_counts [[$inst getMaster] getName]
}
puts "repair cells [llength $new_cells]: $cell_counts"

puts "edited nets [llength $edited]"
swap_write_list ${output}_nets.txt $edited
# release 1.1's nets among them, which the route takes first
set new_nets [lmap name [swap_read_list $::env(SWAP_EDITED_NETS)] {expr {$name in $old_nets ? [continue] : $name}}]
swap_write_list ${output}_old_nets.txt [lmap name $edited {expr {$name in $old_nets || ([dict exists $pins_before $name] && $name ni $new_nets) ? $name : [continue]}}]
swap_write_list ${output}_fill.txt $removed_fill
swap_write_list ${output}_cells.txt [lmap inst $new_cells {$inst getName}]

estimate_parasitics -placement
puts "timing of the repaired edit on placement estimates"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
swap_report_edited $edited

save_stage $output
write_verilog -remove_cells $fill_cells $output.v
