# ==============================================================================
# eco_metal.tcl
# Metal-only ECO on the spare cells of fme
# ==============================================================================

# The spare flops of the start are tied and unclocked on purpose (Tarporley-FME
# Specification, section 16.1), so the setup's check of unclocked registers
# leaves out registers named spare_ and judges every other one.
rename check_setup check_setup_all
proc check_setup {args} {
    set args [lsearch -all -inline -not -exact $args -no_clock]
    set passed [check_setup_all {*}$args]
    set clocked {}
    foreach clock [all_clocks] {
        foreach register [all_registers -clock $clock] {
            dict set clocked [get_full_name $register] 1
        }
    }
    set unclocked {}
    foreach register [all_registers] {
        set name [get_full_name $register]
        if {![dict exists $clocked $name] && ![string match spare_* $name]} {
            lappend unclocked $name
        }
    }
    if {[llength $unclocked] > 0} {
        puts "Warning: [llength $unclocked] unclocked registers, such as [lindex $unclocked 0]"
        return 0
    }
    return $passed
}

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/eco_edit.tcl
source $::env(ECO_PLAN)

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

set ::clock_tree_built 1
read_constraints
check_constraints

# Tarporley-FME Specification, section 16.1
set spare_reach  200.0
set tie_loads    8
set max_fanout   8
set clock_reach  40.0
set signal_layers Metal2-Metal5

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

# Every cell and fill cell of the start, and every net's wires, so that the
# report can list what changed
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    set signature {}
    while {[$shapes next $shape]} {
        lappend signature [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
    return $signature
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [expr {[$wire getLength] / double($::dbu)}]
}

set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set signatures [dict create]
set start_lengths [dict create]
foreach net [$block getNets] {
    dict set signatures [$net getName] [wire_signature $net]
    dict set start_lengths [$net getName] [wire_length $net]
}
puts "eco: start with [dict size $start_places] cells, fill included"

set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# ------------------------------------------------------------------------------
# Free spare cells
# ------------------------------------------------------------------------------

# Spares by type, with their group and place. Tie cells stay where they are
# and keep their loads.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(g\d+)_(\w+)_(\d+)$} [$inst getName] match group cell index]} continue
    if {$cell in {tielo tiehi}} continue
    lassign [eco_location $inst] x y
    dict lappend free sg13g2_$cell [list [$inst getName] $group $x $y]
}
set free_at_start [dict map {master spares} $free {llength $spares}]

proc distance {ax ay bx by} {
    return [expr {hypot($ax - $bx, $ay - $by)}]
}

# Nearest free spare of a type to a point, taken from the free list
proc take_spare {master x y reach} {
    set best {}
    foreach spare [dict get $::free $master] {
        lassign $spare name group sx sy
        set gap [distance $x $y $sx $sy]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $spare]
        }
    }
    if {$best eq "" || [lindex $best 0] > $reach} {
        error [format "eco: no free %s within %.0f um of (%.1f, %.1f)" $master $reach $x $y]
    }
    lassign $best gap spare
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $spare]
    return [$::block findInst [lindex $spare 0]]
}

proc group_of {inst} {
    regexp {^spare_(g\d+)_} [$inst getName] match group
    return $group
}

# A used spare input leaves its tie
proc untie {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_g*_lo* [$net getName]] || \
        $net ne "NULL" && [string match spare_g*_hi* [$net getName]]} {
        $iterm disconnect
        eco_touch $net
    }
}

proc join_net {iterm net} {
    untie $iterm
    $iterm connect $net
    eco_touch $net
}

set used {}
proc use_spare {inst function target} {
    lassign [eco_location $inst] x y
    lassign $target tx ty
    dict set ::used [$inst getName] [list [[$inst getMaster] getName] [group_of $inst] $function \
        [distance $x $y $tx $ty]]
}

