# Full reports of the worst path of each listed path class, at one mode and corner

source $::env(CHECK_SETTINGS)
source $::env(KIT_TCL)
set corner_name $::env(DETAIL_CORNER)
set corner ""
foreach key {slow typ fast} {
  if {$kit($key,corner) eq $corner_name} {
    set corner $key
  }
}
if {$corner eq ""} {
  puts "FAIL path_classes: the kit has no corner $corner_name"
  exit 1
}

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $::env(PLATFORM_DIR)/lib/[file tail $kit($corner,macro_lib)]
foreach lef [list $tech_lef $cell_lef $macro_lef] {
  read_lef $lef
}
read_def $::env(DETAIL_DEF)

# Sign-off reads the parasitics before the constraints, so that the port budgets count
# from the mean clock arrival of the extracted tree, and again after them, because the
# arrival query keeps the nets' reduced models. We load the design the same way, or our
# input and output paths start from another reference register.
read_spef $::env(DETAIL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DETAIL_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(DETAIL_SPEF)

set out [open $::env(DETAIL_REPORT) w]

# buffers and inverters of the libraries
set buffers {}
foreach cell [get_lib_cells */*] {
  if {[$cell is_buffer] || [$cell is_inverter]} {
    lappend buffers [get_name $cell]
  }
}
puts $out "buffers\t[join [lsort -unique $buffers] \t]"

# one report per requested path: side, startpoint, endpoint
set requests [open $::env(DETAIL_PATHS)]
while {[gets $requests line] >= 0} {
  lassign [split $line \t] side start end
  set end_pin [sta::find_pin $end]
  if {$end_pin eq "NULL"} {
    set end_pin [get_ports -quiet $end]
  }
  set start_pin [sta::find_pin $start]
  if {$start_pin eq "NULL"} {
    set start_pin [get_ports -quiet $start]
    set from [list -from $start_pin]
  } else {
    set from [list -through $start_pin]
  }
  if {$start_pin eq "" || $end_pin eq ""} {
    puts "FAIL path_classes: no pin $start or $end in the layout"
    exit 1
  }
  sta::redirect_string_begin
  set failed [catch {report_checks -path_delay $side {*}$from -to $end_pin \
    -format full_clock_expanded -fields {input_pins fanout} -digits 4} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts "FAIL path_classes: no report of $start to $end: $message"
    exit 1
  }
  puts $out "path\t$side\t$start\t$end"
  puts $out $text
}
close $requests
puts $out "done"
close $out
