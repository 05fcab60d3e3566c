# Module of each instance of an RTL top, for the reset crossing check.
# Called from reset_crossings.mk with the design in the environment (RESET_*).

set out $::env(RESET_OUT)
set_thread_count 4

foreach lib $::env(RESET_LIBS) {
    read_liberty $lib
}

# Every module is kept here, so that the linked design still has its instances.
set_keep_hierarchy -all
read_rtl -top $::env(RESET_TOP) {*}$::env(RESET_SOURCES)
link_design

set scopes [open $out/scopes.txt w]
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        puts $scopes "[get_full_name $cell] [get_property $cell ref_name]"
    }
}
close $scopes
