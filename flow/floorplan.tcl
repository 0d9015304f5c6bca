# Ferrol-MME floorplan

source [file dirname [info script]]/kit.tcl
set out $::env(BUILD_DIR)/floorplan
file mkdir $out

# Read the netlist
read_verilog $::env(BUILD_DIR)/synth/$synth_top.v
link_design $synth_top
set db [ord::get_db]
set block [ord::get_db_block]

# Round up to a grid
proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Find the macros
set coef_master [$db findMaster [lindex $kit_sram_masters 0]]
set upper_master [$db findMaster [lindex $kit_sram_masters 1]]
set coef_width [um [$coef_master getWidth]]
set coef_height [um [$coef_master getHeight]]
set upper_width [um [$upper_master getWidth]]
set upper_height [um [$upper_master getHeight]]
set lanes {}
set upper {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getMaster] eq $coef_master && [regexp {^u_coef\\?\[(\d+)\\?\]} $name -> lane]} {
        dict set lanes $lane $inst
    } elseif {[$inst getMaster] eq $upper_master} {
        foreach unit $floorplan_upper_row {
            if {[string match "$unit.*" $name]} {
                dict set upper $unit $inst
            }
        }
    }
}
if {[dict size $lanes] != 6 || [dict size $upper] != 3} {
    puts "floorplan: expected six coefficient macros and three others, found [dict size $lanes] and [dict size $upper]"
    exit 1
}
set macro_area [expr {6 * $coef_width * $coef_height + 3 * $upper_width * $upper_height}]
puts [format "floorplan: macros %.0f um2 (coefficient %.2f x %.2f, other %.2f x %.2f)" \
    $macro_area $coef_width $coef_height $upper_width $upper_height]

# Sum cell area by region, with each flop at the size of its scan twin.
# The outline is sized from the regions of the rows arrangement, and the
# region table follows the arrangement in use.
proc region_of {unit table default} {
    foreach {region patterns} $table {
        foreach pattern $patterns {
            if {[string match $pattern $unit]} {
                return $region
            }
        }
    }
    return $default
}
set cells {}
set areas {}
set table_cells {}
set table_areas {}
foreach {region patterns} $floorplan_sizing_regions {
    dict set cells $region 0
    dict set areas $region 0.0
}
foreach {region patterns} $floorplan_regions {
    dict set table_cells $region 0
    dict set table_areas $region 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regsub {__df([rsx]tp_\d)$} [$master getName] {__sdf\1} twin_name]} {
        set twin [$db findMaster $twin_name]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set unit [lindex [split [$inst getName] .] 0]
    set found [region_of $unit $floorplan_sizing_regions $floorplan_default_region]
    dict incr cells $found
    dict set areas $found [expr {[dict get $areas $found] + $area}]
    set found [region_of $unit $floorplan_regions $floorplan_default_region]
    dict incr table_cells $found
    dict set table_areas $found [expr {[dict get $table_areas $found] + $area}]
}
set logic_area [tcl::mathop::+ {*}[dict values $areas]]

# Size the free area for the utilization target. Taps take one site in
# twice their distance along every row, and spares a share of all
# standard cells.
set tap_share [expr {$floorplan_site_width / (2.0 * $floorplan_tap_distance)}]
set spare_factor [expr {$floorplan_spare_share / (1.0 - $floorplan_spare_share)}]
set free_area [expr {$logic_area * (1 + $spare_factor) / ($floorplan_utilization - $tap_share * (1 + $spare_factor))}]
set growth [expr {($free_area * $floorplan_utilization) / $logic_area}]
puts [format "floorplan: logic %.0f um2 with scan flops, %.0f um2 with taps and spares, free area %.0f um2" \
    $logic_area [expr {$logic_area * $growth}] $free_area]

# Set the width by the upper band. It holds the three smaller macros with
# a channel on each face, and ends at the notch.
set margin_x [snap $floorplan_core_margin $floorplan_site_width]
set margin_y [snap $floorplan_core_margin $floorplan_row_height]
set channel $floorplan_min_channel
set halo $floorplan_halo
set upper_band_width [expr {3 * $upper_width + 4 * $channel + 2 * $margin_x}]
set die_width [snap [expr {$upper_band_width / (1.0 - $floorplan_notch_width)}] [expr {2 * $floorplan_site_width}]]

