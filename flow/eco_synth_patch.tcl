source flow/settings.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $sram_libs] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(PATCH)

# PATCH
# The layout stage's edits without scan twins or placement, because this netlist has neither.
foreach item $patch_nets {
    lassign $item name
    odb::dbNet_create $block $name
}

foreach item [concat $patch_registers $patch_gates] {
    lassign $item name master
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "patch: no master $master for $name" }
    odb::dbInst_create $block $cell $name
}

set touched {}
foreach item $patch_connections {
    lassign $item name pin net_name
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} { error "patch: no instance $name or net $net_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: $name has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name 1
}

foreach item $patch_removed {
    lassign $item name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "patch: no instance $name to remove" }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
    }
    odb::dbInst_destroy $inst
}
foreach item $patch_dead_nets {
    lassign $item name
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}

# Every net that the patch touched has exactly one driver, or none and no reader.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set drivers 0
    set readers 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr readers }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr readers }
    }
    if {$drivers != 1 && ($readers > 0 || $drivers > 1)} { error "patch: net $name has $drivers drivers and $readers readers" }
}
puts "PATCH [llength $patch_registers] registers and [llength $patch_gates] gates added,\
    [llength $patch_removed] cells removed, [dict size $touched] nets touched"

write_verilog $::env(VERILOG)
