source flow/settings.tcl

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $sram_libs] { read_liberty $lib }
read_def $::env(DEF)

# Port budgets follow the clock trees once the layout has them.
if {[info exists ::env(CLOCK_TREE_BUILT)]} { set ::clock_tree_built $::env(CLOCK_TREE_BUILT) }
read_sdc $::env(SDC)
source $rc_script

# PARASITICS
# A routed DEF is extracted; a placed one gets the placement estimate.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "read from $::env(SPEF)"
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# BUSES
# Each bus is timed from its first register group, or its input ports, to its second.
proc plan_objects {patterns} {
    set pins {}
    set ports {}
    foreach pattern $patterns {
        if {[string first / $pattern] >= 0} {
            lappend pins {*}[get_pins -quiet $pattern]
        } else {
            lappend ports {*}[get_ports -quiet $pattern]
        }
    }
    return [list $pins $ports]
}

set stage [file rootname [file tail $::env(DEF)]]
set summary [open $::env(REPORT) w]
puts $summary "stage $stage"
puts $summary "def $::env(DEF)"
puts $summary "parasitics $parasitics"
set paths_file [file rootname $::env(REPORT)]_paths.txt
file delete $paths_file

set plan [open $::env(PLAN)]
while {[gets $plan line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line \t]
    if {[lindex $fields 0] eq "bus"} continue
    lassign $fields bus width bits_at cycles layers from to
    lassign [plan_objects [regexp -all -inline {\S+} $from]] from_pins from_ports
    lassign [plan_objects [regexp -all -inline {\S+} $to]] to_pins to_ports
    set start {}
    if {[llength $from_pins]} { lappend start -through $from_pins }
    if {[llength $from_ports]} { lappend start -from $from_ports }
    set end [concat $to_pins $to_ports]
    if {![llength $start] || ![llength $end]} {
        puts $summary "slack $bus none"
        continue
    }
    set worst [find_timing_paths {*}$start -to $end -path_delay max -sort_by_slack]
    if {![llength $worst]} {
        puts $summary "slack $bus none"
        continue
    }
    set path [lindex $worst 0]
    puts $summary [format "slack %s %.1f %s %s" $bus [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks {*}$start -to $end -path_delay max -fields {slew cap fanout} -digits 1 >> $paths_file
}
close $plan
close $summary
