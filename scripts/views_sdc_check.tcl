# Port slacks of the final layout, against a reference run's where one is given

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

proc fail {text} {
  puts "FAIL views_sdc: $text"
  exit 1
}

# slack of the worst path through each port
set slacks {}
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
  foreach {check side} {setup max hold min} {
    dict set slacks "$port $check" [get_property [get_ports $port] slack_$side]
  }
}
set out [open $::env(PORT_SLACKS) w]
dict for {key slack} $slacks {
  puts $out "$key $slack"
}
close $out

if {![info exists ::env(PORT_REFERENCE)]} {
  puts "views_sdc: [dict size $slacks] port slacks written"
  exit 0
}

# comparison with the reference run
set tolerance $::env(PORT_TOLERANCE_NS)
set reference {}
set in [open $::env(PORT_REFERENCE) r]
while {[gets $in line] >= 0} {
  if {[llength $line] != 3} {
    fail "no reading of '$line' in $::env(PORT_REFERENCE)"
  }
  dict set reference "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
}
close $in
if {[lsort [dict keys $reference]] ne [lsort [dict keys $slacks]]} {
  fail "the two runs time different ports"
}

set compared 0
set worst 0.0
set differences 0
dict for {key slack} $slacks {
  set expected [dict get $reference $key]
  # an untimed port reads INF
  if {[string match -nocase *inf* "$slack $expected"]} {
    if {$slack ne $expected} {
      puts "$key: slack $slack, reference $expected"
      incr differences
    }
    continue
  }
  incr compared
  set difference [expr {abs($slack - $expected)}]
  set worst [expr {max($worst, $difference)}]
  if {$difference > $tolerance} {
    puts [format "%s: slack %.4f ns, reference %.4f ns" $key $slack $expected]
    incr differences
  }
}
puts [format "views_sdc: %d port slacks compared, largest difference %.6f ns (tolerance %.4f)" $compared $worst $tolerance]
if {$compared == 0} {
  fail "no port has a timed path"
}
if {$differences} {
  fail "$differences port slacks differ from the project's constraints by more than $tolerance ns"
}
puts "PASS views_sdc: every port slack within $tolerance ns of the project's constraints"
exit 0
