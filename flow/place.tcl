source flow/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(FROM_DB)
foreach lib [concat $slow_libs $sram_libs] { read_liberty $lib }
read_sdc $::env(SDC)
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# A first placement, which the scan chains are stitched along.
global_placement -timing_driven -routability_driven -density $place_density
report_design_area

write_db $stage_dir/global_place.odb
write_def $stage_dir/global_place.def
