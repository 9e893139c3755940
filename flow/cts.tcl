source flow/open_corners.tcl
source flow/stage_report.tcl
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers
# that talk to them, so their clock pins leave the net while the register tree is built and
# are hung on its leaves afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || ![sta::is_clock $pin]} continue
        lappend sram_clock_pins $iterm $net
    }
}
foreach {iterm net} $sram_clock_pins { $iterm disconnect }
puts "CLOCK [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins taken off their nets"

# TREES
clock_tree_synthesis -max_skew $clock_max_skew

# SRAMS ON THE LEAVES
# A leaf is a net of the tree, reached through buffers and an even number of inverters, that
# drives register clock pins. Each SRAM gets a leaf buffer of its own beside its clock pin, fed
# like the nearest leaf buffer, so it sits as deep in the tree as the registers. Hung straight
# on leaf nets, three SRAM pins of 25 fF made one BUFx2 leaf 235 ps late.
proc tree_leaves {root} {
    set leaves {}
    set todo [list $root 0]
    while {[llength $todo]} {
        set todo [lassign $todo net inverted]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|CKBUF)} $master]} {
                lappend todo [[$inst findITerm Y] getNet] $inverted
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend todo [[$inst findITerm Y] getNet] [expr {!$inverted}]
            } elseif {[regexp {^SDF} $master]} {
                incr registers
            }
        }
        if {$registers && !$inverted} { lappend leaves $net }
    }
    return $leaves
}

proc buffer_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|CKBUF)} [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
    }
    return ""
}

