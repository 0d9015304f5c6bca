# Ferrol-MME: the detailed router's default schedule, one row an iteration
#
# Transcribed by hand from the default strategy table of OpenROAD's
# detailed router (TritonRoute, FlexDR), whose rows are the arguments of
# drt::step_dr: window size in gcells, window offset, maze iterations,
# DRC cost, marker cost and fixed-shape cost (in units of the router's
# shape cost S = 8 and marker cost M = 32), marker decay, rip-up mode
# (0 DRC, 1 ALL, 2 NEARDRC) and whether the route follows the guides. The
# route stage runs rows 0 to drt_first_part_end in the router's own loop
# and the later rows from this table, one step each. The router's own loop
# also widens the window of a non-ALL row while markers grow; the steps do
# not.

set drt_schedule {
    {7  0  3  1  0  1 0.950 1 1}
    {7 -2  3  1  S  1 0.950 1 1}
    {7 -5  3  1  S  1 0.950 1 1}
    {7  0  8  1  1  2 0.950 0 0}
    {7 -1  8  1  1  2 0.950 0 0}
    {7 -2  8  1  1  2 0.950 0 0}
    {7 -3  8  1  1  2 0.950 0 0}
    {7 -4  8  1  1  2 0.950 0 0}
    {7 -5  8  1  1  2 0.950 0 0}
    {7 -6  8  1  1  2 0.950 0 0}
    {7  0  8  2  1  3 0.950 0 0}
    {7 -1  8  2  1  3 0.950 0 0}
    {7 -2  8  2  1  3 0.950 0 0}
    {7 -3  8  2  1  3 0.950 0 0}
    {7 -4  8  2  1  3 0.950 0 0}
    {7 -5  8  2  1  4 0.950 0 0}
    {7 -6  8  2  1  4 0.950 0 0}
    {7 -3  8  1  1  4 0.950 1 0}
    {7  0  8  4  1  4 0.950 0 0}
    {7 -1  8  4  1  4 0.950 0 0}
    {7 -2  8  4  1 10 0.950 0 0}
    {7 -3  8  4  1 10 0.950 0 0}
    {7 -4  8  4  1 10 0.950 0 0}
    {7 -5  8  1  1 10 0.950 2 0}
    {7 -6  8  4  1 10 0.950 0 0}
    {5 -2  8  1  1 10 0.950 1 0}
    {7  0  8  8  2 10 0.950 0 0}
    {7 -1  8  8  2 10 0.950 0 0}
    {7 -2  8  8  2 10 0.950 0 0}
    {7 -3  8  8  2 10 0.950 0 0}
    {7 -4  8  1  1 50 0.950 2 0}
    {7 -5  8  8  2 50 0.950 0 0}
    {7 -6  8  8  2 50 0.950 0 0}
    {3 -1  8  1  1 50 0.950 1 0}
    {7  0  8 16  4 50 0.950 0 0}
    {7 -1  8 16  4 50 0.950 0 0}
    {7 -2  8 16  4 50 0.950 0 0}
    {7 -3  8  1  1 50 0.950 2 0}
    {7 -4  8 16  4 50 0.950 0 0}
    {7 -5  8 16  4 50 0.950 0 0}
    {7 -6  8 16  4 100 0.990 0 0}
    {3 -2  8  1  1 100 0.990 1 0}
    {7  0 16 16  4 100 0.990 0 0}
    {7 -1 16 16  4 100 0.990 0 0}
    {7 -2 16  1  1 100 0.990 2 0}
    {7 -3 16 16  4 100 0.990 0 0}
    {7 -4 16 16  4 100 0.990 0 0}
    {7 -5 16 16  4 100 0.990 0 0}
    {7 -6 16 16  4 100 0.990 0 0}
    {3  0  8  1  1 100 0.990 1 0}
    {7  0 32 32  8 100 0.999 0 0}
    {7 -1 32  1  1 100 0.999 2 0}
    {7 -2 32 32  8 100 0.999 0 0}
    {7 -3 32 32  8 100 0.999 0 0}
    {7 -4 32 32  8 100 0.999 0 0}
    {7 -5 32 32  8 100 0.999 0 0}
    {7 -6 32 32  8 100 0.999 0 0}
    {3 -1  8  1  1 100 0.999 1 0}
    {7  0 64  1  1 100 0.999 2 0}
    {7 -1 64 64 16 100 0.999 0 0}
    {7 -2 64 64 16 100 0.999 0 0}
    {7 -3 64 64 16 100 0.999 0 0}
    {7 -4 64 64 16 100 0.999 0 0}
    {7 -5 64 64 16 100 0.999 0 0}
    {7 -6 64 64 16 100 0.999 0 0}
}

# The drt::step_dr arguments of one row. The DRC and fixed-shape costs are
# multiples of S; the marker cost is a multiple of M, except in rows 1 and
# 2, where the table gives it as S.
proc drt_schedule_row {row} {
    global drt_schedule
    set S 8
    set M 32
    if {$row < 0 || $row >= [llength $drt_schedule]} {
        error "drt_schedule: no row $row"
    }
    lassign [lindex $drt_schedule $row] size offset maze drc marker fixed decay mode guide
    if {$marker eq "S"} {
        set marker_cost $S
    } else {
        set marker_cost [expr {$marker * $M}]
    }
    return [list $size $offset $maze [expr {$drc * $S}] $marker_cost [expr {$fixed * $S}] $decay $mode $guide]
}