# Size the channels along the port-0 faces for the port-0 buses: each
# macro's read data (dout0) runs to the configuration unit, beside the
# write data, address and mask that the macros of a row share. Horizontal
# tracks count met3 in full and half of met1, whose other half the cells'
# pins take, and the buses may use floorplan_channel_use of them.
proc port0_nets {master count} {
    set outputs 0
    set inputs 0
    foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        if {[string match dout0* $pin]} {
            incr outputs
        } elseif {[regexp {^(din0|addr0|wmask0|csb0|web0)} $pin]} {
            incr inputs
        }
    }
    return [expr {$count * $outputs + $inputs}]
}
set tech [$db getTech]
set horizontal_tracks [expr {0.5 / [um [[$tech findLayer met1] getPitch]] + 1.0 / [um [[$tech findLayer met3] getPitch]]}]
set south_nets [port0_nets $coef_master 3]
set south_channel [snap [expr {max($floorplan_min_channel, $south_nets / ($floorplan_channel_use * $horizontal_tracks) + $floorplan_halo)}] $floorplan_row_height]
set north_nets [port0_nets $upper_master 3]
set north_channel [snap [expr {max($floorplan_min_channel, $north_nets / ($floorplan_channel_use * $horizontal_tracks) + $floorplan_halo)}] $floorplan_row_height]
puts [format "floorplan: north channel %.2f um for %d port-0 nets of the upper macros" $north_channel $north_nets]
puts [format "floorplan: south channel %.2f um for %d port-0 nets at %.2f tracks a um" $south_channel $south_nets $horizontal_tracks]

# Set the height by the utilization target on the L-shaped core
for {set pass 0} {$pass < 20} {incr pass} {
    set core_area [expr {$free_area + $macro_area}]
    set lower_width [expr {$die_width - 2 * $margin_x}]
    set upper_width_core [expr {(1.0 - $floorplan_notch_width) * $die_width - 2 * $margin_x}]
    set die_height [expr {($core_area + 2 * $margin_y * $lower_width) / ((1.0 - $floorplan_notch_height) * $lower_width + $floorplan_notch_height * $upper_width_core)}]

    # Never go below the height that the macro rows need
    set lower_least [expr {(2 * $coef_height + 2 * $channel + $south_channel + 2 * $margin_y) / (1.0 - $floorplan_notch_height)}]
    set upper_least [expr {($upper_height + 2 * $channel) / $floorplan_notch_height}]
    if {max($lower_least, $upper_least) > $die_height} {
        puts [format "floorplan: the macro rows need %.0f um of height, more than the %.0f um that the utilization gives" \
            [expr {max($lower_least, $upper_least)}] $die_height]
        set die_height [expr {max($lower_least, $upper_least)}]
    }
    set die_height [snap $die_height $floorplan_row_height]
    set notch_x [snap [expr {(1.0 - $floorplan_notch_width) * $die_width}] $floorplan_site_width]
    set notch_y [snap [expr {(1.0 - $floorplan_notch_height) * $die_height}] $floorplan_row_height]
    set core_top [expr {$die_height - $margin_y}]
    set core_notch_x [expr {$notch_x - $margin_x}]
    set core_notch_y [expr {$notch_y - $margin_y}]
    set lower_height [expr {$core_notch_y - $margin_y}]
    set upper_height_core [expr {$core_top - $core_notch_y}]

    # Give the spine all of the lower band height that the two outer channels don't need
    set spine [expr {$lower_height - 2 * $coef_height - $channel - $south_channel}]
    set middle [expr {($upper_height_core - $upper_height) / 2.0}]
    if {$spine < $channel || $middle < $channel} {
        puts "floorplan: the bands are too short for their macros (spine $spine um, upper channels $middle um)"
        exit 1
    }

    # Move the upper-band logic that does not fit there at the largest
    # local density to the west strip
    set need {}
    foreach {region patterns} $floorplan_sizing_regions {
        dict set need $region [expr {[dict get $areas $region] * $growth / $floorplan_local_density}]
    }

    # Share the notch corner's logic between the notch's two inner edges by
    # their lengths, because the router port has pins along both. The
    # upper band's east channel takes the share of the west-facing edge.
    set inner_west [expr {$die_height - $notch_y}]
    set inner_south [expr {$die_width - $notch_x}]
    set router_side [expr {[dict get $need notch] * $inner_west / ($inner_west + $inner_south) / $upper_height_core + $halo}]
    set router_side [snap [expr {max($channel, $router_side)}] $floorplan_site_width]
    set upper_room [expr {$core_notch_x - $margin_x - 3 * $channel - $router_side - 3 * $upper_width}]
    set upper_free [expr {($core_notch_x - $margin_x - $channel - $router_side) * $upper_height_core
        - 3 * ($upper_width + 2 * $halo) * ($upper_height + 2 * $halo)}]
    set overflow [expr {max(0.0, [dict get $need upper] - $upper_free)}]

    # Split the spare width of the lower band by the area that each region
    # still needs at the largest local density
    set west_need [expr {[dict get $need west] + $overflow - ($channel - $halo) * $upper_height_core}]
    set notch_need [expr {[dict get $need notch] - ($router_side - $halo) * $upper_height_core}]
    set lane_need [expr {[dict get $need lanes] - 3 * $coef_width * ($lower_height - 2 * $coef_height - 4 * $halo)}]
    set west [expr {max($channel, $west_need / $lower_height + $halo)}]
    set east [expr {max($channel, $notch_need / $lower_height + $halo)}]
    set gap [expr {max($channel, $lane_need / (2.0 * $lower_height) + 2 * $halo)}]
    set spare_width [expr {$lower_width - 3 * $coef_width}]
    set used [expr {$west + 2 * $gap + $east}]
    if {$used <= $spare_width && $upper_room >= 0} {
        break
    }

    # Widen the block by what either band lacks, and size the height again
    set lack [expr {max($used - $spare_width, -$upper_room / (1.0 - $floorplan_notch_width))}]
    set die_width [snap [expr {$die_width + $lack}] [expr {2 * $floorplan_site_width}]]
}
if {$used > $spare_width || $upper_room < 0} {
    puts "floorplan: the bands need more width than the block has after $pass passes"
    exit 1
}

