# ==============================================================================
# scan.tcl
# Scan flop insertion and chain stitching by location
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Chains 0 to 9 on clk, chain 10 on ring_clk.
set scan_clocks     {clk 10 ring_clk 1}
set scan_and_cell   sg13g2_and2_1
set scan_leaf_cell  sg13g2_buf_2
set scan_trunk_cell sg13g2_buf_4
set scan_fanout     8
set scan_row_pitch  30.0

# First stages of the synchronizers, by their register names in fme_sync
# (meta) and fme_reset_sync (stage1). No chain may end on one of these.
set synchronizer_first_stages {*.meta *.meta$* *.stage1 *.stage1$*}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc scan_net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

proc scan_place_at {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

proc scan_center {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc scan_is_synchronizer {name} {
    foreach pattern $::synchronizer_first_stages {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Flop insertion
# ------------------------------------------------------------------------------

# The scan twins have two more pins, which dbInst swapMaster refuses, so each
# flop is made anew under its own name and its nets are joined again.
proc insert_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master]} {
            continue
        }
        set twin [$db findMaster [dict get $::scan_twins $master]]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }

        # Until the chains are stitched, each flop feeds its own scan pins,
        # which keeps them timed and adds the load that the chain will.
        set q_net [scan_net_of [$scan_inst findITerm Q]]
        [$scan_inst findITerm SCD] connect $q_net
        [$scan_inst findITerm SCE] connect $q_net
        incr count
    }
    puts "scan: $count flops replaced by scan flops"
    return $count
}

# ------------------------------------------------------------------------------
# Buffer trees
# ------------------------------------------------------------------------------

# Loads are walked row by row in alternating directions, so that each group
# under one buffer lies close together. The tree is built from the leaves up.
proc scan_buffer_tree {root_net loads prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set keyed {}
    foreach iterm $loads {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        set box [[$iterm getInst] getBBox]
        set band [expr {int([$box yCenter] / $dbu / $::scan_row_pitch)}]
        set x [$box xCenter]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $iterm]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set loads [lmap entry $keyed {lindex $entry 2}]
    set level 0
    while {[llength $loads] > $::scan_fanout} {
        set master [$db findMaster [expr {$level == 0 ? $::scan_leaf_cell : $::scan_trunk_cell}]]
        set drivers {}
        for {set first 0} {$first < [llength $loads]} {incr first $::scan_fanout} {
            set group [lrange $loads $first [expr {$first + $::scan_fanout - 1}]]
            # Buffer and net take different names, since Verilog gives both one namespace.
            set name "${prefix}_tree_${level}_[llength $drivers]"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $net
            foreach iterm $group {
                $iterm connect $net
            }
            scan_place_at $buffer {*}[scan_center $group]
            lappend drivers [$buffer findITerm A]
        }
        set loads $drivers
        incr level
    }
    foreach iterm $loads {
        $iterm connect $root_net
    }
    puts "scan: $prefix tree of $level levels"
}

# ------------------------------------------------------------------------------
# Chain stitching
# ------------------------------------------------------------------------------

# Flops of one clock are cut into equal parts by columns and then rows, and
# each part is walked row by row in alternating directions.
proc scan_partition {flops chains} {
    set columns [expr {$chains % 2 == 0 && $chains > 2 ? $chains / 2 : $chains}]
    set rows [expr {$chains / $columns}]
    set by_x [lsort -real -index 1 $flops]
    set parts {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * [llength $by_x] / $columns}]
        set last [expr {($column + 1) * [llength $by_x] / $columns - 1}]
        set by_y [lsort -real -index 2 [lrange $by_x $first $last]]
        for {set row 0} {$row < $rows} {incr row} {
            set first [expr {$row * [llength $by_y] / $rows}]
            set last [expr {($row + 1) * [llength $by_y] / $rows - 1}]
            lappend parts [lrange $by_y $first $last]
        }
    }
    set ordered {}
    foreach part $parts {
        set keyed {}
        foreach flop $part {
            set band [expr {int([lindex $flop 2] / $::scan_row_pitch)}]
            set x [lindex $flop 1]
            lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
        }
        set keyed [lsort -real -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        lappend ordered [lmap entry $keyed {lindex $entry 2}]
    }
    return $ordered
}

