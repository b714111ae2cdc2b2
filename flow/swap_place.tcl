# Placement of the SWAP_ENABLE ECO's cells in release 1.1's free sites, and the nets it edits

# Every site that release 1.1 left free holds a fill cell, so the runs of fill in each
# row are the places where a new cell can go. A new cell takes a site range in a run, the
# fill cells under it are removed, and the gaps that they leave are filled again.
proc swap_find_free_sites {} {
  global swap_rows swap_fills swap_runs swap_taken swap_removed swap_second swap_second_covered \
    swap_second_covered_starts swap_pin_margin fill_cells
  set block [ord::get_db_block]
  # Rows that macros cut in pieces share a height and a site grid, so each height is one row.
  set heights [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [[$row getSite] getWidth]
    if {[dict exists $heights $y]} {
      lassign [dict get $heights $y] - x0 orient
      if {($x - $x0) % $site != 0 || $orient ne [$row getOrient]} {
        error "rows at y $y are off one another's site grid"
      }
      set x [expr {min($x, $x0)}]
    }
    dict set heights $y [list $y $x [$row getOrient] $site [[$row getSite] getHeight]]
  }
  set rows [lsort -integer -index 0 [dict values $heights]]
  set row_height [lindex $rows 0 4]
  set row_y0 [lindex $rows 0 0]
  array unset swap_rows
  foreach row $rows {
    if {([lindex $row 0] - $row_y0) % $row_height != 0} {
      error "row at y [lindex $row 0] is off the row pitch"
    }
    set swap_rows([expr {([lindex $row 0] - $row_y0) / $row_height}]) $row
  }
  set swap_rows(y0) $row_y0
  set swap_rows(height) $row_height
  set swap_rows(count) [expr {([lindex $rows end 0] - $row_y0) / $row_height + 1}]
  array unset swap_fills
  array unset swap_runs
  set swap_taken {}
  array unset swap_removed
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} {
      continue
    }
    set box [$inst getBBox]
    set row [expr {([$box yMin] - $row_y0) / $row_height}]
    lappend swap_fills($row) [list [$box xMin] [$box xMax] [$inst getName]]
  }

  # Signal wires on Metal1 and Via1 over fill are held where they are, and would short
  # the pins of a cell put under them, so those sites are not free. Wires on Metal2 over
  # a cell leave its pins few ways up, so each one that crosses a site range counts
  # against it.
  set spacing [[[ord::get_db_tech] findRoutingLayer 1] getSpacing]
  set bottom [[ord::get_db_tech] findRoutingLayer 1]
  set second [[ord::get_db_tech] findRoutingLayer 2]
  array unset swap_second
  array unset swap_second_covered
  array unset swap_second_covered_starts
  # A pin is reached by a via to Metal2, whose pad must keep its spacing from held wires.
  set swap_pin_margin [expr {[$second getSpacing] + 150}]
  array set second_starts {}
  array set second_ends {}
  set shape [odb::new_dbShape]
  set iterator [odb::new_dbWireShapeItr]
  array set blocked {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {$layer eq $second && ![$shape isVia]} {
        set first [expr {int(floor(([$shape yMin] - $row_y0) / double($row_height)))}]
        set last [expr {int(floor(([$shape yMax] - 1 - $row_y0) / double($row_height)))}]
        for {set row $first} {$row <= $last} {incr row} {
          lappend second_starts($row) [$shape xMin]
          lappend second_ends($row) [$shape xMax]
        }
        continue
      }
      if {$layer ne $bottom} {
        continue
      }
      set first [expr {int(floor(([$shape yMin] - $spacing - $row_y0) / double($row_height)))}]
      set last [expr {int(floor(([$shape yMax] + $spacing - $row_y0) / double($row_height)))}]
      for {set row $first} {$row <= $last} {incr row} {
        lappend blocked($row) [list [expr {[$shape xMin] - $spacing}] [expr {[$shape xMax] + $spacing}]]
      }
    }
  }

  foreach row [array names swap_fills] {
    set swap_fills($row) [lsort -integer -index 0 $swap_fills($row)]
    set runs {}
    foreach fill $swap_fills($row) {
      lassign $fill x0 x1
      if {[llength $runs] > 0 && [lindex $runs end 1] == $x0} {
        lset runs end 1 $x1
      } else {
        lappend runs [list $x0 $x1]
      }
    }
    if {[info exists blocked($row)]} {
      set runs [swap_subtract $runs [lsort -integer -index 0 $blocked($row)]]
    }
    if {[info exists second_starts($row)]} {
      set swap_second($row) [list [lsort -integer $second_starts($row)] [lsort -integer $second_ends($row)]]
      set ranges {}
      foreach x0 $second_starts($row) x1 $second_ends($row) {
        lappend ranges [list [expr {$x0 - $swap_pin_margin}] [expr {$x1 + $swap_pin_margin}]]
      }
      set merged {}
      foreach range [lsort -integer -index 0 $ranges] {
        if {[llength $merged] > 0 && [lindex $range 0] <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max([lindex $merged end 1], [lindex $range 1])}]
        } else {
          lappend merged $range
        }
      }
      set swap_second_covered($row) $merged
      set swap_second_covered_starts($row) [lmap range $merged {lindex $range 0}]
    }
    set swap_runs($row) $runs
  }
}

