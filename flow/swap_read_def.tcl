# Database of the spliced ECO layout, read from its DEF
source [file dirname [file normalize [info script]]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(SWAP_DEF)
write_db $::env(SWAP_DB)
