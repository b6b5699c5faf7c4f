# ==============================================================================
# speed_study.tcl
# Routed timing at a faster core clock, one corner
# ==============================================================================

# STUDY_STEP names the mode and corner of this session (func_slow, func_fast,
# shift_slow or shift_fast). The constraints are timed first as they stand,
# and that worst slack must equal the sign-off's before the study's period
# and budgets replace them.
set step      $::env(STUDY_STEP)
set study_dir $::env(STUDY_DIR)
set spef_dir  $::env(STUDY_SPEF_DIR)
set period    $::env(STUDY_PERIOD)
file mkdir $study_dir

lassign [split $step _] mode corner
if {$mode ni {func shift} || $corner ni {slow fast}} {
    error "speed study: unknown step '$step'"
}
if {![string is double -strict $period] || $period <= 0} {
    error "speed study: STUDY_PERIOD '$period' is no period"
}

# A session that fails must leave no table behind, not even an old one.
file delete -force $study_dir/$step.tsv

# ------------------------------------------------------------------------------
# Libraries, routed netlist and parasitics
# ------------------------------------------------------------------------------

set timing_label "speed study"
source [file dirname [file normalize [info script]]]/routed_timing.tcl

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built  1
set ::SIGNOFF_MODE      $mode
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
# Check against the sign-off
# ------------------------------------------------------------------------------

package require json

set signoff_report $::env(STUDY_SIGNOFF)
if {![file exists $signoff_report]} {
    error "speed study: no sign-off report at $signoff_report"
}
set file [open $signoff_report]
set figures [dict get [json::json2dict [read $file]] figures]
close $file

set rows {}
set tolerance 0.003
foreach {side word} {max setup min hold} {
    set key ${word}_slack_${mode}_${cell_suffix}_ns
    if {![dict exists $figures $key]} {
        error "speed study: $signoff_report has no figure $key"
    }
    set signoff_slack [dict get $figures $key]
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {abs($slack - $signoff_slack) > $tolerance} {
        error [format "speed study: %s %s slack %+.4f ns with the constraints as they stand, the sign-off's %+.4f ns" \
            $step $word $slack $signoff_slack]
    }
    lappend rows [list baseline $word [format %.4f $slack] [format %.4f $signoff_slack]]
}

# ------------------------------------------------------------------------------
# Study constraints
# ------------------------------------------------------------------------------

# The constraints bound the crossings and the reset inputs to one functional
# core period in both modes. The study scales that bound with the period, and
# in func the clock and the maximum port budgets too. Minimum budgets, the
# ring and scan budgets and the shift clocks stay as they are.
set scale [expr {$period / $crossing_bound}]

if {$mode eq "func"} {
    if {abs($core_period - $crossing_bound) > 1e-6} {
        error "speed study: the func period $core_period differs from the crossing bound $crossing_bound"
    }
    create_clock -name clk -period $period [get_ports clk]
    lappend rows [list setting clk_period $core_period [format %.4f $period]]

    foreach {group command ports} {
        west_input   set_input_delay   west_inputs
        west_output  set_output_delay  west_outputs
        east_input   set_input_delay   east_inputs
        east_output  set_output_delay  east_outputs
    } {
        set high [lindex [dict get $budget $group] 1]
        set scaled [format %.4f [expr {$high * $scale}]]
        $command {*}$core -max $scaled [set $ports]
        lappend rows [list setting ${group}_max $high $scaled]
    }
}

set bound [format %.4f [expr {$crossing_bound * $scale}]]
set_max_delay $bound -ignore_clock_latency -from $reset_inputs
set_max_delay $bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
lappend rows [list setting crossing_bound $crossing_bound $bound]

