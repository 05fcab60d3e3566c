# l2_data_tile power grid: Metal1 rails, TopMetal1 and TopMetal2 straps, partitions joined from TopMetal2

source $::env(FLOW_DIR)/l2_data_tile/setup.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# supply pins of a turned partition
# The turned banks' TopMetal1 pins run east to west, and the tile's TopMetal2 straps are laid
# exactly along them. Pitch, width and offset are read off bank 2 and must be regular. The
# offset of a strap counts to its centre line.
set turned [lindex [bank_instances] 2]
set transform [$turned getTransform]
set centres {VDD {} VSS {}}
set widths {}
foreach net {VDD VSS} {
    foreach pin [[[$turned getMaster] findMTerm $net] getMPins] {
        foreach shape [$pin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
            set box [odb::Rect]
            $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $box
            if {[$box dx] < [$box dy]} {
                error "grid: a TopMetal1 $net pin of [$turned getName] is not horizontal"
            }
            dict lappend centres $net [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend widths [$box dy]
        }
    }
}
set widths [lsort -unique -integer $widths]
if {[llength $widths] != 1} {
    error "grid: supply pins of [$turned getName] have widths [lmap w $widths { microns $w }]"
}
set pin_width [lindex $widths 0]
set power [lsort -integer [dict get $centres VDD]]
set ground [lsort -integer [dict get $centres VSS]]
set pitch [expr {[lindex $power 1] - [lindex $power 0]}]
foreach list [list $power $ground] {
    foreach a [lrange $list 0 end-1] b [lrange $list 1 end] {
        if {$b - $a != $pitch} {
            error "grid: supply pins of [$turned getName] are not on one pitch"
        }
    }
}
set first_power [lindex $power 0]
set first_ground [lindex $ground 0]
if {$first_ground < $first_power} {
    set first_ground [expr {$first_ground + $pitch}]
}
set pair_spacing [expr {$first_ground - $first_power - $pin_width}]
set core_low_y [[$block getCoreArea] yMin]
set strap_offset [expr {($first_power - $core_low_y) % $pitch}]
puts [format "grid: TopMetal2 straps %.2f um wide, pitch %.2f um, spacing %.2f um, offset %.2f um" \
    [microns $pin_width] [microns $pitch] [microns $pair_spacing] [microns $strap_offset]]

# tile grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width [microns $pin_width] -spacing [microns $pair_spacing] \
    -pitch [microns $pitch] -offset [microns $strap_offset] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# Each partition brings its own grid up to its TopMetal1 pins, so the tile only adds vias
# where its TopMetal2 straps cross or cover them.
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $out grid
