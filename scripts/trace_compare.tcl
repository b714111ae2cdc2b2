# Compares two output traces cycle by cycle
# usage: tclsh scripts/trace_compare.tcl REFERENCE TRACE LEAST_CYCLES

lassign $argv reference_path trace_path least_cycles

proc fail {text} {
  puts "FAIL trace_compare: $text"
  exit 1
}

foreach path [list $reference_path $trace_path] {
  if {![file readable $path]} {
    fail "no trace $path"
  }
}
set reference [split [string trimright [read [open $reference_path]] \n] \n]
set trace [split [string trimright [read [open $trace_path]] \n] \n]
set ports [lrange [lindex $reference 0] 1 end]
if {[lindex $reference 0] ne [lindex $trace 0]} {
  fail "the traces record different ports"
}

set cycles [expr {min([llength $reference], [llength $trace]) - 1}]
set differences 0
set port_differences [dict create]
for {set line 1} {$line <= $cycles} {incr line} {
  set expected [lindex $reference $line]
  set seen [lindex $trace $line]
  if {$expected eq $seen} {
    continue
  }
  incr differences
  foreach port $ports want [lrange $expected 1 end] got [lrange $seen 1 end] {
    if {$want ne $got} {
      dict incr port_differences $port
      if {$differences <= 10} {
        puts "cycle [lindex $expected 0]: $port $got, reference $want"
      }
    }
  }
}

puts "trace_compare: [file tail $reference_path] and [file tail $trace_path], $cycles cycles of [llength $ports] ports"
dict for {port count} $port_differences {
  puts "trace_compare: $port differs in $count cycles"
}

# failures, each reported
set failures {}
if {$differences > 0} {
  lappend failures "$differences of $cycles cycles differ"
}
if {[llength $reference] != [llength $trace]} {
  lappend failures "the traces end after [expr {[llength $reference] - 1}] and [expr {[llength $trace] - 1}] cycles"
}
if {$cycles < $least_cycles} {
  lappend failures "only $cycles cycles recorded, at least $least_cycles expected"
}
foreach failure $failures {
  puts "FAIL trace_compare: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS trace_compare: $cycles cycles identical"