# Nearest copy of a signal with room for one more load under the library's
# fanout limit. No cell may be added, so a signal whose every copy is full
# stops the stage.
proc choose_net {iterm candidates clock} {
    set inst [$iterm getInst]
    set ranked {}
    foreach name $candidates {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getBTermCount] > 0} continue
        if {$clock && ![eco_is_leaf $net]} continue
        if {[llength [eco_loads $net]] >= $::max_fanout} continue
        lappend ranked [list [eco_distance $inst $net] $net]
    }
    if {[llength $ranked] == 0} {
        error "eco: no copy with room among [llength $candidates] for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] distance net
    return [list $net $distance]
}

# ------------------------------------------------------------------------------
# Places of the patch's terminals
# ------------------------------------------------------------------------------

proc net_point {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [eco_location [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {[$box xCenter] / double($::dbu)}]
        lappend ys [expr {[$box yCenter] / double($::dbu)}]
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc centre {points} {
    set points [lsearch -all -inline -not -exact $points {}]
    if {[llength $points] == 0} {
        return {}
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Loads of each output of the patch, from the moved loads
set output_loads [dict create]
foreach rewire $eco_rewires {
    lassign $rewire name pin old port
    dict lappend output_loads $port [eco_location [$block findInst $name]]
}

# ------------------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------------------

# Each new register takes the nearest spare flop to the registers of its own
# gated clock, and its clock from the nearest leaf of that clock's tree.
proc clock_sinks_centre {names} {
    set points {}
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL" || ![eco_is_leaf $net]} continue
        foreach iterm [eco_loads $net] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend points [eco_location [$iterm getInst]]
            }
        }
    }
    return [centre $points]
}

set register_cells [dict create]
foreach register $eco_registers {
    lassign $register name master pins
    set clock_nets [lindex [dict get $pins CLK] 1]
    set point [clock_sinks_centre $clock_nets]
    set inst [take_spare sg13g2_sdfrbp_1 {*}$point $spare_reach]
    dict set register_cells $name $inst
    use_spare $inst "register $name" $point
    puts [format "eco: %s is %s, %.1f um from the registers of its clock" $name [$inst getName] \
        [lindex [dict get $used [$inst getName]] 3]]
}

# Outputs of the new registers
foreach register $eco_registers {
    lassign $register name master pins
    set inst [dict get $register_cells $name]
    set net [eco_make_net $prefix[lindex [dict get $pins Q] 1]]
    [$inst findITerm Q] connect $net
    eco_touch $net
}

proc register_net {name} {
    return [[[dict get $::register_cells $name] findITerm Q] getNet]
}

# ------------------------------------------------------------------------------
# New logic on spare gates
# ------------------------------------------------------------------------------

# Terminal points of the mapped cells: layout inputs at the nearest copy of
# their signal, outputs at their loads, registers where they stand; cells
# between are placed at the centre of their neighbours, three passes.
set cell_points [dict create]
set wire_points [dict create]
dict for {port source} $eco_inputs {
    lassign $source kind value
    if {$kind eq "layout"} {
        dict set wire_points $port [centre [lmap name $value {net_point [$block findNet $name]}]]
    } else {
        dict set wire_points $port [eco_location [dict get $register_cells $value]]
    }
}
dict for {port net} $eco_outputs {
    if {[dict exists $output_loads $port]} {
        dict set wire_points $net [centre [dict get $output_loads $port]]
    }
}
foreach register $eco_registers {
    lassign $register name master pins
    dict for {pin source} $pins {
        if {[lindex $source 0] eq "patch"} {
            dict set wire_points [dict get $eco_outputs [lindex $source 1]] \
                [eco_location [dict get $register_cells $name]]
        }
    }
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach cell $eco_cells {
        lassign $cell name master pins
        set points {}
        foreach {pin wire} $pins {
            if {[dict exists $wire_points $wire]} {
                lappend points [dict get $wire_points $wire]
            }
            foreach other $eco_cells {
                lassign $other other_name other_master other_pins
                if {$other_name ne $name && $wire in [dict values $other_pins] && [dict exists $cell_points $other_name]} {
                    lappend points [dict get $cell_points $other_name]
                }
            }
        }
        dict set cell_points $name [centre $points]
    }
}

# Cells far from every free spare of their type choose first
set ranked {}
foreach cell $eco_cells {
    lassign $cell name master pins
    if {$master in {sg13g2_tielo sg13g2_tiehi}} continue
    lappend ranked [list [llength [dict get $free $master]] $cell]
}
set mapped [dict create]
foreach entry [lsort -integer -index 0 $ranked] {
    lassign [lindex $entry 1] name master pins
    set point [dict get $cell_points $name]
    set inst [take_spare $master {*}$point $spare_reach]
    dict set mapped $name $inst
    use_spare $inst "logic $name" $point
}

# Wires of the mapped logic
set wire_nets [dict create]
proc wire_net {wire} {
    if {![dict exists $::wire_nets $wire]} {
        dict set ::wire_nets $wire [eco_make_net $::prefix$wire]
    }
    return [dict get $::wire_nets $wire]
}
dict for {port net} $eco_outputs {
    dict set wire_nets $net [eco_make_net $prefix$port]
}

set layout_pins {}
foreach cell $eco_cells {
    lassign $cell name master pins
    if {$master in {sg13g2_tielo sg13g2_tiehi}} continue
    set inst [dict get $mapped $name]
    foreach {pin wire} $pins {
        set iterm [$inst findITerm $pin]
        if {[dict exists $eco_inputs $wire]} {
            lassign [dict get $eco_inputs $wire] kind value
            if {$kind eq "register"} {
                join_net $iterm [register_net $value]
            } else {
                lappend layout_pins [list $iterm $value]
            }
            continue
        }
        set constant [expr {$wire eq "1'b0" ? "sg13g2_tielo" : $wire eq "1'b1" ? "sg13g2_tiehi" : ""}]
        foreach other $eco_cells {
            lassign $other other_name other_master other_pins
            if {$other_master in {sg13g2_tielo sg13g2_tiehi} && $wire in [dict values $other_pins]} {
                set constant $other_master
            }
        }
        if {$constant eq "sg13g2_tielo"} {
            # a low input stays on its own group's tie
            if {[string match spare_g*_lo* [[$iterm getNet] getName]]} continue
            error "eco: [$inst getName]/$pin is low but not tied"
        }
        if {$constant eq "sg13g2_tiehi"} {
            join_net $iterm [$block findNet spare_[group_of $inst]_hi0]
            continue
        }
        join_net $iterm [wire_net $wire]
    }
}

# Layout signals from their nearest copy with room
foreach entry $layout_pins {
    lassign $entry iterm candidates
    lassign [choose_net $iterm $candidates 0] net gap
    join_net $iterm $net
}

# ------------------------------------------------------------------------------
# Moved loads
# ------------------------------------------------------------------------------

set changed_nets {}
foreach rewire $eco_rewires {
    lassign $rewire name pin old port
    set iterm [[$block findInst $name] findITerm $pin]
    set old_net [$iterm getNet]
    if {[$old_net getName] ne $old} {
        error "eco: $name/$pin is on [$old_net getName], not $old"
    }
    $iterm disconnect
    eco_touch $old_net
    lappend changed_nets $old_net
    $iterm connect [dict get $wire_nets [dict get $eco_outputs $port]]
}

# ------------------------------------------------------------------------------
# Pins of the new registers
# ------------------------------------------------------------------------------

set clock_buffers 0
foreach register $eco_registers {
    lassign $register name master pins
    set inst [dict get $register_cells $name]
    dict for {pin source} $pins {
        lassign $source kind value
        set iterm [$inst findITerm $pin]
        switch $kind {
            output {}
            patch {
                join_net $iterm [dict get $wire_nets [dict get $eco_outputs $value]]
            }
            register {
                join_net $iterm [register_net $value]
            }
            constant {
                # RESET_B high stays on its group's tie
                if {$value != 1 || $pin ne "RESET_B"} {
                    error "eco: $name/$pin is constant $value"
                }
            }
            layout {
                if {$pin eq "CLK"} {
                    set leaves [lmap net $value {expr {[eco_is_leaf [$block findNet $net]] ? $net : [continue]}}]
                    lassign [choose_net $iterm $leaves 1] net gap
                    if {$gap > $clock_reach} {
                        # the parent of the nearest leaf, as a leaf buffer's twin would be fed
                        set ranked [lsort -real -index 0 [lmap leaf $leaves {
                            list [eco_distance $inst [$block findNet $leaf]] $leaf
                        }]]
                        set leaf_driver [[$block findNet [lindex $ranked 0 1]] getFirstOutput]
                        set parent [[[$leaf_driver getInst] findITerm A] getNet]
                        if {[llength [eco_loads $parent]] < $max_fanout} {
                            set net $parent
                            set gap [eco_distance $inst $parent]
                        }
                        # far leaf: the group's buffer drives the new register alone
                        set buffer [take_spare sg13g2_buf_4 {*}[eco_location $inst] $spare_reach]
                        use_spare $buffer "clock buffer of $name" [eco_location $inst]
                        join_net [$buffer findITerm A] $net
                        set clock_net [eco_make_net ${prefix}clk_[$inst getName]]
                        $clock_net setSigType CLOCK
                        [$buffer findITerm X] connect $clock_net
                        join_net $iterm $clock_net
                        incr clock_buffers
                        puts [format "eco: %s clocked from %s through %s, %.1f um away" [$inst getName] \
                            [$net getName] [$buffer getName] $gap]
                    } else {
                        join_net $iterm $net
                        puts [format "eco: %s clocked from %s, %.1f um away" [$inst getName] [$net getName] $gap]
                    }
                } else {
                    lassign [choose_net $iterm $value 0] net gap
                    join_net $iterm $net
                    puts [format "eco: %s/%s from %s, %.1f um away, %d loads" [$inst getName] $pin \
                        [$net getName] $gap [llength [eco_loads $net]]]
                }
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Repeaters
# ------------------------------------------------------------------------------

# A new net whose loads lie farther from its driver than the wire that the
# driver serves best at the slow corner is repeated with spare buffers near
# evenly spaced points between them.
proc repeater_count {master length} {
    set count 0
    if {![dict exists $::eco_repeaters $master]} {
        return 0
    }
    foreach row [dict get $::eco_repeaters $master] {
        lassign $row row_length row_count
        if {$row_length <= $length} {
            set count $row_count
        }
    }
    return $count
}

set repeaters 0
foreach net [concat [dict values $wire_nets] [lmap register $eco_registers {register_net [lindex $register 0]}]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [eco_location [$driver getInst]] dx dy
    set far 0.0
    set loads [eco_loads $net]
    foreach iterm $loads {
        lassign [eco_location [$iterm getInst]] lx ly
        set far [expr {max($far, abs($lx - $dx) + abs($ly - $dy))}]
    }
    set master [[$driver getInst] getMaster]
    set count [repeater_count [$master getName] $far]
    if {$count == 0} continue
    lassign [centre [lmap iterm $loads {eco_location [$iterm getInst]}]] lx ly
    set source $net
    set previous [$driver getInst]
    for {set index 1} {$index <= $count} {incr index} {
        set px [expr {$dx + ($lx - $dx) * $index / ($count + 1.0)}]
        set py [expr {$dy + ($ly - $dy) * $index / ($count + 1.0)}]
        set buffer [take_spare sg13g2_buf_4 $px $py $spare_reach]
        use_spare $buffer "repeater $index of $count on [$net getName]" [list $px $py]
        set output [eco_make_net ${prefix}rep_[$buffer getName]]
        join_net [$buffer findITerm A] $source
        [$buffer findITerm X] connect $output
        eco_touch $output
        set source $output
        incr repeaters
    }
    # the loads move behind the last repeater
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
    }
    puts [format "eco: %s repeated %d times over %.0f um" [$net getName] $count $far]
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Each new register enters the nearest clk chain (0 to 9) ahead of its
# nearest flop of that chain, never the ring_clk chain, with scan enable from
# the nearest net of the enable tree.
set chains [eco_read_chains $::env(ECO_START_CHAINS)]
set enable_nets [lmap net [eco_tree_nets [[$block findBTerm scan_en] getNet]] {$net getName}]
foreach register $eco_registers {
    set inst [dict get $register_cells [lindex $register 0]]
    lassign [eco_location $inst] x y
    set best {}
    set chain_index 0
    foreach chain $chains {
        if {[dict get $chain clock] eq "clk"} {
            set position 0
            foreach name [dict get $chain flops] {
                lassign [eco_location [$block findInst $name]] fx fy
                set gap [expr {abs($x - $fx) + abs($y - $fy)}]
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $chain_index $position $name]
                }
                incr position
            }
        }
        incr chain_index
    }
    lassign $best gap chain_index position next_name
    set next_input [[$block findInst $next_name] findITerm SCD]
    set previous_net [$next_input getNet]
    join_net [$inst findITerm SCD] $previous_net
    $next_input disconnect
    $next_input connect [[$inst findITerm Q] getNet]
    eco_touch [[$inst findITerm Q] getNet]

    set chain [lindex $chains $chain_index]
    set flops [linsert [dict get $chain flops] $position [$inst getName]]
    dict set chain flops $flops
    dict set chain length [llength $flops]
    lset chains $chain_index $chain

    set enable [$inst findITerm SCE]
    lassign [choose_net $enable $enable_nets 0] net enable_gap
    join_net $enable $net
    puts [format "eco: %s enters chain %d ahead of %s, %.1f um away; scan enable from %s, %.1f um away" \
        [$inst getName] $chain_index $next_name $gap [$net getName] $enable_gap]
}
eco_write_chains $chains $results_dir/scan_chains.json
file copy -force [file dirname $::env(ECO_START_CHAINS)]/floorplan.json $results_dir/floorplan.json

# ------------------------------------------------------------------------------
# Gates left without loads
# ------------------------------------------------------------------------------

# Their inputs go to a group's low tie with room, so that they do not toggle.
set tied {}
foreach net $changed_nets {
    if {[llength [eco_loads $net]] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![eco_is_logic [$driver getInst]]} continue
    set gate [$driver getInst]
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [eco_location $gate] gx gy
        set best {}
        foreach tie [$block getNets] {
            if {![string match spare_g*_lo* [$tie getName]]} continue
            if {[llength [eco_loads $tie]] >= $tie_loads} continue
            set point [net_point $tie]
            set gap [distance $gx $gy {*}$point]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $tie]
            }
        }
        set old_net [$iterm getNet]
        $iterm disconnect
        eco_touch $old_net
        $iterm connect [lindex $best 1]
        eco_touch [lindex $best 1]
        lappend tied [list [$gate getName] [[$iterm getMTerm] getName] [[lindex $best 1] getName]]
    }
}
puts "eco: [llength $tied] inputs of gates left without loads tied low"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Only the changed nets lose their wires. The router keeps every other wire,
# though it may move some to make way.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        error "eco: $name is a new cell"
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
        error "eco: $name moved"
    }
}
set cleared [eco_clear_wires]
global_route -end_incremental
puts "eco: $cleared nets routed again"

