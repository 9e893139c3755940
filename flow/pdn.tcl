source flow/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(FROM_DB)

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width pitch offset} $power_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
        -spacing [expr {$pitch / 2 - $width}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
set lower M5
foreach {layer width pitch offset} [lrange $power_straps 4 end] {
    if {[dict exists $power_cut_pitch $lower]} {
        add_pdn_connect -grid core -layers [list $lower $layer] -cut_pitch [dict get $power_cut_pitch $lower]
    } else {
        add_pdn_connect -grid core -layers [list $lower $layer]
    }
    set lower $layer
}

# SRAM GRID
# The SRAMs' supply pins run on M4; the core's M5 straps cross them and take them down.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/pdn.odb
write_def $stage_dir/pdn.def