# Share what is left of the lower band in proportion to the channels
set scale [expr {$spare_width / $used}]
set west [snap [expr {$west * $scale}] $floorplan_site_width]
set gap [snap [expr {$gap * $scale}] $floorplan_site_width]
set east [expr {$spare_width - $west - 2 * $gap}]
set upper_gap [expr {($core_notch_x - $margin_x - $channel - $router_side - 3 * $upper_width) / 2.0}]
set upper_gap [expr {floor($upper_gap / $floorplan_site_width) * $floorplan_site_width}]
if {$overflow > 0} {
    set moved [expr {$overflow * $floorplan_local_density / $growth}]
    dict set areas upper [expr {[dict get $areas upper] - $moved}]
    dict set areas west [expr {[dict get $areas west] + $moved}]
    puts [format "floorplan: %.0f um2 of upper-band logic is counted in the west strip" $moved]
}
puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]
puts [format "floorplan: west strip %.2f, lane gaps %.2f, notch corner %.2f and %.2f, spine %.2f, upper channels %.2f, upper gaps %.2f um" \
    $west $gap $east $router_side $spine $middle $upper_gap]

# In the hub arrangement the loop's units (sequencer, transforms,
# mechanical and saturation) sit in a hub after column
# floorplan_hub_column of the coefficient macros. The hub opens into the spine on both sides
# and into the upper band's lower channel, so that the state vector and the
# lane results cross no macro row. The west strip keeps the links only, and
# the upper macros move up to a channel of floorplan_min_channel under the
# top edge, which widens the channel beneath them.
set column_x [list [expr {$margin_x + $west}] [expr {$margin_x + $west + $coef_width + $gap}] \
    [expr {$margin_x + $west + 2 * ($coef_width + $gap)}]]
