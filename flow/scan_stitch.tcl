source flow/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(FROM_DB)
foreach lib [concat $slow_libs $sram_libs] { read_liberty $lib }
read_sdc $::env(SDC)
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches back to, through buffers,
# inverters and clock gates.
proc clock_port {net} {
    set seen 0
    while {$net ne "NULL" && [incr seen] < 100} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The clock gate that drives a flop's clock pin, or the clock net itself for an ungated flop.
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    $net getName
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $clock]} { error "flop [$inst getName] is clocked by '$clock', which has no chains" }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [clock_gate $inst]]
}

# CHAIN ORDER
# The flops of a clock are taken along a snake of horizontal bands, west to east and back,
# and the snake is cut into the clock's chains of equal length.
proc snake {members {height 0}} {
    if {$height == 0} { set height $::scan_band_height }
    set bands {}
    foreach member $members {
        dict lappend bands [expr {int([lindex $member 2] / $height)}] $member
    }
    set order {}
    foreach band [lsort -integer [dict keys $bands]] {
        set way [expr {$band % 2 ? "-decreasing" : "-increasing"}]
        foreach member [lsort -real $way -index 1 [dict get $bands $band]] { lappend order [lindex $member 0] }
    }
    return $order
}

# Each clock gate's flops hang on a subtree of their own, and a hop between two subtrees needs
# hold buffers for the skew between them (2,352 on scan inputs in run 45). So the chain takes the
# flops of one gate together, along their own snake, and the gates in the snake order of their
# centres.
proc gate_snake {members} {
    set gates {}
    foreach member $members { dict lappend gates [lindex $member 3] $member }
    set centres {}
    dict for {gate group} $gates {
        set x [expr {[::tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / [llength $group]}]
        set y [expr {[::tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / [llength $group]}]
        lappend centres [list $gate $x $y]
    }
    set order {}
    foreach gate [snake $centres $::scan_gate_band_height] { lappend order {*}[snake [dict get $gates $gate]] }
    return $order
}

proc ends_on_first_stage {inst} {
    string match $::scan_sync_first_stage [string map {\\ {}} [$inst getName]]
}

# CHAIN ENDS
# A scan output is also timed in func, from its chain's last flop, so a chain that ended where
# the snake was cut, far across the die, missed setup at the port (-99 ps at scan_out[8] after
# the tree, which stopped the repair). Each chain therefore ends on a flop next to its own scan
# output: the clock's flops nearest the test pins are taken out of the snake and handed out by
# height, one to each chain. The hop to it is a scan input, timed only in shift.
proc pin_centre {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc chain_ends {members first count} {
    set outputs {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lassign [pin_centre "$::scan_out_port\[$chain\]"] x y
        lappend outputs [list $chain $x $y]
    }
    set mean_x [expr {[::tcl::mathop::+ {*}[lmap output $outputs { lindex $output 1 }]] / $count}]
    set mean_y [expr {[::tcl::mathop::+ {*}[lmap output $outputs { lindex $output 2 }]] / $count}]
    set near {}
    foreach member $members {
        if {[ends_on_first_stage [lindex $member 0]]} continue
        lassign $member inst x y
        lappend near [list $inst $x $y [expr {abs($x - $mean_x) + abs($y - $mean_y)}]]
    }
    set near [lrange [lsort -real -index 3 $near] 0 [expr {$count - 1}]]
    if {[llength $near] < $count} { error "too few flops to end $count chains" }
    set ends {}
    foreach output [lsort -real -index 2 $outputs] end [lsort -real -index 2 $near] {
        dict set ends [lindex $output 0] [lindex $end 0]
    }
    return $ends
}

set chain 0
set chains {}
foreach {clock count} $scan_chains {
    if {![dict exists $flops $clock]} { error "no flops on clock $clock" }
    set ends [chain_ends [dict get $flops $clock] $chain $count]
    set enders [dict values $ends]
    set order {}
    foreach inst [gate_snake [dict get $flops $clock]] {
        if {$inst ni $enders} { lappend order $inst }
    }
    set total [llength $order]
    for {set part 0} {$part < $count} {incr part} {
        set members [lrange $order [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
        lappend members [dict get $ends $chain]
        # A chain that would end on a first stage ends on the nearest flop before it that is none.
        set last [expr {[llength $members] - 1}]
        for {set at $last} {$at >= 0 && [ends_on_first_stage [lindex $members $at]]} {incr at -1} {}
        if {$at < 0} { error "chain $chain holds only synchroniser first stages" }
        if {$at != $last} {
            set keeper [lindex $members $at]
            set members [concat [lreplace $members $at $at] [list $keeper]]
        }
        lappend chains $chain $clock $members
        incr chain
    }
}

# STITCHING
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    if {[$bterm getNet] eq "NULL"} { $bterm connect [odb::dbNet_create $::block $name] }
    $bterm getNet
}

proc output_net {inst label} {
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $::block $label] }
    $output getNet
}

# The scan outputs come from synthesis tied low; their old drivers go once nothing else reads them.
proc free_output {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set readers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr readers }
        }
        if {$readers || $driver eq ""} return
        set inputs [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue }]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
}

set report [open $stage_dir/chains.txt w]
foreach {chain clock members} $chains {
    set previous [port_net "$scan_in_port\[$chain\]"]
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst "scan_${chain}_$position"]
        incr position
    }
    set out_port "$scan_out_port\[$chain\]"
    free_output $out_port
    [$block findBTerm $out_port] connect $previous
    set first [string map {\\ {}} [[lindex $members 0] getName]]
    set last [string map {\\ {}} [[lindex $members end] getName]]
    puts $report "$chain $clock [llength $members] $first $last"
    puts "SCAN chain $chain on $clock: [llength $members] flops, $first to $last"
}
close $report

# SCAN PORT BUFFERS
# The scan ports join their chains only here, after the other ports got their buffers, so each
# gets one now. A scan output shares its flop's output net with the logic, so its buffer drives
# the port alone.
set port_buffer [$db findMaster $port_buffer_cell]
foreach {chain clock members} $chains {
    set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
    set outside [$in_port getNet]
    set inside [odb::dbNet_create $block "scan_in_buffered_$chain"]
    foreach iterm [$outside getITerms] { $iterm disconnect; $iterm connect $inside }
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $outside
    [$buffer findITerm Y] connect $inside

    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    set inside [$out_port getNet]
    set outside [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $out_port disconnect
    $out_port connect $outside
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $outside
}
global_connect

# FINAL PLACEMENT
# The chain wires join the placement, then the high-fanout nets (the scan enable among them)
# get their buffer trees and the cells go onto legal sites.
global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
report_design_area

write_db $stage_dir/scan_stitch.odb
write_def $stage_dir/scan_stitch.def