proc stitch_scan_chains {chain_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set twins [dict values $::scan_twins]

    # flops by clock
    set flops_by_clock {}
    set seen {}
    foreach {clock count} $::scan_clocks {
        dict set flops_by_clock $clock {}
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL"} {
                error "scan: register [get_full_name $cell] is not in the layout"
            }
            if {[lsearch -exact $twins [[$inst getMaster] getName]] < 0} {
                continue
            }
            set name [$inst getName]
            if {[dict exists $seen $name]} {
                error "scan: $name is clocked by [dict get $seen $name] and $clock"
            }
            dict set seen $name $clock
            set box [$inst getBBox]
            dict lappend flops_by_clock $clock [list $inst \
                [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
        }
    }
    foreach inst [$block getInsts] {
        if {[lsearch -exact $twins [[$inst getMaster] getName]] >= 0
            && ![dict exists $seen [$inst getName]]} {
            error "scan: [$inst getName] is on no clock that has a chain"
        }
    }

    # The patterns must still name registers of the netlist.
    set first_stages 0
    foreach name [dict keys $seen] {
        if {[scan_is_synchronizer $name]} {
            incr first_stages
        }
    }
    if {$first_stages == 0} {
        error "scan: no register matches the synchronizer first stages $::synchronizer_first_stages"
    }
    puts "scan: $first_stages synchronizer first stages kept off the chain ends"

    # chains by location
    set chains {}
    foreach {clock count} $::scan_clocks {
        foreach part [scan_partition [dict get $flops_by_clock $clock] $count] {
            lappend chains [list $clock [lmap entry $part {lindex $entry 0}]]
        }
    }

    # test pins and scan_en tree loads
    set scan_en_net [[$block findBTerm scan_en] getNet]
    set test_mode_net [[$block findBTerm test_mode] getNet]
    set enable_loads [$scan_en_net getITerms]
    set and_master [$db findMaster $::scan_and_cell]

    set report [open $chain_file w]
    puts $report "\{\n  \"chains\": \["
    set index 0
    foreach chain $chains {
        lassign $chain clock members

        # no chain ends on a synchronizer's first stage
        set last [expr {[llength $members] - 1}]
        while {$last >= 0 && [scan_is_synchronizer [[lindex $members $last] getName]]} {
            incr last -1
        }
        if {$last < 0} {
            error "scan: chain $index holds only synchronizer stages"
        }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

        set in_term [$block findBTerm "scan_in\[$index\]"]
        set previous_net [$in_term getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_in_$index"]
            $in_term connect $previous_net
        }
        foreach flop $members {
            [$flop findITerm SCD] connect $previous_net
            lappend enable_loads [$flop findITerm SCE]
            set previous_net [scan_net_of [$flop findITerm Q]]
        }

        # scan_out low outside test mode
        set out_term [$block findBTerm "scan_out\[$index\]"]
        set old_net [$out_term getNet]
        $out_term disconnect
        if {[$old_net getBTermCount] == 0} {
            foreach iterm [$old_net getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                if {[string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $old_net
        }
        set out_net [odb::dbNet_create $block "scan_out_$index"]
        $out_term connect $out_net
        set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
        [$gate findITerm A] connect $previous_net
        [$gate findITerm B] connect $test_mode_net
        [$gate findITerm X] connect $out_net
        set last_box [[lindex $members end] getBBox]
        scan_place_at $gate [$last_box xMax] [$last_box yMin]

        set names [lmap flop $members {string map {\\ \\\\ \" \\\"} [$flop getName]}]
        puts $report "    \{\"index\": $index, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$index\]\",\
            \"scan_out\": \"scan_out\[$index\]\", \"length\": [llength $members],"
        puts $report "     \"flops\": \[\"[join $names {", "}]\"\]\}[expr {$index < [llength $chains] - 1 ? "," : ""}]"
        puts "scan: chain $index on $clock, [llength $members] flops, ends on [lindex $names end]"
        incr index
    }
    puts $report "  \]\n\}"
    close $report

    # Both test pins are held by case analysis in every mode, so repairs leave
    # their nets alone and they get trees of their own.
    scan_buffer_tree $scan_en_net $enable_loads scan_en
    scan_buffer_tree $test_mode_net [$test_mode_net getITerms] test_mode
}
