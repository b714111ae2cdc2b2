# Routing of the SWAP_ENABLE ECO's nets alone, in a scratch session read from the DEF
# The router also moves the wires of neighbouring nets, clock trunks among them, and
# neither the FIXED wire type nor dont_touch stops it. In this session every other net
# is held as special wiring of the same shapes, which the router only avoids, so that
# the wiring of the edited nets can be spliced into the edited layout afterwards.
source [file dirname [file normalize [info script]]]/settings.tcl
source [file dirname [file normalize [info script]]]/swap_place.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(SWAP_ROUTE_DEF)
set block [ord::get_db_block]

set edited [dict create]
foreach name [swap_read_list $::env(SWAP_EDITED_NETS)] {
  dict set edited $name 1
}

# held nets as special wiring
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held 0
set held_nets {}
set shapes 0
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  # Every edited net is routed anew. Kept wiring of a net that only gained pins was
  # moved by the router into its neighbours' tracks in the column gap.
  if {[dict exists $edited [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
    continue
  }
  # A net of the ECO's that another pass routes is left out of this one.
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] > 1} {
      $net setSpecial
      lappend held_nets $net
    }
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "held $held nets as $shapes special shapes; cleared the wires of $cleared of [dict size $edited] edited nets"

# Where an earlier route of the same nets left a violation against a held wire, that spot
# is kept free on its layer (SWAP_ROUTE_AVOID names the earlier report): the router saw
# the violation but could not move its own wire off it, since the held wire beside it
# lies off the track grid.
if {[info exists ::env(SWAP_ROUTE_AVOID)]} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.5 * $dbu)}]
  set channel [open $::env(SWAP_ROUTE_AVOID) r]
  set avoided 0
  foreach line [split [read $channel] "\n"] {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
        -> x1 y1 x2 y2 name]} {
      continue
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || $name eq "Metal1"} {
      continue
    }
    odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
      [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]
    incr avoided
  }
  close $channel
  puts "avoided $avoided spots of [file tail $::env(SWAP_ROUTE_AVOID)]"
}

# route
# The held wires take their own tracks here, so the flow's layer adjustments, which
# leave room for wires still to come, are not taken again. Metal2 keeps part of its own,
# for the ways into pins, and so does Metal4, whose few free tracks in the column gap
# left two of the new wires on one track where Metal2 had room.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer [dict get {Metal2 0.3 Metal3 0.0 Metal4 0.3 Metal5 0.0} $layer]
}
global_route
# Only violations that involve a net of this pass count: one between a held wire and a
# spot kept free exists in this session alone.
proc violations {report} {
  global edited
  set channel [open $report r]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        if {[dict exists $edited [string map {\\ {}} $name]]} {
          incr count
          break
        }
      }
    }
  }
  close $channel
  return $count
}
set report $::env(FLOW_OUTPUT)_drc.rpt
detailed_route -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_route_layer \
  -output_drc $report -verbose 1
puts "route: [violations $report] violations"

# The scratch DEF carries the edited nets' wiring alone; the held nets' shapes would not
# all go into DEF as special wiring, and the splice takes them from the edited layout.
foreach net $held_nets {
  $net destroySWires
  $net clearSpecial
}
write_def $::env(FLOW_OUTPUT)_scratch.def