# The constraints as timed, which must hold none of the replaced values
set effective_sdc $study_dir/$step.sdc
write_sdc -no_timestamp -digits 4 $effective_sdc
set file [open $effective_sdc]
set text [read $file]
close $file
foreach row $rows {
    lassign $row kind name before after
    if {$kind ne "setting" || $before == $after} {
        continue
    }
    set before [format %.4f $before]
    if {[regexp "\\m[string map {. \\.} $before]\\M" $text]} {
        error "speed study: $effective_sdc still holds the $name of $before ns"
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc slack_of {path_end} {
    set slack [get_property $path_end slack]
    if {![regexp {^[-+]?\d+(\.\d+)?(e[-+]?\d+)?$} $slack]} {
        error "speed study: slack '$slack' of the path to [plain_name [get_property $path_end endpoint]] is no number"
    }
    return $slack
}

# Cell stages after the start point, and how many of them are buffers or inverters
proc path_depth {path_end} {
    set stages 0
    set buffers 0
    foreach point [lrange [get_property $path_end points] 1 end] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
            continue
        }
        incr stages
        set cell [[$pin instance] liberty_cell]
        if {[$cell is_buffer] || [$cell is_inverter]} {
            incr buffers
        }
    }
    return [list $stages $buffers]
}

# The timer's clock skew of a path counts the setup uncertainty in, which the
# study takes out again to give the late launch clock less the early capture
# clock, less the pessimism removed.
if {![regexp -line {^set_clock_uncertainty -setup ([\d.]+) clk$} $text -> setup_uncertainty]} {
    error "speed study: no setup uncertainty of clk in $effective_sdc"
}

# One path for each endpoint, worst first, as {slack endpoint startpoint
# stages buffers arrival skew}, where arrival is that of the start point's
# output. An endpoint can stand in more than one path group, so only its worst
# path is kept. The timer frees its path objects at the next search, so they
# are read out here and never kept.
proc endpoint_paths {path_delay count args} {
    set seen [dict create]
    set kept {}
    foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack {*}$args] {
        set endpoint [plain_name [get_property $path_end endpoint]]
        if {[dict exists $seen $endpoint]} {
            continue
        }
        dict set seen $endpoint 1
        set skew [expr {[sta::time_sta_ui [$path_end clk_skew]] - $::setup_uncertainty}]
        if {$path_delay eq "min" || [$path_end is_path_delay] || [$path_end is_output_delay]} {
            set skew 0.0
        }
        lappend kept [list [slack_of $path_end] $endpoint \
            [plain_name [get_property $path_end startpoint]] {*}[path_depth $path_end] \
            [get_property [lindex [get_property $path_end points] 0] arrival] [format %.4f $skew]]
    }
    return $kept
}

proc negative {paths} {
    return [lmap path $paths { if {[lindex $path 0] >= 0.0} continue; set path }]
}

# Worst, total and failing on each side
foreach {side word} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing($side) [negative [endpoint_paths $side 100000000 -slack_max 0.0]]
    lappend rows [list summary $word [format %.4f $worst] [format %.4f $total] [llength $failing($side)]]
}

# Twenty worst setup endpoints and every failing one, and five worst hold endpoints
set setup_paths [endpoint_paths max 40]
if {[llength $setup_paths] < 20} {
    error "speed study: only [llength $setup_paths] setup endpoints are timed in $step"
}
set rank 0
foreach path [lrange $setup_paths 0 19] {
    lappend rows [list setup [incr rank] {*}[lrange $path 0 4] [lindex $path 6]]
}
foreach path $failing(max) {
    lappend rows [list failing {*}[lrange $path 0 4] [lindex $path 6]]
}
set rank 0
foreach path [lrange [endpoint_paths min 10] 0 4] {
    lappend rows [list hold [incr rank] {*}[lrange $path 0 2]]
}

