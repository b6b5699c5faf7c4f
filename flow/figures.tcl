# ==============================================================================
# figures.tcl
# Slack by corner and stage summaries
# ==============================================================================

# Worst slack of one corner over all path groups: max for setup, min for hold
proc corner_slack {corner path_delay} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Sum of the negative setup slacks of one corner, one path an endpoint
proc corner_tns {corner} {
    set total 0.0
    foreach path [find_timing_paths -path_delay max -scenes $corner -slack_max 0.0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return $total
}

# Writes the stage's timing and area figures, one a line, and prints them.
proc write_stage_summary {stage extra} {
    set figures [design_utilization]
    set lines [list \
        [format "setup_wns_slow   %8.3f" [expr {min(0.0, [corner_slack slow max])}]] \
        [format "setup_tns_slow   %8.3f" [corner_tns slow]] \
        [format "setup_slack_slow %8.3f" [corner_slack slow max]] \
        [format "setup_slack_fast %8.3f" [corner_slack fast max]] \
        [format "hold_slack_slow  %8.3f" [corner_slack slow min]] \
        [format "hold_slack_fast  %8.3f" [corner_slack fast min]] \
        [format "hold_shift_slow  %8.3f" [corner_slack shift_slow min]] \
        [format "hold_shift_fast  %8.3f" [corner_slack shift_fast min]] \
        [format "cell_area        %8.0f" [dict get $figures cells]] \
        [format "utilization      %8.2f" [dict get $figures utilization]] \
        [format "instances        %8d" [llength [[ord::get_db_block] getInsts]]]]
    foreach {name value} $extra {
        lappend lines [format "%-16s %8s" $name $value]
    }
    set summary [open $::reports_dir/${stage}_summary.txt w]
    puts $summary [join $lines \n]
    close $summary
    puts [join [lmap line $lines {string cat "$stage: " $line}] \n]
}
