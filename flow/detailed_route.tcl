source flow/open_corners.tcl
source flow/stage_report.tcl

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $stage_dir/antennas.rpt]
write_db $stage_dir/detailed_route.odb
write_def $stage_dir/detailed_route.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
stage_report detailed_route [list drc_violations $violations antenna_violations $antennas]