# Parts of sorted, disjoint ranges outside the ranges sorted by their starts.
proc swap_subtract {ranges cuts} {
  set result {}
  set index 0
  foreach range $ranges {
    lassign $range x0 x1
    while {$index < [llength $cuts] && [lindex $cuts $index 1] <= $x0} {
      incr index
    }
    set next $index
    while {$next < [llength $cuts] && [lindex $cuts $next 0] < $x1} {
      lassign [lindex $cuts $next] c0 c1
      if {$c0 > $x0} {
        lappend result [list $x0 $c0]
      }
      set x0 [expr {max($x0, $c1)}]
      incr next
    }
    if {$x0 < $x1} {
      lappend result [list $x0 $x1]
    }
  }
  return $result
}

# Counts the fill cells that a cell at x0..x1 would cut in two, leaving a gap to fill.
proc swap_cut_fills {row x0 x1} {
  global swap_fills
  set cuts 0
  foreach fill $swap_fills($row) {
    lassign $fill f0 f1
    if {($f0 < $x0 && $x0 < $f1) || ($f0 < $x1 && $x1 < $f1)} {
      incr cuts
    }
  }
  return $cuts
}

# Counts the Metal2 wires over the site range x0..x1 of a row.
proc swap_crossings {row x0 x1} {
  global swap_second
  if {![info exists swap_second($row)]} {
    return 0
  }
  lassign $swap_second($row) starts ends
  return [expr {[lsearch -bisect -integer $starts [expr {$x1 - 1}]] - [lsearch -bisect -integer $ends $x0]}]
}

# Tells whether every signal pin of a master placed at x in a row keeps a way up to
# Metal2 that no held Metal2 wire blocks.
proc swap_pins_reachable {master row x} {
  global swap_second_covered swap_second_covered_starts swap_pin_spans
  if {![info exists swap_second_covered($row)]} {
    return 1
  }
  set name [$master getName]
  if {![info exists swap_pin_spans($name)]} {
    set spans {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] == 1} {
            lappend boxes [list [$box xMin] [$box xMax]]
          }
        }
      }
      lappend spans $boxes
    }
    set swap_pin_spans($name) $spans
  }
  foreach boxes $swap_pin_spans($name) {
    set reachable 0
    foreach box $boxes {
      set p0 [expr {$x + [lindex $box 0]}]
      set p1 [expr {$x + [lindex $box 1]}]
      set last [lsearch -bisect -integer $swap_second_covered_starts($row) $p1]
      set first [expr {max(0, $last - 8)}]
      set cuts [lrange $swap_second_covered($row) $first $last]
      if {[llength [swap_subtract [list [list $p0 $p1]] $cuts]] > 0} {
        set reachable 1
        break
      }
    }
    if {!$reachable} {
      return 0
    }
  }
  return 1
}

