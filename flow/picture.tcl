source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
read_def $::env(DEF)

set options {}
foreach {control value} $::env(PICTURE_OPTIONS) { lappend options -display_option [list $control $value] }
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
save_image -width $width {*}$options $::env(IMAGE)
