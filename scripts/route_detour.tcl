# Detours of the nets in the global router's overfull gcells, on the detailed routes
# A net's detour is its routed length over the half perimeter of its pins' box.

source $::env(CHECK_SETTINGS)
foreach lef [list $tech_lef $cell_lef $macro_lef] {
  read_lef $lef
}
read_def $::env(DETOUR_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets named in the congestion report, with the edges they overfill
set report [open $::env(DETOUR_CONGESTION) r]
set nets {}
set edges 0
set overflow 0
while {[gets $report line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regsub {^net:} $source {} name]} {
        dict set nets $name 1
      }
    }
  } elseif {[regexp {congestion:([0-9]+)} $line -> amount]} {
    incr edges
    incr overflow $amount
  }
}
close $report
if {$edges == 0} {
  puts "route_detour: no overfull gcell edge in $::env(DETOUR_CONGESTION)"
  exit 0
}

# routed length of each net, from the segments of the DEF's NETS section
set routed_length {}
set def [open $::env(DETOUR_DEF) r]
set in_nets 0
set current ""
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set current $name
    dict set routed_length $current 0.0
  }
  set points [regexp -all -inline {\( ([-0-9*]+) ([-0-9*]+) [-0-9]*\s*\)} $line]
  if {[llength $points] == 6} {
    lassign $points -> xa ya -> xb yb
    if {$xb eq "*"} {
      set xb $xa
    }
    if {$yb eq "*"} {
      set yb $ya
    }
    dict set routed_length $current [expr {[dict get $routed_length $current] + abs($xb - $xa) + abs($yb - $ya)}]
  }
}
close $def

# Nets through the overfull edges are held against all other routed signal nets. Most
# nets have more than two pins, so neither class comes out at 1.0.
proc half_perimeter {net} {
  global dbu
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [expr {double(($x1 - $x0) + ($y1 - $y0)) / $dbu}]
}

set totals [dict create overfull {0.0 0.0 0} other {0.0 0.0 0}]
set through {}
foreach name [dict keys $nets] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "net $name of the congestion report is not in $::env(DETOUR_DEF)"
  }
  dict set through [$net getName] 1
}
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || ![dict exists $routed_length [$net getName]]} {
    continue
  }
  set routed [expr {[dict get $routed_length [$net getName]] / $dbu}]
  if {$routed == 0.0} {
    continue
  }
  set box [half_perimeter $net]
  set class [expr {[dict exists $through [$net getName]] ? "overfull" : "other"}]
  lassign [dict get $totals $class] routed_sum box_sum count
  dict set totals $class [list [expr {$routed_sum + $routed}] [expr {$box_sum + $box}] [incr count]]
  if {$class eq "overfull" && $box > 50.0} {
    lappend over [list [$net getName] [expr {$routed / $box}] $routed $box]
  }
}
if {[dict size $through] > 0 && [lindex [dict get $totals overfull] 2] == 0} {
  error "no net of the congestion report has routes in $::env(DETOUR_DEF)"
}

puts [format "route_detour: %d overfull gcell edges, overflow %d, %d nets through them" \
  $edges $overflow [dict size $nets]]
dict for {class figures} $totals {
  lassign $figures routed_sum box_sum count
  puts [format "route_detour: %-8s %6d nets, routed %9.0f um, half perimeter %9.0f um, %.3f times" \
    $class $count $routed_sum $box_sum [expr {$routed_sum / max($box_sum, 1.0)}]]
}
set ratios [lsort -real [lmap entry $over {lindex $entry 1}]]
if {[llength $ratios] > 0} {
  puts [format "route_detour: overfull nets over 50 um, routed over half perimeter: median %.2f, 90th %.2f, 99th %.2f" \
    [lindex $ratios [expr {[llength $ratios] / 2}]] [lindex $ratios [expr {[llength $ratios] * 9 / 10}]] \
    [lindex $ratios [expr {[llength $ratios] * 99 / 100}]]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 4] {
  lassign $entry name ratio routed box
  puts [format "  %-40s routed %7.0f um, half perimeter %7.0f um, %.2f times" $name $routed $box $ratio]
}
