# ==============================================================================
# eco_edit.tcl
# Edits of a routed database for functional ECOs
# ==============================================================================

set eco_new_cells {}
set eco_deferred  {}
set eco_touched   {}
set eco_copies    {}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

proc eco_is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc eco_location {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

proc eco_cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![eco_is_fill $inst]} {
            dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $places
}

proc eco_fill_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_is_fill $inst]} {
            lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $cells
}

proc eco_add_cell {inst} {
    lappend ::eco_new_cells $inst
}

# Sequential cells, clock gates, SRAMs and the layout's own cells are never swept.
proc eco_is_logic {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 0
    }
    foreach pattern {sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll* *lgcp* sg13g2_antenna* sg13g2_fill* sg13g2_decap*} {
        if {[string match $pattern [$master getName]]} {
            return 0
        }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

proc eco_touch {net} {
    dict set ::eco_touched [$net getName] 1
}

proc eco_make_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Joins a pin to a net of the patch. Pins that take an existing signal or a
# constant wait until the new cells are placed.
proc eco_join {iterm name} {
    lassign [dict get $::eco_nets $name] kind value
    switch $kind {
        patch {
            set net [eco_make_net $value]
        }
        register {
            lassign $value register pin
            set driver [[[ord::get_db_block] findInst $register] findITerm $pin]
            set net [$driver getNet]
            if {$net eq "NULL"} {
                set net [eco_make_net $name]
                $driver connect $net
            }
        }
        default {
            lappend ::eco_deferred [list $iterm $kind $value]
            return
        }
    }
    $iterm connect $net
    eco_touch $net
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Removes cells whose outputs drive nothing, then their drivers in turn. A
# net's antenna diodes go with it.
proc eco_sweep {nets} {
    set removed {}
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[$net getBTermCount] > 0} {
            continue
        }
        set loads [eco_loads $net]
        set live 0
        foreach iterm $loads {
            if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                incr live
            }
        }
        if {$live > 0} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![eco_is_logic [$driver getInst]]} {
            continue
        }
        set inst [$driver getInst]
        set others 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr others
            }
        }
        if {$others > 0} {
            continue
        }
        foreach iterm $loads {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
                && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        dict unset ::eco_touched [$net getName]
        odb::dbNet_destroy $net
        foreach input $inputs {
            eco_touch $input
            lappend nets $input
        }
    }
    return $removed
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

proc eco_place {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Each new cell goes to the mean place of the placed cells it connects to,
# counting new cells as they are placed. Nets that only wait for a join count
# by their few candidates.
proc eco_seed_places {} {
    set fixed {}
    set anchors {}
    foreach entry $::eco_deferred {
        lassign $entry iterm kind value
        if {$kind eq "layout" && [llength $value] <= 4} {
            foreach name $value {
                set net [[ord::get_db_block] findNet $name]
                set driver [$net getFirstOutput]
                if {$driver ne "NULL"} {
                    dict lappend anchors [[$iterm getInst] getName] [eco_location [$driver getInst]]
                }
            }
        }
    }
    set new [lmap inst $::eco_new_cells {$inst getName}]
    set places {}
    for {set round 0} {$round < 20} {incr round} {
        foreach inst $::eco_new_cells {
            set points [expr {[dict exists $anchors [$inst getName]] ? [dict get $anchors [$inst getName]] : {}}]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    set name [$neighbour getName]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {[lsearch -exact $new $name] < 0} {
                        lappend points [eco_location $neighbour]
                    } elseif {[dict exists $places $name]} {
                        lappend points [dict get $places $name]
                    }
                }
            }
            if {[llength $points] > 0} {
                set sum_x 0.0
                set sum_y 0.0
                foreach point $points {
                    set sum_x [expr {$sum_x + [lindex $point 0]}]
                    set sum_y [expr {$sum_y + [lindex $point 1]}]
                }
                dict set places [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
            }
        }
    }
    foreach inst $::eco_new_cells {
        if {![dict exists $places [$inst getName]]} {
            error "eco: no place found for [$inst getName]"
        }
        eco_place $inst {*}[dict get $places [$inst getName]]
    }
}

