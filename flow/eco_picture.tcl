source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
read_def $::env(START_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc names {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

# CHANGED CELLS
# The added cells go into the release's layout where the ECO placed them. Highlight group 0 is
# drawn green and group 4 red.
set box {}
proc extend {inst} {
    set bbox [$inst getBBox]
    lappend ::box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}
foreach line [names $::env(ADDED)] {
    lassign $line name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    gui::highlight_inst [$inst getName] 0
    extend $inst
}
foreach name [names $::env(REMOVED)] {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "removed cell $name is not in the release's layout" }
    gui::highlight_inst [$inst getName] 4
    extend $inst
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
# The whole die, or the changed cells with 15 um around them.
set die [$block getDieArea]
set margin 10
set x0 [expr {[$die xMin] / double($dbu) - $margin}]
set y0 [expr {[$die yMin] / double($dbu) - $margin}]
set x1 [expr {[$die xMax] / double($dbu) + $margin}]
set y1 [expr {[$die yMax] / double($dbu) + $margin}]
if {$::env(VIEW) eq "unit"} {
    set margin [expr {15.0 * $dbu}]
    set x0 [expr {([tcl::mathfunc::min {*}[lmap item $box { lindex $item 0 }]] - $margin) / $dbu}]
    set y0 [expr {([tcl::mathfunc::min {*}[lmap item $box { lindex $item 1 }]] - $margin) / $dbu}]
    set x1 [expr {([tcl::mathfunc::max {*}[lmap item $box { lindex $item 2 }]] + $margin) / $dbu}]
    set y1 [expr {([tcl::mathfunc::max {*}[lmap item $box { lindex $item 3 }]] + $margin) / $dbu}]
}
gui::add_label [expr {$x0 + 1}] [expr {$y1 - 2}] "green: cells that ECO 1 adds, red: cells it removes" "top left" white 14
save_image -width 1600 -area [list $x0 $y0 $x1 $y1] $::env(IMAGE)
exit