detailed_route \
    -output_drc           $reports_dir/7_eco_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer    Metal5 \
    -verbose              1

# ------------------------------------------------------------------------------
# Antenna repair
# ------------------------------------------------------------------------------

# A changed net that breaks an antenna rule takes the free diode of the spare
# group nearest to its pins, and only that net is routed again. Diodes are
# spares like the rest, so the repair adds no cell.
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
    set violating {}
    foreach name [lsort [dict keys $::eco_touched]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [string match spare_g* $name]} continue
        if {[check_antennas -net $name] > 0} {
            lappend violating $net
        }
    }
    puts "eco: antenna round $round, [llength $violating] nets in violation"
    if {[llength $violating] == 0} break

    global_route -start_incremental
    set ::eco_touched [dict create]
    foreach net $violating {
        set point [net_point $net]
        set diode [take_spare sg13g2_antennanp {*}$point $spare_reach]
        join_net [$diode findITerm A] $net
        use_spare $diode "antenna diode of [$net getName]" $point
        incr diodes
    }
    eco_clear_wires
    global_route -end_incremental
    detailed_route \
        -output_drc           $reports_dir/7_eco_drc_antenna_$round.rpt \
        -bottom_routing_layer Metal1 \
        -top_routing_layer    Metal5 \
        -verbose              1
}

