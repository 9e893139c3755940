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
# The SRAMs' supply pins run on M4. The core's M5 straps, 5.4 um apart, cross the register file
# only once a rail, and its whole current then went through one strap, so the macros get
# their own M5 straps at a closer pitch, tied to the M4 pins below and the M6 straps above.
# Their grid covers the macro alone. With the halo in it the core's M5 straps stopped short of
# the rails beside the macros, and those rails had no via up.
set sram_strap_width 0.12
set sram_strap_pitch 2.16
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsearch -all -inline -not $sram_masters fakeregfile_64x64] \
    -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 0.54 \
    -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# REGISTER FILE GRID
# The register file draws 8.7 mW on 8.4 x 28 um, mostly its two clock pins, and one M7 strap of
# each rail crossed it. Its drop from the pins to M8 was 20 mV of the 27 mV at its pin node, in
# the vias up to M7 and along its one M7 strap, so it gets M6 and M7 straps as close as its M5.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0 0 0 0}
foreach layer {M5 M6 M7} width [list $sram_strap_width 0.288 0.288] {
    add_pdn_stripe -grid regfile -layer $layer -width $width -pitch $sram_strap_pitch -offset 0.54 \
        -spacing [expr {$sram_strap_pitch / 2 - $width}]
}
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch [dict get $power_cut_pitch M6]
add_pdn_connect -grid regfile -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/pdn.odb
write_def $stage_dir/pdn.def
