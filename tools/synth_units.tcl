# IHP synthesis with every module kept, for the cell count by unit

# Each module is built where it stands, with the timing of the whole design, and
# nothing is optimized across its borders, so every cell belongs to the module
# of the RTL that holds its logic. The rest is the sign-off synthesis unchanged.
set_keep_hierarchy -all -in_place
source [file join [file dirname [info script]] synth_ihp.tcl]

# one flat module whose generated names begin with their module's path
write_netlist -flat -paths [file join $out_dir nse_units.v]