set antennas [check_antennas -report_file $reports_dir/7_eco_antenna.rpt]
if {$antennas > 0} {
    error "eco: $antennas antenna violations after detailed routing and $diodes diodes"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
write_db      $results_dir/7_eco.odb
write_def     $results_dir/7_eco.def
write_verilog -remove_cells $fill_cells $results_dir/7_eco.v
file copy -force $results_dir/7_eco.def $results_dir/final.def
file copy -force $results_dir/7_eco.v   $results_dir/final.v

drt::check_drc -output_file $reports_dir/7_eco_check_drc.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc clean_name {name} {
    return [string map {\\ {}} $name]
}

set report [open $reports_dir/7_eco_spares.tsv w]
puts $report [join {instance type group function distance_um connections} \t]
foreach name [lsort [dict keys $used]] {
    lassign [dict get $used $name] master group function gap
    set inst [$block findInst $name]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend connections "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [clean_name [$net getName]]}]"
    }
    puts $report [join [list $name $master $group $function [format %.1f $gap] [join $connections " "]] \t]
}
close $report

set report [open $reports_dir/7_eco_tied.tsv w]
puts $report [join {instance pin tie_net} \t]
foreach entry $tied {
    puts $report [join [lmap item $entry {clean_name $item}] \t]
}
close $report

