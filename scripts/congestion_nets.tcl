# Nets through the global router's overfull gcell edges inside one box, by the units that
# they join: each net is followed back through buffers and inverters to its logic driver
# and forward to its logic loads, and counted under the driver's and loads' units.

source $::env(CHECK_SETTINGS)
foreach lef [list $tech_lef $cell_lef $macro_lef] {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)
set block [ord::get_db_block]
lassign $::env(CONGESTION_BOX) box_x0 box_y0 box_x1 box_y1

# edges and nets named in the report inside the box
set report [open $::env(CONGESTION_REPORT) r]
set names {}
set edges 0
set net_edges {}
set sources {}
while {[gets $report line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    if {$x1 < $box_x0 || $x0 > $box_x1 || $y1 < $box_y0 || $y0 > $box_y1} {
      continue
    }
    incr edges
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regsub {^net:} $source {} name]} {
        regsub -all {\\} $name {} name
        dict incr net_edges $name
      }
    }
  }
}
close $report
if {$edges == 0} {
  puts "congestion_nets: no overfull edge inside $::env(CONGESTION_BOX)"
  exit 0
}

# units of the standard cells, from the placement picture's table
set cell_units {}
set units_file [open $::env(CONGESTION_UNITS) r]
while {[gets $units_file line] >= 0} {
  if {[string match #* $line] || [string match instance\t* $line]} {
    continue
  }
  lassign [split $line \t] instance unit
  dict set cell_units $instance $unit
}
close $units_file
if {[dict size $cell_units] == 0} {
  puts "FAIL congestion_nets: no cell in $::env(CONGESTION_UNITS)"
  exit 1
}

proc unit_of {inst} {
  global cell_units
  set name [$inst getName]
  if {[dict exists $cell_units $name] && [dict get $cell_units $name] ne "rest"} {
    return [dict get $cell_units $name]
  }
  if {[regexp {^(reset_tree|clkbuf|clkload|memory_clock|memory_input|hold|rebuffer|split|wire|place|input|output)} $name]} {
    return "(buffer $name)"
  }
  if {[regexp {^(u_[a-z_]+(?:_[0-9]+)*)} $name -> unit]} {
    regsub {^(u_port_power|u_mem_power|u_mem_cov|u_mem_tone)_.*} $unit {\1} unit
    if {[string match u_power* $name] && [regexp {g_relay} $name]} {
      return u_power.relay
    }
    return $unit
  }
  return "(top $name)"
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

# logic driver: back through repeaters
proc logic_driver {net} {
  for {set step 0} {$step < 50} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "(port)"
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [unit_of $inst]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [unit_of $inst]
    }
    set net $input
  }
  return "(chain)"
}

# logic loads: forward through repeaters
proc logic_loads {net depth} {
  set units {}
  if {$depth > 50} {
    return $units
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict set units [unit_of $inst] 1
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach unit [dict keys [logic_loads [$output getNet] [expr {$depth + 1}]]] {
            dict set units $unit 1
          }
        }
      }
    } else {
      dict set units [unit_of $inst] 1
    }
  }
  return $units
}

set classes {}
set class_edges {}
set missing 0
dict for {name count} $net_edges {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr missing
    continue
  }
  if {[$net getSigType] eq "CLOCK" || [string match clknet* $name]} {
    set class "clock"
  } else {
    set loads [lsort [dict keys [logic_loads $net 0]]]
    if {[llength $loads] > 3} {
      set loads [concat [lrange $loads 0 2] "+[expr {[llength $loads] - 3}]"]
    }
    set class "[logic_driver $net] -> [join $loads {, }]"
  }
  dict incr classes $class
  dict incr class_edges $class $count
}
puts "congestion_nets: $edges overfull edges inside $::env(CONGESTION_BOX), [dict size $net_edges] nets through them, $missing not in the DEF"
set rows {}
dict for {class count} $classes {
  lappend rows [list $class $count [dict get $class_edges $class]]
}
foreach row [lrange [lsort -integer -decreasing -index 2 $rows] 0 39] {
  puts [format "  %5d nets %5d edge passes  %s" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
}
