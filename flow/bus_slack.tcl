source flow/settings.tcl

# CORNERS
# Setup is judged at SS and hold at FF, as in the flow's own stages.
define_corners slow fast
foreach lib [concat $slow_libs $sram_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $sram_libs] { read_liberty -corner fast $lib }

# LAYOUT
# A stage's own database, where the tool can read it, keeps the global route for estimates.
if {[info exists ::env(DB)]} {
    read_db $::env(DB)
    set layout $::env(DB)
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
    read_def $::env(DEF)
    set layout $::env(DEF)
}

# Port budgets follow the clock trees once the layout has them.
if {[info exists ::env(CLOCK_TREE_BUILT)]} { set ::clock_tree_built $::env(CLOCK_TREE_BUILT) }
read_sdc $::env(SDC)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_signal_layers -clock $clock_layers

# PARASITICS
# The routed layout is read from the flow's SPEF, the global route is estimated from the routes
# that its database holds, and a placed layout gets the placement estimate.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)                ;# port budgets on the extracted clock arrival
    set parasitics "read from $::env(SPEF)"
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
    if {![info exists ::env(DB)]} { error "the global route's parasitics need the stage's database, not a DEF" }
    estimate_parasitics -global_routing
    set parasitics "global route of $layout"
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set clocks [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? "propagated" : "ideal"}]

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

proc worst_path {check corner start end} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths {*}$start -to $end -path_delay $side -scenes $corner -sort_by_slack]
    if {![llength $paths]} { return "$check none" }
    set path [lindex $paths 0]
    set line [format "%s %.1f %s %s" $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    # A new search frees the paths found above, so the full path is written after their figures.
    report_checks {*}$start -to $end -path_delay $side -scenes $corner -fields {slew cap fanout} -digits 1 \
        >> $::paths_file
    return $line
}

set stage [file rootname [file tail $layout]]
set summary [open $::env(REPORT) w]
puts $summary "stage $stage"
puts $summary "layout $layout"
puts $summary "parasitics $parasitics"
puts $summary "clocks $clocks"
puts $summary "corners setup slow hold fast"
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
        puts $summary "bus $bus setup none"
        puts $summary "bus $bus hold none"
        continue
    }
    puts $summary "bus $bus [worst_path setup slow $start $end]"
    puts $summary "bus $bus [worst_path hold fast $start $end]"
}
close $plan
puts $summary "end"
close $summary
