# ==============================================================================
# margins_report.tcl
# Timing margin tables from the corner sessions
# ==============================================================================

set margins_dir $::env(MARGINS_DIR)
set report_file $::env(MARGIN_REPORT)
set rtl_top     [file dirname [file dirname [file normalize [info script]]]]/rtl/fme.v
set sessions    {func_slow shift_slow func_typ func_fast}
set hold_steps  {func_slow func_typ func_fast}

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

# Every field that holds a slack must be a number
proc checked_slack {value where} {
    if {![regexp {^[-+]?\d+\.\d+$} $value]} {
        error "margins: '$value' in $where is no slack"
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
            worst {
                lassign $fields - side slack
                dict set data $step worst $side [checked_slack $slack $path]
            }
            setup {
                lassign $fields - rank slack endpoint startpoint
                lappend setup_paths($step) [list [checked_slack $slack $path] $endpoint $startpoint]
            }
            hold {
                lassign $fields - sram group pins timed slack endpoint startpoint
                if {$slack ne "tied"} {
                    checked_slack $slack $path
                }
                dict set data $step hold $sram $group [list $pins $timed $slack $endpoint $startpoint]
            }
            default {
                error "margins: cannot read '$line' in $path"
            }
        }
    }
    if {![info exists setup_paths($step)] || ($step in $hold_steps && ![dict exists $data $step hold])} {
        error "margins: the $step table has no setup or no hold rows"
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
lappend out "Timing margins of fme, routed netlist with the parasitics in $::env(MARGIN_SPEF_DIR)"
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

if {[llength $negative] == 0} {
    lappend out "No slack is negative."
} else {
    lappend out "Negative slack:" {*}[lmap entry $negative {string cat "  " $entry}]
}

set file [open $report_file w]
puts $file [join $out \n]
close $file
puts [join $out \n]
