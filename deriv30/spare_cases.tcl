# Case database of the derivative's spare check: the partition's readout buffer 300 um off its
# group, or the top's rate mux latch clocked from the pll_clk leg gate's leaf net

read_db $::env(PREVIOUS)
set block [ord::get_db_block]
set module [$block getName]

switch $module {
    l2_bank_1024 {
        # The group's only buffer, so the kind's reach is the moved cell's.
        set spare [$block findInst spare_readout_buffer_0]
        lassign [$spare getLocation] x y
        set step [expr {300 * [$block getDbUnitsPerMicron]}]
        if {$x + $step > [[$block getCoreArea] xMax]} {
            set step [expr {-$step}]
        }
        $spare setLocation [expr {$x + $step}] $y
        puts "moved [$spare getName] by [expr {$step / [$block getDbUnitsPerMicron]}] um"
    }
    l2_data_tile_1024 {
        set leaf [[[$block findInst u_rate_mux.u_pll_gate.u_cell] findITerm A] getNet]
        set pin [[$block findInst spare_rate_mux_latch_0] findITerm GATE_N]
        $pin disconnect
        $pin connect $leaf
        puts "spare_rate_mux_latch_0/GATE_N on [$leaf getName]"
    }
    default {
        puts "no case for $module"
        exit 1
    }
}

file mkdir [file dirname $::env(CASE_DATABASE)]
write_db $::env(CASE_DATABASE)
