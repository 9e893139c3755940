source flow/settings.tcl
set report_file $::env(REPORT)
file delete $report_file
set skew_limit 10.0                     ;# ps

proc refuse {message} {
    set report [open $::report_file w]
    puts $report "FAIL $message"
    close $report
    puts "FAIL $message"
    exit 1
}

# CORNERS
# Hold is judged at FF; the SRAMs have one typical view, read into both corners.
define_corners slow fast
foreach lib [concat $slow_libs $sram_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $sram_libs] { read_liberty -corner fast $lib }
read_db $::env(DB)
set block [ord::get_db_block]

# ECO INPUT
# The tree stage names its hold buffers like the ECO does (hold followed by a number), so the
# ECO's buffers are the ones that its input database lacks.
set before_file $::env(BEFORE_DEF)
set before {}
set declared ""
set section 0
set def [open $before_file]
while {[gets $def line] >= 0} {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> declared]} { set section 1; continue }
    if {!$section} continue
    if {[string match "END COMPONENTS*" $line]} { set section 2; break }
    if {[regexp {^\s*- (\S+) } $line -> name]} { dict set before $name 1 }
}
close $def
if {$section != 2 || [dict size $before] != $declared} {
    refuse "$before_file: read [dict size $before] components of [expr {$declared eq "" ? "no" : $declared}] declared"
}

set macros {}
set masters {}
set buffers {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    dict set masters [string map {\\ {}} $name] [$master getName]
    if {[$master isBlock]} { dict set macros [string map {\\ {}} $name] 1 }
    if {[dict exists $before $name]} continue
    if {[$master getName] in $filler_cells} continue
    incr added
    if {![regexp {^hold\d+$} $name]} continue
    if {![regexp {^BUF} [$master getName]]} { refuse "$name, added by the ECO, is a [$master getName], not a buffer" }
    lappend buffers $name
}
if {![llength $buffers]} {
    refuse "no hold buffers found: $::env(DB) holds no hold buffer that $before_file lacks ($added instances added in all)"
}

# TIMING
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# CLASSES
# Every buffer counts for the worst hold path through its input, in this order of precedence:
# a port at either end, a scan input as endpoint, an SRAM pin at either end, and a register D
# pin launched and captured by the same clock.
set interfaces {}
foreach {interface group} $pin_groups {
    foreach pattern [lindex $group 4] { lappend interfaces $pattern $interface }
}

proc interface_of {port} {
    foreach {pattern interface} $::interfaces {
        if {[string match $pattern $port]} { return $interface }
    }
    return unlisted
}

proc split_pin {pin} {
    if {[regexp {^(.*)/([^/]+)$} $pin -> instance name]} { return [list $instance $name] }
    return [list "" $pin]
}

proc section_points {text first last} {
    set start [string first "\"$first\": \[" $text]
    set end [string first "\"$last\"" $text $start]
    if {$start < 0 || $end < 0} { return {} }
    set points {}
    foreach {match instance cell pin arrival} [regexp -all -inline \
        {\{\s*"instance": "([^"]*)",\s*"cell": "([^"]*)",[^{}]*"pin": "([^"]*)",[^{}]*"arrival": ([-+0-9.eE]+)} \
        [string range $text $start $end]] {
        lappend points [list $instance $cell $pin [expr {$arrival * 1e12}]]
    }
    return $points
}

proc tree_parts {points} {
    set gate ungated
    foreach point $points {
        if {[string match ICG* [lindex $point 1]]} { set gate [lindex $point 0] }
    }
    set leaf [lindex $points end-1 0]
    list $gate $leaf
}

proc tally {class slack} {
    dict incr ::counts $class
    if {![dict exists $::worst_slack $class] || $slack < [dict get $::worst_slack $class]} { dict set ::worst_slack $class $slack }
}

