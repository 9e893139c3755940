source flow/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(FROM_DB)
foreach lib [concat $slow_libs $sram_libs] { read_liberty $lib }
read_sdc $::env(SDC)
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# PORT BUFFERS
# Each port meets one buffer, placed by its pin, so the logic behind it sees a known driver and
# load. The test controls are held by case analysis, which buffer_ports passes over, so they are
# let free meanwhile.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
set_case_analysis 0 [get_ports {scan_en test_mode}]

# GLOBAL PLACEMENT
# A first placement, which the scan chains are stitched along.
global_placement -timing_driven -routability_driven -density $place_density
report_design_area

write_db $stage_dir/global_place.odb
write_def $stage_dir/global_place.def
