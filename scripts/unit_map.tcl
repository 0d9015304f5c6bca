# Cell positions by unit

read_db $::env(UNIT_MAP_DB)
set block [ord::get_db_block]
set channel [open $::env(UNIT_MAP_OUT) w]
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [ord::dbu_to_microns [$point x]] [ord::dbu_to_microns [$point y]]
}
puts $channel "die $outline"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set box [$inst getBBox]
    set unit [lindex [split [$inst getName] .] 0]
    regsub -all {\\} $unit {} unit
    if {[$master isBlock]} {
        set unit "macro"
    } elseif {[string match spare_* $unit]} {
        set unit "spare"
    }
    puts $channel [format "%s %.2f %.2f %.2f %.2f" $unit [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $channel
