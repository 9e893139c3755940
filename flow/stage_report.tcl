proc stage_report {stage {extra {}}} {
    set report [open $::stage_dir/summary.txt w]
    puts $report [format "%-24s %s" stage $stage]
    foreach corner {slow fast} {
        foreach {side check} {max setup min hold} {
            puts $report [format "%-24s %.1f ps" "${check}_wns_$corner" [worst_slack -$side -scene $corner]]
            puts $report [format "%-24s %.1f ps" "${check}_tns_$corner" [total_negative_slack -$side -scene $corner]]
        }
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
    }
    puts $report [format "%-24s %d" cells $cells]
    puts $report [format "%-24s %.1f um2" cell_area $cell_area]
    with_output_to_variable area { report_design_area }
    if {[regexp {(\d+)% utilization} $area -> share]} { puts $report [format "%-24s %s%%" utilization $share] }
    foreach {name value} $extra { puts $report [format "%-24s %s" $name $value] }
    puts $report [format "%-24s %d s" run_time [expr {[clock seconds] - $::stage_start}]]
    close $report
}
