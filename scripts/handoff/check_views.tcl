# Read-back of one level's hand-off views: the abstract and every timing model load beside
# the final netlist, and all three name the same ports. The tile's abstract must also leave
# the northeast quarter free.

source $::env(FLOW_DIR)/lib/common.tcl
set_thread_count 4
set level $::env(LEVEL)
set failed 0

proc verdict {passed text} {
    global failed
    if {$passed} {
        puts "pass $text"
    } else {
        puts "FAIL $text"
        set failed 1
    }
}

proc names_agree {what names expected} {
    set wanted [dict create]
    foreach name $expected {
        dict set wanted $name 1
    }
    set extra {}
    foreach name $names {
        if {[dict exists $wanted $name]} {
            dict unset wanted $name
        } else {
            lappend extra $name
        }
    }
    set missing [dict keys $wanted]
    verdict [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
        "$what: [llength $names] ports, missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
}

# views and netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach file $::env(LEF_FILES) {
    read_lef $file
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach file $::env(LIB_FILES) {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $level
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]

# abstract
set master [[ord::get_db] findMaster $level]
verdict [expr {$master ne "NULL"}] "abstract of $level loaded"
if {$master eq "NULL"} {
    exit 1
}
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend pins [$mterm getName]
    }
}
names_agree "abstract against the netlist" [lsort $pins] $ports

# timing models
foreach file $::env(MODELS) {
    set library [lindex [get_libs -quiet [file rootname [file tail $file]]] 0]
    if {$library eq ""} {
        verdict 0 "[file tail $file] loaded"
        continue
    }
    set cell [get_lib_cells -quiet [get_name $library]/$level]
    if {[llength $cell] == 0} {
        verdict 0 "[file tail $file] holds a cell $level"
        continue
    }
    set names [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
    names_agree "[file tail $file] against the netlist" $names $ports
}

# outline
# The quarter beyond the notch corner must hold no obstruction and no pin shape, and every
# routing layer must stay blocked over the whole L.
if {$level eq "l2_data_tile"} {
    set width [$master getWidth]
    set height [$master getHeight]
    set notch [list [expr {$width / 2}] [expr {$height / 2}] $width $height]
    set intrusions {}
    set area [dict create]
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} {
            lappend intrusions "$layer obstruction"
        }
        dict incr area $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} {
                    lappend intrusions "pin [$mterm getName]"
                }
            }
        }
    }
    verdict [expr {[llength $intrusions] == 0}] "notch quarter free: [llength $intrusions] shapes in it [lrange $intrusions 0 4]"
    set blocked [expr {3 * wide($width) * $height / 4}]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 OVERLAP} {
        set covered [expr {[dict exists $area $layer] ? [dict get $area $layer] : 0}]
        verdict [expr {$covered == $blocked}] [format "%s blocked over %.1f%% of the L" $layer [expr {100.0 * $covered / $blocked}]]
    }
}

if {$failed} {
    exit 1
}
