# Setup, hold and clock-to-output at the ports of the final layout, as a timing model gives them

source $::env(CHECK_SETTINGS)
set corner $::env(PORT_CORNER)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
foreach lef [list $tech_lef $cell_lef $macro_lef] {
  read_lef $lef
}
read_def $::env(PORT_DEF)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

proc clock_port {clock} {
  get_full_name [lindex [$clock sources] 0]
}

set out [open $::env(PORT_TIMING) w]
set rows 0

# inputs
# The check is the data delay from the port, less the capture clock's delay from its
# port, plus the register's own setup or hold time.
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach {check side} {setup max hold min} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay $side] {
        if {![$end is_check] || [$end target_clk] eq "NULL"} {
          continue
        }
        set clock [$end target_clk]
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - [get_property $port arrival_${side}_$rf]}]
        set capture [expr {[sta::time_sta_ui [$end target_clk_delay]]}]
        set margin [expr {[sta::time_sta_ui [$end margin]]}]
        set value [expr {$side eq "max" ? $data - $capture + $margin : $capture - $data + $margin}]
        set transition [get_property $port slew_${side}_$rf]
        set clock_transition [get_property [get_ports [clock_port $clock]] slew_${side}_rise]
        puts $out [format "%s %s %s %s %.6f %.6f %.6f" $name $check $rf [clock_port $clock] $value $clock_transition $transition]
        incr rows
      }
    }
  }
}

# outputs
# The delay runs from the launching clock's edge at its port, tree included. The model
# gives it without the derates, which the chip's analysis applies to the model's delay
# arcs, so they are taken off here.
unset_timing_derate
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  foreach rf {rise fall} {
    foreach {check side} {output_max max output_min min} {
      foreach end [find_timing_paths -${rf}_to $port -path_delay $side] {
        set clock [$end source_clk]
        if {$clock eq "NULL"} {
          continue
        }
        set value [expr {[get_property $port arrival_${side}_$rf] - [$clock time rise]}]
        set clock_transition [get_property [get_ports [clock_port $clock]] slew_${side}_rise]
        puts $out [format "%s %s %s %s %.6f %.6f %.6f" $name $check $rf [clock_port $clock] $value $clock_transition $load]
        incr rows
      }
    }
  }
}
close $out
puts "views_port_timing: $rows rows written to $::env(PORT_TIMING)"
exit 0
