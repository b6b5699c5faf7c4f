# ==============================================================================
# margins_report.tcl
# Timing margin tables of one speed grade
# ==============================================================================

set margins_dir $::env(MARGINS_DIR)
set report_file $::env(MARGIN_REPORT)
set config      $::env(MARGIN_CONFIG)
set grade       $::env(FME_GRADE)
set rtl_top     [file dirname [file dirname [file normalize [info script]]]]/rtl/fme.v
set sessions    {func_slow shift_slow func_typ func_fast}
if {[info exists ::env(MARGIN_SESSIONS)] && [string trim $::env(MARGIN_SESSIONS)] ne ""} {
    set sessions [string trim $::env(MARGIN_SESSIONS)]
}
set hold_steps  {func_slow func_typ func_fast}
set func_steps  {func_slow func_typ func_fast}

# ------------------------------------------------------------------------------
# Port register insertion delay figure
# ------------------------------------------------------------------------------

# The specification's window for the clock arrival of every port register,
# as offsets from the block's mean arrival, the largest mean at the slow
# corner, and the earliest arrival at a clock gate on a port path at the slow
# corner. Each figure is a time in ns.
set insertion_figure [dict create]
foreach {name variable} {
    slow_early  PORT_EARLY_SLOW_NS
    slow_late   PORT_LATE_SLOW_NS
    fast_early  PORT_EARLY_FAST_NS
    fast_late   PORT_LATE_FAST_NS
    slow_mean   MEAN_ARRIVAL_SLOW_NS
    slow_gate   GATE_EARLIEST_SLOW_NS
} {
    set value [string trim [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]]
    if {$value eq ""} {
        error "margins: no $variable is given"
    }
    if {![string is double -strict $value] || $value < 0.0} {
        error "margins: $variable '$value' is no time in ns"
    }
    dict set insertion_figure $name $value
}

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
    error "margins: no unit instance found in $rtl_top"
}