set new_nets 0
set changed 0
set moved 0
set wire_added 0.0
set report [open $reports_dir/7_eco_nets.tsv w]
puts $report [join {net kind wire_um} \t]
foreach net [$block getNets] {
    set name [$net getName]
    set length [wire_length $net]
    if {![dict exists $signatures $name]} {
        set kind new
        incr new_nets
    } elseif {[dict get $signatures $name] eq [wire_signature $net]} {
        continue
    } elseif {[dict exists $::eco_touched $name]} {
        set kind changed
        incr changed
    } else {
        set kind moved
        incr moved
    }
    set before [expr {[dict exists $start_lengths $name] ? [dict get $start_lengths $name] : 0.0}]
    set wire_added [expr {$wire_added + $length - $before}]
    puts $report [join [list [clean_name $name] $kind [format %.1f [expr {$length - $before}]]] \t]
}
close $report

set lines [list \
    [format "spares_used      %8d" [dict size $used]] \
    [format "registers        %8d" [llength $eco_registers]] \
    [format "logic_cells      %8d" [dict size $mapped]] \
    [format "repeaters        %8d" $repeaters] \
    [format "clock_buffers    %8d" $clock_buffers] \
    [format "loads_moved      %8d" [llength $eco_rewires]] \
    [format "inputs_tied      %8d" [llength $tied]] \
    [format "nets_new         %8d" $new_nets] \
    [format "nets_changed     %8d" $changed] \
    [format "nets_moved       %8d" $moved] \
    [format "wire_added_um    %8.1f" $wire_added] \
    [format "antenna_diodes   %8d" $diodes] \
    [format "antennas         %8d" $antennas] \
    [format "instances        %8d" [llength [$block getInsts]]]]
dict for {master count} $free_at_start {
    lappend lines [format "left_%-12s%8d" [string range $master 7 end] [llength [dict get $free $master]]]
}
set summary [open $reports_dir/7_eco_summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join [lmap line $lines {string cat "7_eco: " $line}] \n]
