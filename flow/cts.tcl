# ==============================================================================
# cts.tcl
# Clock trees, early SRAM clocks and timing repair of fme
# ==============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/figures.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The library's fanout limit of 8 binds the tree too, so leaves are clustered
# by eight. The clock gates are kept whole, one at the root of each group.
# The layout tool's own bound on skew, if it has one, comes from the tools'
# settings, since it would otherwise trade skew for slack at the port registers.
set tool_arguments [expr {[info exists ::env(CLOCK_TREE_TOOL_ARGS)] ? $::env(CLOCK_TREE_TOOL_ARGS) : {}}]

clock_tree_synthesis \
    -root_buf             sg13g2_buf_16 \
    -buf_list             {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 \
    {*}$tool_arguments

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Early SRAM clocks
# ------------------------------------------------------------------------------

# The SRAM inputs need 0.7 to 1.06 ns of hold at the slow corner, against about
# 0.4 ns from the write registers beside them. Each SRAM clock pin is moved up
# its own branch to the first tree net that arrives this much earlier and
# still drives fewer than eight pins. Buffers left without loads are removed.
set sram_lead   0.6
set tree_fanout 8

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc tree_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return {}
    }
    return $inst
}

proc net_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0.0
    }
    return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
        arrival_max_rise]
}

proc remove_idle_branch {net} {
    while {[llength [$net getITerms]] == 1} {
        set inst [tree_driver $net]
        if {$inst eq {}} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

proc tap_early {iterm target} {
    set leaf [$iterm getNet]
    set net $leaf
    while {[set inst [tree_driver $net]] ne {}} {
        set net [[$inst findITerm A] getNet]
        if {[net_arrival $net] <= $target && [llength [$net getITerms]] - 1 < $::tree_fanout} {
            $iterm disconnect
            $iterm connect $net
            remove_idle_branch $leaf
            return [$net getName]
        }
    }
    return {}
}

set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        foreach name {A_CLK B_CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend sram_clock_pins $iterm
            }
        }
    }
}

set register_latency [dict get [arrival_figures [dict get [clock_sinks clk] registers] slow] mean]
set tap_target [expr {$register_latency - $sram_lead}]
foreach iterm $sram_clock_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set tap [tap_early $iterm $tap_target]
    if {$tap eq {}} {
        error "cts: no earlier tap for $name"
    }
    puts [format "cts: %s moved to %s, %.3f ns against %.3f ns at the registers" \
        $name $tap [net_arrival [$iterm getNet]] $register_latency]
}

# ------------------------------------------------------------------------------
# Search-row registers
# ------------------------------------------------------------------------------

# Each SATD unit's search_row register sits on the free tree, many buffers
# below the branch of its row gate, and drives that gate's enable and the row
# pairs behind it, whose clock arrives earlier. It is clocked from the net
# that clocks the row gate instead, so that launch and capture share the tree
# down to the gate. The row pairs stay behind the gate.
set search_rows {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_satd[0-9]+)\.search_row\$} [$inst getName] -> unit]} {
        lappend search_rows $unit $inst
    }
}
if {[llength $search_rows] != 20} {
    error "cts: [expr {[llength $search_rows] / 2}] search_row registers found, 10 expected"
}
# A row gate net that drives eight pins already gives one of its registers, the
# nearest to the search_row register, to the leaf that the latter leaves.
proc nearest_register {net target} {
    lassign [$target getLocation] x y
    set best {}
    set best_distance {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || $master eq "sg13g2_slgcp_1" || [string match sg13g2_buf_* $master]} {
            continue
        }
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $iterm
            set best_distance $distance
        }
    }
    return $best
}

foreach {unit inst} $search_rows {
    set gate_net [[[$block findInst $unit.u_gate_row_pairs.u_cell] findITerm CLK] getNet]
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    if {[llength [$gate_net getITerms]] - 1 >= $tree_fanout} {
        set swapped [nearest_register $gate_net $inst]
        if {$swapped eq {}} {
            error "cts: the row gate net of $unit drives $tree_fanout pins already, none of them a register"
        }
        $swapped disconnect
        $clock_pin disconnect
        $swapped connect $leaf
        puts "cts: [iterm_name $swapped] moved to [$leaf getName] to make room"
    } else {
        $clock_pin disconnect
    }
    $clock_pin connect $gate_net
    remove_idle_branch $leaf
    puts [format "cts: %s moved to %s, %.3f ns" [$inst getName] [$gate_net getName] [net_arrival $gate_net]]
}

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival once the tree exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
check_constraints

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at both, in both modes. The
# hold margin covers the SRAM inputs, whose hold grows most from placement to
# extraction, and the setup margin the flow's optimism against the sign-off.
# The tree's leaves and the tie nets of registers without a reset are held to
# the slew, load and fanout limits first. The slew margin covers test control
# nets, which are constant in both modes, so that the timer gives them no slew
# while the sign-off judges them on their wires.
set slew_margin 20
set hold_margin  0.1
set setup_margin 0.15

