# Routed wires as sign-off reads them
# The kit's extraction rules hold one nominal model. Sign-off scales the capacitance of
# each corner's extraction, as routed_wire_scale in the settings gives; this writes a
# SPEF file so scaled, through its capacitance unit.
proc write_scaled_spef {spef scaled scale} {
  set in [open $spef r]
  set out [open $scaled w]
  set units 0
  while {[gets $in line] >= 0} {
    if {[regsub {^\*C_UNIT 1 PF$} $line "*C_UNIT $scale PF" line]} {
      incr units
    }
    puts $out $line
  }
  close $in
  close $out
  if {$units != 1} {
    error "$spef has $units capacitance unit lines of 1 PF, where one was expected"
  }
}

# Extracts the routed wires with the kit's rules and the technology's via resistances, as
# sign-off does, and then gives the estimates their own via resistances back.
proc extract_routed_wires {} {
  global rcx_rules technology_cut_resistances estimate_cut_resistances
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  set_cut_resistances $technology_cut_resistances
  extract_parasitics -ext_model_file $rcx_rules
  set_cut_resistances $estimate_cut_resistances
}

# Routed wires as sign-off reads them: extracted with the kit's nominal rules, then each
# corner's capacitance scaled as routed_wire_scale gives.
proc read_routed_wires {prefix} {
  global routed_wire_scale timing_corners
  extract_routed_wires
  set spef ${prefix}_wires.spef
  write_spef $spef
  foreach corner $timing_corners {
    set scaled ${prefix}_wires_$corner.spef
    write_scaled_spef $spef $scaled [dict get $routed_wire_scale $corner]
    if {[llength $timing_corners] > 1} {
      read_spef -corner $corner $scaled
    } else {
      read_spef $scaled
    }
  }
}
