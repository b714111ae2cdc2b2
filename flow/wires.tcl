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
