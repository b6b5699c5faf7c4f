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
# Libraries and routed netlist
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

#                       cells                 SRAMs
set corner_libraries {
    slow  {slow_1p08V_125C  slow_1p08V_125C}
    typ   {typ_1p20V_25C    typ_1p20V_25C}
    fast  {fast_1p32V_m40C  fast_1p32V_m55C}
}
lassign [dict get $corner_libraries $corner] cell_suffix sram_suffix
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}

read_verilog $::env(FLOW_INPUT)
link_design fme

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# The sign-off's extraction of this corner, with its RC scaling already in the
# file. Every driver with a load must be annotated, because a net that the file
# misses would keep the layout's estimate without a word. Drivers left open,
# such as the unused read port of the current SRAM, have nothing to annotate.
set spef_file $spef_dir/$cell_suffix.spef
if {![file exists $spef_file]} {
    error "margins: no parasitics at $spef_file, the sign-off has not run"
}

# A port's net carries the port's name in the flat netlist.
proc driven_loads {driver_name} {
    if {[llength [set driver [get_pins -quiet $driver_name]]] == 1} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $driver_name]] == 1} {
        set net [get_nets -quiet $driver_name]
    } else {
        error "margins: no pin $driver_name in the netlist"
    }
    if {$net in {{} NULL}} {
        return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
}

proc read_parasitics {} {
    read_spef $::spef_file
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found \d+ unannotated drivers} $text]
        || ![regexp {Found \d+ partially unannotated drivers} $text]} {
        error "margins: cannot read the annotation report:\n$text"
    }
    set missing {}
    foreach line [split $text \n] {
        set driver_name [string trim $line]
        if {$driver_name eq "" || [string match Found* $driver_name]} {
            continue
        }
        if {[driven_loads $driver_name] > 0} {
            lappend missing $driver_name
        }
    }
    if {[llength $missing] > 0} {
        error "margins: [llength $missing] loaded drivers lack parasitics in $::spef_file,\
            such as [lrange $missing 0 4]"
    }
}

read_parasitics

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