# Worst clock pulse width
with_output_to_variable text {report_check_types -min_pulse_width -digits 4}
if {![regexp -line {^(\S+) \((?:high|low)\)\s+[\d.]+\s+[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$} \
        $text -> pin slack]} {
    error "speed study: cannot read the pulse width report:\n$text"
}
lappend rows [list pulse $slack $pin]

# Worst path of each port group and of the bounded crossings
foreach {name arguments} [list \
    west_input     [list -from $west_inputs] \
    west_output    [list -to $west_outputs] \
    east_input     [list -from $east_inputs] \
    east_output    [list -to $east_outputs] \
    reset_input    [list -from $reset_inputs] \
    ring_crossing  [list -from [get_clocks ring_clk] -to [get_clocks clk]] \
] {
    set paths [endpoint_paths max 1 {*}$arguments]
    if {[llength $paths] == 0} {
        error "speed study: no $name path is timed in $step"
    }
    lappend rows [list port $name {*}[lrange [lindex $paths 0] 0 3]]
}

# ------------------------------------------------------------------------------
# SRAM paths
# ------------------------------------------------------------------------------

set srams [lsort [lmap cell [get_cells *] {
    if {[get_property $cell ref_name] ni $sram_masters} continue
    get_full_name $cell
}]]
if {[llength $srams] == 0} {
    error "speed study: no SRAM in the layout"
}

# Read paths from each read port to its capture registers. The clock-to-output
# time is the data's arrival at the port less the late arrival of the rising
# clock at the macro, both with the late derate.
foreach sram $srams {
    set ports [dict create]
    foreach path [endpoint_paths max 1000 -from [get_cells $sram]] {
        if {![regexp {/([AB])_DOUT\[\d+\]$} [lindex $path 2] -> port]} {
            error "speed study: a read path of $sram starts at [lindex $path 2]"
        }
        dict lappend ports $port $path
    }
    if {[dict size $ports] == 0} {
        error "speed study: no read path from $sram"
    }
    dict for {port paths} $ports {
        lassign [lindex $paths 0] slack endpoint startpoint stages buffers output_arrival skew
        set clock_path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $sram/${port}_CLK] vertices] 0] rise max]
        if {$clock_path eq "NULL"} {
            error "speed study: no clock arrives at $sram/${port}_CLK"
        }
        set clock_arrival [sta::time_sta_ui [$clock_path arrival]]
        lappend rows [list read $sram $port $slack [format %.4f $clock_arrival] \
            [format %.4f [expr {$output_arrival - $clock_arrival}]] $startpoint $endpoint $stages \
            [llength [negative $paths]] [llength $paths]]
    }
}

# Setup and hold at the SRAM inputs by pin group. Clock pins are left out.
# The BIST pins and the delay select are tied off in the wrappers.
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
        set row [list sram_input $sram $group [llength $pins]]
        foreach side {max min} {
            set paths [endpoint_paths $side [llength $pins] -to $pins]
            set timed [lmap path $paths {lindex $path 1}]
            foreach pin $pins {
                if {[plain_name $pin] ni $timed && ![tied_off $pin]} {
                    error "speed study: [plain_name $pin] has no $side path and is not tied off"
                }
            }
            if {[llength $paths] == 0} {
                lappend row 0 tied - -
                continue
            }
            lappend row [llength $timed] {*}[lrange [lindex $paths 0] 0 2]
        }
        lappend rows $row
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The worst setup path, the worst SRAM read path and the worst setup and hold
# paths into an SRAM input, in full
set sram_inputs [get_pins -of_objects [get_cells $srams] -filter "direction == input"]
set paths_file $study_dir/${step}_paths.rpt
report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 4 > $paths_file
report_checks -path_delay max -from [get_cells $srams] -group_path_count 1 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 4 >> $paths_file
report_checks -path_delay max -to $sram_inputs -group_path_count 1 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 4 >> $paths_file
report_checks -path_delay min -to $sram_inputs -group_path_count 1 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 4 >> $paths_file

# The worst failing path between each pair of units, in full
set shown [dict create]
foreach path $failing(max) {
    lassign $path slack endpoint startpoint
    set pair [lmap pin [list $endpoint $startpoint] { lindex [regexp -inline {^u_\w+} $pin] 0 }]
    if {[dict exists $shown $pair]} {
        continue
    }
    dict set shown $pair 1
    if {[llength [get_ports -quiet $startpoint]]} {
        set start [list -from [get_ports $startpoint]]
    } else {
        set start [list -through [get_pins $startpoint]]
    }
    set end [expr {[llength [get_ports -quiet $endpoint]] ? [get_ports $endpoint] : [get_pins $endpoint]}]
    report_checks -path_delay max {*}$start -to $end -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 4 >> $paths_file
}
if {[file size $paths_file] == 0} {
    error "speed study: $paths_file is empty"
}

set table [open $study_dir/$step.tsv.new w]
puts $table "# Generated by flow/speed_study.tcl from [file tail $netlist] and [file tail $spef_file]"
foreach row $rows {
    puts $table [join $row \t]
}
close $table
file rename -force $study_dir/$step.tsv.new $study_dir/$step.tsv
puts "speed study: $step at $period ns, [llength $failing(max)] failing setup endpoints,\
    [llength $failing(min)] failing hold endpoints"
