# A mode's constraints for chip integration, in plain SDC with the port budgets as delays from the clock pins.
#   tclsh flow/handoff_sdc.tcl MODE.sdc ARRIVAL OUT.sdc
# Each line of the arrival file, from flow/views.tcl, is a list: clock, corner, early and late
# arrival in ps, and the register pin.
if {[llength $argv] != 3} {
    puts stderr "usage: tclsh flow/handoff_sdc.tcl MODE.sdc ARRIVAL OUT.sdc"
    exit 2
}
lassign $argv source_file arrival_file out_file

set channel [open $arrival_file]
set arrival {}
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {![string is list $line] || [llength $line] != 5
        || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
        puts stderr "$arrival_file: cannot read the line '$line'"
        exit 1
    }
    lassign $line clock corner early late pin
    dict set arrival $clock $corner [dict create early $early late $late pin $pin]
}
close $channel

# Setup is timed at SS and hold at FF. A budget against a register launches at its late arrival
# and captures at its early one in a max path, and the reverse in a min path.
set arrival_of {
    set_input_delay  {max {slow late}  min {fast early}}
    set_output_delay {max {slow early} min {fast late}}
}

# WORDS
# Object queries stay queries; anything else must be a number, a plain word or a flat list.
set queries {}
proc word {value} {
    if {[dict exists $::queries $value] || [string is double -strict $value] || [regexp {^[-\w.*/:]+$} $value]} {
        return $value
    }
    if {[string is list $value]} {
        set plain 1
        foreach element $value {
            if {![regexp {^[^\s{}\\"$;]+$} $element]} { set plain 0 }
        }
        if {$plain} { return "{[join $value { }]}" }
    }
    error "cannot write the argument '$value' as plain SDC"
}

proc query {name args} {
    set text "\[[join [concat $name [lmap value $args { word $value }]]]\]"
    dict set ::queries $text 1
    return $text
}

proc emit {name args} {
    lappend ::emitted "[join [concat $name [lmap value $args { word $value }]]]"
    if {$name in $::exceptions} { set ::exception_seen 1 }
}

# PORT BUDGETS
# at_mean_arrival stands for the register nearest the mean arrival. A delay against it becomes a
# delay against the clock pin, larger by its launch arrival for inputs, smaller by its capture
# arrival for outputs.
set mean_marker "@mean_arrival"
set propagated 0
proc figure {clock corner item} {
    if {![dict exists $::arrival $clock $corner]} { error "$::arrival_file holds no $corner arrival of $clock" }
    dict get $::arrival $clock $corner $item
}

proc mean_arrival {clock} {
    if {!$::propagated} {
        lappend ::emitted "# The clock trees are built, so the clocks propagate through them." "set_propagated_clock \[all_clocks\]"
        set ::propagated 1
    }
    if {[figure $clock slow pin] ne [figure $clock fast pin]} { error "the corners name two registers for $clock" }
    lassign [lmap {corner item} {slow early slow late fast early fast late} { format %.1f [figure $clock $corner $item] }] \
        slow_early slow_late fast_early fast_late
    lappend ::emitted \
        "# Budgets below count from the arrival of $clock at [figure $clock slow pin], the register" \
        "# nearest the mean arrival: $slow_early ps early and $slow_late ps late at SS, $fast_early ps and $fast_late ps at FF." \
        "# Input delays add its late SS arrival (max) or its early FF one (min). Output delays take off" \
        "# its early SS arrival (max) or its late FF one (min), without the credit for the clock path" \
        "# that the register shares with the launching one, so output paths time tighter here than at sign-off."
    return [list -clock $clock -reference_pin $::mean_marker]
}

proc port_delay {name args} {
    set flags {}
    set sides {}
    set reference ""
    set values {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set value [lindex $args $index]
        switch -- $value {
            -clock { set clock [lindex $args [incr index]] }
            -reference_pin { set reference [lindex $args [incr index]] }
            -max - -min { lappend sides [string range $value 1 end] }
            -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {
                lappend flags $value
            }
            default {
                if {[string index $value 0] eq "-"} { error "$name: option $value is not known here" }
                lappend values $value
            }
        }
    }
    if {$reference ne $::mean_marker} {
        emit $name {*}$args
        return
    }
    if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
        error "$name: expected a delay and the ports, got '$values'"
    }
    lassign $values delay ports
    if {![llength $sides]} { set sides {max min} }
    set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
    foreach side $sides {
        set shift [figure $clock {*}[dict get $::arrival_of $name $side]]
        set resolved [format %.1f [expr {$delay + $sign * $shift}]]
        emit $name -clock $clock {*}$flags -$side $resolved $ports
    }
}

# The sign-off command's clock arrival file defines at_mean_arrival, which is answered above.
proc arrival_source {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {proc at_mean_arrival\M} $text]} { error "source $file: only the clock arrival procedures can be resolved" }
}

# INTERPRETER
set commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_case_analysis set_timing_derate
    set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
    set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing group_path
}
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_disable_timing}
set query_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers
}
set sdc [interp create -safe]
foreach name $commands { $sdc alias $name emit $name }
foreach name $query_commands { $sdc alias $name query $name }
foreach name {set_input_delay set_output_delay} { $sdc alias $name port_delay $name }
$sdc alias at_mean_arrival mean_arrival
$sdc alias source arrival_source

# STATEMENTS
# Comments and blank lines pass through as they stand; each exception must follow its reason.
set channel [open $source_file]
set lines [split [string trimright [read $channel]] \n]
close $channel
set out [list "# Generated by flow/handoff_sdc.tcl (make views) from $source_file and the routed layout's clock arrival."]
set chunk ""
set line_number 0
set first_line 0
set after_comment 0
set status 0
foreach line $lines {
    incr line_number
    if {$chunk eq ""} { set first_line $line_number }
    append chunk $line \n
    if {![info complete $chunk] || [regexp {(^|[^\\])(\\\\)*\\\n$} $chunk]} continue
    set statement [string trim $chunk]
    set chunk ""
    if {$statement eq ""} {
        if {[lindex $out end] ne ""} { lappend out "" }
        set after_comment 0
        continue
    }
    if {[string index $statement 0] eq "#"} {
        lappend out $statement
        set after_comment 1
        continue
    }
    set emitted {}
    set exception_seen 0
    if {[catch { $sdc eval $statement } message]} {
        puts stderr "$source_file:$first_line: $message"
        set status 1
    }
    if {$exception_seen && !$after_comment} {
        puts stderr "$source_file:$first_line: an exception without a written reason on the line above"
        set status 1
    }
    lappend out {*}$emitted
    set after_comment 0
}
if {$chunk ne ""} {
    puts stderr "$source_file: the last statement is not complete"
    set status 1
}
if {$status} { exit 1 }

set channel [open $out_file w]
puts $channel [join $out \n]
close $channel
puts "handoff_sdc: wrote $out_file"
