# l2_data_tile session: shared procedures, settings and views

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/l2_data_tile/config.tcl
set_thread_count 4
set out $::env(STAGE_DIR)
file mkdir $out

# views
# A stage that starts from a database takes the LEF views from it.
if {[info exists ::env(PREVIOUS)]} {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_db $::env(PREVIOUS)
} else {
    read_libraries {}
    read_lef $bank_lef
}
read_liberty $bank_lib

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    global units
    expr {$value / double($units)}
}

# The partitions in instance-name order, so that bank N is the Nth.
proc bank_instances {} {
    global block bank_master
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $bank_master} {
            lappend names [$inst getName]
        }
    }
    lmap name [lsort -dictionary $names] { $block findInst $name }
}