set counts {scan 0 sram 0 {register clk} 0 {register hclk} 0}
set failures {}
set pairs {}
set skews {}
set worst_slack {}
foreach buffer $buffers {
    with_output_to_variable text {
        report_checks -through [get_pins $buffer/A] -path_delay min -corner fast -format json
    }
    if {![regexp {"startpoint": "([^"]*)",\s*"endpoint": "([^"]*)"} $text -> startpoint endpoint]
        || ![regexp {"slack": ([-+0-9.eE]+)} $text -> slack]} {
        lappend failures "$buffer: no hold path through its input"
        continue
    }
    set slack [expr {$slack * 1e12}]
    regexp {"source_clock": "([^"]*)"} $text -> launch_clock
    regexp {"target_clock": "([^"]*)"} $text -> capture_clock
    lassign [split_pin $startpoint] start_instance start_pin
    lassign [split_pin $endpoint] end_instance end_pin
    set end_master [expr {[dict exists $masters $end_instance] ? [dict get $masters $end_instance] : ""}]

    set class ""
    if {$start_instance eq "" && [get_ports -quiet $startpoint] ne ""} {
        set class "port [interface_of [regsub {\[\d+\]$} $startpoint {}]] in"
    } elseif {$end_instance eq "" && [get_ports -quiet $endpoint] ne ""} {
        set class "port [interface_of [regsub {\[\d+\]$} $endpoint {}]] out"
    } elseif {$end_pin eq "SI" && [string match SDF* $end_master]} {
        set class scan
    } elseif {[dict exists $macros $end_instance] || [dict exists $macros $start_instance]} {
        set class sram
    } elseif {$end_pin eq "D" && [regexp {^(SDF|DFF)} $end_master] && [dict exists $masters $start_instance]
              && [regexp {^(SDF|DFF)} [dict get $masters $start_instance]]
              && $launch_clock eq $capture_clock && $launch_clock in {clk hclk}} {
        set class "register $launch_clock"
    }
    if {$class eq ""} {
        lappend failures "$buffer: $startpoint ($launch_clock) to $endpoint ($capture_clock), no class"
        continue
    }
    if {$class ne "scan" && ![string match register* $class]} {
        tally $class $slack
        continue
    }

    # SKEW
    # Capture arrival minus launch arrival, less the pessimism that their common branch gives back.
    # Scan paths get it too, since a flop's output straight into its neighbour's SI has little delay.
    set launch_points [section_points $text source_clock_path source_path]
    set capture_points [section_points $text target_clock_path data_arrival_time]
    if {![llength $launch_points] || ![llength $capture_points] || ![regexp {"crpr": ([-+0-9.eE]+)} $text -> crpr]} {
        lappend failures "$buffer: the clock paths of $startpoint to $endpoint could not be read"
        continue
    }
    tally $class $slack
    set launch [lindex $launch_points end 3]
    set capture [lindex $capture_points end 3]
    set skew [expr {$capture - $launch - abs($crpr * 1e12)}]
    dict lappend skews $class $skew
    set key [list $class $start_instance $end_instance]
    if {[dict exists $pairs $key]} {
        dict set pairs $key buffers [expr {[dict get $pairs $key buffers] + 1}]
        continue
    }
    set common ""
    foreach launch_point $launch_points capture_point $capture_points {
        if {[lindex $launch_point 2] ne [lindex $capture_point 2]} break
        set common [lindex $launch_point 0]
    }
    dict set pairs $key [dict create clock $launch_clock skew $skew launch $launch capture $capture crpr [expr {abs($crpr * 1e12)}] \
        slack $slack buffers 1 common $common launch_parts [tree_parts $launch_points] capture_parts [tree_parts $capture_points]]
}

# REPORT
set report [open $report_file w]
set total [llength $buffers]
set counted [tcl::mathop::+ 0 {*}[dict values $counts]]
puts $report "Hold buffers added by the ECO: $total of $added cells added to the [dict size $before] of its input (fillers aside)"
puts $report "Worst hold path through each buffer's input at FF, classed by its ends"
puts $report ""
puts $report [format "%-28s %8s %14s" class buffers "worst slack"]
foreach class [lsort [dict keys $counts]] {
    set worst [expr {[dict exists $worst_slack $class] ? [format "%11.1f ps" [dict get $worst_slack $class]] : ""}]
    puts $report [format "%-28s %8d %s" $class [dict get $counts $class] $worst]
}
puts $report [format "%-28s %8d" unclassified [llength $failures]]
puts $report [format "%-28s %8d" total [expr {$counted + [llength $failures]}]]

