# ==============================================================================
# margins.tcl
# Routed timing margins of one speed grade, mode and corner
# ==============================================================================

# MARGIN_STEP names the mode and corner of this session (func_slow, shift_slow,
# func_typ or func_fast). Only that corner is loaded, as in the sign-off's own
# timing, because with several corners loaded a generated clock's latency and
# the port budgets mix them. The grade comes from FME_GRADE, as in the
# sign-off's modes.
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
lappend rows [list clock clk $core_period $grade]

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
# New registers of an ECO
# ------------------------------------------------------------------------------

# MARGIN_NEW_REGISTERS names an ECO's report of used spares, whose flops are
# new registers. Each is timed at its data and scan inputs, setup and hold.
if {[info exists ::env(MARGIN_NEW_REGISTERS)] && $::env(MARGIN_NEW_REGISTERS) ne ""} {
    set report [open $::env(MARGIN_NEW_REGISTERS)]
    set registers {}
    foreach line [lrange [split [read $report] \n] 1 end] {
        lassign [split $line \t] instance type group function
        if {[string match {register *} $function]} {
            lappend registers $instance
        }
    }
    close $report
    if {[llength $registers] == 0} {
        error "margins: no new register in $::env(MARGIN_NEW_REGISTERS)"
    }
    foreach register $registers {
        foreach pin {D SCD} {
            foreach path_delay {max min} {
                set ends [find_timing_paths -path_delay $path_delay -to [get_pins $register/$pin] \
                    -group_path_count 1 -sort_by_slack]
                if {[llength $ends] == 0} {
                    error "margins: no $path_delay path to $register/$pin in $step"
                }
                set worst [lindex $ends 0]
                lappend rows [list new_register $register $pin $path_delay [format %.4f [slack_of $worst]] \
                    [plain_name [get_property $worst startpoint]]]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

# Worst setup and hold path of each port group, with the budgets as the
# constraints set them. Reset inputs have no hold check.
set port_groups [list \
    west_input   -from  $west_inputs \
    west_output  -to    $west_outputs \
    east_input   -from  $east_inputs \
    east_output  -to    $east_outputs \
    ring_input   -from  $ring_inputs \
    ring_output  -to    $ring_outputs \
    reset_input  -from  $reset_inputs \
]
if {$mode eq "shift"} {
    lappend port_groups \
        scan_input   -from  [concat $core_scan_inputs $ring_scan_inputs] \
        scan_output  -to    [concat $core_scan_outputs $ring_scan_outputs]
}

foreach {group direction ports} $port_groups {
    foreach path_delay {max min} {
        set ends [find_timing_paths -path_delay $path_delay $direction $ports -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            if {$path_delay eq "min" && $group eq "reset_input"} {
                continue
            }
            error "margins: no $path_delay path of the $group ports is timed in $step"
        }
        set worst [lindex $ends 0]
        lappend rows [list port $group $path_delay [format %.4f [slack_of $worst]] \
            [plain_name [get_property $worst endpoint]] \
            [plain_name [get_property $worst startpoint]]]
    }
}

# ------------------------------------------------------------------------------
# Port register insertion delay
# ------------------------------------------------------------------------------

# The clk registers that capture a west or east input or launch an output,
# with the clock's arrival at each, midway between early and late as in the
# sign-off's mean arrival. Clock gates and SRAMs are no sinks of the tree and
# are left out, as the sign-off leaves them out. The clock gates on port paths
# are listed apart.
proc clock_times {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
            error "margins: no clock arrives at [plain_name $pin]"
        }
        lappend times [sta::time_sta_ui [$path arrival]]
    }
    return $times
}

proc clock_arrival {pin} {
    lassign [clock_times $pin] early late
    return [expr {($early + $late) / 2.0}]
}

proc clock_gate {cell} {
    return [string match sg13g2_*lgcp_* [get_property $cell ref_name]]
}

# The clock gate that drives a clock pin through buffers and inverters of the
# tree, or nothing where the path reaches the clock port first
proc gate_of {clock_pin} {
    set pin $clock_pin
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[clock_gate $cell]} {
            return [get_full_name $cell]
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $pin] != 1} {
            return ""
        }
    }
    error "margins: no end to the clock path of [plain_name $clock_pin]"
}

