source flow/open_corners.tcl
source flow/stage_report.tcl

# ROUTED PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
# The port budgets hang on the register nearest the mean clock arrival, which the SDC picks when
# it is read. Read before extraction it picked by estimated wires, and a scan input's hold that
# the flow read at +8.6 ps missed by 2.2 ps at sign-off (run 25). It is read again here, and
# after each extraction below.
read_sdc $::env(SDC)

# REPAIR
# Cells are sized and buffered where they stand, so that only the nets they touch are routed
# again. Only the ends that miss are repaired: the hold margin was kept at the tree stage, and
# padding every end to it anew put 4,000 buffers into the routed rows.
global_route -start_incremental
# scan_en is held constant in func, so repair would pass over its tree, whose slew counts in
# every mode. It is let free while the design rules are repaired.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin 0 -few_cells -skip_cell_moves
detailed_placement
global_route -end_incremental

# ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

# MARKERS
# Repair cells can crowd a spot, such as the inside corner with its port wires, where the
# incremental route leaves shorts. The nets that the markers name lose their wires and are
# routed again around their neighbours, for at most two rounds.
set block [ord::get_db_block]
for {set round 1} {$round <= 2 && $violations > 0} {incr round} {
    set names {}
    set report [open $stage_dir/drc.rpt]
    foreach line [split [read $report] \n] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] { dict set names $name 1 }
    }
    close $report
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO round $round: $violations markers, [dict size $names] nets routed again"
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
}
set antennas [check_antennas -report_file $stage_dir/antennas.rpt]
write_db $stage_dir/eco.odb
write_def $stage_dir/eco.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_sdc $::env(SDC)
stage_report eco [list drc_violations $violations antenna_violations $antennas]
# Markers that are left stand in the summary, and the flow's bars judge them against the open items.
if {$violations > 0} { puts "ECO $violations router violations are left; see $stage_dir/drc.rpt" }