# Removes the fill around each new cell that is not yet legal.
proc eco_clear_fill {clearance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($clearance * $dbu)}]
    set boxes {}
    foreach inst $::eco_new_cells {
        if {[$inst getPlacementStatus] eq "PLACED" && ![info exists ::eco_legal([$inst getName])]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
    set cleared 0
    foreach inst [$block getInsts] {
        if {![eco_is_fill $inst]} {
            continue
        }
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x1 y1 x2 y2
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                odb::dbInst_destroy $inst
                incr cleared
                break
            }
        }
    }
    return $cleared
}

# Every cell but the new ones is locked while the new ones find legal sites.
proc eco_legalize {} {
    set block [ord::get_db_block]
    set new [lmap inst $::eco_new_cells {$inst getName}]
    set statuses {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new [$inst getName]] < 0} {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
    foreach name $new {
        set ::eco_legal($name) 1
    }
}

# Fill that the new cells leave room for is put back under its old name.
proc eco_restore_fill {fill} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set boxes [lmap inst $::eco_new_cells {$inst getBBox}]
    set restored 0
    foreach cell $fill {
        lassign $cell name master x y orient
        if {[$block findInst $name] ne "NULL"} {
            continue
        }
        set fill_master [$db findMaster $master]
        set x2 [expr {$x + [$fill_master getWidth]}]
        set y2 [expr {$y + [$fill_master getHeight]}]
        set free 1
        foreach box $boxes {
            if {$x2 > [$box xMin] && $x < [$box xMax] && $y2 > [$box yMin] && $y < [$box yMax]} {
                set free 0
                break
            }
        }
        if {$free} {
            set inst [odb::dbInst_create $block $fill_master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            $inst setSourceType DIST
            incr restored
        }
    }
    return $restored
}

# ------------------------------------------------------------------------------
# Joins to existing nets
# ------------------------------------------------------------------------------

proc eco_distance {inst net} {
    lassign [eco_location $inst] x y
    set best 1e12
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [eco_location $other] other_x other_y
        set best [expr {min($best, abs($x - $other_x) + abs($y - $other_y))}]
    }
    return $best
}

# A clock pin joins only a leaf, a net that already clocks registers.
proc eco_is_leaf {net} {
    foreach iterm [eco_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [$master getName]]} {
            return 1
        }
    }
    return 0
}

# Nearest candidate net with room for one more load. Where every candidate
# is full, the nearest one gives its load nearest to the new pin to a buffer,
# which then drives both.
proc eco_choose_net {iterm candidates max_fanout clock} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set ranked {}
    set full {}
    foreach name $candidates {
        if {[dict exists $::eco_copies $name]} {
            lappend candidates {*}[dict get $::eco_copies $name]
        }
    }
    foreach name $candidates {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getBTermCount] > 0} {
            continue
        }
        if {$clock && ![eco_is_leaf $net]} {
            continue
        }
        set entry [list [eco_distance $inst $net] $net]
        if {[llength [eco_loads $net]] >= $max_fanout} {
            lappend full $entry
        } else {
            lappend ranked $entry
        }
    }
    if {[llength $ranked] > 0} {
        lassign [lindex [lsort -real -index 0 $ranked] 0] distance net
        return [list $net $distance]
    }
    if {$clock || [llength $full] == 0} {
        error "eco: no net with room among [llength $candidates] candidates for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lassign [lindex [lsort -real -index 0 $full] 0] distance net
    return [list [eco_split $net $inst] $distance]
}

