# ==============================================================================
# route_report.tcl
# Extraction and timing reports of the routed fme
# ==============================================================================

# Sourced by route.tcl after fill. Run alone on a routed database, it loads
# the design and constraints first.
if {![info exists flow_dir]} {
    source [file dirname [file normalize [info script]]]/setup.tcl
    source $flow_dir/clock_report.tcl
    source $flow_dir/figures.tcl
    set ::clock_tree_built 1
    read_constraints
    check_constraints
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The sign-off's extraction: the kit's rules, the technology LEF's via
# resistance, and one nominal extraction whose capacitance is scaled by 1.12
# at the slow corner and by 0.88 at the fast one. The router's database holds
# a tenth of the LEF's via resistance from Via1 up, so the LEF's values are
# set again first. That change is never written back, since the database has
# been written already.
set tech_lef [open $platform_dir/lef/sg13g2_tech.lef]
set cut_resistance [dict create]
set layer ""
while {[gets $tech_lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
        dict set cut_resistance $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $tech_lef
if {![dict exists $cut_resistance Via1]} {
    error "route report: no via resistance in $platform_dir/lef/sg13g2_tech.lef"
}
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Note that this extractor reads about 3% more capacitance than the
# sign-off's, most of it on short nets, so routed setup reads a little below
# the sign-off's.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set nominal_spef $results_dir/6_route.spef
write_spef $nominal_spef

# Each corner gets a copy of the nominal file that differs only in its
# capacitance unit.
set corner_spefs [dict create]
dict for {corner scale} $rc_corner_scale {
    set scaled_spef $results_dir/6_route_$corner.spef
    set source [open $nominal_spef]
    set target [open $scaled_spef w]
    while {[gets $source line] >= 0 && $line ne "*C_UNIT 1 PF"} {
        puts $target $line
    }
    if {[eof $source]} {
        error "route report: no '*C_UNIT 1 PF' line in $nominal_spef"
    }
    puts $target "*C_UNIT $scale PF"
    fcopy $source $target
    close $source
    close $target
    dict set corner_spefs $corner $scaled_spef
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
# wires, as in the sign-off, and the parasitics once more after them, because
# the timer keeps the nets that it reduced for that look-up.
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

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_clock_skew -digits 3 > $reports_dir/6_route_skew.rpt
set clock_figures [report_clock_tree $reports_dir/6_route_clock.rpt]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout input_pin net} -digits 3 \
    > $reports_dir/6_route_setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $reports_dir/6_route_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $reports_dir/6_route_hold_fast.rpt

# ------------------------------------------------------------------------------
# Endpoint slacks
# ------------------------------------------------------------------------------

# Worst slack of every endpoint of func, setup at the slow corner and hold at
# the fast one, with the startpoint of that path. An endpoint timed in
# several path groups keeps its least slack.
set endpoint_file [open $reports_dir/6_route_endpoints.tsv.new w]
puts $endpoint_file "# Generated by flow/route_report.tcl from [file tail $::env(FLOW_INPUT)] and $nominal_spef"
puts $endpoint_file "period\tclk\t[format %.4f [get_property [get_clocks clk] period]]"
foreach {path_delay scene} {max slow  min fast} {
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay $path_delay -scenes $scene \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        set endpoint [string map {\\ {}} [get_full_name [get_property $path_end endpoint]]]
        if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
            dict set worst $endpoint [list $slack [string map {\\ {}} [get_full_name [get_property $path_end startpoint]]]]
        }
    }
    if {[dict size $worst] == 0} {
        error "route report: no $path_delay path is timed at the $scene corner"
    }
    dict for {endpoint fields} $worst {
        lassign $fields slack startpoint
        puts $endpoint_file [join [list slack $path_delay $scene [format %.6f $slack] $endpoint $startpoint] \t]
    }
}
close $endpoint_file
file rename -force $reports_dir/6_route_endpoints.tsv.new $reports_dir/6_route_endpoints.tsv
