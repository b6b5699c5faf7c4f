# ==============================================================================
# margins.tcl
# Worst setup endpoints and SRAM input hold, one corner
# ==============================================================================

# MARGIN_STEP names the mode and corner of this session (func_slow, shift_slow,
# func_typ or func_fast). Only that corner is loaded, as in the sign-off's own
# timing, because with several corners loaded a generated clock's latency and
# the port budgets mix them.
set step        $::env(MARGIN_STEP)
set margins_dir $::env(MARGINS_DIR)
set spef_dir    $::env(MARGIN_SPEF_DIR)
file mkdir $margins_dir

lassign [split $step _] mode corner
if {$mode ni {func shift} || $corner ni {slow typ fast}} {
    error "margins: unknown step '$step'"
}

# A session that fails must leave no table behind, not even an old one.
file delete -force $margins_dir/$step.tsv

# ------------------------------------------------------------------------------
# Libraries, routed netlist and parasitics
# ------------------------------------------------------------------------------

set timing_label "margins"
source [file dirname [file normalize [info script]]]/routed_timing.tcl

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
set ::SIGNOFF_MODE     $mode
set ::env(SIGNOFF_MODE) $mode
source $::env(SDC_FILE)

# The sign-off's analysis settings
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# Read again after the constraints, since the port budgets asked for arrivals
# and the timer keeps the reduced nets of that first pass.
read_parasitics

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# Slack in ns, which must be a number
proc slack_of {path_end} {
    set slack [get_property $path_end slack]
    if {![regexp {^[-+]?\d+(\.\d+)?(e[-+]?\d+)?$} $slack]} {
        error "margins: slack '$slack' of the path to [plain_name [get_property $path_end endpoint]] is no number"
    }
    return $slack
}

set rows {}

# Worst slack of the session on each side
foreach path_delay {max min} {
    set ends [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        error "margins: no $path_delay path is timed in $step"
    }
    lappend rows [list worst $path_delay [format %.4f [slack_of [lindex $ends 0]]]]
}

# Ten worst setup endpoints, one path each
set setup_ends [lrange [find_timing_paths -path_delay max -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack] 0 9]
set rank 0
foreach path_end $setup_ends {
    lappend rows [list setup [incr rank] [format %.4f [slack_of $path_end]] \
        [plain_name [get_property $path_end endpoint]] \
        [plain_name [get_property $path_end startpoint]]]
}

# Hold at the SRAM inputs by pin group. Clock pins are left out. The BIST
# pins and the delay select are tied off in the wrappers and carry no path.
proc pin_group {pin_name} {
    regsub {\[\d+\]$} $pin_name {} bus
    regexp {^([AB])_(.*)$} $bus -> port function
    switch -glob -- $function {
        MEN - WEN - REN  { return ${port}_MEN/WEN/REN }
        BIST_* - DLY     { return ${port}_BIST/DLY }
        default          { return $bus }
    }
}

proc tied_off {pin} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 0} {
        return 0
    }
    foreach driver $drivers {
        if {![string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 0
        }
    }
    return 1
}

set srams [lsort [lmap cell [get_cells *] {
    if {[get_property $cell ref_name] ni $sram_masters} continue
    get_full_name $cell
}]]
if {[llength $srams] == 0} {
    error "margins: no SRAM in the layout"
}

foreach sram $srams {
    set groups [dict create]
    foreach pin [get_pins -of_objects [get_cells $sram] -filter "direction == input"] {
        set pin_name [get_property $pin lib_pin_name]
        if {[string match *_CLK $pin_name] && ![string match *_BIST_CLK $pin_name]} {
            continue
        }
        dict lappend groups [pin_group $pin_name] $pin
    }
    foreach group [lsort [dict keys $groups]] {
        set pins [dict get $groups $group]
        set ends [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] \
            -endpoint_path_count 1 -sort_by_slack]
        set timed [lsort -unique [lmap path_end $ends {plain_name [get_property $path_end endpoint]}]]

        # An input without a path must be tied off
        foreach pin $pins {
            if {[plain_name $pin] ni $timed && ![tied_off $pin]} {
                error "margins: [plain_name $pin] has no hold path and is not tied off"
            }
        }

        if {[llength $ends] == 0} {
            lappend rows [list hold $sram $group [llength $pins] 0 tied - -]
            continue
        }
        set worst [lindex $ends 0]
        lappend rows [list hold $sram $group [llength $pins] [llength $timed] \
            [format %.4f [slack_of $worst]] \
            [plain_name [get_property $worst endpoint]] \
            [plain_name [get_property $worst startpoint]]]
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The worst setup path and the worst path into an SRAM input, in full
set sram_inputs [get_pins -of_objects [get_cells $srams] -filter "direction == input"]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 4 > $margins_dir/${step}_paths.rpt
report_checks -path_delay min -to $sram_inputs -group_path_count 1 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 4 >> $margins_dir/${step}_paths.rpt

set table [open $margins_dir/$step.tsv.new w]
puts $table "# Generated by flow/margins.tcl from [file tail $::env(FLOW_INPUT)] and [file tail $spef_file]"
foreach row $rows {
    puts $table [join $row \t]
}
close $table
file rename -force $margins_dir/$step.tsv.new $margins_dir/$step.tsv
puts "margins: $step, [llength $setup_ends] setup endpoints, [llength $srams] SRAMs"
