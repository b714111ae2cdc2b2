# Timing view and parasitics of the final layout at one corner

source $::env(CHECK_SETTINGS)
set corner $::env(VIEWS_CORNER)
if {![dict exists $corner_libs $corner]} {
  puts "Error: no corner $corner in the flow settings"
  exit 1
}

# Only this corner's libraries are loaded, because a session with several corners
# gives every view the slow corner's clock-to-output.
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
foreach lef [list $tech_lef $cell_lef $macro_lef] {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# parasitics
# The kit's extraction rules hold one nominal model. Each corner's SPEF is that
# extraction with the capacitance scaled as sign-off scales it (routed_wire_scale).
source [file dirname [file dirname [file normalize [info script]]]]/flow/wires.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(VIEWS_SPEF).nominal
write_scaled_spef $::env(VIEWS_SPEF).nominal $::env(VIEWS_SPEF) [dict get $routed_wire_scale $corner]
file delete $::env(VIEWS_SPEF).nominal
read_spef $::env(VIEWS_SPEF)

# The constraints come without set_driving_cell, which would add the input driver's
# delay to every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $design $::env(VIEWS_LIB)
exit 0
