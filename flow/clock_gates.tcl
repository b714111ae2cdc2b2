# Clock gates split by placement
# The placer may put the registers behind one clock gate in two groups far apart. The
# gate's subtree then spans both, and its registers take the clock far later than the
# rest of the tree. Such a gate is cloned: the copy, on the same clock, enable and test
# enable, drives the farther group, and each gate stands at the centre of its own group.
# Sourced from the placement stage after global placement; detailed placement legalizes.

proc clock_gate_sinks {gate} {
  global clock_gate_output
  set net [[$gate findITerm $clock_gate_output] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc point_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc point_centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Two groups by k-means, seeded with the two sinks farthest apart along one sweep.
# Returns the two centres and, for each sink, 0 or 1.
proc two_groups {points} {
  set centre [point_centre $points]
  set seed_a [lindex $points 0]
  foreach point $points {
    if {[point_distance $point $centre] > [point_distance $seed_a $centre]} {
      set seed_a $point
    }
  }
  set seed_b $seed_a
  foreach point $points {
    if {[point_distance $point $seed_a] > [point_distance $seed_b $seed_a]} {
      set seed_b $point
    }
  }
  set centres [list $seed_a $seed_b]
  set groups {}
  for {set pass 0} {$pass < 20} {incr pass} {
    set new_groups {}
    set members {{} {}}
    foreach point $points {
      set group [expr {[point_distance $point [lindex $centres 1]] < [point_distance $point [lindex $centres 0]]}]
      lappend new_groups $group
      lset members $group [concat [lindex $members $group] [list $point]]
    }
    if {[llength [lindex $members 0]] == 0 || [llength [lindex $members 1]] == 0} {
      return {}
    }
    set centres [list [point_centre [lindex $members 0]] [point_centre [lindex $members 1]]]
    if {$new_groups eq $groups} {
      break
    }
    set groups $new_groups
  }
  return [list $centres $groups]
}

proc place_at {inst point} {
  set box [$inst getBBox]
  set x [expr {int([lindex $point 0] - ([$box xMax] - [$box xMin]) / 2)}]
  set y [expr {int([lindex $point 1] - ([$box yMax] - [$box yMin]) / 2)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc split_clock_gates {} {
  global block dbu clock_gate_masters clock_gate_output clock_gate_split_um clock_gate_min_group
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_gate_masters} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    set sinks [clock_gate_sinks $gate]
    set points {}
    foreach sink $sinks {
      lappend points [iterm_point $sink]
    }
    if {[llength $points] < 2 * $clock_gate_min_group} {
      continue
    }
    set split [two_groups $points]
    if {$split eq ""} {
      continue
    }
    lassign $split centres groups
    set apart [expr {[point_distance {*}$centres] / $dbu}]
    set counts [list [llength [lsearch -all -exact $groups 0]] [llength [lsearch -all -exact $groups 1]]]
    if {$apart < $clock_gate_split_um || min([lindex $counts 0], [lindex $counts 1]) < $clock_gate_min_group} {
      continue
    }
    # The group nearer the gate keeps it.
    set gate_point [iterm_point [$gate findITerm $clock_gate_output]]
    if {[point_distance $gate_point [lindex $centres 1]] < [point_distance $gate_point [lindex $centres 0]]} {
      set moved 0
      set kept 1
    } else {
      set moved 1
      set kept 0
    }
    set name "[$gate getName]_split"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block "${name}_gclk"]
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq $clock_gate_output} {
        [$clone findITerm $pin] connect $net
      } elseif {[$iterm isInputSignal]} {
        [$clone findITerm $pin] connect [$iterm getNet]
      }
    }
    foreach sink $sinks group $groups {
      if {$group == $moved} {
        $sink disconnect
        $sink connect $net
      }
    }
    place_at $gate [lindex $centres $kept]
    place_at $clone [lindex $centres $moved]
    incr clones
    puts [format "clock gate %s split: groups %.0f um apart, %d registers stay, %d go to %s" \
      [$gate getName] $apart [lindex $counts $kept] [lindex $counts $moved] $name]
  }
  puts "clock gates split: $clones"
  return $clones
}
