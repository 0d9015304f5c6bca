# Ferrol-MME synthesis

yosys -import
source [file dirname [info script]]/settings.tcl
set out $::env(BUILD_DIR)/synth
file mkdir $out

# Read the kit as black boxes
read_liberty -lib $kit_cell_lib
foreach lib $kit_sram_libs {
    read_liberty -lib $lib
}

# Elaborate the RTL
puts "synth: reading [llength $::env(RTL_FILES)] RTL files"
read_slang --keep-hierarchy --top $synth_top {*}$::env(RTL_FILES)
hierarchy -check -top $synth_top

# Keep unit boundaries until mapping is done. Flat synthesis would merge
# equal pipeline registers of the six lanes into one flop for the whole
# lane field.
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy $synth_top

# Map generic logic. Multipliers and sums of three or more terms become
# carry-save trees of full adders (maccmap), which adder_map.v maps bit by
# bit, and the final adders keep the parallel-prefix map. Left to ABC, each
# full adder took about 20 two-input gates.
synth -top $synth_top -hieropt -noabc -extra-map +/choices/kogge-stone.v -run begin:fine
maccmap
techmap -map [file dirname [info script]]/adder_map.v t:\$fa
synth -top $synth_top -hieropt -noabc -extra-map +/choices/kogge-stone.v -run fine:

# The transforms and the mechanical unit spell out their Booth rows and
# 3:2 counters in the RTL: find those full adders in the gates and map them
# to the same cells
extract_fa -fa
techmap -map [file dirname [info script]]/adder_map.v t:\$fa
opt -purge

# Map flops and logic at the slow corner
set dont_use {}
foreach pattern [concat $kit_dont_use $synth_dont_use] {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $kit_cell_lib {*}$dont_use
opt
setundef -zero
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_abc_driver"
puts $channel "set_load [expr {$synth_abc_load_ff / 1000.0}]"
close $channel
abc -liberty $kit_cell_lib {*}$dont_use -D $synth_period_ps -constr $constraints -script $synth_abc_script
splitnets
opt_clean -purge

# Name flops after their registers and number the other cells, then
# flatten, so that every cell carries the instance path of its unit (the
# floorplan's region table and the spare groups find cells by it)
yosys rename -wire -suffix _reg t:sky130_fd_sc_hd__df*
# Number in name order. splitnets adds the split wires in the order of
# their memory addresses, which changes from run to run.
sort
yosys rename -enumerate -pattern c%
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Tie constants
hilomap -singleton -hicell {*}[lrange $kit_tie 0 1] -locell [lindex $kit_tie 0] [lindex $kit_tie 2]
insbuf -buf sky130_fd_sc_hd__buf_2 A X
check -assert -mapped
tee -o $out/$synth_top.cells.rpt stat -liberty $kit_cell_lib {*}[concat {*}[lmap lib $kit_sram_libs {list -liberty $lib}]]

# Count cells with and without buffers and ties
set all [llength [tee -q -s result.string select -list $synth_top/t:*]]
set buffers [llength [tee -q -s result.string select -list $synth_top/t:sky130_fd_sc_hd__buf_* $synth_top/t:sky130_fd_sc_hd__clkbuf_*]]
set ties [llength [tee -q -s result.string select -list $synth_top/t:[lindex $kit_tie 0]]]
set flops [llength [tee -q -s result.string select -list $synth_top/t:sky130_fd_sc_hd__df*]]
set summary [open $out/$synth_top.count.rpt w]
foreach {label value} [list cells $all buffers $buffers ties $ties flops $flops "cells without buffers and ties" [expr {$all - $buffers - $ties}]] {
    puts $summary [format "%-32s %8d" $label $value]
    puts [format "synth: %-32s %8d" $label $value]
}
close $summary

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/$synth_top.v
