# Read-back of one level's views in the derivative's hand-off set: the abstract and every timing
# model load beside the final netlist and name the same ports. The tile's abstract must also
# leave the notch free, block the whole L, and hold every pin where the pin order puts it.

source $::env(FLOW_DIR)/lib/common.tcl
set_thread_count 4
set module $::env(MODULE)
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
link_design $module
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]

# abstract
set master [[ord::get_db] findMaster $module]
verdict [expr {$master ne "NULL"}] "abstract of $module loaded"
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
    set cell [get_lib_cells -quiet [get_name $library]/$module]
    if {[llength $cell] == 0} {
        verdict 0 "[file tail $file] holds a cell $module"
        continue
    }
    set names [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
    names_agree "[file tail $file] against the netlist" $names $ports
}

if {![info exists ::env(OUTLINE)]} {
    exit $failed
}

# outline
# The bounding square and the notch corner are the plan's. Nothing may stand in the notch, and
# every routing layer must stay blocked over the whole L.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::env(OUTLINE) side notch_x notch_y
set width [$master getWidth]
set height [$master getHeight]
verdict [expr {abs($width - $side * $units) < 1 && abs($height - $side * $units) < 1}] \
    [format "abstract %.2f x %.2f um, bounding square %.2f um" \
        [expr {$width / double($units)}] [expr {$height / double($units)}] $side]
set corner_x [expr {round($notch_x * $units)}]
set corner_y [expr {round($notch_y * $units)}]
set intrusions {}
set area [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMax] > $corner_x && [$box yMax] > $corner_y} {
        lappend intrusions "$layer obstruction"
    }
    dict incr area $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMax] > $corner_x && [$box yMax] > $corner_y} {
                lappend intrusions "pin [$mterm getName]"
            }
        }
    }
}
verdict [expr {[llength $intrusions] == 0}] "notch free: [llength $intrusions] shapes in it [lrange $intrusions 0 4]"
set blocked [expr {wide($width) * $height - wide($width - $corner_x) * ($height - $corner_y)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 OVERLAP} {
    set covered [expr {[dict exists $area $layer] ? [dict get $area $layer] : 0}]
    verdict [expr {$covered == $blocked}] [format "%s blocked over %.1f%% of the L" $layer [expr {100.0 * $covered / $blocked}]]
}

# pin order
# Each port of the pin order must be a pin of the abstract on the same layer, centred within
# 5 nm of the centre that the table gives, and the abstract may have no signal pin besides.
set channel [open $::env(PIN_ORDER) r]
set rows [lsearch -all -inline -not -regexp [split [string trim [read $channel]] \n] {^#}]
close $channel
set header [split [lindex $rows 0] ,]
set listed [dict create]
set moved {}
set absent {}
foreach row [lrange $rows 1 end] {
    set record [dict create]
    foreach key $header value [split $row ,] {
        dict set record $key $value
    }
    set name [dict get $record port]
    dict set listed $name 1
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend absent $name
        continue
    }
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    set placed 0
    foreach box $boxes {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        if {[[$box getTechLayer] getName] eq [dict get $record layer]
            && abs($x - [dict get $record x_um]) <= 0.005 && abs($y - [dict get $record y_um]) <= 0.005} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend moved "$name ([dict get $record layer] [dict get $record x_um] [dict get $record y_um])"
    }
}
set unlisted {}
foreach name $pins {
    if {![dict exists $listed $name]} {
        lappend unlisted $name
    }
}
verdict [expr {[llength $moved] == 0 && [llength $absent] == 0 && [llength $unlisted] == 0}] \
    "pin order against the abstract: [dict size $listed] ports, [llength $moved] elsewhere [join [lrange $moved 0 2] {, }],\
[llength $absent] not in the abstract [lrange $absent 0 4], [llength $unlisted] not in the table [lrange $unlisted 0 4]"

exit $failed
