source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNITS
# Highlight group, legend text, colour of that group and instance name patterns. The first unit whose
# pattern matches takes the cell, so the two units inside the scheduler stand before it. The gui's
# sixteen highlight colours are fixed, so the legend's colours are copied from a picture of them.
set units {
    0  "reference builder, predictor" #00ff00 {u_reference_builder.*}
    1  "Hadamard cost"                #ffff00 {u_unit_scheduler.u_hadamard_cost.*}
    2  "transform link"               #00ffff {u_unit_scheduler.u_transform_link.*}
    12 "unit scheduler"               #ffbfcc {u_unit_scheduler.*}
    3  "offset statistics"            #ff00ff {u_sao_statistics.*}
    4  "offset decision"              #ff0000 {u_sao_decision.*}
    8  "stores"                       #ffa600 {u_source_store.* u_row_buffer_access.* u_recon_store_access.*}
    7  "source and mode inputs"       #0000ff {u_src_input.* u_mode_input.* u_mode_mapper.* u_mode_ram.*}
    10 "output stage"                 #bfff00 {u_output_stage.*}
    11 "AHB registers"                #008080 {u_ahb_registers.*}
}
set buffer_patterns {clkbuf_* hold* rebuffer* load_slew* input* output* scan_in_buffer* scan_out_buffer*}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Synthesis leaves about two thirds of the cells with a bare number for a name (_123_), and the
# repair renames some logic (remap12). Those cells join the unit of the nearest named cell that
# they feed, through buffers, found by a search back from the named cells.
set queue {}
foreach inst [$block getInsts] {
    if {[$inst isPhysicalOnly]} { continue }
    set name [$inst getName]
    if {[matches $name $buffer_patterns]} {
        set kind($inst) buffer
        continue
    }
    foreach {group text color patterns} $units {
        if {[matches $name $patterns]} {
            set unit($inst) $group
            lappend queue $inst
            break
        }
    }
    if {![info exists unit($inst)] && [regexp {^(_[0-9]+_|remap[0-9]+)$} $name]} { set kind($inst) logic }
}

while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [info exists seen($net)]} { continue }
            set seen($net) 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { continue }
            set source [$driver getInst]
            if {![info exists kind($source)] || [info exists unit($source)]} { continue }
            set unit($source) $unit($inst)
            lappend next $source
        }
    }
    set queue $next
}

# Logic that feeds only ports takes the unit of a cell that drives it.
set changed 1
while {$changed} {
    set changed 0
    foreach inst [array names kind] {
        if {$kind($inst) ne "logic" || [info exists unit($inst)]} { continue }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} { continue }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [info exists unit([$driver getInst])]} {
                set unit($inst) $unit([$driver getInst])
                set changed 1
                break
            }
        }
    }
}

set count_none 0
foreach inst [array names kind] {
    if {$kind($inst) eq "logic" && ![info exists unit($inst)]} { incr count_none }
}
foreach {group text color patterns} $units { set count($group) 0 }
foreach inst [array names unit] {
    if {[$inst isBlock]} { continue }
    gui::highlight_inst [$inst getName] $unit($inst)
    incr count($unit($inst))
}
foreach {group text color patterns} $units { puts [format "%-30s %7d cells" $text $count($group)] }
puts [format "%-30s %7d cells" "buffers" [llength [lsearch -all [array get kind] buffer]]]
puts [format "%-30s %7d cells" "logic reaching no unit" $count_none]

# DISPLAY
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# MACROS
# Labelled by store and bank, from the instance patterns of the floorplan.
set store_tags {row_buffer RB source SRC recon REC param_luma PL param_chroma PC modes MODE}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} { continue }
    foreach {store entry} $stores {
        lassign $entry master pattern
        if {![string match $pattern [$inst getName]]} { continue }
        set bank ""
        regexp {\[([0-9]+)\\?\]} [$inst getName] -> bank
        set box [$inst getBBox]
        gui::add_label [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
            "[dict get $store_tags $store]$bank" center white 13
    }
}

# PIN GROUPS
# A ruler along each group's span, a few microns outside its edge, named after the group.
set die [$block getDieArea]
set offset 4.0
foreach {group entry} $pin_groups {
    lassign $entry edge from to layer ports
    set low ""
    set high ""
    foreach bterm [$block getBTerms] {
        if {![matches [$bterm getName] $ports]} { continue }
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set along [expr {$edge in {east west} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
            set across [expr {$edge in {east west} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
            if {$low eq "" || $along < $low} { set low $along }
            if {$high eq "" || $along > $high} { set high $along }
        }
    }
    if {$low eq ""} { error "pin group $group matches no port" }
    set low [microns $low]
    set high [microns $high]
    set across [microns $across]
    switch $edge {
        north - notch_south { gui::add_ruler $low [expr {$across + $offset}] $high [expr {$across + $offset}] $group }
        south { gui::add_ruler $low [expr {$across - $offset}] $high [expr {$across - $offset}] $group }
        east { gui::add_ruler [expr {$across + $offset}] $low [expr {$across + $offset}] $high $group }
        west { gui::add_ruler [expr {$across - $offset}] $low [expr {$across - $offset}] $high $group }
    }
}

# LEGEND
# Drawn in the notch, which belongs to the transform block and holds no cells.
set legend_x [expr {[microns [$die xMax]] * (1 - $notch_width_share) + 20}]
set legend_y [expr {[microns [$die yMax]] - 8}]
set step 6.5
foreach {group text color patterns} $units {
    gui::add_label $legend_x $legend_y "$text" "bottom left" $color 14
    set legend_y [expr {$legend_y - $step}]
}
gui::add_label $legend_x $legend_y "grey: clock tree, hold, repair and port buffers" "bottom left" #b0b0b0 14
set legend_y [expr {$legend_y - $step}]
gui::add_label $legend_x $legend_y "RB row buffer, SRC source, REC recon, PL/PC offset parameters" "bottom left" white 12

set margin 20
save_image -width $::env(PICTURE_WIDTH) \
    -area [list [expr {[microns [$die xMin]] - $margin}] [expr {[microns [$die yMin]] - $margin}] \
               [expr {[microns [$die xMax]] + $margin}] [expr {[microns [$die yMax]] + $margin}]] \
    $::env(IMAGE)
exit
