# ==============================================================================
# route_report.tcl
# Extraction and timing reports of the routed fme
# ==============================================================================

# Sourced by route.tcl after fill, it extracts the routed wires and writes the
# stage's reports with both corners loaded. Run alone, ROUTE_REPORT_STEP names
# the step. The extract step reads the routed DEF and writes its netlist and
# parasitics. The slow and fast steps run in the timer on that netlist with
# one corner's parasitics, setup at slow and hold at fast, because the
# constraints take the reference register of the port budgets nearest the
# mean clock arrival of every corner that is loaded, and the sign-off loads
# one corner in each session. ROUTE_REPORT_GRADE and ROUTE_REPORT_DIR give
# these steps their speed grade and folder.
if {[info exists flow_dir]} {
    set report_step stage
} else {
    set report_step $::env(ROUTE_REPORT_STEP)
}
if {$report_step ni {stage extract slow fast}} {
    error "route report: unknown step '$report_step'"
}

if {$report_step in {stage extract}} {

    # --------------------------------------------------------------------------
    # Extraction
    # --------------------------------------------------------------------------

    # The extract step runs in the sign-off's extractor on the routed DEF.
    # The router's own reads more capacitance on short nets and less on long
    # ones, which put the mean clock arrival 11 ps late at the slow corner and
    # an east output 25 ps above the sign-off's setup slack.
    if {$report_step eq "extract"} {
        set flow_dir     [file dirname [file normalize [info script]]]
        set results_dir  $::env(RESULTS_DIR)
        set platform_dir $::env(PLATFORM_DIR)
        set sram_lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
        read_lef $platform_dir/lef/sg13g2_tech.lef
        read_lef $platform_dir/lef/sg13g2_stdcell.lef
        foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
            read_lef $sram_lef_dir/$master.lef
        }
        read_def $::env(FLOW_INPUT)
        set rc_corner_scale {slow 1.12 fast 0.88}
        set stage [file rootname [file tail $::env(FLOW_INPUT)]]
    } else {
        set stage 6_route
    }
    set parasitics_dir $results_dir/${stage}_parasitics
    source $flow_dir/routed_extraction.tcl

    if {$report_step eq "extract"} {
        write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $results_dir/$stage.v
        puts "route report: $results_dir/$stage.v and its parasitics in $parasitics_dir"
        exit
    }

    proc read_corner_parasitics {} {
        dict for {corner spef} $::corner_spefs {
            foreach scene [list $corner shift_$corner] {
                read_spef -corner $scene $spef
            }
        }
    }

    # The port budgets count from the mean clock arrival at the registers, which
    # the constraints look up as they are read. They are read again on the routed
    # wires, and the parasitics once more after them, because the timer keeps the
    # nets that it reduced for that look-up.
    read_corner_parasitics
    read_constraints
    read_corner_parasitics
    file delete {*}[dict values $corner_spefs]

    # A loaded driver that the extraction missed would keep the placement estimate.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found \d+ unannotated drivers} $annotation]} {
        error "route report: cannot read the annotation report:\n$annotation"
    }
    set missing {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        if {[llength [set pin [get_pins -quiet $name]]] == 1} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        error "route report: [llength $missing] loaded drivers lack parasitics, such as [lrange $missing 0 4]"
    }

    # Repair is over, so the SRAM clock pins are timed with the constraints' own
    # hold uncertainty from here on, as in the sign-off.
    foreach mode $constraint_modes {
        set_mode $mode
        unset_clock_uncertainty -hold [get_pins $sram_clock_pin_names]
    }
    set_mode func

    # --------------------------------------------------------------------------
    # Stage reports
    # --------------------------------------------------------------------------

    # With both corners loaded, the port paths here count from another reference
    # register than the sign-off's. The slow and fast steps time them one
    # corner at a time.
    report_clock_skew -digits 3 > $reports_dir/6_route_skew.rpt
    set clock_figures [report_clock_tree $reports_dir/6_route_clock.rpt]
    report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {capacitance slew fanout input_pin net} -digits 3 \
        > $reports_dir/6_route_setup.rpt
    report_checks -path_delay min -scenes slow -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 3 > $reports_dir/6_route_hold_slow.rpt
    report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 3 > $reports_dir/6_route_hold_fast.rpt
    return
}

