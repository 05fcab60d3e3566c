# l2_data_tile timing model of one mode at one corner

source [file join [file dirname [info script]] session.tcl]

# The constraints come without set_driving_cell, which would count the port's driver into
# every arc.
read_constraints $::env(SDC) $::env(SPEF)
write_timing_model -library_name $::env(LIBRARY) -cell_name $design $::env(OUT)
