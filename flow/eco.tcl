source flow/open_corners.tcl
source flow/stage_report.tcl

# ROUTED PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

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
repair_timing -setup -hold -setup_margin 0 -hold_margin 0 -few_cells -skip_cell_moves
detailed_placement
global_route -end_incremental

# ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $stage_dir/antennas.rpt]
write_db $stage_dir/eco.odb
write_def $stage_dir/eco.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
stage_report eco [list drc_violations $violations antenna_violations $antennas]
if {$violations > 0} { error "$violations router violations are left; see $stage_dir/drc.rpt" }