# ------------------------------------------------------------------------------
# One corner: netlist, parasitics and constraints
# ------------------------------------------------------------------------------

set flow_dir    [file dirname [file normalize [info script]]]
set reports_dir $::env(ROUTE_REPORT_DIR)
file mkdir $reports_dir

set corner       $report_step
set stage        [file rootname [file tail $::env(FLOW_INPUT)]]
set spef_dir     [file dirname $::env(FLOW_INPUT)]/${stage}_parasitics
set timing_label "route report"
source $flow_dir/routed_timing.tcl

# A session that fails must leave no table behind, not even an old one.
set endpoint_table $reports_dir/endpoints_$corner.tsv
file delete -force $endpoint_table

set ::clock_tree_built  1
set ::FME_GRADE         $::env(ROUTE_REPORT_GRADE)
set ::SIGNOFF_MODE      func
set ::env(SIGNOFF_MODE) func
source $::env(SDC_FILE)

# The sign-off's analysis settings
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# Read again after the constraints, since the port budgets asked for arrivals
# and the timer keeps the reduced nets of that first pass.
read_parasitics

# ------------------------------------------------------------------------------
# Reference registers
# ------------------------------------------------------------------------------

# The register that the constraints took for each clock's port budgets, as
# the sign-off lists it in its timing table ("nearest")
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock register
    set register [string map {\\ {}} $register]
    lappend references [list $clock $register]
    puts [format "route report: reference register of %s at the %s corner: %s, mean arrival %.3f ns" \
        $clock $corner $register [mean_clock_arrival $clock]]
}
if {[llength $references] == 0} {
    error "route report: the constraints took no reference register at the $corner corner"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

#                   corner  side  report
set corner_checks  {slow    {max  setup}
                    fast    {min  hold_fast}}
lassign [dict get $corner_checks $corner] path_delay report_name

report_checks -path_delay $path_delay -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout input_pin net} -digits 3 \
    > $reports_dir/${stage}_$report_name.rpt
report_clock_skew -digits 3 > $reports_dir/${stage}_skew_$corner.rpt

# ------------------------------------------------------------------------------
# Endpoint slacks
# ------------------------------------------------------------------------------

# Worst slack of every endpoint of func on this corner's side, with the
# startpoint of that path. An endpoint timed in several path groups keeps its
# least slack.
set worst [dict create]
foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
        error "route report: slack '$slack' at [get_full_name [get_property $path_end endpoint]] is no number"
    }
    set endpoint [string map {\\ {}} [get_full_name [get_property $path_end endpoint]]]
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
        dict set worst $endpoint [list $slack [string map {\\ {}} [get_full_name [get_property $path_end startpoint]]]]
    }
}
if {[dict size $worst] == 0} {
    error "route report: no $path_delay path is timed at the $corner corner"
}

set table [open $endpoint_table.new w]
puts $table "# Generated by flow/route_report.tcl from $::env(FLOW_INPUT) and $spef_file"
puts $table "period\tclk\t[format %.4f [get_property [get_clocks clk] period]]"
foreach reference $references {
    puts $table [join [list reference {*}$reference $corner] \t]
}
dict for {endpoint fields} $worst {
    lassign $fields slack startpoint
    puts $table [join [list slack $path_delay $corner [format %.6f $slack] $endpoint $startpoint] \t]
}
close $table
file rename -force $endpoint_table.new $endpoint_table
puts "route report: [dict size $worst] endpoints at the $corner corner in $endpoint_table"
