# SRAM antenna gate areas

# The kit's SRAM LEFs state no gate area, so the antenna checker would pass
# any wire into an SRAM. Take the area from the run-time LEF copies, once
# for each pin, since the database keeps a model that an earlier stage gave.
foreach lef $route_sram_lefs {
    set channel [open $lef]
    set text [read $channel]
    close $channel
    regexp {MACRO\s+(\S+)} $text -> master_name
    set master [[ord::get_db] findMaster $master_name]
    set pins 0
    foreach {match pin area} [regexp -all -inline {PIN\s+(\S+)\s+DIRECTION\s+INPUT\s*;\s*ANTENNAGATEAREA\s+(\S+)\s*;} $text] {
        set mterm [$master findMTerm $pin]
        if {![$mterm hasDefaultAntennaModel]} {
            [$mterm createDefaultAntennaModel] addGateAreaEntry $area
        }
        incr pins
    }
    puts "antenna: $pins input pins of $master_name with a gate area"
}