set db [ord::get_db]
set sram_buffer_master [$db findMaster $sram_clock_buffer]
set leaves_of {}
set sram_buffers {}
set index 0
foreach {iterm root} $sram_clock_pins {
    if {![dict exists $leaves_of [$root getName]]} {
        set drivers {}
        foreach net [tree_leaves $root] {
            set driver [buffer_driver $net]
            if {$driver ne ""} { lappend drivers [list $driver {*}[$driver getLocation]] }
        }
        if {![llength $drivers]} { error "clock net [$root getName] has no buffered register leaves" }
        dict set leaves_of [$root getName] $drivers
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf [dict get $leaves_of [$root getName]] {
        lassign $leaf driver leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $driver; set best_distance $distance }
    }
    set feeds [list [[$best findITerm A] getNet]]
    for {set level 1} {$level < $sram_feed_levels} {incr level} {
        set above [buffer_driver [lindex $feeds end]]
        if {$above eq ""} break
        lappend feeds [[$above findITerm A] getNet]
    }

    set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
    set leaf [odb::dbNet_create $block clknet_sram_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [lindex $feeds 0]
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend sram_buffers $buffer "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" $feeds
    incr index
}
detailed_placement

# FEED LEVEL
# Where an SRAM's clock pin faces the die edge, its buffer stands up to 40 um away below the
# band, and the wire costs one or two stages of the tree. So each buffer takes the feed, the
# leaves' own or a net up to two levels above it, that brings its pin nearest the registers'
# mean arrival, late at SS and early at FF. Buffers that share a feed load it for each other,
# so the choice is made twice.
# The timer takes the SRAMs for registers, so they are left out by name.
set sram_names {}
foreach {iterm root} $sram_clock_pins { dict set sram_names [string map {\\ {}} [[$iterm getInst] getName]] 1 }
proc register_means {} {
    set late {}
    set early {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set instance [$pin instance]
        if {[dict exists $::sram_names [get_full_name $instance]] || [string match ICG* [get_property $instance ref_name]]} continue
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
}

proc worst_offset {pin_name means} {
    set pin [get_pins $pin_name]
    set late [expr {[get_property $pin arrival_max_rise] - [lindex $means 0]}]
    set early [expr {[get_property $pin arrival_min_rise] - [lindex $means 1]}]
    expr {abs($late) > abs($early) ? $late : $early}
}

estimate_parasitics -placement
foreach pass {1 2} {
    set means [register_means]
    foreach {buffer pin_name feeds} $sram_buffers {
        set input [$buffer findITerm A]
        set best ""
        foreach feed $feeds {
            $input disconnect
            $input connect $feed
            estimate_parasitics -placement
            set offset [worst_offset $pin_name $means]
            puts [format "CLOCK pass %d: %s on %s, at most %+.1f ps" $pass $pin_name [$feed getName] $offset]
            if {$best eq "" || abs($offset) < abs($best_offset)} { set best $feed; set best_offset $offset }
        }
        $input disconnect
        $input connect $best
    }
}
estimate_parasitics -placement
set means [register_means]
foreach {buffer pin_name feeds} $sram_buffers {
    set feed [[$buffer findITerm A] getNet]
    puts [format "CLOCK %s on %s, at most %+.1f ps from the registers' mean" $pin_name [$feed getName] [worst_offset $pin_name $means]]
}

# PORT REGISTERS
# Port budgets hang on the clock's mean arrival, and sign-off holds the registers at the ports
# within 5% of the period of it. The tree builder left a few groups deep in their branch (the
# source input's head registers 49 ps late in run 36), so each port register further than
# port_clock_offset from the mean moves to the nearby leaf of its own root, never across a
# clock gate, whose registers arrive nearest the mean. A leaf takes few newcomers: in run 39
# twenty of them on one leaf made it 40 ps late. Newcomers up to 60 um from a small leaf buffer
# broke the clock slew limit (62 ps at TT in run 43), and a buffer of their own beside them,
# fed like the leaf's, made them late again (+42 ps in run 44).
proc clock_root {net} {
    while 1 {
        set driver [buffer_driver $net]
        if {$driver eq ""} { return $net }
        set net [[$driver findITerm A] getNet]
    }
}

proc leaf_arrival {net} {
    set times {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
        set pin [get_pins -quiet "[string map {\\ {}} [[$iterm getInst] getName]]/CLK"]
        if {$pin eq ""} continue
        lappend times [get_property $pin arrival_max_rise]
    }
    if {![llength $times]} { return "" }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set port_instances {}
with_output_to_variable text {
    report_checks -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end
}
foreach line [split $text \n] {
    if {[regexp {^(\S+)/\S+ \(} $line -> instance]} { dict set port_instances $instance 1 }
}
with_output_to_variable text {
    report_checks -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format json
}
foreach {match instance} [regexp -all -inline {"startpoint": "([^"]+)/[^/"]+"} $text] { dict set port_instances $instance 1 }

# Sign-off judges the late arrival at each corner, and the tree is furthest apart at SS. With
# both corners loaded, a mean of the late SS and the early FF arrival put the source input's
# registers 26 ps late where SS alone read 44 ps (run 48).
set means [register_means]
set mean [lindex $means 0]
set dbu [$block getDbUnitsPerMicron]
set leaf_cache {}
set added {}
set newcomers {}
set moved 0
set stuck 0
foreach name [dict keys $port_instances] {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} { error "port register $name is not in the design" }
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set pin [get_pins "$name/CLK"]
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {abs($offset) <= $port_clock_offset} continue
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set root [clock_root $leaf]
    if {![dict exists $leaf_cache [$root getName]]} {
        set leaves {}
        foreach net [tree_leaves $root] {
            set driver [buffer_driver $net]
            if {$driver eq ""} continue
            set arrival [leaf_arrival $net]
            if {$arrival eq ""} continue
            lappend leaves [list $net {*}[$driver getLocation] [expr {$arrival - $mean}]]
        }
        dict set leaf_cache [$root getName] $leaves
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach candidate [dict get $leaf_cache [$root getName]] {
        lassign $candidate net leaf_x leaf_y leaf_offset
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $port_leaf_reach * $dbu} continue
        if {[dict exists $added $net] && [dict get $added $net] >= $port_leaf_room} continue
        if {$best eq "" || abs($leaf_offset) < abs($best_offset)} { set best $net; set best_offset $leaf_offset }
    }
    if {$best eq "" || abs($best_offset) >= abs($offset) - 3.0} {
        incr stuck
        puts [format "CLOCK port register %s stays at %+.1f ps: no nearer leaf" $name $offset]
        continue
    }
    dict incr added $best
    dict lappend newcomers $best $clock_pin
    incr moved
    puts [format "CLOCK port register %s from %+.1f ps to the leaf %s at %+.1f ps" $name $offset [$best getName] $best_offset]
}
# A newcomer far from its leaf's buffer makes a long wire, which a larger buffer drives.
set resized 0
dict for {leaf pins} $newcomers {
    set driver [buffer_driver $leaf]
    lassign [$driver getLocation] leaf_x leaf_y
    set farthest 0
    foreach clock_pin $pins {
        lassign [[$clock_pin getInst] getLocation] x y
        set farthest [expr {max($farthest, abs($x - $leaf_x) + abs($y - $leaf_y))}]
        $clock_pin disconnect
        $clock_pin connect $leaf
    }
    if {$farthest > $port_leaf_near * $dbu && [regexp {^BUFx(\d+)[a-z]*_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> drive flavor]
        && $drive < $port_leaf_drive} {
        $driver swapMaster [$db findMaster BUFx${port_leaf_drive}f_$flavor]
        incr resized
    }
}
puts "CLOCK $moved port registers changed leaf, $resized leaf buffers made larger; $stuck kept theirs"
estimate_parasitics -placement

# TIMING REPAIR
# The port budgets now follow the trees' mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
# scan_en is held constant in func, so repair would pass over its tree, whose slew counts in
# every mode. It is let free while the design rules are repaired.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

# CROWDED PLACES
# After the repairs, cells filled up to 80% of some 5 um squares, where the router left
# violations that it could not open (more nets than tracks). Cells in squares fuller than the
# limit keep a free site on each side, so legalizing spreads them into their neighbours.
set dbu [$block getDbUnitsPerMicron]
set square_area {}
set square_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set square "[expr {int($x / $dbu / $crowded_square)}] [expr {int($y / $dbu / $crowded_square)}]"
    dict lappend square_cells $square [$inst getName]
    dict set square_area $square [expr {([dict exists $square_area $square] ? [dict get $square_area $square] : 0)
                                        + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set crowded {}
dict for {square area} $square_area {
    if {$area > $crowded_fill * $crowded_square * $crowded_square} { lappend crowded {*}[dict get $square_cells $square] }
}
puts "PLACEMENT [llength $crowded] cells in squares over [expr {round(100 * $crowded_fill)}]% get padding"
set_placement_padding -instances [get_cells $crowded] -left 1 -right 1
detailed_placement
check_placement -verbose

# SCAN ENABLE TREE
# Every scan flop's SE must be reached through buffers, never straight from the port.
proc fanout_tree {net} {
    set cells 0
    set widest 0
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} [[$inst getMaster] getName]]} {
                incr cells
                lappend todo [[$inst findITerm Y] getNet]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    list $cells $widest
}
lassign [fanout_tree [[$block findBTerm $scan_enable_port] getNet]] scan_cells scan_fanout
puts "SCAN ENABLE tree of $scan_cells buffers and inverters, widest fanout $scan_fanout"
if {$scan_cells == 0} { error "$scan_enable_port reaches its flops without a buffer tree" }

estimate_parasitics -placement
report_clock_skew
report_clock_latency
stage_report cts [list scan_enable_cells $scan_cells scan_enable_fanout $scan_fanout]

write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
write_sdc $stage_dir/cts.sdc
