source flow/open_corners.tcl
source flow/stage_report.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc worst {side corner} { format %.1f [worst_slack -$side -scene $corner] }

# RELEASE TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_sdc $::env(SDC)
set timing [open $stage_dir/timing.txt w]
puts $timing [format "%-8s %-22s %s" when check "worst slack, ps"]
puts $timing [format "%-8s %-22s %s" before "setup at SS" [worst max slow]]
puts $timing [format "%-8s %-22s %s" before "hold at FF" [worst min fast]]

# START STATE
# Placement status of every cell, so that the release's cells can be locked and set back.
set start_status {}
foreach inst [$block getInsts] { dict set start_status [$inst getName] [$inst getPlacementStatus] }

source $::env(PATCH)
remove_fillers
global_route -start_incremental

# PATCH
set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

foreach item $patch_nets {
    lassign $item name
    odb::dbNet_create $block $name
}

foreach item $patch_registers {
    lassign $item name master sibling
    if {![regexp {^(\w+?)(_ASAP7_75t_\w+)$} $master -> kind vt] || ![dict exists $scan_flop_map $kind]} {
        error "register $name of $master has no scan twin"
    }
    set twin [$db findMaster [dict get $scan_flop_map $kind]$vt]
    set inst [odb::dbInst_create $block $twin $name]
    set near [$block findInst $sibling]
    $inst setLocation {*}[$near getLocation]
}
foreach item $patch_gates {
    lassign $item name master
    odb::dbInst_create $block [$db findMaster $master] $name
}

foreach item $patch_connections {
    lassign $item name pin net_name
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} { error "patch: no instance $name or net $net_name" }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

set removed_cells 0
foreach item $patch_removed {
    lassign $item name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "patch: no instance $name to remove" }
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    odb::dbInst_destroy $inst
    incr removed_cells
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
    if {$net eq "NULL" || [$net isSpecial]} continue
    set drivers [llength [$net getBTerms]]
    set readers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr readers }
    }
    if {$drivers != 1 && ($readers > 0 || $drivers > 1)} { error "patch: net $name has $drivers drivers and $readers readers" }
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
puts "PATCH [llength $patch_registers] registers and [llength $patch_gates] gates added, $removed_cells cells removed, [dict size $touched] nets touched"

# PLACEMENT
# A new cell starts at the mean of the placed cells it connects to, over nets of at most
# twenty pins so that clock and scan enable nets don't pull it; cells that connect only to new
# cells follow them in later passes, and the last passes take larger nets too. Then the new
# cells alone find legal sites.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} { lappend new_cells $inst }
}
set placed {}
foreach pins_limit {20 20 20 20 200 200} {
    foreach inst $new_cells {
        if {[dict exists $placed [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            if {[llength [$net getITerms]] > $pins_limit || [$iterm isClocked]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set name [$neighbour getName]
                if {$neighbour eq $inst || (![dict exists $start_status $name] && ![dict exists $placed $name])} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} { error "new cell [$inst getName] connects to no placed cell" }
}

proc lock_release {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
}
proc unlock_release {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name]} { $inst setPlacementStatus [dict get $::start_status $name] }
    }
}

# DESIGN RULES
# Only the patch's cells and nets may change: everything else is held with dont_touch.
proc hold_release {} {
    set free_cells [lmap inst [$::block getInsts] { if {[dict exists $::start_status [$inst getName]]} continue; $inst getName }]
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_cells $free_cells]
    foreach name [dict keys $::touched] {
        if {[$::block findNet $name] ne "NULL"} { unset_dont_touch [get_nets $name] }
    }
}
proc free_release {} {
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
}

lock_release
detailed_placement
estimate_parasitics -placement
hold_release
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
free_release
detailed_placement
unlock_release
check_placement -verbose

# ROUTE
# The wires of every net whose pins changed go; the router may also take up neighbours' wires.
proc clear_wires {names} {
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
}

