source flow/settings.tcl

set top $::env(TOP)
set netlist $::env(NETLIST)
set reports $::env(REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# LIBRARIES
# The first Liberty file sets the time unit (ps); the SRAMs, typical only, come last.
read_liberty {*}$slow_libs {*}$sram_libs
set_dont_use $dont_use_cells
read_lef $tech_lef {*}$cell_lefs {*}$sram_lefs
flow_source $rc_script

# DESIGN
set includes [lmap dir [split [string trim $::env(RTL_INCLUDES)] " "] { if {$dir eq ""} continue; set dir }]
read_rtl -top $top {*}[concat {*}[lmap dir $includes { list -include $dir }]] {*}$::env(RTL_FILES)

# Registers keep their names and stay, also constant and equal ones, so that the RTL check pairs
# every flop. Complements are never stored, for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC)
# The layout adds 5% derates and some 40 ps of skew between register groups. Without them in
# its estimate, synthesis sized adders up to a target that the layout then missed by 50 to 110 ps.
set_layout_estimate -figures {derate 0.05 skew 1.0}
synthesize -effort medium -stages $reports/stages

# THRESHOLD MIX
set counts [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} { dict incr counts $vt }
}
set total [expr [join [dict values $counts] +]]
set slvt_share [expr {double([dict get $counts SL]) / $total}]
set mix [open $reports/vt_mix.txt w]
dict for {vt count} $counts { puts $mix [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]] }
close $mix
if {$slvt_share > $slvt_share_limit} {
    error "SLVT cells are [format %.1f [expr {100 * $slvt_share}]]% of $total, over the limit of [expr {100 * $slvt_share_limit}]%"
}

# RESULTS
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $netlist
