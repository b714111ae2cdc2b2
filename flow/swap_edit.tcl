# Release 1.2 logic edit of release 1.1's routed database: SWAP_ENABLE, its read, the ID
# version and the monitor's gating, each new cell placed in free sites beside its loads
source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/swap_place.tcl

set output $::env(FLOW_OUTPUT)
set max_fanout 8
set lines 8
set pins_before [swap_net_pins]
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
swap_find_free_sites

# registers by their RTL names
set scan_masters [dict values [dict create {*}$scan_twins]]
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters &&
      [regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ ""} [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name in the layout"
  }
  return [dict get $registers $name]
}
proc output_net {inst} {
  return [[$inst findITerm Q] getNet]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [location $inst] ix iy
    set x [expr {$x + $ix / double([llength $insts])}]
    set y [expr {$y + $iy / double([llength $insts])}]
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc driver_location {net} {
  set iterm [driver $net]
  if {$iterm ne "NULL"} {
    return [location [$iterm getInst]]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# half the perimeter round a net's cells
proc span {net} {
  set points [lmap iterm [$net getITerms] {location [$iterm getInst]}]
  if {[llength $points] < 2} {
    return 0
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# distance from a point to the nearest cell on a net
proc nearest_pin {point net} {
  set nearest [distance $point [driver_location $net]]
  foreach iterm [$net getITerms] {
    set nearest [expr {min($nearest, [distance $point [location [$iterm getInst]]])}]
  }
  return $nearest
}

# Nets that carry one signal: the given net and those behind its buffers, delay cells
# and inverter pairs, as repair built them.
proc repeater {master} {
  foreach pattern {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}
# Nets behind delay cells are left out: those cells mend hold on a path, and a new load
# behind one slows it. One behind a delay cell on the core reset took the reset's
# recovery at the slow corner 0.43 ns later.
proc signal_nets {net} {
  lassign [signal_root $net] root inverted
  set paths [list [list $root 0]]
  for {set index 0} {$index < [llength $paths]} {incr index} {
    lassign [lindex $paths $index] next parity
    foreach iterm [$next getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [repeater $master] && ![string match sg13g2_dlygate* $master]} {
        set output [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
        if {$output ne "NULL"} {
          lappend paths [list $output [expr {$parity ^ [string match sg13g2_inv_* $master]}]]
        }
      }
    }
  }
  return [lmap path $paths {expr {[lindex $path 1] == $inverted ? [lindex $path 0] : [continue]}}]
}
# The root of a signal's repeater tree, and whether the net is inverted from it.
proc signal_root {net} {
  set inverted 0
  while {[set iterm [driver $net]] ne "NULL" && [repeater [[[$iterm getInst] getMaster] getName]]} {
    set inst [$iterm getInst]
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
    set net [[lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
  }
  return [list $net $inverted]
}

# Connects a pin of a new cell to a signal, on the net of its repeater tree that has
# room under the fanout limit and is nearest the cell. A net that gets a pin is routed
# again as a whole, and the long ones cross the macro bands, so a quarter of a net's own
# span counts as distance too. Repair keeps its load margin (routed_limit_margin) on the
# fanout limit as well, and split nets of 7 loads, old loads and all, so a net takes new
# loads only up to that reduced limit. Where the nets with room lie 100 um further than
# the nearest one, a new buffer takes over the load of the nearest net that lies nearest
# the cell, and the cell joins that buffer.
set tap_buffers 0
set tap_loads [expr {int($max_fanout * (100 - $routed_limit_margin) / 100.0)}]
proc tap {inst pin net} {
  global block dbu tap_loads tap_buffers new_cells
  set here [location $inst]
  set best NULL
  set best_distance inf
  set nearest NULL
  set nearest_distance inf
  foreach candidate [signal_nets $net] {
    set reach [expr {[nearest_pin $here $candidate] + [span $candidate] / 4}]
    if {$reach < $nearest_distance} {
      set nearest $candidate
      set nearest_distance $reach
    }
    if {[loads $candidate] < $tap_loads && $reach < $best_distance} {
      set best $candidate
      set best_distance $reach
    }
  }
  if {$best eq "NULL" || $best_distance > $nearest_distance + 100 * $dbu} {
    set moved NULL
    set moved_distance inf
    foreach iterm [$nearest getITerms] {
      if {[$iterm isInputSignal] && [distance $here [location [$iterm getInst]]] < $moved_distance} {
        set moved $iterm
        set moved_distance [distance $here [location [$iterm getInst]]]
      }
    }
    set master NULL
    if {[driver $nearest] ne "NULL"} {
      set master [[[driver $nearest] getInst] getMaster]
    }
    if {$master eq "NULL" || ![string match sg13g2_buf_* [$master getName]]} {
      set master [[ord::get_db] findMaster sg13g2_buf_2]
    }
    set buffer [odb::dbInst_create $block $master "swap_tap_buffer_[incr tap_buffers]"]
    swap_place $buffer {*}[centre [list $inst [$moved getInst]]]
    lappend new_cells $buffer
    set best [odb::dbNet_create $block "[$buffer getName]_net"]
    $moved disconnect
    $moved connect $best
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm X] connect $best
    puts "tap: [$buffer getName] on [$nearest getName] takes [[$moved getInst] getName]/[[$moved getMTerm] getName]"
  }
  [$inst findITerm $pin] connect $best
}

# Creates a cell placed near the point, and a net on its output named after it.
set new_cells {}
proc cell {master name point} {
  global block new_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  swap_place $inst {*}$point
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [odb::dbNet_create $block "${name}_net"]
    }
  }
  return $inst
}
proc out {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}
proc connect {inst pins} {
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
}

# Puts a new cell's output on a register's D pin; returns the net that drove it.
proc take_data {flop inst} {
  set data [$flop findITerm D]
  set old [$data getNet]
  $data disconnect
  $data connect [out $inst]
  return $old
}

# clock domain of a register: the port at the root of its clock
proc clock_port {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return ""
    }
    set source [$iterm getInst]
    set master [[$source getMaster] getName]
    if {$master in $::clock_gate_masters} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan chains in order, from each scan_in port to its scan_out, through the
# buffers, delay cells and inverter pairs of repair.
proc scan_next {net} {
  set paths [list [list $net 0]]
  for {set index 0} {$index < [llength $paths]} {incr index} {
    lassign [lindex $paths $index] net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {!$inverted && ($pin eq "SCD" || ($master eq $::scan_lockup_master && $pin eq "D"))} {
        return [list element $inst]
      }
      set flip [string match sg13g2_inv_* $master]
      if {$flip || [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend paths [list [$term getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {!$inverted && [string match "$::scan_out_port*" [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
  }
  error "scan path from [[lindex $paths 0 0] getName] ends nowhere"
}
proc scan_chains {} {
  global block scan_chains scan_in_port
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set order {}
    while {1} {
      lassign [scan_next $net] kind element
      if {$kind eq "port"} {
        break
      }
      lappend order $element
      set net [[lindex [lmap term [$element getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
    }
    lappend chains $order
  }
  return $chains
}
proc report_chains {chains title} {
  puts "scan chains $title"
  set chain 0
  foreach order $chains {
    set flops [llength [lmap element $order {expr {[[$element getMaster] getName] eq $::scan_lockup_master ? [continue] : 1}}]]
    puts [format "chain %d: %d flops" $chain $flops]
    incr chain
  }
}
set chains_before [scan_chains]
report_chains $chains_before before

# taps
set reg_valid [output_net [register u_apb.reg_valid]]
set reg_write [output_net [register u_apb.reg_write]]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set address($bit) [output_net [register "u_apb.reg_address\[$bit\]"]]
}
for {set line 0} {$line < $lines} {incr line} {
  set write_data($line) [output_net [register "u_apb.reg_write_data\[$line\]"]]
  set read_flop($line) [register "u_regs.reg_read_data\[$line\]"]
  set pending_flop($line) [register "u_monitor.pending\[$line\]"]
}
for {set pair 0} {$pair < $lines / 2} {incr pair} {
  set gate [$block findInst "u_monitor.g_pair\\\[$pair\\\].u_pair_gate.u_gate"]
  if {$gate eq "NULL"} {
    error "no clock gate of pair $pair"
  }
  set judged($pair) [[$gate findITerm $clock_gate_enable] getNet]
}
set reset [[[register {u_regs.remove_threshold[0]}] findITerm RESET_B] getNet]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# SWAP_ENABLE registers
# Synthesis keeps each bit inverted (Q = ~swap_enable, reset to 0, so every line is
# enabled), and the layout takes the same registers so that they match by name.
set register_cluster [centre [concat \
  [lmap line [lsort -integer [array names read_flop]] {set read_flop($line)}] \
  [lmap line [lsort -integer [array names write_data]] {[driver $write_data($line)] getInst}]]]
for {set line 0} {$line < $lines} {incr line} {
  set flop [cell [lindex $scan_masters 0] "u_regs.swap_enable\\\[$line\\\]\$_DFFE_PP1P_" $register_cluster]
  set enable_flop($line) $flop
  set enable_n($line) [[$flop findITerm Q] getNet]
  $enable_n($line) rename "swap_enable_n_$line"
  tap $flop RESET_B $reset
  tap $flop SCE $scan_enable
}

# address decode
# A5 and A0 share the test of address bits 11 to 5 and 3 for zero.
set address_flops [lmap bit [lsort -integer [array names address]] {[driver $address($bit)] getInst}]
set decode_point [centre $address_flops]
set upper_low [cell sg13g2_nor4_1 swap_address_upper_low $decode_point]
foreach pin {A B C D} bit {5 6 7 8} {
  tap $upper_low $pin $address($bit)
}
set upper_high [cell sg13g2_nor4_1 swap_address_upper_high $decode_point]
foreach pin {A B C D} bit {9 10 11 3} {
  tap $upper_high $pin $address($bit)
}
set valid_zero [cell sg13g2_and3_1 swap_valid_zero $decode_point]
connect $valid_zero [list A [out $upper_low] B [out $upper_high]]
tap $valid_zero C $reg_valid

set read_point [centre [lmap line [lsort -integer [array names read_flop]] {set read_flop($line)}]]
set read_enable [cell sg13g2_and3_1 swap_read_enable $read_point]
connect $read_enable [list A [out $valid_zero]]
tap $read_enable B $address(2)
tap $read_enable C $address(4)
set read_enable_n [cell sg13g2_nand3_1 swap_read_enable_n $decode_point]
connect $read_enable_n [list A [out $valid_zero]]
tap $read_enable_n B $address(2)
tap $read_enable_n C $address(4)
set low_zero [cell sg13g2_nor2_1 swap_address_low_zero $decode_point]
tap $low_zero A $address(2)
tap $low_zero B $address(4)
set id_read_n [cell sg13g2_nand2_1 swap_id_read_n $decode_point]
connect $id_read_n [list A [out $valid_zero] B [out $low_zero]]
set write_enable [cell sg13g2_and2_1 swap_write_enable $register_cluster]
connect $write_enable [list A [out $read_enable]]
tap $write_enable B $reg_write

# SWAP_ENABLE write: Q = ~reg_write_data[i] when written at 0x014, else held
for {set line 0} {$line < $lines} {incr line} {
  set flop $enable_flop($line)
  set here [location $flop]
  set data_n [cell sg13g2_inv_1 "swap_write_data_n_$line" $here]
  tap $data_n A $write_data($line)
  set hold [cell sg13g2_mux2_1 "swap_enable_next_$line" $here]
  connect $hold [list A0 $enable_n($line) A1 [out $data_n] S [out $write_enable]]
  take_data $flop $hold
}

# read data: SWAP_ENABLE at 0x014, bits 0 to 7
for {set line 0} {$line < $lines} {incr line} {
  set flop $read_flop($line)
  set here [location $flop]
  set enable [cell sg13g2_inv_1 "swap_read_value_$line" $here]
  connect $enable [list A $enable_n($line)]
  set select [cell sg13g2_mux2_1 "swap_read_data_$line" $here]
  set old [[$flop findITerm D] getNet]
  connect $select [list A0 $old A1 [out $enable] S [out $read_enable]]
  take_data $flop $select
}

# ID version 0x01 to 0x02: bit 8 is cleared and bit 9 set on a read of 0x000
set flop [register {u_regs.reg_read_data[8]}]
set bit_8 [cell sg13g2_and2_1 swap_id_bit_8 [location $flop]]
connect $bit_8 [list A [[$flop findITerm D] getNet] B [out $id_read_n]]
take_data $flop $bit_8
set flop [register {u_regs.reg_read_data[9]}]
set bit_9 [cell sg13g2_a21o_1 swap_id_bit_9 [location $flop]]
connect $bit_9 [list A1 [out $valid_zero] A2 [out $low_zero] B1 [[$flop findITerm D] getNet]]
take_data $flop $bit_9

# 0x014 is mapped now, so its read no longer ends in an error
set flop [register u_regs.reg_error]
set error [cell sg13g2_and2_1 swap_read_error [location $flop]]
connect $error [list A [[$flop findITerm D] getNet] B [out $read_enable_n]]
take_data $flop $error

# monitor: a judged line whose bit is clear is not kept pending
# Each bit goes to the monitor through a buffer beside its register, so that repair
# puts no buffers of its own on the way, where the wires cross the column gap. Where the
# judged enable comes from an inverter, its input is taken with an inverted input, so
# that the clock gate's enable net keeps its wiring: routed anew, its way into the
# small GATE pin among held wires was never found clean.
for {set line 0} {$line < $lines} {incr line} {
  set flop $pending_flop($line)
  set here [location $flop]
  set far [cell sg13g2_buf_2 "swap_enable_to_monitor_$line" [location $enable_flop($line)]]
  connect $far [list A $enable_n($line)]
  set judge_driver [[driver $judged([expr {$line / 2}])] getInst]
  if {[string match sg13g2_inv_* [[$judge_driver getMaster] getName]]} {
    set disabled [cell sg13g2_nor2b_1 "swap_line_disabled_$line" $here]
    tap $disabled A [[$judge_driver findITerm A] getNet]
    connect $disabled [list B_N [out $far]]
  } else {
    set disabled [cell sg13g2_and2_1 "swap_line_disabled_$line" $here]
    tap $disabled A $judged([expr {$line / 2}])
    connect $disabled [list B [out $far]]
  }
  set keep [cell sg13g2_nor2b_1 "swap_pending_next_$line" $here]
  connect $keep [list A [out $disabled] B_N [[$flop findITerm D] getNet]]
  take_data $flop $keep
}

# clock
# The registers hang on one new leaf buffer, driven from the nearest trunk net of clk
# that has room under the fanout limit, as its other leaves are.
set flop_centre [centre [lmap line [lsort -integer [array names enable_flop]] {set enable_flop($line)}]]
set best NULL
set best_distance inf
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk [$net getName]]} {
    continue
  }
  set leaf [[driver $net] getInst]
  set trunk [[$leaf findITerm A] getNet]
  if {[loads $trunk] < $max_fanout && [distance $flop_centre [location $leaf]] < $best_distance} {
    set best $leaf
    set best_distance [distance $flop_centre [location $leaf]]
  }
}
if {$best eq "NULL"} {
  error "no trunk of clk has room for a leaf buffer"
}
set leaf_buffer [odb::dbInst_create $block [$best getMaster] clkbuf_leaf_swap_enable_clk]
swap_place $leaf_buffer {*}$flop_centre
lappend new_cells $leaf_buffer
[$leaf_buffer findITerm A] connect [[$best findITerm A] getNet]
set leaf_net [odb::dbNet_create $block clknet_leaf_swap_enable_clk]
$leaf_net setSigType CLOCK
[$leaf_buffer findITerm X] connect $leaf_net
for {set line 0} {$line < $lines} {incr line} {
  [$enable_flop($line) findITerm CLK] connect $leaf_net
}
puts "clock: leaf buffer [$leaf_buffer getName] ([[$leaf_buffer getMaster] getName]) on [[[$best findITerm A] getNet] getName], beside [$best getName]"

# scan
# The new registers go into one clk segment as one run, between two clk flops of a
# chain and away from its lockup latch, at the link nearest them.
set best {}
set best_cost inf
foreach order $chains_before {
  for {set index 1} {$index < [llength $order]} {incr index} {
    set from [lindex $order [expr {$index - 1}]]
    set to [lindex $order $index]
    if {[[$from getMaster] getName] eq $scan_lockup_master || [[$to getMaster] getName] eq $scan_lockup_master} {
      continue
    }
    if {$index >= 2 && [[[lindex $order [expr {$index - 2}]] getMaster] getName] eq $scan_lockup_master} {
      continue
    }
    if {[clock_port $from CLK] ne $clock_port || [clock_port $to CLK] ne $clock_port} {
      continue
    }
    set cost [expr {[distance $flop_centre [location $from]] + [distance $flop_centre [location $to]]}]
    if {$cost < $best_cost} {
      set best [list $from $to]
      set best_cost $cost
    }
  }
}
lassign $best from to
set link [[$to findITerm SCD] getNet]
set run {}
set remaining [lsort -integer [array names enable_flop]]
set here [location $from]
while {[llength $remaining] > 0} {
  set nearest [lindex [lsort -real -index 1 [lmap line $remaining {list $line [distance $here [location $enable_flop($line)]]}]] 0 0]
  lappend run $nearest
  set here [location $enable_flop($nearest)]
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
}
set previous $link
foreach line $run {
  [$enable_flop($line) findITerm SCD] connect $previous
  set previous $enable_n($line)
}
[$to findITerm SCD] disconnect
[$to findITerm SCD] connect $previous
puts "scan: run of lines $run between [$from getName] ([clock_port $from CLK]) and [$to getName] ([clock_port $to CLK])"
set chains_after [scan_chains]
report_chains $chains_after after

# Release 1.1 gates that the edit leaves without a load are removed.
set removed_gates {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [loads $net] == 0 && [llength [$net getBTerms]] == 0} {
    set iterm [driver $net]
    if {$iterm ne "NULL" && [dict exists $old_insts [[$iterm getInst] getName]]} {
      set had_loads 0
      foreach pin [dict get $pins_before $name] {
        if {![string match "[[$iterm getInst] getName]/*" $pin]} {
          set had_loads 1
        }
      }
      if {$had_loads} {
        lappend removed_gates [[$iterm getInst] getName]
      }
    }
  }
}
foreach name $removed_gates {
  odb::dbInst_destroy [$block findInst $name]
}
puts "gates left without a load and removed: [llength $removed_gates] $removed_gates"

# fill and supplies
set removed_fill [swap_refill swap_fill_edit]
global_connect
check_supplies
check_placement -verbose

set cell_counts [dict create]
foreach inst $new_cells {
  dict incr cell_counts [[$inst getMaster] getName]
}
puts "new cells [llength $new_cells]: $cell_counts"
set edited [swap_changed_nets $pins_before [swap_net_pins]]
puts "edited nets [llength $edited]"
swap_write_list ${output}_nets.txt $edited
swap_write_list ${output}_old_nets.txt [lmap name $edited {expr {[dict exists $pins_before $name] ? $name : [continue]}}]
swap_write_list ${output}_fill.txt $removed_fill
swap_write_list ${output}_removed.txt $removed_gates
swap_write_list ${output}_cells.txt [lmap inst $new_cells {$inst getName}]
swap_write_list ${output}_clock.txt [concat [lmap line [lsort -integer [array names enable_flop]] {$enable_flop($line) getName}] [$leaf_buffer getName]]
set channel [open ${output}_chains.txt w]
foreach title {before after} chains [list $chains_before $chains_after] {
  set chain 0
  foreach order $chains {
    puts $channel "$title $chain [llength [lmap element $order {expr {[[$element getMaster] getName] eq $scan_lockup_master ? [continue] : 1}}]]"
    incr chain
  }
}
close $channel

save_stage $output
write_verilog -remove_cells $fill_cells $output.v