proc markers {report} {
    set names {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] { dict set names $name 1 }
    }
    close $file
    dict keys $names
}

# A pin without an access point (DRT-1231) stops the router, also on nets the patch left alone.
# Those nets lose their wires too and the route starts again, as do the nets that markers name
# after a finished route, for at most three rounds.
proc route_patch {label} {
    set report $::stage_dir/drc_$label.rpt
    for {set round 1} {$round <= 4} {incr round} {
        if {[catch {detailed_route -output_drc $report -verbose 1} message]} {
            set names [regexp -all -inline {[^\s:'"]+} [lindex [regexp -inline {DRT-1231.*} $message] 0]]
            puts "ROUTE $label round $round stopped: $message"
            if {![string match *DRT-1231* $message] || $round == 4} { error $message }
            set nets {}
            foreach name $names { if {[$::block findNet $name] ne "NULL"} { lappend nets $name } }
            clear_wires $nets
            continue
        }
        set violations [drt::detailed_route_num_drvs]
        puts "ROUTE $label round $round: $violations violations"
        if {$violations == 0 || $round == 4} { return $violations }
        clear_wires [markers $report]
    }
}

clear_wires [dict keys $touched]
global_route -end_incremental
set violations [route_patch patch]

# TIMING REPAIR
# Setup at SS and hold at FF on the routed wires. A miss gets one round of repair on the
# patch's cells and nets only, without hold padding of ends that pass.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_sdc $::env(SDC)
puts $timing [format "%-8s %-22s %s" routed "setup at SS" [worst max slow]]
puts $timing [format "%-8s %-22s %s" routed "hold at FF" [worst min fast]]
if {[worst_slack -max -scene slow] < 0 || [worst_slack -min -scene fast] < 0} {
    report_checks -path_delay max -scene slow -group_path_count 5 > $stage_dir/setup_before_repair.txt
    report_checks -path_delay min -scene fast -group_path_count 5 > $stage_dir/hold_before_repair.txt
    set before [dict keys $start_status]
    global_route -start_incremental
    hold_release
    repair_timing -setup -hold -setup_margin 0 -hold_margin -0.01 -skip_cell_moves
    free_release
    lock_release
    detailed_placement
    unlock_release
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] { if {![dict exists $start_status [$inst getName]]} { touch [$iterm getNet] } }
    }
    clear_wires [dict keys $touched]
    global_route -end_incremental
    set violations [route_patch repair]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    read_sdc $::env(SDC)
}
set antennas [check_antennas -report_file $stage_dir/antennas.rpt]

puts $timing [format "%-8s %-22s %s" after "setup at SS" [worst max slow]]
puts $timing [format "%-8s %-22s %s" after "hold at FF" [worst min fast]]
report_checks -path_delay max -scene slow -group_path_count 5 > $stage_dir/setup.txt
report_checks -path_delay min -scene fast -group_path_count 5 > $stage_dir/hold.txt

# PATCH PATHS
# The worst paths through the pins of the new cells.
set patch_pins {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend patch_pins [$iterm getName] }
    }
}
foreach {path_delay corner check} {max slow "setup at SS" min fast "hold at FF"} {
    set report $stage_dir/patch_[lindex $check 0].txt
    report_checks -path_delay $path_delay -scene $corner -through [get_pins $patch_pins] -group_path_count 20 > $report
    set file [open $report]
    set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} [read $file]]
    close $file
    set values [lmap {match value} $slacks { set value }]
    puts $timing [format "%-8s %-22s %s" patch $check [format %.1f [tcl::mathfunc::min {*}$values]]]
}
close $timing

write_db $stage_dir/eco1.odb
write_def $stage_dir/eco1.def
stage_report eco1 [list drc_violations $violations antenna_violations $antennas]
if {$violations > 0} { error "ECO $violations router violations are left; see $stage_dir/drc_*.rpt" }
