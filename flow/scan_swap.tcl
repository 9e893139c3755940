source flow/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(FROM_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [$block findBTerm $scan_enable_port]
if {[$scan_enable getNet] eq "NULL"} {
    $scan_enable connect [odb::dbNet_create $block $scan_enable_port]
}
set scan_enable_net [$scan_enable getNet]

# FLOP SWAP
# A flop and its scan twin differ by SE and SI, which the database can't swap in place, so each
# flop is made anew under its own name with its pins on the same nets.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(\w+?)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind vt]} continue
    if {![dict exists $scan_flop_map $kind]} continue
    set twin [$db findMaster [dict get $scan_flop_map $kind]$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable_net
    incr swapped
}
global_connect

set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} { lappend left "[$inst getName] $master" }
}
if {[llength $left]} { error "[llength $left] registers have no scan twin: [lrange $left 0 4]" }
puts "SCAN swapped $swapped flops"

write_db $stage_dir/scan_swap.odb
write_def $stage_dir/scan_swap.def
