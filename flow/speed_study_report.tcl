# ==============================================================================
# speed_study_report.tcl
# Speed grade study tables from the corner sessions
# ==============================================================================

set study_dir   $::env(STUDY_DIR)
set report_file $::env(STUDY_REPORT)
set rtl_top     [file dirname [file dirname [file normalize [info script]]]]/rtl/fme.v
set sessions    {func_slow func_fast shift_slow shift_fast}

# A failed run must leave no report behind, not even an old one.
file delete -force $report_file

# ------------------------------------------------------------------------------
# Units of the top level
# ------------------------------------------------------------------------------

# Instance name to RTL module, from the instances in the top level. Parameter
# lists are dropped first, so that each instance reads as "module name (".
set file [open $rtl_top]
set text [read $file]
close $file
regsub -all {#\s*\((?:[^()]|\([^()]*\))*\)} $text {} text
set units [dict create]
foreach {match module instance} [regexp -all -inline -line {^\s*(fme_\w+)\s+(u_\w+)\s*\(} $text] {
    dict set units $instance $module
}
if {[dict size $units] == 0} {
    error "speed study: no unit instance found in $rtl_top"
}

# Ports belong to no unit, and cells that the layout added at the top level
# belong to fme itself.
proc unit_of {pin_name} {
    if {![string match */* $pin_name]} {
        return "port"
    }
    if {![regexp {^(u_\w+)[./]} $pin_name -> instance]} {
        return "fme"
    }
    if {![dict exists $::units $instance]} {
        error "speed study: $instance is no instance of the top level"
    }
    return $instance
}

# ------------------------------------------------------------------------------
# Session tables
# ------------------------------------------------------------------------------

proc checked_slack {value where} {
    if {![regexp {^[-+]?\d+\.\d+$} $value]} {
        error "speed study: '$value' in $where is no slack"
    }
    return $value
}

proc checked_count {value where} {
    if {![string is integer -strict $value]} {
        error "speed study: '$value' in $where is no count"
    }
    return $value
}

proc add_row {step kind row} {
    dict set ::data $step $kind [linsert [dict get $::data $step $kind] end $row]
}

set data [dict create]
foreach step $sessions {
    set path $study_dir/$step.tsv
    if {![file exists $path]} {
        error "speed study: no table from the $step session ($path)"
    }
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    foreach name {baseline setting setup failing hold port read sram_input} {
        dict set data $step $name {}
    }
    foreach line $lines {
        if {[string match #* $line]} {
            continue
        }
        set fields [split $line \t]
        set kind [lindex $fields 0]
        switch -- $kind {
            baseline {
                lassign $fields - side slack signoff_slack
                add_row $step baseline [list $side [checked_slack $slack $path] [checked_slack $signoff_slack $path]]
            }
            setting {
                lassign $fields - name before after
                foreach value [list $before $after] {
                    if {![string is double -strict $value]} {
                        error "speed study: '$value' in $path is no time"
                    }
                }
                add_row $step setting [list $name $before $after]
            }
            summary {
                lassign $fields - side worst total count
                dict set data $step summary $side [list [checked_slack $worst $path] [checked_slack $total $path] \
                    [checked_count $count $path]]
            }
            setup {
                lassign $fields - rank slack endpoint startpoint stages buffers skew
                add_row $step setup [list [checked_slack $slack $path] $endpoint $startpoint \
                    [checked_count $stages $path] [checked_count $buffers $path] [checked_slack $skew $path]]
            }
            failing {
                lassign $fields - slack endpoint startpoint stages buffers skew
                add_row $step failing [list [checked_slack $slack $path] $endpoint $startpoint \
                    [checked_count $stages $path] [checked_count $buffers $path] [checked_slack $skew $path]]
            }
            hold {
                lassign $fields - rank slack endpoint startpoint
                add_row $step hold [list [checked_slack $slack $path] $endpoint $startpoint]
            }
            pulse {
                lassign $fields - slack pin
                dict set data $step pulse [list [checked_slack $slack $path] $pin]
            }
            port {
                lassign $fields - name slack endpoint startpoint stages
                add_row $step port [list $name [checked_slack $slack $path] $endpoint $startpoint \
                    [checked_count $stages $path]]
            }
            read {
                lassign $fields - sram port slack clock output startpoint endpoint stages failing timed
                checked_slack $slack $path
                checked_slack $clock $path
                checked_slack $output $path
                add_row $step read [list $sram $port $slack $clock $output $endpoint \
                    [checked_count $stages $path] [checked_count $failing $path] [checked_count $timed $path]]
            }
            sram_input {
                lassign $fields - sram group pins setup_timed setup_slack setup_end setup_start \
                    hold_timed hold_slack hold_end hold_start
                foreach slack [list $setup_slack $hold_slack] {
                    if {$slack ne "tied"} {
                        checked_slack $slack $path
                    }
                }
                add_row $step sram_input [list $sram $group $pins $setup_timed $setup_slack $hold_slack \
                    $setup_end $hold_end $hold_start]
            }
            default {
                error "speed study: cannot read '$line' in $path"
            }
        }
    }

    # Every part of the session's table must be there
    if {[llength [dict get $data $step baseline]] != 2} {
        error "speed study: the $step table lacks its check against the sign-off"
    }
    if {![dict exists $data $step summary setup] || ![dict exists $data $step summary hold]} {
        error "speed study: the $step table has no setup or no hold summary"
    }
    if {![dict exists $data $step pulse]} {
        error "speed study: the $step table has no pulse width"
    }
    foreach {name least} {setting 1 setup 20 hold 1 port 6 read 7 sram_input 1} {
        if {[llength [dict get $data $step $name]] < $least} {
            error "speed study: the $step table has fewer than $least $name rows"
        }
    }
    if {[llength [dict get $data $step failing]] != [lindex [dict get $data $step summary setup] 2]} {
        error "speed study: the $step table lists [llength [dict get $data $step failing]] failing endpoints,\
            its summary [lindex [dict get $data $step summary setup] 2]"
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc slack_text {value} {
    if {[string is double -strict $value]} {
        return [format %+.3f $value]
    }
    return $value
}

# Columns padded to their widest entry
proc table_lines {header rows} {
    set widths [lmap field $header {string length $field}]
    foreach row $rows {
        set widths [lmap width $widths field $row {expr {max($width, [string length $field])}}]
    }
    set lines {}
    foreach row [linsert $rows 0 $header] {
        lappend lines [string trimright [join [lmap width $widths field $row {format %-*s $width $field}] "  "]]
    }
    return $lines
}

# Both corners of a mode must have timed the same constraints
set settings [dict create]
foreach {mode first second} {func func_slow func_fast shift shift_slow shift_fast} {
    if {[dict get $data $first setting] ne [dict get $data $second setting]} {
        error "speed study: $first and $second replaced different constraints"
    }
    foreach setting [dict get $data $first setting] {
        lassign $setting name before after
        dict set settings $name $mode [list $before $after]
    }
}
if {![dict exists $settings clk_period func]} {
    error "speed study: the func sessions did not replace the clk period"
}
set period [lindex [dict get $settings clk_period func] 1]

set out {}
lappend out "Speed grade study of fme at a clk period of [format %.3f $period] ns, routed netlist with the parasitics in $::env(STUDY_SPEF_DIR)"
lappend out ""

lappend out "Constraints replaced in each mode (ns)" ""
set rows {}
dict for {name modes} $settings {
    dict for {mode values} $modes {
        lappend rows [list $name $mode {*}[lmap value $values {format %.4f $value}]]
    }
}
lappend out {*}[table_lines {constraint mode "as they stand" study} $rows] ""

lappend out "Worst slack with the constraints as they stand, against the sign-off (ns)" ""
set rows {}
foreach step $sessions {
    foreach baseline [dict get $data $step baseline] {
        lassign $baseline side slack signoff_slack
        lappend rows [list $step $side [slack_text $slack] [slack_text $signoff_slack] \
            [format %.1f [expr {1000.0 * ($slack - $signoff_slack)}]]]
    }
}
lappend out {*}[table_lines {session check timed sign-off "difference (ps)"} $rows] ""

lappend out "Slack at the study's constraints (ns)" ""
set rows {}
foreach step $sessions {
    set row [list $step]
    foreach side {setup hold} {
        lassign [dict get $data $step summary $side] worst total count
        lappend row [slack_text $worst] [format %.3f $total] $count
    }
    lappend rows $row
}
lappend out {*}[table_lines {session "setup WNS" TNS failing "hold WNS" TNS failing} $rows] ""

lappend out "Worst clock pulse width slack (ns)" ""
set rows {}
foreach step $sessions {
    lassign [dict get $data $step pulse] slack pin
    lappend rows [list $step [slack_text $slack] $pin]
}
lappend out {*}[table_lines {session slack pin} $rows] ""

lappend out "Late checks of every kind are ranked together, so an endpoint on RESET_B" \
    "is a recovery check and one on GATE a clock gate's enable. Depth counts the" \
    "cells after the start point, buffers and inverters included. Skew is the late" \
    "launch clock less the early capture clock and the pessimism removed, without" \
    "the uncertainty, so a positive skew costs slack." ""

foreach {step count} {func_slow 20 func_fast 5 shift_slow 5 shift_fast 5} {
    lappend out "Worst setup endpoints, $step (ns)" ""
    set rows {}
    set rank 0
    foreach path [lrange [dict get $data $step setup] 0 [expr {$count - 1}]] {
        lassign $path slack endpoint startpoint stages buffers skew
        lappend rows [list [incr rank] [slack_text $slack] [unit_of $endpoint] [unit_of $startpoint] \
            $stages $buffers [slack_text $skew] $endpoint $startpoint]
    }
    lappend out {*}[table_lines {rank slack unit "start unit" depth buffers skew endpoint startpoint} $rows] ""
}

lappend out "Worst setup path of each port group and bounded crossing (ns)" ""
set rows {}
foreach step $sessions {
    foreach port [dict get $data $step port] {
        lassign $port name slack endpoint startpoint stages
        lappend rows [list $step $name [slack_text $slack] $stages $endpoint $startpoint]
    }
}
lappend out {*}[table_lines {session group slack depth endpoint startpoint} $rows] ""

# Register or pin of a path's end or start, without its unit, bit index and
# cell name, so that the bits of one bus and its copies in each unit meet
proc register_of {pin_name} {
    regsub {^u_\w+\.} $pin_name {} name
    regsub {\$_\w+/\w+$} $name {} name
    regsub {\[\d+\]$} $name {} name
    return $name
}

proc module_of {unit} {
    if {[dict exists $::units $unit]} {
        return [dict get $::units $unit]
    }
    return $unit
}

# {key {endpoints worst total lowest_depth highest_depth units skew}}, where
# key is the list that grouping gives for the end and start of a path, and
# skew is that of the worst path
proc failing_classes {paths grouping} {
    set classes [dict create]
    foreach path $paths {
        lassign $path slack endpoint startpoint stages buffers skew
        set key [$grouping $endpoint $startpoint]
        if {![dict exists $classes $key]} {
            dict set classes $key [list 0 $slack 0.0 $stages $stages {} $skew]
        }
        lassign [dict get $classes $key] number worst total low high instances worst_skew
        dict set classes $key [list [incr number] $worst [expr {$total + $slack}] \
            [expr {min($low, $stages)}] [expr {max($high, $stages)}] \
            [lsort -unique [concat $instances [unit_of $endpoint]]] $worst_skew]
    }
    return $classes
}

proc by_unit {endpoint startpoint} {
    return [list [unit_of $endpoint] [unit_of $startpoint]]
}

proc by_register {endpoint startpoint} {
    set end_unit [unit_of $endpoint]
    set start_unit [unit_of $startpoint]
    set start [register_of $startpoint]
    if {$start_unit ne $end_unit} {
        set start "[module_of $start_unit] $start"
    }
    return [list [module_of $end_unit] [register_of $endpoint] $start]
}

proc depth_text {low high} {
    return [expr {$low == $high ? $low : "$low-$high"}]
}

foreach step $sessions {
    set failing [dict get $data $step failing]
    if {[llength $failing] == 0} {
        continue
    }

    set rows {}
    dict for {key fields} [failing_classes $failing by_unit] {
        lassign $key unit start_unit
        lassign $fields number worst total low high
        lappend rows [list $unit [module_of $unit] $start_unit $number [slack_text $worst] [format %.3f $total] \
            [depth_text $low $high]]
    }
    lappend out "Failing setup endpoints by unit, $step (ns)" ""
    lappend out {*}[table_lines {unit module "start unit" endpoints worst TNS depth} [lsort -real -index 4 $rows]] ""

    set rows {}
    dict for {key fields} [failing_classes $failing by_register] {
        lassign $key module register start
        lassign $fields number worst total low high instances skew
        lappend rows [list $module $register $start $number [slack_text $worst] [format %.3f $total] \
            [depth_text $low $high] [slack_text $skew] [join $instances ", "]]
    }
    lappend out "Failing setup endpoints by register, $step (ns)" ""
    lappend out {*}[table_lines {module register "start register" endpoints worst TNS depth "its skew" units} \
        [lsort -real -index 4 $rows]] ""
}

foreach step {func_slow func_fast} {
    lappend out "Worst read path of each SRAM, $step (ns)" ""
    set rows {}
    foreach read [dict get $data $step read] {
        lassign $read sram port slack clock output endpoint stages failing timed
        lappend rows [list $sram $port [slack_text $slack] [format %.3f $clock] [format %.3f $output] \
            [format %.1f%% [expr {100.0 * $output / $period}]] $stages "$failing of $timed" $endpoint]
    }
    lappend out {*}[table_lines {SRAM port slack "clock at macro" "clock to output" "of period" depth failing \
        "capture register"} $rows] ""
}

# Worst pin group of each SRAM on each side
lappend out "Worst SRAM inputs, func mode (ns)" ""
set worst [dict create]
foreach step {func_slow func_fast} {
    foreach input [dict get $data $step sram_input] {
        lassign $input sram group pins timed setup_slack hold_slack
        if {$setup_slack eq "tied"} {
            continue
        }
        foreach {side slack} [list setup $setup_slack hold $hold_slack] {
            set key [list $sram $step $side]
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack $group]
            }
        }
    }
}
set rows {}
foreach sram [lsort -unique [lmap input [dict get $data func_slow sram_input] {lindex $input 0}]] {
    set row [list $sram]
    foreach {step side} {func_slow setup func_slow hold func_fast hold} {
        lassign [dict get $worst [list $sram $step $side]] slack group
        lappend row "[slack_text $slack] $group"
    }
    lappend rows $row
}
lappend out {*}[table_lines {SRAM "setup, slow" "hold, slow" "hold, fast"} $rows] ""

foreach {step title} {func_slow "func mode, slow corner" func_fast "func mode, fast corner"} {
    lappend out "SRAM inputs by pin group, $title (ns)" ""
    set rows {}
    foreach input [dict get $data $step sram_input] {
        lassign $input sram group pins timed setup_slack hold_slack setup_end hold_end hold_start
        if {$setup_slack eq "tied"} {
            continue
        }
        lappend rows [list $sram $group "$timed of $pins" [slack_text $setup_slack] [slack_text $hold_slack] \
            $hold_end $hold_start]
    }
    lappend out {*}[table_lines {SRAM "pin group" timed setup hold "worst hold pin" "its startpoint"} $rows] ""
}

lappend out "Worst hold endpoints (ns)" ""
set rows {}
foreach step $sessions {
    foreach path [lrange [dict get $data $step hold] 0 2] {
        lassign $path slack endpoint startpoint
        lappend rows [list $step [slack_text $slack] $endpoint $startpoint]
    }
}
lappend out {*}[table_lines {session slack endpoint startpoint} $rows] ""

set negative {}
foreach step $sessions {
    foreach side {setup hold} {
        lassign [dict get $data $step summary $side] worst total count
        if {$count > 0} {
            lappend negative [format "%s %s %+.3f ns, %d endpoints" $step $side $worst $count]
        }
    }
}
if {[llength $negative] == 0} {
    lappend out "No slack is negative."
} else {
    lappend out "Negative slack:" {*}[lmap entry $negative {string cat "  " $entry}]
}

set file [open $report_file.new w]
puts $file [join $out \n]
close $file
file rename -force $report_file.new $report_file
puts [join $out \n]
