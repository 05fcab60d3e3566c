# One mode's constraints at one corner, written back by the timer after reading them

source [file join [file dirname [info script]] session.tcl]

read_constraints $::env(SDC) $::env(SPEF)
set written $::env(OUT).raw
write_sdc -digits 6 $written

set input [open $written r]
set text [read $input]
close $input
file delete $written
if {[regexp -line {^\s*source\s} $text]} {
    error "write_sdc: $::env(OUT) still sources a file"
}
set output [open $::env(OUT) w]
puts $output "# $level, mode [file rootname [file tail $::env(SDC)]], corner $corner: written back by the timer from $::env(SDC)"
puts -nonewline $output $text
close $output
