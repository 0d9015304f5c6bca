# Ports of the hand-off netlist

# Read the ports of a netlist's first module as direction, name, msb and
# lsb, with msb and lsb empty for a single bit
proc netlist_ports {path} {
    set channel [open $path]
    set ports {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
            lappend ports [list $direction $name $msb $lsb]
        } elseif {[regexp {^\s*endmodule\M} $line]} {
            break
        }
    }
    close $channel
    return $ports
}

# Expand the ports to one name a bit
proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port direction name msb lsb
        if {$msb eq ""} {
            lappend bits $name
            continue
        }
        set low [expr {min($msb, $lsb)}]
        set high [expr {max($msb, $lsb)}]
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
    }
    return $bits
}

# Write a top module that holds one instance of the block, with every port
# of the block on a top port of the same name
proc write_top {ports block path} {
    set channel [open $path w]
    puts $channel "module ${block}_top ([join [lmap port $ports {lindex $port 1}] {, }]);"
    foreach port $ports {
        lassign $port direction name msb lsb
        puts $channel [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
    }
    puts $channel "  $block u_block ([join [lmap port $ports {format .%s(%s) [lindex $port 1] [lindex $port 1]}] {, }]);"
    puts $channel "endmodule"
    close $channel
}
