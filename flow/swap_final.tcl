# Final stage of the SWAP_ENABLE ECO: the spliced wiring checked, extracted and timed
source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/wires.tcl
source $flow_dir/swap_place.tcl

set output $::env(FLOW_OUTPUT)
set edited [swap_read_list $::env(SWAP_EDITED_NETS)]

check_supplies
check_placement -verbose
set antenna_violations [check_antennas]
puts "antenna violations: $antenna_violations"

save_stage $output
write_verilog -remove_cells $fill_cells $output.v

read_routed_wires $output
report_clock_trees
report_stage_timing
swap_report_edited $edited