# Top-level instance and module of a pin. Ports belong to no unit, and cells
# that the layout added at the top level belong to fme itself.
proc unit_of {pin_name} {
    if {![string match */* $pin_name]} {
        return "port"
    }
    if {![regexp {^(u_\w+)\.} $pin_name -> instance]} {
        return "fme"
    }
    if {![dict exists $::units $instance]} {
        error "margins: $instance is no instance of the top level"
    }
    return "$instance ([dict get $::units $instance])"
}

# ------------------------------------------------------------------------------
# Session tables
# ------------------------------------------------------------------------------

# Every field that holds a time must be a number
proc checked_time {value where} {
    if {![regexp {^[-+]?\d+\.\d+$} $value]} {
        error "margins: '$value' in $where is no time"
    }
    return $value
}

set negative {}
set data [dict create]
foreach step $sessions {
    set path $margins_dir/$step.tsv
    if {![file exists $path]} {
        error "margins: no table from the $step session ($path)"
    }
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    foreach line $lines {
        if {[string match #* $line]} {
            continue
        }
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            clock {
                lassign $fields - name period session_grade
                dict set data $step period [checked_time $period $path]
                dict set data $step grade $session_grade
            }
            worst {
                lassign $fields - side slack
                dict set data $step worst $side [checked_time $slack $path]
            }
            setup {
                lassign $fields - rank slack endpoint startpoint
                lappend setup_paths($step) [list [checked_time $slack $path] $endpoint $startpoint]
            }
            hold {
                lassign $fields - sram group pins timed slack endpoint startpoint
                if {$slack ne "tied"} {
                    checked_time $slack $path
                }
                dict set data $step hold $sram $group [list $pins $timed $slack $endpoint $startpoint]
            }
            port {
                lassign $fields - group side slack endpoint startpoint
                dict set data $step port $group $side [list [checked_time $slack $path] $endpoint $startpoint]
            }
            insertion {
                lassign $fields - group count mean low high
                checked_time $mean $path
                dict set data $step insertion $group [list $count $mean $low $high]
            }
            gate {
                lassign $fields - gate early late enables clocked
                dict set data $step gate $gate [list [checked_time $early $path] [checked_time $late $path] \
                    $enables $clocked]
            }
            read {
                lassign $fields - sram port slack access macro_clock capture_clock endpoint startpoint
                foreach value [list $slack $access $macro_clock $capture_clock] {
                    checked_time $value $path
                }
                dict set data $step read $sram [list $port $slack $access $macro_clock $capture_clock $endpoint]
            }
            new_register {
                lassign $fields - register pin side slack startpoint
                dict set data $step new_register $register $pin $side [list [checked_time $slack $path] $startpoint]
            }
            default {
                error "margins: cannot read '$line' in $path"
            }
        }
    }
    if {![dict exists $data $step grade] || [dict get $data $step grade] ne $grade} {
        error "margins: the $step table is not of grade $grade"
    }
    if {![info exists setup_paths($step)] || ($step in $hold_steps && ![dict exists $data $step hold])} {
        error "margins: the $step table has no setup or no hold rows"
    }
    if {![dict exists $data $step port]
        || ($step in $func_steps && ![dict exists $data $step insertion all_ports])} {
        error "margins: the $step table has no port or no insertion rows"
    }
    if {$step in $func_steps && ![dict exists $data $step gate]} {
        error "margins: the $step table has no clock gate on a port path"
    }
    if {$step in $func_steps} {
        foreach sram [dict keys [dict get $data $step hold]] {
            if {![dict exists $data $step read $sram]} {
                error "margins: the $step table has no read path of $sram"
            }
        }
    }
    foreach side {max min} {
        if {![dict exists $data $step worst $side]} {
            error "margins: the $step table has no worst $side slack"
        }
        if {[dict get $data $step worst $side] < 0.0} {
            lappend negative [format "%s %s %+.3f ns" $step [dict get {max setup min hold} $side] [dict get $data $step worst $side]]
        }
    }
}
set period [dict get $data func_slow period]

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

set out {}
lappend out "Timing margins of fme at $grade MHz (configuration $config, clk $period ns)," \
    "routed netlist with the parasitics in $::env(MARGIN_SPEF_DIR)"
lappend out ""

lappend out "Worst slack of each session, all path groups (ns)"
lappend out ""
set rows {}
foreach step $sessions {
    lappend rows [list $step [slack_text [dict get $data $step worst max]] \
        [slack_text [dict get $data $step worst min]]]
}
lappend out {*}[table_lines {session setup hold} $rows] ""
lappend out "Late checks of every kind are ranked together, as in the sign-off's setup" \
    "figure, so an endpoint on RESET_B is a recovery check and one on GATE a clock" \
    "gate's enable." ""

foreach {step count title} {
    func_slow  10  "Ten worst setup endpoints, func mode, slow corner (ns)"
    shift_slow  5  "Five worst setup endpoints, shift mode, slow corner (ns)"
} {
    lappend out $title ""
    if {[llength $setup_paths($step)] < $count} {
        error "margins: the $step table has fewer than $count setup endpoints"
    }
    set rows {}
    set rank 0
    foreach path [lrange $setup_paths($step) 0 [expr {$count - 1}]] {
        lassign $path slack endpoint startpoint
        lappend rows [list [incr rank] [slack_text $slack] [unit_of $endpoint] [unit_of $startpoint] \
            $endpoint $startpoint]
    }
    lappend out {*}[table_lines {rank slack unit "start unit" endpoint startpoint} $rows] ""
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

lappend out "Worst slack of each port group with the constraints' budgets (ns)" ""
set rows {}
foreach group [dict keys [dict get $data shift_slow port]] {
    set row [list $group]
    foreach {step side} {func_slow max  func_slow min  func_fast min  shift_slow max  shift_slow min} {
        if {[dict exists $data $step port $group $side]} {
            lappend row [slack_text [lindex [dict get $data $step port $group $side] 0]]
        } else {
            lappend row -
        }
    }
    if {[dict exists $data func_slow port $group max]} {
        lassign [dict get $data func_slow port $group max] slack endpoint startpoint
    } else {
        lassign [dict get $data shift_slow port $group max] slack endpoint startpoint
    }
    lappend rows [list {*}$row $startpoint $endpoint]
}
lappend out {*}[table_lines {"port group" "func setup slow" "func hold slow" "func hold fast" \
    "shift setup slow" "shift hold slow" "worst setup path from" "to"} $rows] ""
lappend out "The worst setup path is that of func at the slow corner, and of shift for the" \
    "scan ports. Reset inputs are bounded by a maximum delay and have no hold check." ""

# ------------------------------------------------------------------------------
# Port register insertion delay
# ------------------------------------------------------------------------------

lappend out "Clock insertion delay of the clk port registers, func mode (ns)" ""
set rows {}
foreach step $func_steps {
    set corner [lindex [split $step _] 1]
    lassign [dict get $data $step insertion clock] count block_mean
    lappend rows [list $corner "every register" $count [format %.3f $block_mean] - - -]
    foreach group {west_input west_output east_input east_output all_ports} {
        if {![dict exists $data $step insertion $group]} {
            error "margins: the $step table has no insertion delay of $group"
        }
        lassign [dict get $data $step insertion $group] count mean low high
        lappend rows [list $corner $group $count [format %.3f $mean] [format %.3f $low] [format %.3f $high] \
            [format %+.3f [expr {$mean - $block_mean}]]]
    }
}
lappend out {*}[table_lines {corner registers count mean least most "mean less the block's"} $rows] ""
lappend out "The arrival at each register is midway between its early and late clock, as" \
    "in the sign-off's mean arrival, from which the port budgets count." ""

set judged {}
set insertion_failed 0
foreach corner {slow fast} {
    set block_mean [lindex [dict get $data func_$corner insertion clock] 1]
    set early [dict get $insertion_figure ${corner}_early]
    set late  [dict get $insertion_figure ${corner}_late]
    foreach group {west_input west_output east_input east_output} {
        lassign [dict get $data func_$corner insertion $group] count mean low high
        set passed [expr {$low >= $block_mean - $early - 1e-6 && $high <= $block_mean + $late + 1e-6}]
        if {!$passed} {
            incr insertion_failed
        }
        lappend judged [format "%s %s %s: %+.3f to %+.3f ns from the mean of %.3f ns (window %+.3f to %+.3f ns)" \
            [expr {$passed ? "PASS" : "FAIL"}] $corner $group [expr {$low - $block_mean}] \
            [expr {$high - $block_mean}] $block_mean [expr {-$early}] $late]
    }
}
set block_mean [lindex [dict get $data func_slow insertion clock] 1]
set mean_limit [dict get $insertion_figure slow_mean]
set passed [expr {$block_mean <= $mean_limit + 1e-6}]
if {!$passed} {
    incr insertion_failed
}
lappend judged [format "%s slow mean arrival at the registers: %.3f ns (at most %.3f ns)" \
    [expr {$passed ? "PASS" : "FAIL"}] $block_mean $mean_limit]

# ------------------------------------------------------------------------------
# Clock gates on port paths
# ------------------------------------------------------------------------------

lappend out "Clock arrival at the clock gates on port paths, func mode (ns)" ""
set rows {}
foreach step $func_steps {
    set corner [lindex [split $step _] 1]
    set block_mean [lindex [dict get $data $step insertion clock] 1]
    dict for {gate fields} [dict get $data $step gate] {
        lassign $fields early late enables clocked
        lappend rows [list $corner $gate $enables $clocked [format %.3f $early] [format %.3f $late] \
            [format %+.3f [expr {($early + $late) / 2.0 - $block_mean}]]]
    }
}
lappend out {*}[table_lines {corner "clock gate" "enable from" "clocks registers of" early late \
    "midway less the block's mean"} $rows] ""
lappend out "The arrivals are those at the gate's clock pin. The enable of a gate is" \
    "checked against its early clock, which the limit below bounds." ""

set earliest {}
dict for {gate fields} [dict get $data func_slow gate] {
    if {$earliest eq {} || [lindex $fields 0] < [lindex $earliest 1]} {
        set earliest [list $gate [lindex $fields 0]]
    }
}
set gate_limit [dict get $insertion_figure slow_gate]
set passed [expr {[lindex $earliest 1] >= $gate_limit - 1e-6}]
if {!$passed} {
    incr insertion_failed
}
lappend judged [format "%s slow earliest clock gate on a port path: %s, early clock at %.3f ns (at least %.3f ns)" \
    [expr {$passed ? "PASS" : "FAIL"}] {*}$earliest $gate_limit]
lappend out "Port register and clock gate insertion delay against the specification's figures" "" {*}$judged ""

# ------------------------------------------------------------------------------
# SRAM inputs
# ------------------------------------------------------------------------------

lappend out "Worst hold slack at the SRAM inputs by pin group, func mode (ns)" ""
set rows {}
set tied {}
dict for {sram groups} [dict get $data func_fast hold] {
    dict for {group fields} $groups {
        lassign $fields pins timed slack endpoint startpoint
        if {$slack eq "tied"} {
            dict lappend tied $group $sram
            continue
        }
        set row [list $sram $group "$timed of $pins"]
        foreach step $hold_steps {
            if {![dict exists $data $step hold $sram $group]} {
                error "margins: $sram $group is missing from the $step table"
            }
            lappend row [slack_text [lindex [dict get $data $step hold $sram $group] 2]]
        }
        lappend rows [list {*}$row $endpoint $startpoint]
    }
}
lappend out {*}[table_lines {SRAM "pin group" timed slow typ fast "worst pin, fast" "its startpoint"} $rows] ""

# Groups whose every pin is tied off carry no path at any corner
lappend out "Tied off, with no path:"
dict for {group srams} $tied {
    lappend out "  $group on [join $srams {, }]"
}
lappend out ""

# ------------------------------------------------------------------------------
# SRAM read paths
# ------------------------------------------------------------------------------

lappend out "Worst read path of each SRAM into a clk register, func mode (ns)" ""
set rows {}
foreach step $func_steps {
    set corner [lindex [split $step _] 1]
    foreach sram [dict keys [dict get $data func_slow hold]] {
        if {![dict exists $data $step read $sram]} {
            error "margins: $sram is missing from the read paths of the $step table"
        }
        lassign [dict get $data $step read $sram] port slack access macro_clock capture_clock endpoint
        lappend rows [list $corner $sram $port [slack_text $slack] [format %.3f $access] \
            [format %.3f $macro_clock] [format %.3f $capture_clock] \
            [format %+.3f [expr {$capture_clock - $macro_clock}]] $endpoint]
    }
}
lappend out {*}[table_lines {corner SRAM port slack access "macro clock" "capture clock" tap endpoint} \
    $rows] ""
lappend out "The access is the read output's arrival less the late clock at the macro, as" \
    "the path is timed. Clock arrivals are midway between early and late, and the" \
    "tap is the capture register's arrival less the macro's." ""

# ------------------------------------------------------------------------------
# New registers of an ECO
# ------------------------------------------------------------------------------

if {[dict exists $data func_slow new_register]} {
    lappend out "New registers of the ECO at their data and scan inputs (ns)" ""
    set columns {{func_slow max} {shift_slow max} {func_fast min} {shift_fast min}}
    set rows {}
    dict for {register pins} [dict get $data func_slow new_register] {
        foreach pin [dict keys $pins] {
            set row [list $register $pin]
            foreach column $columns {
                lassign $column step side
                if {![dict exists $data $step new_register $register $pin $side]} {
                    error "margins: $register/$pin has no $side row in the $step table"
                }
                lassign [dict get $data $step new_register $register $pin $side] slack startpoint
                lappend row [slack_text $slack]
                if {$slack < 0} {
                    lappend negative "$step $side $register/$pin $slack"
                }
            }
            lappend rows [list {*}$row $startpoint]
        }
    }
    lappend out {*}[table_lines {register pin "func setup slow" "shift setup slow" "func hold fast" \
        "shift hold fast" "hold startpoint, shift"} $rows] ""
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

if {[llength $negative] == 0} {
    lappend out "No slack is negative."
} else {
    lappend out "Negative slack:" {*}[lmap entry $negative {string cat "  " $entry}]
}
if {$insertion_failed == 0} {
    lappend out "Port register insertion delay: pass"
} else {
    lappend out "Port register insertion delay: fail, $insertion_failed items"
}

set file [open $report_file w]
puts $file [join $out \n]
close $file
puts [join $out \n]