set hub 0.0
set upper_y [snap [expr {$core_notch_y + $middle}] $floorplan_row_height]
if {$floorplan_arrangement eq "hub"} {
    set link_need [expr {[dict get $table_areas west] * $growth / $floorplan_local_density}]
    set west [snap [expr {max($channel, $link_need / $lower_height) + $halo}] $floorplan_site_width]
    set hub [snap [expr {$spare_width - $west - $gap - $east}] $floorplan_site_width]

    # The notch corner's logic sits in the upper band beside the notch, so
    # the east strip of the lower band keeps only a channel and the rest of
    # its width goes to the west strip. The links fill the west strip, and
    # the vertical wires between the upper band and the spine on the west
    # side run there (run r34 held 9,094 um2 of cells in the 89 um east
    # strip and 27,814 um2 in the 50 um west strip, and r37's detailed
    # routes shorted link and sine wires to the edge of u_coef[3]).
    set east_least [snap [expr {$channel + $halo}] $floorplan_site_width]
    if {$east > $east_least} {
        set west [snap [expr {$west + $east - $east_least}] $floorplan_site_width]
    }
    set east [expr {$spare_width - $west - $hub - $gap}]
    set column_x {}
    set x [expr {$margin_x + $west}]
    for {set column 0} {$column < 3} {incr column} {
        lappend column_x $x
        set x [expr {$x + $coef_width + ($column + 1 == $floorplan_hub_column ? $hub : $gap)}]
    }
    set upper_y [expr {floor(($core_top - $north_channel - $upper_height) / $floorplan_row_height) * $floorplan_row_height}]
    set middle [expr {$upper_y - $core_notch_y}]
    puts [format "floorplan: hub arrangement, west strip %.2f, hub %.2f, lane gap %.2f, notch corner %.2f, channel under the upper macros %.2f um" \
        $west $hub $gap $east $middle]
}
set lane_right [expr {[lindex $column_x 2] + $coef_width}]
set hub_left [expr {[lindex $column_x [expr {$floorplan_hub_column - 1}]] + $coef_width}]
set hub_right [lindex $column_x $floorplan_hub_column]

# Build the L-shaped die and core
set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] $margin_y \
    [expr {$die_width - $margin_x}] $core_notch_y $core_notch_x $core_notch_y \
    $core_notch_x $core_top $margin_x $core_top]
initialize_floorplan -die_area $die -core_area $core -site $kit_site
make_tracks

# Block the notch for placement. The global placer spreads over the bounding
# box of an L-shaped core, and the router-side cells it leaves in the notch
# are then dragged hundreds of um to the nearest row.
odb::dbBlockage_create $block [dbu $core_notch_x] [dbu $core_notch_y] [dbu $die_width] [dbu $die_height]

# Obstruct the notch on every routing layer, so that neither the power
# grid nor the routers put a shape there. The routers see the die's
# bounding box, and the notch lies inside it.
foreach layer {li1 met1 met2 met3 met4 met5} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]
}

