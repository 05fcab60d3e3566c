# Synthesis of one partition or top for the layout flow.
# Called from tools.mk with the design in the environment (SYNTH_*).

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count 4

# libraries: slow standard cells first, they set the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
# hardened partitions, read as cells from their own timing views
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
    foreach lib $::env(SYNTH_BLOCK_LIBS) {
        read_liberty $lib
    }
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef -library $lef
}

# Instantiated clock gates (sg13g2_slgcp_1) are kept as written, so the cell is not barred.
# Scan flops come in by the layout flow, which swaps each plain flop for its twin.
# sg13g2_dfrbp_2 and the hold cell stay barred, as in the kit's flow platform.
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*}

# Registers keep their names and stay, also where constant or equal after reset, so that the
# register-by-register checks against the RTL find each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist -flat -noattr $out/$top.v

report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 10 -format full > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
