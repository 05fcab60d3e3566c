# l2_data_tile power grid: Metal1 rails, TopMetal1 and TopMetal2 straps, partitions joined from TopMetal2

source $::env(FLOW_DIR)/l2_data_tile/setup.tcl

# supply nets
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# supply pins of a turned partition
# The turned banks' TopMetal1 pins run east to west, and the tile's TopMetal2 straps are laid
# exactly along them. Pitch, width and offset are read off bank 2 and must be regular. The
# offset of a strap counts to its centre line. Only the straps that span most of the bank
# count: the partition's grid also leaves short stubs by its edge, which the macro grid's
# vias reach wherever a strap crosses them.
set turned [lindex [bank_instances] 2]
set transform [$turned getTransform]
set span [[$turned getBBox] dx]
set centres {VDD {} VSS {}}
set widths {}
foreach net {VDD VSS} {
    foreach pin [[[$turned getMaster] findMTerm $net] getMPins] {
        foreach shape [$pin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
            set box [odb::Rect]
            $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $box
            if {[$box dx] < $span / 2} continue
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
# A pair starts with whichever net has the nearer partner above it, so that the pair fits
# inside one pitch, as the grid builder requires.
set first_power [lindex $power 0]
set first_ground [lindex $ground 0]
set ground_above [expr {($first_ground - $first_power) % $pitch}]
if {2 * $ground_above <= $pitch} {
    set first_net POWER
    set first_strap $first_power
    set pair_spacing [expr {$ground_above - $pin_width}]
} else {
    set first_net GROUND
    set first_strap $first_ground
    set pair_spacing [expr {$pitch - $ground_above - $pin_width}]
}
set core_low_y [[$block getCoreArea] yMin]
set strap_offset [expr {($first_strap - $core_low_y) % $pitch}]
puts [format "grid: TopMetal2 straps %.2f um wide, pitch %.2f um, spacing %.2f um, offset %.2f um, %s first" \
    [microns $pin_width] [microns $pitch] [microns $pair_spacing] [microns $strap_offset] $first_net]

# upright straps
# The TopMetal1 pairs are placed so that one pair stands inside the port channel of banks 0
# and 1, clear of the partitions, or the short rows of the port buffers there get no strap.
lassign [bank_instances] bank0 bank1
set quarter [microns [[$bank1 getBBox] yMin]]
set channel_low [expr {[microns [[$bank0 getBBox] xMax]] + $strap_clearance}]
set channel_high [expr {$quarter - $strap_clearance}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
if {$channel_low + $pair_width > $channel_high} {
    error "grid: the port channel of banks 0 and 1 holds no TopMetal1 pair"
}
set core_low_x [microns [[$block getCoreArea] xMin]]
set upright_offset [expr {fmod($channel_low + $strap_width / 2 - $core_low_x, $strap_pitch)}]
puts [format "grid: TopMetal1 pairs at offset %.2f um, one in the port channel from %.2f um" \
    $upright_offset $channel_low]

# tile grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $upright_offset
add_pdn_stripe -grid core -layer TopMetal2 -width [microns $pin_width] -spacing [microns $pair_spacing] \
    -pitch [microns $pitch] -offset [microns $strap_offset] -starts_with $first_net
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
