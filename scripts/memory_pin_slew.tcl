# Slew at every input pin of the memories, at slow, on one set of routed wires

source $::env(CHECK_SETTINGS)
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$slow_corner.lib
read_liberty $::env(PLATFORM_DIR)/lib/${macro_master}_$slow_corner.lib
foreach lef [list $tech_lef $cell_lef $macro_lef] {
  read_lef $lef
}
read_def $::env(SLEW_DEF)

# parasitics before and after the constraints, as sign-off reads them
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $::env(SLEW_SPEF)

set out [open $::env(SLEW_OUTPUT) w]
puts $out "pin\tslew_ns\tdriver\tdriver_cell\tdistance_um"
set pins 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ne $macro_master} {
    continue
  }
  set name [get_full_name $inst]
  set db_inst [[ord::get_db_block] findInst $name]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set term [$db_inst findITerm [get_property $pin lib_pin_name]]
    set driver "-"
    set driver_cell "-"
    set distance 0.0
    set net [$term getNet]
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver_inst [$other getInst]
          set driver [$driver_inst getName]/[[$other getMTerm] getName]
          set driver_cell [[$driver_inst getMaster] getName]
          set pin_box [$term getBBox]
          set driver_box [$driver_inst getBBox]
          set distance [expr {(abs([$pin_box xCenter] - [$driver_box xCenter]) + \
            abs([$pin_box yCenter] - [$driver_box yCenter])) / double($dbu)}]
        }
      }
    }
    puts $out [format "%s\t%.4f\t%s\t%s\t%.1f" [get_full_name $pin] [get_property $pin slew_max] \
      $driver $driver_cell $distance]
    incr pins
  }
}
close $out
puts "memory_pin_slew: $pins memory input pins written to $::env(SLEW_OUTPUT)"
if {$pins == 0} {
  puts "FAIL memory_pin_slew: no memory input pin in $::env(SLEW_DEF)"
  exit 1
}