proc eco_split {net inst} {
    set block [ord::get_db_block]
    lassign [eco_location $inst] x y
    set ranked {}
    foreach iterm [eco_loads $net] {
        lassign [eco_location [$iterm getInst]] load_x load_y
        lappend ranked [list [expr {abs($x - $load_x) + abs($y - $load_y)}] $iterm]
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] distance moved
    lassign [eco_location [$moved getInst]] load_x load_y
    set name "$::prefix[$block makeNewInstName]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] split_$name]
    set output [odb::dbNet_create $block net_$name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $moved disconnect
    $moved connect $output
    eco_place $buffer [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]
    eco_add_cell $buffer
    eco_touch $net
    eco_touch $output
    dict lappend ::eco_copies [$net getName] [$output getName]
    puts "eco: [$net getName] is full, so [[$moved getInst] getName]/[[$moved getMTerm] getName] moves behind [$buffer getName]"
    return $output
}

# A clock pin joins the nearest leaf with room within reach. Failing that, a
# new leaf buffer, the twin of the nearest leaf's, is fed from that leaf's
# parent, so that the new registers see the same number of tree stages.
set eco_clock_leaves {}

proc eco_clock_net {iterm candidates max_fanout reach} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set leaves [concat $candidates $::eco_clock_leaves]
    set ranked {}
    set full {}
    foreach name $leaves {
        set net [$block findNet $name]
        if {$net eq "NULL" || ([lsearch -exact $::eco_clock_leaves $name] < 0 && ![eco_is_leaf $net])} {
            continue
        }
        set entry [list [eco_distance $inst $net] $net]
        if {[llength [eco_loads $net]] < $max_fanout} {
            lappend ranked $entry
        } else {
            lappend full $entry
        }
    }
    set ranked [lsort -real -index 0 $ranked]
    if {[llength $ranked] > 0 && [lindex $ranked 0 0] <= $reach} {
        lassign [lindex $ranked 0] distance net
        return [list $net $distance]
    }
    foreach entry [lsort -real -index 0 $full] {
        lassign $entry distance leaf
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set parent [[[$driver getInst] findITerm A] getNet]
        if {[llength [eco_loads $parent]] >= $max_fanout} {
            continue
        }
        set name "$::prefix[$block makeNewInstName]"
        set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] clkbuf_$name]
        set output [odb::dbNet_create $block clknet_$name]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $output
        eco_place $buffer {*}[eco_location $inst]
        eco_add_cell $buffer
        eco_touch $parent
        eco_touch $output
        lappend ::eco_clock_leaves [$output getName]
        puts "eco: new leaf [$buffer getName] from [$parent getName], the parent of [$leaf getName]"
        return [list $output 0.0]
    }
    if {[llength $ranked] == 0} {
        error "eco: no clock leaf with room for [$inst getName]"
    }
    lassign [lindex $ranked 0] distance net
    return [list $net $distance]
}

