# Holds the utilization of the routed partition, cells and macros over its core, to the
# specification's 53% within 2 points. Fill and decap cells do not count.
# Reads LEF_FILES and DEF from the environment, and exits 1 on any miss.

foreach variable {LEF_FILES DEF} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL  $variable is not set"
        exit 1
    }
}
foreach file [concat $::env(LEF_FILES) $::env(DEF)] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        exit 1
    }
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

set target 53.0
set tolerance 2.0

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} && [string match sg13g2_fill_* [$master getName]]
        || [string match sg13g2_decap_* [$master getName]]} {
        incr fill
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
if {$core_area <= 0 || $macro_area <= 0} {
    puts "FAIL  no core or no macros in $::env(DEF)"
    exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set line [format "[$block getName] utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, %d fill cells left out), target %.0f%% within %.0f points" \
    $utilization $cell_area $macro_area $core_area $fill $target $tolerance]
if {abs($utilization - $target) <= $tolerance} {
    puts "pass  $line"
    exit 0
}
puts "FAIL  $line"
exit 1
