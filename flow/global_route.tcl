source flow/open_corners.tcl
source flow/stage_report.tcl

# GLOBAL ROUTE
# Overflow is judged here rather than by the router's own stop, so that the database and the
# congestion report of a crowded run stay for a look.
with_output_to_variable routing {
    global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt -verbose
}
puts $routing
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routing -> horizontal vertical overflow]} {
    error "the global router printed no congestion total"
}

# ANTENNAS
# ASAP7's technology LEF states no antenna rules and the kit has no diode, so the check finds
# nothing here and the repair only stands ready for a kit that has them.
set antennas [check_antennas -report_file $stage_dir/antennas.rpt]
if {$antennas > 0} {
    repair_antennas
    set antennas [check_antennas -report_file $stage_dir/antennas.rpt]
}

estimate_parasitics -global_routing
stage_report global_route [list overflow $overflow antenna_violations $antennas]

write_db $stage_dir/global_route.odb
write_def $stage_dir/global_route.def
write_guides $stage_dir/global_route.guide
if {$overflow > 0} { error "global routing overflows by $overflow tracks; see $stage_dir/congestion.rpt" }