# Place the coefficient macros in two rows of three. Row 0 is upright and
# row 1 mirrored, so both read-data faces (dout1) face the spine. No macro
# is flush with the core edge, because every face has pins that can only
# be reached from its own channel.
set row_y [list [expr {$margin_y + $south_channel}] 0]
lset row_y 1 [expr {[lindex $row_y 0] + $coef_height + $spine}]
set placed {}
dict for {lane inst} $lanes {
    set column [expr {$lane % 3}]
    set row [expr {$lane / 3}]
    set x [lindex $column_x $column]
    set y [lindex $row_y $row]
    $inst setOrient [expr {$row == 0 ? "R0" : "MX"}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend placed [$inst getName] $x $y [$inst getOrient]
}

# Place the upper row mirrored, so that its read data faces the lanes
set column 0
foreach unit $floorplan_upper_row {
    set inst [dict get $upper $unit]
    set x [expr {$margin_x + $channel + $column * ($upper_width + $upper_gap)}]
    $inst setOrient MX
    $inst setLocation [dbu $x] [dbu $upper_y]
    $inst setPlacementStatus FIRM
    lappend placed [$inst getName] $x $upper_y [$inst getOrient]
    incr column
}
foreach {name x y orient} $placed {
    puts [format "floorplan: %-24s at %9.3f %9.3f %s" $name $x $y $orient]
}

# Report the region table
set upper_right [expr {$core_notch_x - $router_side}]
set regions [dict create \
    west [list [list $margin_x $margin_y [expr {$margin_x + $west}] $core_notch_y] \
               [list $margin_x $core_notch_y [expr {$margin_x + $channel}] $core_top]] \
    lanes [list [list [expr {$margin_x + $west}] $margin_y $lane_right $core_notch_y]] \
    upper [list [list [expr {$margin_x + $channel}] $core_notch_y $upper_right $core_top]] \
    notch [list [list $lane_right $margin_y [expr {$die_width - $margin_x}] $core_notch_y] \
                [list $upper_right $core_notch_y $core_notch_x $core_top]]]
if {$floorplan_arrangement eq "hub"} {
    dict set regions west [list [list $margin_x $margin_y [expr {$margin_x + $west}] $core_notch_y]]
    dict set regions lanes [list [list [lindex $column_x 0] $margin_y $hub_left $core_notch_y] \
        [list $hub_right $margin_y $lane_right $core_notch_y]]
    dict set regions hub [list [list $hub_left $margin_y $hub_right $core_notch_y]]
    dict set regions upper [list [list $margin_x $core_notch_y $upper_right $core_top]]
}
set keepouts {}
foreach inst [concat [dict values $lanes] [dict values $upper]] {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
        [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
set report [open $out/regions.rpt w]
set header [format "%-8s %8s %12s %12s %12s %8s" region cells "area um2" "at 65% um2" "free um2" density]
puts $report $header
puts "floorplan: $header"
foreach {region patterns} $floorplan_regions {
    set free 0.0
    foreach rect [dict get $regions $region] {
        lassign $rect x0 y0 x1 y1
        set free [expr {$free + ($x1 - $x0) * ($y1 - $y0)}]
        foreach keepout $keepouts {
            lassign $keepout a0 b0 a1 b1
            set dx [expr {min($x1, $a1) - max($x0, $a0)}]
            set dy [expr {min($y1, $b1) - max($y0, $b0)}]
            if {$dx > 0 && $dy > 0} {
                set free [expr {$free - $dx * $dy}]
            }
        }
    }
    set area [expr {[dict get $table_areas $region] * $growth}]
    set line [format "%-8s %8d %12.0f %12.0f %12.0f %7.1f%%" $region [dict get $table_cells $region] \
        $area [expr {$area / $floorplan_local_density}] $free [expr {100.0 * $area / $free}]]
    puts $report $line
    puts "floorplan: $line"
}
close $report

# Block placement softly in the dead-end strips between a macro and the
# core edge and in channels narrower than floorplan_open_channel, so that
# their tracks stay free for the wires that pass through them
set dead_ends [list [list $margin_x $core_notch_y [expr {$margin_x + $channel}] $core_top]]
foreach x $column_x {
    lappend dead_ends [list $x $margin_y [expr {$x + $coef_width}] [lindex $row_y 0]]
}
if {$floorplan_arrangement eq "hub"} {
    lappend dead_ends [list $margin_x [expr {$upper_y + $upper_height}] $upper_right $core_top]
}
set channels [list \
    [list [expr {[lindex $column_x 0] + $coef_width}] $margin_y [lindex $column_x 1] $core_notch_y] \
    [list [expr {[lindex $column_x 1] + $coef_width}] $margin_y [lindex $column_x 2] $core_notch_y]]
for {set column 0} {$column < 2} {incr column} {
    set x [expr {$margin_x + $channel + $column * ($upper_width + $upper_gap) + $upper_width}]
    lappend channels [list $x $upper_y [expr {$x + $upper_gap}] [expr {$upper_y + $upper_height}]]
}

# The strip between the second macro row and the notch is a channel too
lappend channels [list $core_notch_x [expr {[lindex $row_y 1] + $coef_height}] [expr {$die_width - $margin_x}] $core_notch_y]
set blocked {}
foreach rect $channels {
    lassign $rect x0 y0 x1 y1
    if {min($x1 - $x0, $y1 - $y0) < $floorplan_open_channel} {
        lappend blocked $rect
    }
}

# In the hub arrangement the lane gap east of the hub is a corridor for the
# host port-0 network between the notch corner and the first row's port-0
# faces: it joins the strip under the notch to the south channel. In run
# r40 most overflow over u_coef[4] was that network; with the gap blocked
# the first global route fell from 7,583 to 6,447 (run r42).
if {$floorplan_arrangement eq "hub"} {
    lappend blocked [lindex $channels 1]
}
foreach rect [concat $dead_ends $blocked] {
    lassign $rect x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
}
set blocked [expr {[llength $dead_ends] + [llength $blocked]}]
puts "floorplan: $blocked dead-end strips and narrow channels blocked softly for placement"

# Keep the regions and the macro halo with the database for the later stages and checks
dict for {region rects} $regions {
    odb::dbStringProperty_create $block "region $region" $rects
}
odb::dbDoubleProperty_create $block "macro halo" $halo

# Remove rows under the macros and their halos, and add taps
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $floorplan_tap_distance
tapcell -distance $floorplan_tap_distance -tapcell_master $kit_tap

# Place the pins on their edges, each on a track and inside the die
proc place_edge {ports layer edge from to {step 0}} {
    set count [llength $ports]
    if {$step == 0} {
        set step [expr {($to - $from) / ($count + 1.0)}]
    }
    set layer_object [[ord::get_db_tech] findLayer $layer]
    set pitch [ord::dbu_to_microns [$layer_object getPitch]]
    set offset [ord::dbu_to_microns [$layer_object getOffset]]
    set depth 1.0
    set index 1
    foreach port $ports {
        set along [expr {$from + $index * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        lassign $edge side position
        switch $side {
            west  { place_pin -pin_name $port -layer $layer -location [list [expr {$position + $depth / 2}] $along] -pin_size [list $depth 0.3] }
            east  { place_pin -pin_name $port -layer $layer -location [list [expr {$position - $depth / 2}] $along] -pin_size [list $depth 0.3] }
            south { place_pin -pin_name $port -layer $layer -location [list $along [expr {$position + $depth / 2}]] -pin_size [list 0.28 $depth] }
            north { place_pin -pin_name $port -layer $layer -location [list $along [expr {$position - $depth / 2}]] -pin_size [list 0.28 $depth] }
        }
        incr index
    }
}

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Solver links on the west edge of the lower band
set solver_in [concat sol_in_valid sol_in_ready [port_names sol_in_data*]]
set solver_out [concat sol_out_valid sol_out_ready [port_names sol_out_data*]]
set middle_y [expr {($margin_y + $core_notch_y) / 2.0}]
place_edge $solver_in $floorplan_pin_layer_horizontal {west 0} $margin_y $middle_y
place_edge $solver_out $floorplan_pin_layer_horizontal {west 0} $middle_y $core_notch_y

# Router port on the notch's inner edges, within floorplan_router_span of
# the corner, where the router-side channel meets both edges. Below the
# rest of the lower edge lies a macro.
set router_in [concat rtr_in_valid rtr_in_ready [port_names rtr_in_data*]]
set router_out [concat rtr_out_valid rtr_out_ready [port_names rtr_out_data*]]
place_edge $router_in $floorplan_pin_layer_horizontal [list east $notch_x] $notch_y [expr {$notch_y + $floorplan_router_span}]
place_edge $router_out $floorplan_pin_layer_vertical [list north $notch_y] $notch_x [expr {$notch_x + $floorplan_router_span}]

# Clocks, resets and test on the south edge, clk_core in the middle and
# clk_rtr at the east end. In the hub arrangement the middle is the hub's,
# since the first macro row covers the rest of the edge.
set center [expr {$die_width / 2.0}]
set chain_from $margin_x
set chain_to [expr {$die_width - 8 * $margin_x}]
if {$floorplan_arrangement eq "hub"} {
    set center [expr {($hub_left + $hub_right) / 2.0}]
    set chain_from [expr {$hub_left + $halo}]
    set chain_to [expr {$hub_right - $halo}]
}
place_edge {rst_core_n test_mode scan_en} $floorplan_pin_layer_vertical {south 0} [expr {$center - 40}] $center 10
place_edge {clk_core} $floorplan_pin_layer_vertical {south 0} [expr {$center - 1}] $center 1
place_edge {rst_rtr_n clk_rtr} $floorplan_pin_layer_vertical {south 0} [expr {$die_width - 3 * $margin_x}] $die_width 10
set chain_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend chain_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge [lrange $chain_pins 0 15] $floorplan_pin_layer_vertical {south 0} $chain_from [expr {$center - 60}]
place_edge [lrange $chain_pins 16 29] $floorplan_pin_layer_vertical {south 0} [expr {$center + 20}] $chain_to
place_edge [lrange $chain_pins 30 31] $floorplan_pin_layer_vertical {south 0} [expr {$die_width - 7 * $margin_x}] [expr {$die_width - 4 * $margin_x}]

# Write the checkpoint
write_db $out/$synth_top.odb
write_verilog $out/$synth_top.v