if {$mode eq "func"} {
    set register_clocks [dict create]
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk] -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $sram_masters} {
            continue
        }
        dict set register_clocks [get_full_name $cell] $pin
    }

    # The mean over every register must be the sign-off's, or the figures below measure something else
    set total 0.0
    dict for {name pin} $register_clocks {
        set total [expr {$total + [clock_arrival $pin]}]
    }
    set mean_arrival [mean_clock_arrival clk]
    set own_mean [expr {$total / [dict size $register_clocks]}]
    if {abs($own_mean - $mean_arrival) > 0.002} {
        error [format "margins: mean clk arrival %.4f ns over %d registers, the sign-off's helper gives %.4f ns" \
            $own_mean [dict size $register_clocks] $mean_arrival]
    }
    lappend rows [list insertion clock [dict size $register_clocks] [format %.4f $mean_arrival] - -]

    set port_registers [dict create]
    set register_groups [dict create]
    set gate_enables [dict create]
    foreach {group direction ports} $port_groups {
        if {$group ni {west_input west_output east_input east_output}} {
            continue
        }
        if {$direction eq "-from"} {
            set pins [get_fanout -from $ports -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $ports -startpoints_only -flat]
        }
        set arrivals [dict create]
        foreach pin $pins {
            set cell [get_cells -quiet -of_objects $pin]
            set name [get_full_name $cell]
            if {$name ne "" && [dict exists $register_clocks $name]} {
                dict set arrivals $name [clock_arrival [dict get $register_clocks $name]]
                dict lappend register_groups $name $group
            } elseif {$name ne "" && [clock_gate $cell]} {
                dict lappend gate_enables $name $group
            }
        }
        if {[dict size $arrivals] == 0} {
            error "margins: no clk register on the $group ports in $step"
        }
        set times [dict values $arrivals]
        lappend rows [list insertion $group [llength $times] \
            [format %.4f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
            [format %.4f [tcl::mathfunc::min {*}$times]] [format %.4f [tcl::mathfunc::max {*}$times]]]
        set port_registers [dict merge $port_registers $arrivals]
    }
    set times [dict values $port_registers]
    lappend rows [list insertion all_ports [llength $times] \
        [format %.4f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
        [format %.4f [tcl::mathfunc::min {*}$times]] [format %.4f [tcl::mathfunc::max {*}$times]]]

    # Clock gates on port paths: those whose enable a port path ends at, and
    # those whose gated clock reaches a port register. Both early and late
    # arrivals are kept, since a gate's enable is checked against its early
    # clock.
    set gate_clocks [dict create]
    dict for {name groups} $register_groups {
        set gate [gate_of [dict get $register_clocks $name]]
        if {$gate ne ""} {
            foreach group $groups {
                dict lappend gate_clocks $gate $group
            }
        }
    }
    set gates [lsort -unique [concat [dict keys $gate_enables] [dict keys $gate_clocks]]]
    if {[llength $gates] == 0} {
        error "margins: no clock gate on a port path in $step"
    }
    foreach gate $gates {
        set enables [expr {[dict exists $gate_enables $gate] ? [join [lsort -unique [dict get $gate_enables $gate]] ,] : "-"}]
        set clocked [expr {[dict exists $gate_clocks $gate] ? [join [lsort -unique [dict get $gate_clocks $gate]] ,] : "-"}]
        lassign [clock_times [get_pins $gate/CLK]] early late
        lappend rows [list gate [plain_name [get_cells $gate]] [format %.4f $early] [format %.4f $late] \
            $enables $clocked]
    }
}

# ------------------------------------------------------------------------------
# SRAM read paths
# ------------------------------------------------------------------------------

# The worst path of each read port into a clk register. The access is the
# read data's arrival at the macro's output less the late clock at its clock
# pin, so it carries the late derate as the path is timed. Both clock
# arrivals are taken midway between early and late, as for the port
# registers. The timer frees its paths at the next search, so the path's
# figures are read before the clock arrivals are looked up.
if {$mode eq "func"} {
    foreach sram $srams {
        set sram_name [plain_name [get_cells $sram]]
        set read_ports [dict create]
        foreach pin [get_pins -of_objects [get_cells $sram] -filter "direction == output"] {
            if {![regexp {^([AB])_DOUT\[\d+\]$} [get_property $pin lib_pin_name] -> port]} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
                dict lappend read_ports $port $pin
            }
        }
        if {[dict size $read_ports] == 0} {
            error "margins: no read output of $sram_name drives a load"
        }

        dict for {port pins} $read_ports {
            set read_path {}
            foreach path_end [find_timing_paths -path_delay max -through $pins \
                    -group_path_count [llength $pins] -endpoint_path_count 1 -sort_by_slack] {
                set capture [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
                if {[$path_end is_check] && [dict exists $register_clocks $capture]} {
                    set read_path [list [slack_of $path_end] \
                        [get_property [lindex [get_property $path_end points] 0] arrival] $capture \
                        [plain_name [get_property $path_end endpoint]] [plain_name [get_property $path_end startpoint]]]
                    break
                }
            }
            if {$read_path eq {}} {
                error "margins: no read path of $sram_name port $port ends at a clk register in $step"
            }
            lassign $read_path slack output_arrival capture endpoint startpoint
            if {[string first $sram_name/${port}_DOUT\[ $startpoint] != 0} {
                error "margins: the read path of $sram_name port $port starts at $startpoint"
            }
            if {![string is double -strict $output_arrival]} {
                error "margins: arrival '$output_arrival' at $startpoint is no number"
            }

            set clock_pin [get_pins $sram/${port}_CLK]
            set late_path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
            if {$late_path eq "NULL"} {
                error "margins: no clock arrives at $sram_name/${port}_CLK"
            }
            set access [expr {$output_arrival - [sta::time_sta_ui [$late_path arrival]]}]
            lappend rows [list read $sram_name $port [format %.4f $slack] [format %.4f $access] \
                [format %.4f [clock_arrival $clock_pin]] \
                [format %.4f [clock_arrival [dict get $register_clocks $capture]]] $endpoint $startpoint]
        }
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
if {$mode eq "func"} {
    set sram_outputs [get_pins -of_objects [get_cells $srams] -filter "direction == output"]
    report_checks -path_delay max -through $sram_outputs -group_path_count 1 -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 4 >> $margins_dir/${step}_paths.rpt
}

set table [open $margins_dir/$step.tsv.new w]
puts $table "# Generated by flow/margins.tcl from [file tail $::env(FLOW_INPUT)] and $spef_file at grade $grade"
foreach row $rows {
    puts $table [join $row \t]
}
close $table
file rename -force $margins_dir/$step.tsv.new $margins_dir/$step.tsv
puts "margins: grade $grade, $step, [llength $setup_ends] setup endpoints, [llength $srams] SRAMs"
