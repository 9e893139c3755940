source flow/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $sram_libs] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc area_of {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# CELL AREA AT PLACEMENT START
# Flops grow when they become scan flops after this stage, so the twins' area is counted here.
set cell_area 0.0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[regexp {^(\w+?)(_ASAP7_75t_\w+)$} [$master getName] -> kind vt] && [dict exists $scan_flop_map $kind]} {
        set twin [$db findMaster [dict get $scan_flop_map $kind]$vt]
        set scan_growth [expr {$scan_growth + [area_of $twin] - [area_of $master]}]
    }
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + ([microns [$master getWidth]] + 2 * $halo) * ([microns [$master getHeight]] + 2 * $halo)}]
}

# Taps and end caps take about one tap's area in every tap_distance of row.
set tap_master [$db findMaster $tap_cell]
set row_height [microns [$tap_master getHeight]]
set tap_area_share [expr {[area_of $tap_master] / ($tap_distance * $row_height)}]

# OUTLINE
# The core is the L less the margin. Its free area, the core less macros and halos, is to hold
# the cells at the target utilization, so W grows in steps of the row and site grid until it does.
proc core_area {width} {
    set m $::core_margin
    set height [expr {$width / 2.0}]
    set arm [expr {(1 - $::notch_width_share) * $width}]
    expr {($width - 2 * $m) * ($height * (1 - $::notch_height_share) - 2 * $m) + ($arm - 2 * $m) * $height * $::notch_height_share}
}
set needed [expr {($cell_area + $scan_growth) / $utilization}]
set width [expr {$width_step * floor(sqrt(($needed + $macro_area) / 0.4) / $width_step)}]
while {(1 - $tap_area_share / $utilization) * ([core_area $width] - $macro_area) < $needed} {
    set width [expr {$width + $width_step}]
}
set width [expr {round($width / $width_step) * $width_step}]

# From RTL freeze on the outline is fixed, and the width that the netlist gives is only reported.
if {$frozen_width ne ""} {
    puts "OUTLINE the netlist gives W = [format %.2f $width] um; the outline is frozen at W = $frozen_width um"
    set width $frozen_width
}
set height [expr {$width / 2.0}]
set notch_x [expr {(1 - $notch_width_share) * $width}]
set notch_y [expr {(1 - $notch_height_share) * $height}]
set free_area [expr {[core_area $width] - $macro_area}]
puts "OUTLINE cells [format %.1f $cell_area] um2, scan growth [format %.1f $scan_growth] um2, macros with halos [format %.1f $macro_area] um2"
puts "OUTLINE (cells + growth) / $utilization = [format %.1f $needed] um2, taps add [format %.2f [expr {100 * $tap_area_share}]]% of the free area"
puts "OUTLINE W = [format %.2f $width] um, H = [format %.2f $height] um, L area 0.4 W^2 = [format %.1f [expr {0.4 * $width * $width}]] um2"
puts "OUTLINE core [format %.1f [core_area $width]] um2, free [format %.1f $free_area] um2,\
      cells at [format %.1f [expr {100 * ($cell_area + $scan_growth) / $free_area}]]% before taps"

set m $core_margin
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$notch_y - $m}] \
              [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$height - $m}] $m [expr {$height - $m}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $tracks_script

# MACROS
# Each store's instances by master and name; the bracketed number is its index.
set found {}
foreach {store spec} $stores {
    lassign $spec master_name pattern
    foreach inst $macros {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] ne $master_name || ![string match $pattern $name]} continue
        set index [expr {[regexp {.*\[(\d+)\]} $name -> number] ? $number : 0}]
        if {[dict exists $found $store $index]} { error "two macros for $store $index: $name" }
        dict set found $store $index $inst
    }
}

proc halo_size {inst} {
    set master [$inst getMaster]
    list [expr {[microns [$master getWidth]] + 2 * $::halo}] [expr {[microns [$master getHeight]] + 2 * $::halo}]
}

