source flow/settings.tcl
set failures 0

proc verdict {passed item text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] abutment $item: $text"
    if {!$passed} { incr ::failures }
}

proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }

# Length of [from, to] that a list of {low high} intervals leaves uncovered.
proc uncovered {intervals from to} {
    set open 0
    set reach $from
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {$low > $reach} { incr open [expr {min($low, $to) - $reach}] }
        set reach [expr {max($reach, $high)}]
        if {$reach >= $to} break
    }
    if {$reach < $to} { incr open [expr {$to - $reach}] }
    return $open
}

proc check {} {
    set top $::env(TOP)
    set lef $::env(LEF)
    if {![file readable $lef]} { error "cannot read $lef" }

    # SHAPES IN THE TEXT
    # Counted here, so that anything read_lef skips shows up as a difference.
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set named_layers {}
    set pin_rects 0
    set obs_rects 0
    set section ""
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO { set section [expr {[lindex $words 1] eq $top ? "macro" : "other"}] }
            PIN { if {$section eq "macro"} { set section pin } }
            OBS { if {$section eq "macro"} { set section obs } }
            END {
                if {$section eq "pin" && [llength $words] == 2} { set section macro }
                if {$section eq "obs" && [llength $words] == 1} { set section macro }
            }
            LAYER { if {$section in {pin obs}} { dict set named_layers [string trimright [lindex $words 1] ";"] 1 } }
            RECT {
                if {$section eq "pin"} { incr pin_rects }
                if {$section eq "obs"} { incr obs_rects }
            }
        }
    }

    # READ BACK
    read_lef $::tech_lef
    set db [ord::get_db]
    set tech [$db getTech]
    set ::dbu [$tech getDbUnitsPerMicron]
    set unknown [lmap layer [dict keys $named_layers] { if {[$tech findLayer $layer] ne "NULL"} continue; set layer }]
    verdict [expr {![llength $unknown]}] layers "[dict size $named_layers] layers named, unknown to the technology: [expr {[llength $unknown] ? $unknown : {none}}]"
    read_lef $lef
    set master [$db findMaster $top]
    if {$master eq "NULL"} { error "$lef holds no macro $top" }
    set read_obs [llength [$master getObstructions]]
    set read_pins 0
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] { incr read_pins [llength [$pin getGeometry]] }
    }
    verdict [expr {$read_obs == $obs_rects && $read_pins == $pin_rects && $obs_rects > 0}] read \
        "read_lef kept $read_obs of $obs_rects obstruction and $read_pins of $pin_rects pin rectangles, class [$master getType]"

    # OUTLINE FROM THE SETTINGS
    set width [expr {round($::frozen_width * $::dbu)}]
    set height [expr {round($::frozen_width / 2.0 * $::dbu)}]
    set notch_x [expr {round((1 - $::notch_width_share) * $::frozen_width * $::dbu)}]
    set notch_y [expr {round((1 - $::notch_height_share) * $::frozen_width / 2.0 * $::dbu)}]
    verdict [expr {[$master getWidth] == $width && [$master getHeight] == $height}] size \
        "[microns [$master getWidth]] by [microns [$master getHeight]] um, the L's bounding box is [microns $width] by [microns $height] um"

    # STAND-IN DESIGN
    # The stand-in comes from a LEF of its own, since the database cannot create a master here.
    set channel [file tempfile standin_lef .lef]
    puts $channel "VERSION 5.8 ;\nMACRO transform_standin\n  CLASS BLOCK ;\n  SIZE [microns [expr {$width - $notch_x}]] BY [microns [expr {$height - $notch_y}]] ;\nEND transform_standin\nEND LIBRARY"
    close $channel
    read_lef $standin_lef
    file delete $standin_lef
    set chip [odb::dbChip_create $db $tech]
    set block [odb::dbBlock_create $chip abutment]
    $block setDieArea [odb::Rect 0 0 $width $height]
    set block_inst [odb::dbInst_create $block $master u_block]
    $block_inst setOrigin 0 0
    $block_inst setPlacementStatus FIRM
    set standin [odb::dbInst_create $block [$db findMaster transform_standin] u_transform]
    $standin setOrigin $notch_x $notch_y
    $standin setPlacementStatus FIRM
    set box [$standin getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right upper
    verdict [expr {$left == $notch_x && $bottom == $notch_y && $right == $width && $upper == $height}] placement \
        "stand-in from ([microns $left] [microns $bottom]) to ([microns $right] [microns $upper]), the notch that the settings give"

    # SHAPES OF THE BLOCK
    # {layer xl yl xh yh kind name} in the design's coordinates; the block sits at the origin.
    lassign [$block_inst getOrigin] origin_x origin_y
    set shapes {}
    foreach shape [$master getObstructions] {
        lappend shapes [list [[$shape getTechLayer] getName] [expr {[$shape xMin] + $origin_x}] [expr {[$shape yMin] + $origin_y}] \
                            [expr {[$shape xMax] + $origin_x}] [expr {[$shape yMax] + $origin_y}] obstruction ""]
    }
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach shape [$pin getGeometry] {
                lappend shapes [list [[$shape getTechLayer] getName] [expr {[$shape xMin] + $origin_x}] [expr {[$shape yMin] + $origin_y}] \
                                    [expr {[$shape xMax] + $origin_x}] [expr {[$shape yMax] + $origin_y}] pin [$term getName]]
            }
        }
    }

    # OVERLAP
    # The instances' boxes overlap by the notch, since SIZE is the L's bounding box, so the
    # abutment is judged by the shapes: none may reach into the stand-in.
    set inside {}
    foreach shape $shapes {
        lassign $shape layer xl yl xh yh kind name
        if {$xl < $right && $xh > $left && $yl < $upper && $yh > $bottom} { lappend inside $shape }
    }
    set examples [lmap shape [lrange $inside 0 2] {
        lassign $shape layer xl yl xh yh kind name
        string cat $kind [expr {$name eq "" ? "" : " $name"}] " on $layer ([microns $xl] [microns $yl]) ([microns $xh] [microns $yh])"
    }]
    verdict [expr {![llength $inside]}] overlap \
        "[llength $inside] of [llength $shapes] shapes lie inside the stand-in[expr {[llength $inside] ? ", such as [join $examples {; }]" : ""}]"

    # FACES
    # The block's shapes on the routing layers up to the top signal layer must run along the whole
    # of the stand-in's west and south edges. Pins on the south face stop short of it, and their
    # windows are open on their own layer, so the faces are judged over those layers together.
    set top_signal [lindex [split $::route_signal_layers -] end]
    set covered {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        lappend covered [$layer getName]
        if {[$layer getName] eq $top_signal} break
    }
    set west {}
    set south {}
    foreach shape $shapes {
        lassign $shape layer xl yl xh yh
        if {$layer ni $covered} continue
        if {$xh == $left && $yh > $bottom && $yl < $upper} { lappend west [list [expr {max($yl, $bottom)}] [expr {min($yh, $upper)}]] }
        if {$yh == $bottom && $xh > $left && $xl < $right} { lappend south [list [expr {max($xl, $left)}] [expr {min($xh, $right)}]] }
    }
    set layers "[lindex $covered 0] to [lindex $covered end]"
    set open [uncovered $west $bottom $upper]
    verdict [expr {$open == 0}] west_face "shapes on $layers end on x = [microns $left] over all but [microns $open] um of its [microns [expr {$upper - $bottom}]] um"
    set open [uncovered $south $left $right]
    verdict [expr {$open == 0}] south_face "shapes on $layers end on y = [microns $bottom] over all but [microns $open] um of its [microns [expr {$right - $left}]] um"

    # TRANSFORM LINK PINS
    # They face the stand-in's south edge, short of it by the notch clearance of the pin plan.
    set patterns {}
    foreach {group spec} $::pin_groups {
        if {[lindex $spec 0] eq "notch_south"} { lappend patterns {*}[lindex $spec 4] }
    }
    set gap [expr {round($::pin_notch_clearance * $::dbu)}]
    set facing 0
    set astray {}
    foreach shape $shapes {
        lassign $shape layer xl yl xh yh kind name
        if {$kind ne "pin" || ![llength [lmap pattern $patterns { if {![string match $pattern $name]} continue; set pattern }]]} continue
        if {$xl >= $left && $xh <= $right && $yh <= $bottom && $yh >= $bottom - $gap} { incr facing } else { lappend astray $name }
    }
    verdict [expr {$facing > 0 && ![llength $astray]}] link_pins \
        "$facing pins of [join $patterns { }] end within [microns $gap] um below the stand-in's south edge, [llength $astray] elsewhere[expr {[llength $astray] ? " ([lrange $astray 0 2])" : ""}]"
}

if {[catch check message]} {
    puts "FAIL abutment: $message"
    exit 1
}
puts "abutment: $failures failed"
exit [expr {$failures ? 1 : 0}]