proc eco_join_layout_nets {max_fanout clock_reach} {
    set block [ord::get_db_block]
    foreach entry $::eco_deferred {
        lassign $entry iterm kind value
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {$kind eq "constant"} {
            set master [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
            set name "$::prefix[$block makeNewInstName]"
            set tie [odb::dbInst_create $block $master tie_$name]
            set net [odb::dbNet_create $block net_$name]
            [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
            eco_place $tie {*}[eco_location [$iterm getInst]]
            eco_add_cell $tie
            $iterm connect $net
            eco_touch $net
            puts "eco: $pin tied to $value"
            continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            lassign [eco_clock_net $iterm $value $max_fanout $clock_reach] net distance
        } else {
            lassign [eco_choose_net $iterm $value $max_fanout 0] net distance
        }
        $iterm connect $net
        eco_touch $net
        puts [format "eco: %s joins %s, %.1f um away" $pin [$net getName] $distance]
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The chain file as the stitching writes it, one chain a pair of lines
proc eco_read_chains {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern {\{"index": (\d+), "clock": "(\w+)",\s*"scan_in": "([^"]*)", "scan_out": "([^"]*)", "length": (\d+),\s*"flops": \[([^\]]*(?:\\.[^\]]*)*)\]\}}
    set chains {}
    foreach {match index clock scan_in scan_out length flops} [regexp -all -inline $pattern $text] {
        set names [lmap {quoted name} [regexp -all -inline {"((?:[^"\\]|\\.)*)"} $flops] {
            string map {\\\\ \\ \\\" \"} $name
        }]
        if {[llength $names] != $length} {
            error "eco: chain $index of $file lists [llength $names] flops, not $length"
        }
        lappend chains [dict create index $index clock $clock scan_in $scan_in scan_out $scan_out \
            length $length flops $names]
    }
    if {[llength $chains] == 0} {
        error "eco: no chain read from $file"
    }
    return $chains
}

proc eco_stitch {chains max_fanout} {
    set block [ord::get_db_block]
    set enable_nets [eco_tree_nets [[$block findBTerm scan_en] getNet]]
    set places {}
    set index 0
    foreach chain $chains {
        if {[dict get $chain clock] eq "clk"} {
            set position 0
            foreach name [dict get $chain flops] {
                lappend places [list $index $position $name]
                incr position
            }
        }
        incr index
    }
    foreach inst $::eco_new_cells {
        if {[[$inst getMaster] getName] ni [dict values $::scan_twins]} {
            continue
        }
        lassign [eco_location $inst] x y
        set ranked {}
        foreach place $places {
            lassign [eco_location [$block findInst [lindex $place 2]]] other_x other_y
            lappend ranked [list [expr {abs($x - $other_x) + abs($y - $other_y)}] $place]
        }
        lassign [lindex [lsort -real -index 0 $ranked] 0] distance place
        lassign $place chain_index position next_name

        # ahead of the nearest flop
        set next_input [[$block findInst $next_name] findITerm SCD]
        set previous_net [$next_input getNet]
        [$inst findITerm SCD] connect $previous_net
        $next_input disconnect
        $next_input connect [scan_net_of [$inst findITerm Q]]
        eco_touch $previous_net
        eco_touch [[$inst findITerm Q] getNet]

        set chain [lindex $chains $chain_index]
        set flops [linsert [dict get $chain flops] $position [$inst getName]]
        dict set chain flops $flops
        dict set chain length [llength $flops]
        lset chains $chain_index $chain
        set places [lmap entry $places {
            lassign $entry other_chain other_position other_name
            expr {$other_chain == $chain_index && $other_position >= $position
                ? [list $other_chain [expr {$other_position + 1}] $other_name] : $entry}
        }]
        lappend places [list $chain_index $position [$inst getName]]

        set enable [$inst findITerm SCE]
        lassign [eco_choose_net $enable [lmap net $enable_nets {$net getName}] $max_fanout 0] net reach
        $enable connect $net
        eco_touch $net
        puts [format "eco: %s enters chain %d ahead of %s, %.1f um away; scan enable from %s" \
            [$inst getName] $chain_index $next_name $distance [$net getName]]
    }
    return $chains
}

# Nets that carry the root's signal through buffers and inverter pairs
proc eco_tree_nets {root} {
    set nets {}
    set queue [list [list $root 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {!$inverted} {
            lappend nets $net
        }
        foreach iterm [eco_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set output [[$inst findITerm X] getNet]
                set next $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                set output [[$inst findITerm Y] getNet]
                set next [expr {!$inverted}]
            } else {
                continue
            }
            if {$output ne "NULL"} {
                lappend queue [list $output $next]
            }
        }
    }
    return $nets
}

proc eco_write_chains {chains file} {
    set channel [open $file w]
    puts $channel "\{\n  \"chains\": \["
    set count [llength $chains]
    set index 0
    foreach chain $chains {
        set names [lmap flop [dict get $chain flops] {string map {\\ \\\\ \" \\\"} $flop}]
        puts $channel "    \{\"index\": [dict get $chain index], \"clock\": \"[dict get $chain clock]\",\
            \"scan_in\": \"[dict get $chain scan_in]\", \"scan_out\": \"[dict get $chain scan_out]\",\
            \"length\": [llength $names],"
        puts $channel "     \"flops\": \[\"[join $names {", "}]\"\]\}[expr {$index < $count - 1 ? "," : ""}]"
        incr index
    }
    puts $channel "  \]\n\}"
    close $channel
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

proc eco_clear_wires {} {
    set block [ord::get_db_block]
    set count 0
    foreach name [dict keys $::eco_touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc eco_new_pins {} {
    set pins {}
    foreach target $::eco_targets {
        lassign $target name pin
        if {$name ne "" && $pin eq "D"} {
            lappend pins [get_pins -quiet [string map {\\ \\\\} $name]/D]
        }
    }
    return $pins
}

proc eco_summary {start removed rerouted file} {
    set block [ord::get_db_block]
    set added 0
    set moved 0
    set resized 0
    foreach inst [$block getInsts] {
        if {[eco_is_fill $inst]} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $start $name]} {
            incr added
            continue
        }
        lassign [dict get $start $name] master x y
        lassign [$inst getLocation] now_x now_y
        if {$now_x != $x || $now_y != $y} {
            incr moved
        }
        if {[[$inst getMaster] getName] ne $master} {
            incr resized
        }
    }
    write_stage_summary 6_eco [list cells_added $added cells_removed [llength $removed] \
        cells_moved $moved cells_resized $resized nets_rerouted $rerouted cone_cells $::eco_cone_cells]
}