# Puts a macro with its halo box's lower left near x y and gives back the halo box as placed.
# The macro's y goes onto the M4 grid, so that its pins meet the tracks, and away from the
# core's edge on the side where the band is aligned.
proc put_macro {inst x y orientation downward} {
    set name [$inst getName]
    set grid $::macro_y_grid
    set body_y [expr {($downward ? floor(($y + $::halo) / $grid) : ceil(($y + $::halo) / $grid)) * $grid}]
    place_macro -macro_name $name -location [list [expr {$x + $::halo}] $body_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set_macro_halo -macro_name $name -halo [list $::halo $::halo]
    list [expr {[microns [$box xMin]] - $::halo}] [expr {[microns [$box yMin]] - $::halo}] \
         [expr {[microns [$box xMax]] + $::halo}] [expr {[microns [$box yMax]] + $::halo}]
}

# Widest halo box of a band, for the bands that start beside it.
proc band_depth {band} {
    set depth 0
    foreach slot [lrange [dict get $::macro_bands $band] 1 end] {
        set depth [expr {max($depth, [lindex [halo_size [dict get $::found {*}$slot]] 0])}]
    }
    return $depth
}

set placed {}
set halo_boxes {}
set extents {}
foreach {band spec} $macro_bands {
    set orientation [lindex $spec 0]
    switch $band {
        west       { set x $m; set y $m; set step up }
        south_west { set x [expr {$m + [band_depth west]}]; set y $m; set step right }
        east       { set x [expr {$width - $m}]; set y $m; set step up }
        south_east { set x [expr {$width - $m - [band_depth east]}]; set y $m; set step left }
        north      { set x $m; set y [expr {$height - $m}]; set step right }
        notch_west { set x [expr {$notch_x - $m}]; set y [expr {$notch_y - $m}]; set step up }
        default    { error "unknown macro band $band" }
    }
    foreach slot [lrange $spec 1 end] {
        if {![dict exists $found {*}$slot]} { error "no macro for slot $slot of band $band" }
        set inst [dict get $found {*}$slot]
        lassign [halo_size $inst] box_width box_height
        set left [expr {$step eq "left" || $band in {east notch_west} ? $x - $box_width : $x}]
        set bottom [expr {$band eq "north" ? $y - $box_height : $y}]
        # A north slot that reaches down past the west band starts east of it.
        if {$band eq "north" && $bottom < $west_top && $left < $m + [band_depth west]} {
            set left [expr {$m + [band_depth west]}]
            set pocket [list $m $west_top $left [expr {$height - $m}]]
        }
        lassign [put_macro $inst $left $bottom $orientation [expr {$band eq "north"}]] x0 y0 x1 y1
        if {$band eq "west"} { set west_top $y1 }
        switch $step {
            up    { set y $y1 }
            right { set x $x1 }
            left  { set x $x0 }
        }
        foreach {other box} $halo_boxes {
            lassign $box a0 b0 a1 b1
            if {$x0 < $a1 - 0.01 && $a0 < $x1 - 0.01 && $y0 < $b1 - 0.01 && $b0 < $y1 - 0.01} {
                error "at W $width the halo of [$inst getName] in band $band meets that of [$other getName]"
            }
        }
        lappend halo_boxes $inst [list $x0 $y0 $x1 $y1]
        lappend placed $inst
        dict lappend extents $band $x0 $x1
        puts "MACRO $band $slot [$inst getName] $orientation [format {%.3f %.3f %.3f %.3f} $x0 $y0 $x1 $y1]"
    }
}
foreach inst $macros {
    if {$inst ni $placed} { error "macro [$inst getName] has no slot in the map" }
}


# ROWS AND TAPS
# Rows keep clear of the halos, and pieces too short for a tap are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $row_min_width

# The corner above the west band is closed in by macros, so its rows and their taps go.
proc within {box area} {
    lassign $area x0 y0 x1 y1
    expr {[microns [$box xMin]] >= $x0 - 0.01 && [microns [$box yMin]] >= $y0 - 0.01 &&
          [microns [$box xMax]] <= $x1 + 0.01 && [microns [$box yMax]] <= $y1 + 0.01}
}
if {[info exists pocket]} {
    set dropped 0
    foreach row [$block getRows] {
        if {[within [$row getBBox] $pocket]} { odb::dbRow_destroy $row; incr dropped }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_cell && [within [$inst getBBox] $pocket]} { odb::dbInst_destroy $inst }
    }
    puts "ROWS $dropped rows dropped in the north-west corner [format {%.3f %.3f %.3f %.3f} {*}$pocket]"
}

# INSIDE CORNER
# The transform link's port wires turn round the inside corner. Repair cells that crowded in
# there left router shorts that no reroute cleared, so global placement keeps a square about the
# corner free. The blockage is soft, since the row's taps stand in it.
set corner_x [expr {round(($notch_x - $core_margin) * $dbu)}]
set corner_y [expr {round(($notch_y - $core_margin) * $dbu)}]
set reach [expr {round($corner_keep_out * $dbu)}]
set corner_blockage [odb::dbBlockage_create $block [expr {$corner_x - $reach}] [expr {$corner_y - $reach}] \
                         [expr {$corner_x + $reach}] [expr {$corner_y + $reach}]]