# Repair can split a port buffer's loads and leave a register on the port's
# own net, so that the port meets logic with no buffer between. The nets
# from the ports to their buffers are kept as placed, here and at routing.
set kept_port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in {clk ring_clk} || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
    }
    $net setDoNotTouch 1
    incr kept_port_nets
}
puts "cts: $kept_port_nets port nets kept from repair"

estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# ------------------------------------------------------------------------------
# Power recovery
# ------------------------------------------------------------------------------

# Cells that repair made larger than their slack needs are sized down, except
# on port paths (from an input port or to an output port) and SRAM read and
# write paths, whose cells are kept for the duration. Every setup endpoint
# keeps at least the floor at the slow corner, the setup margin plus what the
# wires still to come take. Recovery stays off until the flow's timing agrees
# with the sign-off's.
set recover_power [expr {[info exists ::env(FLOW_RECOVER_POWER)] ? $::env(FLOW_RECOVER_POWER) : 0}]
set recovery_floor 0.20

# Flops, latches, clock gates and SRAMs end a cone.
proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "BLOCK" || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]}]
}

# Combinational cells from a net towards its loads, or towards its driver
proc logic_cone {net direction} {
    set cells {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $::cone_nets $net]} {
            continue
        }
        dict set ::cone_nets $net 1
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set load [$iterm isInputSignal]
            if {($direction eq "forward") != $load || [is_sequential $inst]} {
                continue
            }
            lappend cells $inst
            foreach other [$inst getITerms] {
                if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} {
                    continue
                }
                if {($direction eq "forward") ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
    return $cells
}

proc recovery_kept_cells {} {
    set ::cone_nets [dict create]
    set cells {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in {clk ring_clk} || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend cells {*}[logic_cone $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::sram_masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}
                || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
                continue
            }
            lappend cells {*}[logic_cone $net [expr {[$iterm isOutputSignal] ? "forward" : "backward"}]]
        }
    }
    return [lsort -unique $cells]
}

if {$recover_power} {
    set kept_cells [lmap inst [recovery_kept_cells] {
        if {[$inst isDoNotTouch]} { continue }
        set inst
    }]
    foreach inst $kept_cells {
        $inst setDoNotTouch 1
    }
    estimate_parasitics -placement
    set recovery_start [corner_slack slow max]
    puts [format "cts: power recovery keeps %d port and SRAM path cells, floor %.3f ns, setup %.3f ns" \
        [llength $kept_cells] $recovery_floor $recovery_start]
    repair_timing -recover_power 100 -setup_margin $recovery_floor
    foreach inst $kept_cells {
        $inst setDoNotTouch 0
    }
    estimate_parasitics -placement
    set recovery_end [corner_slack slow max]
    puts [format "cts: after power recovery setup %.3f ns" $recovery_end]
    if {$recovery_end < min($recovery_floor, $recovery_start) - 0.005} {
        error [format "cts: power recovery left setup at %.3f ns, under its floor of %.3f ns" \
            $recovery_end $recovery_floor]
    }
    repair_timing -hold -hold_margin $hold_margin
}

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

global_connect
check_supply_pins

estimate_parasitics -placement
report_clock_skew -digits 3 > $reports_dir/5_cts_skew.rpt
set clock_figures [report_clock_tree $reports_dir/5_cts_clock.rpt]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout input_pin net} -digits 3 \
    > $reports_dir/5_cts_setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $reports_dir/5_cts_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $reports_dir/5_cts_hold_fast.rpt

set extra {}
foreach corner {slow fast} {
    set registers [dict get $clock_figures clk $corner]
    lappend extra clk_latency_$corner [format %.3f [dict get $registers mean]]
    lappend extra clk_skew_$corner [format %.3f [expr {[dict get $registers max] - [dict get $registers min]}]]
}
write_stage_summary 5_cts $extra

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $results_dir/5_cts.odb
write_def $results_dir/5_cts.def
