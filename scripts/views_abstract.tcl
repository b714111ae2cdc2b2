# Abstract and netlist of the final layout

source $::env(CHECK_SETTINGS)
foreach lef [list $tech_lef $cell_lef $macro_lef] {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# Every layer that the block uses is obstructed over the whole block, so the chip routes
# over it on TopMetal2 only and reaches the supply pins from there.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
write_verilog $::env(VIEWS_NETLIST)
exit 0