$corner_blockage setSoft

# PINS
# Edges as segments of the die, each running from one end to the other.
set edges [dict create \
    north       [list 0 $height $notch_x $height] \
    notch_south [list $notch_x $notch_y $width $notch_y] \
    east        [list $width 0 $width $notch_y] \
    west        [list 0 0 0 $height] \
    south       [list 0 0 $width 0]]

# Tracks of a layer across an edge, in microns, clear of the power straps on that layer.
proc edge_tracks {layer from to} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$::block findTrackGrid $tech_layer]
    set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
    set keep_out {}
    foreach {strap_layer width pitch offset} $::power_straps {
        if {$strap_layer eq $layer} { set keep_out [list [expr {$::core_margin + $offset}] [expr {$pitch / 2}] [expr {$width / 2 + $::pin_strap_clearance}]] }
    }
    set tracks {}
    foreach place [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
        set place [microns $place]
        if {$place < $from || $place > $to} continue
        if {[llength $keep_out]} {
            lassign $keep_out first step room
            set nearest [expr {$first + round(($place - $first) / $step) * $step}]
            if {abs($place - $nearest) < $room} continue
        }
        lappend tracks $place
    }
    return $tracks
}

# Ports of a group in name and bit order, spread evenly over their stretch of the edge.
proc ports_of {patterns} {
    set ports {}
    foreach pattern $patterns {
        foreach term [$::block getBTerms] {
            set name [$term getName]
            if {[string match $pattern $name] && [$term getSigType] eq "SIGNAL"} { lappend ports $name }
        }
    }
    lsort -unique -dictionary $ports
}

proc place_group {ports edge from to layer} {
    lassign [dict get $::edges $edge] x0 y0 x1 y1
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set wire [microns [$tech_layer getWidth]]
    set vertical [expr {$x0 == $x1}]
    set start [expr {$vertical ? $y0 + $from * ($y1 - $y0) : $x0 + $from * ($x1 - $x0)}]
    set end [expr {$vertical ? $y0 + $to * ($y1 - $y0) : $x0 + $to * ($x1 - $x0)}]
    set tracks [edge_tracks $layer $start $end]
    # The router takes the notch for an obstruction, so pins on its faces stop short of it.
    set gap [expr {$edge in {notch_south notch_west} ? $::pin_notch_clearance : 0}]
    set count [llength $ports]
    if {$count > [llength $tracks] / 2} { error "$count pins need more than the [llength $tracks] tracks of $layer on $edge" }
    set pitch [expr {double([llength $tracks]) / $count}]
    set index 0
    foreach port $ports {
        set track [lindex $tracks [expr {int(($index + 0.5) * $pitch)}]]
        incr index
        if {$vertical} {
            set inward [expr {$x0 == 0 ? $::pin_length / 2 : $x0 - $::pin_length / 2 - $gap}]
            place_pin -pin_name $port -layer $layer -location [list $inward $track] -pin_size [list $::pin_length $wire]
        } else {
            set inward [expr {$y0 == 0 ? $::pin_length / 2 : $y0 - $::pin_length / 2 - $gap}]
            place_pin -pin_name $port -layer $layer -location [list $track $inward] -pin_size [list $wire $::pin_length]
        }
    }
}

foreach {group spec} $pin_groups {
    lassign $spec edge from to layer patterns
    set ports [ports_of $patterns]
    if {![llength $ports]} { error "pin group $group matches no port" }
    place_group $ports $edge $from $to $layer
    puts "PINS $group [llength $ports] on $edge $layer"
}

# The clock enters the south edge in the gap between the two south bands, below the inside corner.
set gap_from [tcl::mathfunc::max {*}[dict get $extents south_west]]
set gap_to [tcl::mathfunc::min {*}[dict get $extents south_east]]
set gap_middle [expr {($gap_from + $gap_to) / 2}]
place_group clk south [expr {($gap_middle - 0.5) / $width}] [expr {($gap_middle + 0.5) / $width}] $clock_pin_layer
puts "PINS clk on south $clock_pin_layer at x [format %.2f $gap_middle], gap [format {%.2f to %.2f} $gap_from $gap_to]"

# RESULT
write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
