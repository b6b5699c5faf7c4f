# ==============================================================================
# views_timing.tcl
# Port timing of the routed fme block at one corner
# ==============================================================================

# ------------------------------------------------------------------------------
# Libraries and design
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
lassign [dict get $corner_libraries $::env(VIEWS_CORNER)] cell_suffix sram_suffix
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}

# The clocks are asynchronous, and the note that they share no period would
# follow every path search.
suppress_msg 1010

read_verilog $::env(VIEWS_NETLIST)
link_design fme
read_spef $::env(VIEWS_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The model's mode after the clock tree, without the driving cell, as the
# timing models are written. The models leave clock uncertainty to the chip.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(VIEWS_MODE)
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# Clock periods and constraints of the grade, for the check of the views' SDC
foreach clock [all_clocks] {
    puts [format "CLOCK %s %.5f" [get_name $clock] [sta::time_sta_ui [$clock period]]]
}
write_sdc -digits 4 $::env(VIEWS_OWN_SDC)

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# ------------------------------------------------------------------------------
# Port arcs
# ------------------------------------------------------------------------------

# Each line is ARC, the kind, the port or clock, the edge at the port, the
# related clock and the time in ns.
proc print_arc {kind name edge clock time} {
    puts [format "ARC %s %s %s %s %.5f" $kind $name $edge $clock $time]
}

# An input's setup and hold times count from the clock edge at the clock port,
# so the arrival at the input port, which the constraints count from a
# register's clock, is taken off the slack. Port paths are single-cycle, so
# setup is checked at the next edge and hold at the same one.
# The resets are bounded by a maximum delay that leaves out the clock latency,
# so their worst slack need not be the model's worst arc. Each reset endpoint
# is taken instead as its delay and recovery time less its clock latency, and
# the largest is kept.
foreach port $::env(VIEWS_INPUTS) {
    foreach edge {rise fall} {
        foreach {kind delay} {setup max hold min} {
            set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay]
            if {[llength $ends] == 0} {
                continue
            }
            set end     [lindex $ends 0]
            set clock   [$end target_clk]
            set arrival [[[$end path] start_path] arrival]
            if {[$end is_path_delay] && $kind eq "setup"} {
                set value -1e30
                foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay max \
                                 -group_path_count 100000 -endpoint_path_count 1] {
                    if {[$end target_clk] ne $clock} {
                        continue
                    }
                    set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                    set value [expr {max($value, $delay + [$end margin] - [$end target_clk_delay])}]
                }
            } elseif {$kind eq "setup"} {
                set value [expr {[$clock period] - $arrival - [$end slack]}]
            } else {
                set value [expr {$arrival - [$end slack]}]
            }
            print_arc $kind $port $edge [get_name $clock] [sta::time_sta_ui $value]
        }
    }
}

# The models' checks carry the constraints' derates, but their delays leave
# them to the chip, which derates the model's arcs as any cell's. Delays are
# therefore taken without derates.
unset_timing_derate

foreach port $::env(VIEWS_OUTPUTS) {
    foreach edge {rise fall} {
        foreach {kind delay} {late max early min} {
            set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay]
            if {[llength $ends] == 0} {
                continue
            }
            set end     [lindex $ends 0]
            set arrival [sta::time_sta_ui [$end data_arrival_time]]
            print_arc $kind $port $edge [get_name [$end target_clk]] $arrival
        }
    }
}

# Insertion delay from the clock port to the registers and SRAMs
foreach clock $::env(VIEWS_CLOCKS) {
    with_output_to_variable report [list report_clock_latency -clock $clock -digits 5]
    foreach line [split $report \n] {
        if {[regexp {^(rise|fall) -> } $line -> edge]} {
            continue
        }
        if {[regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> least most]} {
            print_arc insertion_min $clock $edge $clock $least
            print_arc insertion_max $clock $edge $clock $most
        }
    }
}