# Places a new cell in the free sites nearest the point (in database units), in the
# orientation of its row, with a free site on either side. The router can't move the
# held wires round a new cell's pins, and pins that abut another cell's left it hemmed
# in, so each pin must also have a way up to Metal2. Each Metal2 wire over the cell
# costs 10 um, and a fill cell cut in two 1 um, so that cells go where whole fill cells
# make room.
proc swap_place {inst target_x target_y} {
  global swap_rows swap_fills swap_runs swap_taken swap_removed
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cut_cost [expr {1 * $dbu}]
  set crossing_cost [expr {10 * $dbu}]
  set window 80
  set width [[$inst getMaster] getWidth]
  set row_y0 $swap_rows(y0)
  set row_height $swap_rows(height)
  set home [expr {int(($target_y - $row_y0) / $row_height)}]
  set best {}
  set best_cost inf
  for {set step 0} {$step < $swap_rows(count)} {incr step} {
    if {($step - 1) * $row_height > $best_cost} {
      break
    }
    foreach row [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
      if {![info exists swap_runs($row)]} {
        continue
      }
      lassign $swap_rows($row) y row_x0 orient site
      set dy [expr {abs($y + $row_height / 2 - $target_y)}]
      foreach run $swap_runs($row) {
        lassign $run x0 x1
        set x0 [expr {$row_x0 + (($x0 - $row_x0 + $site - 1) / $site + 1) * $site}]
        set x1 [expr {$row_x0 + (($x1 - $row_x0) / $site - 1) * $site}]
        set reach [expr {max(0, $x0 - $target_x, $target_x - $x1)}]
        if {$x1 - $x0 < $width || $dy + $reach >= $best_cost} {
          continue
        }
        set ideal [expr {$row_x0 + round(($target_x - $width / 2 - $row_x0) / double($site)) * $site}]
        set ideal [expr {min(max($ideal, $x0), $x1 - $width)}]
        set low [expr {max($x0, $ideal - $window * $site)}]
        set high [expr {min($x1 - $width, $ideal + $window * $site)}]
        for {set x $low} {$x <= $high} {incr x $site} {
          set cost [expr {abs($x + $width / 2 - $target_x) + $dy + $crossing_cost * [swap_crossings $row $x [expr {$x + $width}]]}]
          if {$cost >= $best_cost || ![swap_pins_reachable [$inst getMaster] $row $x]} {
            continue
          }
          set cost [expr {$cost + $cut_cost * [swap_cut_fills $row $x [expr {$x + $width}]]}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $row $x]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free sites for [$inst getName]"
  }

  lassign $best row x
  lassign $swap_rows($row) y row_x0 orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend swap_taken [list $row $x [expr {$x + $width}]]
  set runs {}
  foreach run $swap_runs($row) {
    lassign $run x0 x1
    if {$x >= $x0 && $x + $width <= $x1} {
      if {$x > $x0} {
        lappend runs [list $x0 $x]
      }
      if {$x + $width < $x1} {
        lappend runs [list [expr {$x + $width}] $x1]
      }
    } else {
      lappend runs $run
    }
  }
  set swap_runs($row) $runs
  set kept {}
  foreach fill $swap_fills($row) {
    if {[lindex $fill 0] < $x + $width && [lindex $fill 1] > $x} {
      lappend swap_removed($row) $fill
    } else {
      lappend kept $fill
    }
  }
  set swap_fills($row) $kept
  swap_join_region $inst
}

# A cell placed inside a placement region joins that region's group, as the cells
# of the unit around it do.
proc swap_join_region {inst} {
  set box [$inst getBBox]
  foreach region [[ord::get_db_block] getRegions] {
    foreach rect [$region getBoundaries] {
      if {[$box xMin] >= [$rect xMin] && [$box xMax] <= [$rect xMax] &&
          [$box yMin] >= [$rect yMin] && [$box yMax] <= [$rect yMax]} {
        foreach group [$region getGroups] {
          $group addInst $inst
        }
        return
      }
    }
  }
}

# Removes the fill cells under the new cells and fills what is left of their sites.
# Returns the names of the fill cells removed.
proc swap_refill {prefix} {
  global swap_rows swap_fills swap_taken swap_removed fill_cells
  set block [ord::get_db_block]
  set masters {}
  foreach name $fill_cells {
    set master [[ord::get_db] findMaster $name]
    lappend masters [list [$master getWidth] $master]
  }
  set masters [lsort -integer -decreasing -index 0 $masters]

  set removed {}
  set count 0
  foreach row [lsort -integer [array names swap_removed]] {
    set cells [lmap taken $swap_taken {expr {[lindex $taken 0] == $row ? [lrange $taken 1 2] : [continue]}}]
    set gaps {}
    foreach fill $swap_removed($row) {
      lassign $fill f0 f1 name
      odb::dbInst_destroy [$block findInst $name]
      lappend removed $name
      set pieces [list [list $f0 $f1]]
      foreach cell $cells {
        lassign $cell c0 c1
        set next {}
        foreach piece $pieces {
          lassign $piece p0 p1
          if {$c1 <= $p0 || $c0 >= $p1} {
            lappend next $piece
            continue
          }
          if {$c0 > $p0} {
            lappend next [list $p0 $c0]
          }
          if {$c1 < $p1} {
            lappend next [list $c1 $p1]
          }
        }
        set pieces $next
      }
      lappend gaps {*}$pieces
    }

    # gaps of neighbouring fill cells are filled as one
    lassign $swap_rows($row) y row_x0 orient
    set joined {}
    foreach gap [lsort -integer -index 0 $gaps] {
      if {[llength $joined] > 0 && [lindex $joined end 1] == [lindex $gap 0]} {
        lset joined end 1 [lindex $gap 1]
      } else {
        lappend joined $gap
      }
    }
    set kept $swap_fills($row)
    foreach gap $joined {
      lassign $gap x x1
      foreach entry $masters {
        lassign $entry width master
        while {$x + $width <= $x1} {
          set name "${prefix}_[incr count]"
          set fill [odb::dbInst_create $block $master $name]
          $fill setOrient $orient
          $fill setLocation $x $y
          $fill setPlacementStatus PLACED
          lappend kept [list $x [expr {$x + $width}] $name]
          incr x $width
        }
      }
      if {$x != $x1} {
        error "a gap of [expr {$x1 - $x}] database units at row $row can't be filled"
      }
    }
    set swap_fills($row) [lsort -integer -index 0 $kept]
  }
  set swap_taken {}
  array unset swap_removed
  puts "fill: removed [llength $removed] cells under the new cells and added $count"
  return $removed
}

# Connections of every net, to tell which nets an edit has changed.
proc swap_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc swap_changed_nets {before after} {
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return [lsort $changed]
}

# Nets that the edits of earlier stages changed, and those of this stage added to them.
proc swap_read_list {path} {
  set channel [open $path r]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return [lmap name $names {expr {$name eq "" ? [continue] : $name}}]
}

proc swap_write_list {path names} {
  set channel [open $path w]
  foreach name $names {
    puts $channel $name
  }
  close $channel
}

# Worst setup and hold of the paths through the edited nets, at each corner.
proc swap_report_edited {names} {
  global timing_corners
  set nets [get_nets -quiet $names]
  puts "paths through [llength $nets] of [llength $names] edited nets"
  foreach corner $timing_corners {
    foreach kind {max min} {
      puts "edited paths, $kind, $corner corner"
      report_checks -path_delay $kind -through $nets -scenes $corner -format end -group_path_count 3 -digits 3
    }
  }
}
