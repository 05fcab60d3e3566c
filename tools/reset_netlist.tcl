# Flat netlist of generic gates of an RTL top, for the reset crossing check.
# Called from reset_crossings.mk with the design in the environment (RESET_*).

set top $::env(RESET_TOP)
set out $::env(RESET_OUT)
set_thread_count 4

foreach lib $::env(RESET_LIBS) {
    read_liberty $lib
}
set libraries [open $out/libraries.txt w]
puts $libraries [join $::env(RESET_LIBS) \n]
close $libraries

# Registers keep their names and stay, also where equal to others (two synchronizers of one
# reset), since the check tells them apart by name and by reset.
set_register_policy keep
set_keep_registers
read_rtl -top $top {*}$::env(RESET_SOURCES)

# The gates after bit-level optimisation: one flip-flop for each register bit, with its
# asynchronous clear or set, and the instantiated kit cells and macros as written.
synthesize -dump opt=$out/$top.gates.v -stop_after opt

set macros {}
foreach lib $::env(RESET_MACRO_LIBS) {
    lappend macros -macro_lib $lib
}
write_json -netlist $out/$top.gates.v -top $top -generic {*}$macros $out/netlist.json