# SKEW HISTOGRAMS
puts $report ""
puts $report "Skew is the capture minus the launch clock arrival at FF, less CRPR; buffers by skew in ps"
set bins {-1e9 0 5 10 20 30 40 1e9}
set histogram {}
set header [format "%-20s" class]
for {set i 0} {$i < [llength $bins] - 1} {incr i} {
    set low [lindex $bins $i]
    set high [lindex $bins $i+1]
    append header [format " %9s" [expr {$low < -1e8 ? "<$high" : $high > 1e8 ? ">=$low" : "$low-$high"}]]
}
append header [format " %9s %9s" ">$skew_limit" worst]
dict for {class values} $skews {
    set line [format "%-20s" $class]
    for {set i 0} {$i < [llength $bins] - 1} {incr i} {
        set low [lindex $bins $i]
        set high [lindex $bins $i+1]
        append line [format " %9d" [llength [lmap skew $values { if {$skew >= $low && $skew < $high} { set skew } else continue }]]]
    }
    set skewed [llength [lmap skew $values { if {$skew > $skew_limit} { set skew } else continue }]]
    append line [format " %9d %9.1f" $skewed [tcl::mathfunc::max {*}$values]]
    lappend histogram $line
}
puts $report $header
foreach line $histogram { puts $report $line }

# TREE PARTS
foreach class [dict keys $skews] {
    set by_gates {}
    set gate_skew {}
    set by_leaf {}
    dict for {key pair} $pairs {
        if {[lindex $key 0] ne $class || [dict get $pair skew] <= $skew_limit} continue
        set gates "[lindex [dict get $pair launch_parts] 0] -> [lindex [dict get $pair capture_parts] 0]"
        dict incr by_gates $gates [dict get $pair buffers]
        if {![dict exists $gate_skew $gates] || [dict get $pair skew] > [dict get $gate_skew $gates]} { dict set gate_skew $gates [dict get $pair skew] }
        dict incr by_leaf [lindex [dict get $pair capture_parts] 1] [dict get $pair buffers]
    }
    if {![dict size $by_gates]} continue
    puts $report ""
    puts $report "$class, buffers on paths with skew over $skew_limit ps, by clock gates (launch -> capture, [expr {min(10, [dict size $by_gates])}] of [dict size $by_gates])"
    foreach {gates number} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_gates] 0 19] {
        puts $report [format "  %6d  worst %5.1f ps  %s" $number [dict get $gate_skew $gates] $gates]
    }
    puts $report "$class, the same buffers by capture leaf buffer ([expr {min(5, [dict size $by_leaf])}] of [dict size $by_leaf])"
    foreach {leaf number} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_leaf] 0 9] {
        puts $report [format "  %6d  %s" $number $leaf]
    }
}

# SKEWED PAIRS
set ranked {}
dict for {key pair} $pairs {
    if {[string match register* [lindex $key 0]]} { lappend ranked [list $key [dict get $pair skew]] }
}
if {[llength $ranked]} {
    puts $report ""
    puts $report "Most skewed register to register launch/capture pairs ([expr {min(10, [llength $ranked])}] of [llength $ranked])"
    set rank 0
    foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 9] {
        set pair [dict get $pairs [lindex $entry 0]]
        lassign [lindex $entry 0] class launch_register capture_register
        puts $report [format "%2d. skew %.1f ps (%s), slack %.1f ps, buffers %d" [incr rank] [dict get $pair skew] \
            [dict get $pair clock] [dict get $pair slack] [dict get $pair buffers]]
        puts $report [format "    launch  %.1f ps %s via %s, %s" [dict get $pair launch] $launch_register {*}[dict get $pair launch_parts]]
        puts $report [format "    capture %.1f ps %s via %s, %s" [dict get $pair capture] $capture_register {*}[dict get $pair capture_parts]]
        puts $report [format "    branches part after %s, CRPR %.1f ps" [dict get $pair common] [dict get $pair crpr]]
    }
}

foreach failure $failures { puts $report "FAIL $failure" }
if {$counted + [llength $failures] != $total} { puts $report "FAIL the classes hold $counted buffers of $total" }
close $report
exit [expr {[llength $failures] > 0 || $counted != $total}]
