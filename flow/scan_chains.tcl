# Scan chains of nse, stitched by location after a first global placement

set scan_masters [dict values [dict create {*}$scan_twins]]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# flops on the scan enable, by clock domain
set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] [get_full_name $clock]
  }
}
set core_flops {}
set lockup_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[dict exists $domain [$inst getName]] && [dict get $domain [$inst getName]] eq $scan_lockup_clock} {
    lappend lockup_flops $flop
  } else {
    lappend core_flops $flop
  }
}
set flop_count [expr {[llength $core_flops] + [llength $lockup_flops]}]

# Orders flops along a snake through bands of the given height, south to north
# (or north to south when reversed), turning at the end of each band.
proc snake {flops band_height reverse} {
  global core_y0
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int(($y - $core_y0) / $band_height)}]
    set along [expr {$band % 2 == $reverse ? $x : -$x}]
    lappend keyed [list $band $along $flop]
  }
  set order [expr {$reverse ? "-decreasing" : "-increasing"}]
  set keyed [lsort -real -increasing -index 1 $keyed]
  set keyed [lsort -integer $order -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# Tells whether a flop may be a synchronizer's first stage: it is named so, or its data
# comes from a tie cell or from a register of another clock.
proc first_stage {flop} {
  global domain scan_sync_first_stage
  if {[string match $scan_sync_first_stage [$flop getName]]} {
    return 1
  }
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    return 0
  }
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  set own [expr {[dict exists $domain [$flop getName]] ? [dict get $domain [$flop getName]] : ""}]
  return [expr {[dict exists $domain [$driver getName]] && [dict get $domain [$driver getName]] ne $own}]
}

# balanced lengths; the chain whose strip holds the APB flops takes them too
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
}
set core_flops [lsort -real -index 1 $core_flops]
set lockup_chain 0
if {[llength $lockup_flops] > 0} {
  set lockup_x 0.0
  foreach flop $lockup_flops {
    set lockup_x [expr {$lockup_x + [lindex $flop 1] / [llength $lockup_flops]}]
  }
  set first 0
  for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
    incr first [expr {[lindex $lengths $chain] * [llength $core_flops] / $flop_count}]
    if {$lockup_x < [lindex $core_flops $first 1]} {
      break
    }
  }
  set lockup_chain $chain
  if {[llength $lockup_flops] > [lindex $lengths $lockup_chain]} {
    error "[llength $lockup_flops] $scan_lockup_clock flops do not fit a chain of [lindex $lengths $lockup_chain]"
  }
}

# chain order: up the west half of the strip, down the east half
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [lindex $lengths $chain]
  if {$chain == $lockup_chain} {
    set count [expr {$count - [llength $lockup_flops]}]
  }
  set strip [lrange $core_flops $first [expr {$first + $count - 1}]]
  incr first $count
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [snake [lrange $strip 0 [expr {$half - 1}]] $scan_band_height 0] \
    [snake [lrange $strip $half end] $scan_band_height 1]]
  if {$chain == $lockup_chain && [llength $lockup_flops] > 0} {
    # The lockup latch is no scan flop, so a synchronizer's first stage ahead of it
    # would feed two cells. The last pclk flop that is none goes last.
    set lockup_order [snake $lockup_flops $scan_band_height 0]
    set index [expr {[llength $lockup_order] - 1}]
    while {$index > 0 && [first_stage [lindex $lockup_order $index 0]]} {
      incr index -1
    }
    if {$index < [llength $lockup_order] - 1} {
      set lockup_order [concat [lreplace $lockup_order $index $index] [list [lindex $lockup_order $index]]]
    }
    set order [concat $lockup_order [list lockup] $order]
  }

  # A chain must not end on the first stage of a synchronizer, whose output would
  # then reach a port, so the last flop that is none moves to the end.
  set index [expr {[llength $order] - 1}]
  while {$index > 0 && ([lindex $order $index] eq "lockup" || [first_stage [lindex $order $index 0]])} {
    incr index -1
  }
  if {$index < [llength $order] - 1} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }
  lappend chains $order
}

# Returns the net on the output of an element, made if the output is open.
proc output_net {inst} {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
  }
  return [$output getNet]
}

# Removes the cells that drove a net which now has no load, and then theirs in turn.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

# stitching
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block [$scan_in getName]]
  }
  set previous [$scan_in getNet]
  set previous_flop ""
  foreach element [lindex $chains $chain] {
    if {$element eq "lockup"} {
      # The latch is open while the APB clock is low, so the core domain takes the last
      # APB bit half a period after it was launched.
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_master] scan_lockup_latch]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $scan_tie_high 0]] scan_lockup_tie]
      [$tie findITerm [lindex $scan_tie_high 1]] connect [odb::dbNet_create $block scan_lockup_high]
      [$latch findITerm RESET_B] connect [[$tie findITerm [lindex $scan_tie_high 1]] getNet]
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      foreach inst [list $latch $tie] {
        $inst setLocation {*}[$previous_flop getLocation]
        $inst setPlacementStatus PLACED
      }
      set previous [output_net $latch]
      continue
    }
    set flop [lindex $element 0]
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $flop]
    set previous_flop $flop
  }
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} {
    remove_dead_drivers $old
  }
  puts [format "Scan chain %d: %d flops from %s to %s" $chain \
    [llength [lsearch -all -not [lindex $chains $chain] lockup]] \
    [[lindex $chains $chain 0 0] getName] [[lindex $chains $chain end 0] getName]]
}
