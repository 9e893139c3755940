source flow/open_corners.tcl
source flow/stage_report.tcl

# FILLERS
filler_placement $filler_cells
check_placement -verbose

# SUPPLIES
# Cells from the tree, the repairs and the fillers join the rails here.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# DATABASE AND NETLIST
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
file copy -force $stage_dir/final.def $::env(FINAL_DEF)
# Fillers and taps have no function, so the netlist leaves them out.
write_verilog -remove_cells [concat $filler_cells $tap_cell] $stage_dir/final.v

# PARASITICS
# The extraction drops the router's patches, so it comes after the database is written.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
read_sdc $::env(SDC)                    ;# port budgets against the extracted clock arrival
stage_report final
