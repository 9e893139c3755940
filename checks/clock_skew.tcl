source flow/settings.tcl
set corner $::env(CORNER)
set report_file $::env(REPORT)
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
foreach lib [concat $libs $sram_libs] { read_liberty $lib }
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer

# A routed design is extracted, a placed one estimated.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

# The timer takes the SRAMs for registers, so the macros are known from the database.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ {}} [$inst getName]] 1 }
}

proc midway {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { return "" }
    expr {($late + $early) / 2.0}
}

proc instance_of {pin_name} {
    if {[regexp {^(.*)/[^/]+$} $pin_name -> instance]} { return $instance }
    return ""
}

# PORT REGISTERS
# Registers that capture from an input port or launch to an output port, found by the timer.
set port_instances {}
with_output_to_variable text {
    report_checks -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end
}
foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+) \(} $line -> pin]} { dict set port_instances [instance_of $pin] 1 }
}
with_output_to_variable text {
    report_checks -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format json
}
foreach {match pin} [regexp -all -inline {"startpoint": "([^"]+)"} $text] {
    set instance [instance_of $pin]
    if {$instance ne ""} { dict set port_instances $instance 1 }
}

set report [open $report_file w]
set failed 0
puts $report "Clock arrival at $corner, midway between early and late, in ps; [expr {$routed ? "extracted" : "estimated"}] wires"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    # Port registers must lie within 5% of the period or 30 ps of the mean arrival, whichever
    # is wider, as sign-off holds them on ASAP7. SRAMs, which sign-off leaves to their paths'
    # slack, get a tenth of the period: a north-band clock pin lies 40 um past the last row,
    # and that wire alone costs about 35 ps at FF.
    set window [expr {max(0.05 * $period, 30.0)}]
    set sram_window [expr {0.1 * $period}]

    # INSERTION DELAY
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        set instance [$pin instance]
        if {[dict exists $macros [get_full_name $instance]] || [string match ICG* [get_property $instance ref_name]]} continue
        set time [midway $pin]
        if {$time ne ""} { dict set arrivals [get_full_name $instance] $time }
    }
    if {![dict size $arrivals]} {
        puts $report "FAIL $name: no register has a clock arrival"
        set failed 1
        continue
    }
    set times [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report ""
    puts $report [format "%s: period %.0f, %d registers, insertion delay mean %.1f, least %.1f, most %.1f, window +-%.1f, SRAMs +-%.1f" \
        $name $period [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $window $sram_window]

    # PORT REGISTERS
    set offsets {}
    dict for {instance time} $arrivals {
        if {[dict exists $port_instances $instance]} { lappend offsets [list $instance [expr {$time - $mean}]] }
    }
    if {[llength $offsets]} {
        set sorted [lsort -real -index 1 $offsets]
        lassign [lindex $sorted 0] early_name early
        lassign [lindex $sorted end] late_name late
        set verdict [expr {max(-$early, $late) <= $window ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { set failed 1 }
        puts $report [format "%s %s port registers: %d, from %+.1f (%s) to %+.1f (%s)" \
            $verdict $name [llength $offsets] $early $early_name $late $late_name]
    } else {
        puts $report "$name port registers: none"
    }

    # SRAMS
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set instance [string map {\\ {}} [$inst getName]]
        foreach pin [get_pins -quiet -of_objects [get_cells $instance]] {
            if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
            if {$name ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
            set time [midway $pin]
            if {$time eq ""} {
                puts $report "FAIL $name SRAM [get_full_name $pin]: no clock arrival"
                set failed 1
                continue
            }
            set offset [expr {$time - $mean}]
            set verdict [expr {abs($offset) <= $sram_window ? "PASS" : "FAIL"}]
            if {$verdict eq "FAIL"} { set failed 1 }
            puts $report [format "%s %s SRAM %s: %.1f, %+.1f" $verdict $name [get_full_name $pin] $time $offset]
        }
    }
}
close $report
exit $failed
