# Ferrol-MME: global-route guides that cross a macro's obstructions
#
# Reads a database with global-route guides (MACRO_CROSSINGS_DB) and lists,
# by macro, the nets that have a guide on a layer where the macro's
# abstract obstructs the area that the guide covers, more than one gcell
# inside its outline (flow/macro_crossings.tcl holds the rule). Prints one
# line a macro and a total, and with MACRO_CROSSINGS_LIST the nets by name.
# Fails when the database, its macros or its guides are missing. It judges
# nothing: the count is a figure for the records.
#
# usage: MACRO_CROSSINGS_DB=build/grt/ferrol_mme.odb openroad -exit scripts/macro_crossings.tcl

source [file dirname [info script]]/../flow/macro_crossings.tcl
if {![info exists ::env(MACRO_CROSSINGS_DB)] || ![file exists $::env(MACRO_CROSSINGS_DB)]} {
    puts "macro_crossings: FAIL no database (MACRO_CROSSINGS_DB)"
    exit 1
}
read_db $::env(MACRO_CROSSINGS_DB)
set block [ord::get_db_block]
set guides [macro_crossings_guides $block]
if {$guides == 0} {
    puts "macro_crossings: FAIL the database holds no global-route guides"
    exit 1
}
if {[catch {macro_crossing_nets $block} crossing]} {
    puts "macro_crossings: FAIL $crossing"
    exit 1
}
set total 0
foreach macro [lsort [dict keys $crossing]] {
    set nets [lsort [lmap net [dict get $crossing $macro] {$net getName}]]
    incr total [llength $nets]
    puts "macro_crossings: $macro [llength $nets] nets"
    if {[info exists ::env(MACRO_CROSSINGS_LIST)] && [llength $nets]} {
        puts "macro_crossings:   [join $nets { }]"
    }
}
puts "macro_crossings: $total nets have guides across a macro's obstruction ($guides guides read)"
