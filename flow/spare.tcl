# ==============================================================================
# spare.tcl
# Spare cell groups in the routed layout of fme
# ==============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# ------------------------------------------------------------------------------
# Group
# ------------------------------------------------------------------------------

# Tarporley-FME Specification, section 16.1
#                cell               count
set group_mix {
                 sg13g2_sdfrbp_1    2
                 sg13g2_slgcp_1     1
                 sg13g2_buf_4       1
                 sg13g2_inv_2       2
                 sg13g2_nand2_1     2
                 sg13g2_nor2_1      2
                 sg13g2_a21oi_1     1
                 sg13g2_o21ai_1     1
                 sg13g2_mux2_1      2
                 sg13g2_xor2_1      2
                 sg13g2_antennanp   1
                 sg13g2_tielo       5
                 sg13g2_tiehi       1
}
set tie_low_cell   sg13g2_tielo
set tie_high_cell  sg13g2_tiehi
set tie_loads      8
set fill_cells     {sg13g2_fill_1 sg13g2_fill_2}

set base_pitch     [um 180.0]
set control_pitch  [um 120.0]
set channel_pitch  [um 180.0]
set reach_limit    [um 190.0]
set cell_reaches [list [um 30.0] [um 45.0] [um 60.0] [um 90.0]]
set metal1_spacing [um 0.30]

set control_units  {u_seq u_rate u_cmp u_pred u_mode u_res}
set window_pairs   {{u_win_c1_b0 u_win_c0_b0} {u_win_c1_b1 u_win_c0_b1} {u_win_c1_b2 u_win_c0_b2}}

# Cells widest first, so that the flops find room nearest the group's point
set group_cells {}
foreach {cell count} $group_mix {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "spare: no master $cell"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend group_cells [list $cell $index [$master getWidth] $master]
    }
}
set group_cells [lsort -integer -decreasing -index 2 $group_cells]

# ------------------------------------------------------------------------------
# Rows and free sites
# ------------------------------------------------------------------------------

set row_height 0
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    dict lappend rows $y [list $x [expr {$x + $site_width * [$row getSiteCount]}] [$row getOrient] $site_width]
}

proc row_at {x y} {
    foreach piece [dict get $::rows $y] {
        lassign $piece x1 x2 orient site_width
        if {$x >= $x1 && $x < $x2} {
            return $piece
        }
    }
    return {}
}

proc in_rows {x y} {
    foreach row_y [dict keys $::rows] {
        if {$y >= $row_y && $y < $row_y + $::row_height && [llength [row_at $x $row_y]]} {
            return 1
        }
    }
    return 0
}

# Runs of fill cells in each row, merged
set fill_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    lassign [$inst getLocation] x y
    dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
}
set free [dict create]
dict for {y pieces} $fill_by_row {
    set runs {}
    foreach piece [lsort -integer -index 0 $pieces] {
        lassign $piece x1 x2
        if {[llength $runs] && [lindex $runs end 1] == $x1} {
            lset runs end 1 $x2
        } else {
            lappend runs [list $x1 $x2]
        }
    }
    dict set free $y $runs
}

proc free_length {} {
    set length 0
    dict for {y runs} $::free {
        foreach run $runs {
            incr length [expr {[lindex $run 1] - [lindex $run 0]}]
        }
    }
    return [expr {$length / double($::dbu)}]
}
set fill_length [free_length]

proc rows_touching {y1 y2} {
    set first [expr {$::row_base + (($y1 - $::row_base) / $::row_height) * $::row_height}]
    set keys {}
    for {set y $first} {$y < $y2} {incr y $::row_height} {
        if {$y + $::row_height > $y1 && [dict exists $::free $y]} {
            lappend keys $y
        }
    }
    return $keys
}
set row_base [tcl::mathfunc::min {*}[dict keys $rows]]

proc cut_free {x1 y1 x2 y2} {
    foreach y [rows_touching $y1 $y2] {
        set runs {}
        foreach run [dict get $::free $y] {
            lassign $run a b
            if {$b <= $x1 || $a >= $x2} {
                lappend runs $run
                continue
            }
            if {$a < $x1} { lappend runs [list $a $x1] }
            if {$b > $x2} { lappend runs [list $x2 $b] }
        }
        dict set ::free $y $runs
    }
}

# Metal1 wires and Via1 over fill would short a spare's pins, so their sites
# are taken out, as is the keep-out. The soft blockages at the mouths of the
# narrow channels bar only the placer's logic, and registers lie in them.
set metal1 [$tech findLayer Metal1]
set shape  [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [$via getBottomLayer] ne $metal1} continue
        } elseif {[$shape getTechLayer] ne $metal1} {
            continue
        }
        cut_free [expr {[$shape xMin] - $metal1_spacing}] [$shape yMin] \
            [expr {[$shape xMax] + $metal1_spacing}] [$shape yMax]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    cut_free [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

puts [format "spare: %.0f um of fill in the rows, %.0f um free of Metal1 and blockages" \
    $fill_length [free_length]]

# ------------------------------------------------------------------------------
# Registers and regions
# ------------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set registers {}
set unit_points [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set point [centre $inst]
    lappend registers [list [$inst getName] {*}$point]
    dict lappend unit_points [lindex [split [$inst getName] .] 0] $point
}

# The control units' registers spread over most of the core, so their region
# is the lattice cells of the finer pitch that hold at least a few of them.
set core [$block getCoreArea]
set core_x1 [$core xMin]
set core_y1 [$core yMin]
set core_x2 [$core xMax]
set core_y2 [$core yMax]
set control_count [dict create]
foreach unit $control_units {
    foreach point [dict get $unit_points $unit] {
        lassign $point x y
        set cell [list [expr {($x - $core_x1) / $control_pitch}] [expr {($y - $core_y1) / $control_pitch}]]
        dict incr control_count $cell
    }
}

# ------------------------------------------------------------------------------
# Group points
# ------------------------------------------------------------------------------

set points {}

set control_points {}
dict for {cell count} $control_count {
    if {$count < 8} continue
    lassign $cell i j
    set x [expr {$core_x1 + $i * $control_pitch + $control_pitch / 2}]
    set y [expr {$core_y1 + $j * $control_pitch + $control_pitch / 2}]
    lappend control_points [list control $x $y]
}

proc near_control {x y} {
    foreach point $::control_points {
        lassign $point kind px py
        if {abs($px - $x) < $::base_pitch / 2 && abs($py - $y) < $::base_pitch / 2} {
            return 1
        }
    }
    return 0
}

# Every other line of points is shifted by half the pitch, which leaves no
# point of the core as far from a group as the corners of a square lattice.
set line 0
for {set y [expr {$core_y1 + $base_pitch / 2}]} {$y < $core_y2} {incr y $base_pitch} {
    set x_first [expr {$core_x1 + ($line % 2 ? $base_pitch : $base_pitch / 2)}]
    for {set x $x_first} {$x < $core_x2} {incr x $base_pitch} {
        if {[near_control $x $y]} continue
        lappend points [list base $x $y]
    }
    incr line
}
lappend points {*}$control_points

# Along the channel between the two macros of each window bank
foreach pair $window_pairs {
    lassign $pair lower upper
    set low_box  [[$block findInst $lower.u_macro] getBBox]
    set high_box [[$block findInst $upper.u_macro] getBBox]
    set x1 [expr {max([$low_box xMin], [$high_box xMin])}]
    set x2 [expr {min([$low_box xMax], [$high_box xMax])}]
    set y  [expr {([$low_box yMax] + [$high_box yMin]) / 2}]
    for {set x [expr {$x1 + $channel_pitch / 2}]} {$x < $x2} {incr x $channel_pitch} {
        lappend points [list channel $x $y]
    }
}

# Beside the configuration ring's registers, which ring_clk clocks
set ring_x {}
set ring_y {}
foreach register $registers {
    lassign $register name x y
    if {[string match u_ring.ring\\\[* $name] || [string match u_ring_rst.* $name]} {
        lappend ring_x $x
        lappend ring_y $y
    }
}
if {![llength $ring_x]} {
    error "spare: no ring registers found"
}
lappend points [list ring [lindex [lsort -integer $ring_x] [expr {[llength $ring_x] / 2}]] \
    [lindex [lsort -integer $ring_y] [expr {[llength $ring_y] / 2}]]]

# ------------------------------------------------------------------------------
# Placement of a group
# ------------------------------------------------------------------------------

set groups {}
set group_count 0

proc release_sites {sites} {
    foreach site $sites {
        lassign $site cell index master x y
        dict set ::free $y [lsort -integer -index 0 [list {*}[dict get $::free $y] \
            [list $x [expr {$x + [$master getWidth]}]]]]
    }
}

proc site_extent {sites} {
    set sums {}
    set diffs {}
    foreach site $sites {
        lassign $site cell index master x y
        set cx [expr {$x + [$master getWidth] / 2}]
        set cy [expr {$y + $::row_height / 2}]
        lappend sums [expr {$cx + $cy}]
        lappend diffs [expr {$cx - $cy}]
    }
    return [list [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
        [tcl::mathfunc::min {*}$diffs] [tcl::mathfunc::max {*}$diffs]]
}

# Each cell goes to the free run nearest the group's point, within its reach.
proc place_group {kind px py} {
    set sites {}
    foreach entry $::group_cells {
        lassign $entry cell index width master
        set best {}
        set best_cost [expr {$::cell_reach + 1}]
        foreach y [rows_touching [expr {$py - $::cell_reach}] [expr {$py + $::cell_reach}]] {
            set dy [expr {abs($y + $::row_height / 2 - $py)}]
            if {$dy >= $best_cost} continue
            foreach run [dict get $::free $y] {
                lassign $run a b
                set row [row_at $a $y]
                if {![llength $row]} continue
                lassign $row row_x1 row_x2 orient site_width
                set a [expr {$row_x1 + (($a - $row_x1 + $site_width - 1) / $site_width) * $site_width}]
                set b [expr {$row_x1 + (($b - $row_x1) / $site_width) * $site_width}]
                if {$b - $a < $width} continue
                set x [expr {$px - $width / 2}]
                set x [expr {$row_x1 + (($x - $row_x1) / $site_width) * $site_width}]
                set x [expr {min(max($x, $a), $b - $width)}]
                set cost [expr {$dy + abs($x + $width / 2 - $px)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $x $y $orient]
                }
            }
        }
        if {![llength $best]} {
            release_sites $sites
            return {}
        }
        lassign $best x y orient
        cut_free $x $y [expr {$x + $width}] [expr {$y + 1}]
        lappend sites [list $cell $index $master $x $y $orient]
    }
    return $sites
}

# Manhattan distance from a point to the farthest cell of a group
proc group_reach {extent x y} {
    lassign $extent sum_min sum_max diff_min diff_max
    return [tcl::mathfunc::max [expr {$x + $y - $sum_min}] [expr {$sum_max - $x - $y}] \
        [expr {$x - $y - $diff_min}] [expr {$diff_max - $x + $y}]]
}

# Where the rows at a point are full, the group moves by up to 90 um, nearest
# offsets first and along its channel alone, since the capture registers fill
# most rows of the window channels. It then takes sites farther from its
# point, up to 90 um, Manhattan, so that no two cells of a group lie more
# than 180 um apart.
set point_offsets {}
for {set dx -90} {$dx <= 90} {incr dx 15} {
    for {set dy -90} {$dy <= 90} {incr dy 15} {
        lappend point_offsets [list [expr {abs($dx) + abs($dy)}] [um $dx] [um $dy]]
    }
}
set point_offsets [lmap offset [lsort -integer -index 0 $point_offsets] {lrange $offset 1 2}]

proc add_group {kind px py {reach_from {}}} {
    set sites {}
    set offsets $::point_offsets
    if {$kind eq "channel"} {
        set offsets [lsearch -all -inline -index 1 $offsets 0]
    }
    foreach ::cell_reach $::cell_reaches {
        foreach offset $offsets {
            lassign $offset dx dy
            set sites [place_group $kind [expr {$px + $dx}] [expr {$py + $dy}]]
            if {![llength $sites]} continue
            set used [list [expr {$px + $dx}] [expr {$py + $dy}]]
            if {![llength $reach_from]} break
            lassign $reach_from x y
            if {[group_reach [site_extent $sites] $x $y] <= $::reach_limit} break
            release_sites $sites
            set sites {}
        }
        if {[llength $sites]} break
    }
    if {![llength $sites]} {
        puts [format "spare: no room for a %s group at %.1f, %.1f um" $kind \
            [expr {$px / double($::dbu)}] [expr {$py / double($::dbu)}]]
        return 0
    }
    incr ::group_count
    set name [format g%03d $::group_count]
    lappend ::groups [list $name $kind {*}$used $sites [site_extent $sites]]
    return 1
}

foreach point $points {
    lassign $point kind x y
    if {![in_rows $x $y]} continue
    add_group $kind $x $y
}

# Reach from every register, and a group more at the worst one until each
# lies within the limit of a whole group
proc worst_register {} {
    set worst {}
    set worst_reach -1
    foreach register $::registers {
        lassign $register name x y
        set reach [expr {1 << 40}]
        foreach group $::groups {
            set reach [expr {min($reach, [group_reach [lindex $group 5] $x $y])}]
        }
        if {$reach > $worst_reach} {
            set worst_reach $reach
            set worst $register
        }
    }
    return [list $worst_reach {*}$worst]
}

set added 0
while 1 {
    lassign [worst_register] reach name x y
    if {$reach <= $reach_limit} break
    if {![add_group reach $x $y [list $x $y]]} {
        error [format "spare: %s lies %.1f um from a whole group and no group fits beside it" $name \
            [expr {$reach / double($dbu)}]]
    }
    incr added
}
set kinds [dict create]
foreach group $groups {
    dict incr kinds [lindex $group 1]
}
puts [format "spare: %d groups (%s), worst register %s at %.1f um" \
    $group_count $kinds $name [expr {$reach / double($dbu)}]]

# ------------------------------------------------------------------------------
# Cells and ties
# ------------------------------------------------------------------------------

# Wire signatures of every net, to show afterwards that only tie nets changed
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
set signatures [dict create]
foreach net [$block getNets] {
    dict set signatures [$net getName] [wire_signature $net]
}

set routing_layers Metal2-Metal5
set_routing_layers -signal $routing_layers -clock $routing_layers
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

set removed_fill 0
set spare_cells 0
foreach group $groups {
    lassign $group name kind px py sites
    set ties_low {}
    set tie_high {}
    set inputs_low {}
    set inputs_high {}
    foreach site [lsort -index 3 -integer $sites] {
        lassign $site cell index master x y orient
        set width [$master getWidth]
        foreach piece [dict get $fill_by_row $y] {
            lassign $piece a b fill
            if {$b <= $x || $a >= $x + $width} continue
            set fill [$block findInst $fill]
            if {$fill eq "NULL"} continue
            odb::dbInst_destroy $fill
            incr removed_fill
        }
        set inst [odb::dbInst_create $block $master spare_${name}_[string range $cell 7 end]_$index]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr spare_cells
        if {$cell eq $tie_low_cell} {
            lappend ties_low [list $index $inst]
            continue
        }
        if {$cell eq $tie_high_cell} {
            set tie_high $inst
            continue
        }
        foreach term [$master getMTerms] {
            if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} continue
            if {[$term getName] eq "RESET_B"} {
                lappend inputs_high [list $inst [$term getName]]
            } else {
                lappend inputs_low [list $inst [$term getName]]
            }
        }
    }

    # Inputs in order along the rows go to the tie-low cells in turn, and each
    # tie net takes the number of its tie cell
    if {[llength $inputs_low] > $tie_loads * [llength $ties_low] || [llength $inputs_high] > $tie_loads} {
        error "spare: group $name has more inputs than its ties may drive"
    }
    set first 0
    foreach tie $ties_low {
        lassign $tie index inst
        set net [odb::dbNet_create $block spare_${name}_lo$index]
        odb::dbITerm_connect [$inst findITerm L_LO] $net
        foreach input [lrange $inputs_low $first [expr {$first + $tie_loads - 1}]] {
            lassign $input load pin
            odb::dbITerm_connect [$load findITerm $pin] $net
        }
        incr first $tie_loads
    }
    set net [odb::dbNet_create $block spare_${name}_hi0]
    odb::dbITerm_connect [$tie_high findITerm L_HI] $net
    foreach input $inputs_high {
        lassign $input inst pin
        odb::dbITerm_connect [$inst findITerm $pin] $net
    }
}
global_connect
global_route -end_incremental

# ------------------------------------------------------------------------------
# Tie nets, fill and results
# ------------------------------------------------------------------------------

# The router would move functional wires to make way for the ties unless
# they are held, so every functional net is held while the ties are routed.
set held {}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
}

detailed_route \
    -output_drc           $reports_dir/7_spare_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer    Metal5 \
    -verbose              1
foreach net $held {
    $net setDoNotTouch 0
}
set antennas [check_antennas -report_file $reports_dir/7_spare_antenna.rpt]

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

write_db      $results_dir/7_spare.odb
write_def     $results_dir/7_spare.def
write_verilog -remove_cells $fill_cells $results_dir/7_spare.v
file copy -force $results_dir/7_spare.def $results_dir/final.def
file copy -force $results_dir/7_spare.v   $results_dir/final.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

drt::check_drc -output_file $reports_dir/7_spare_check_drc.rpt

set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match spare_* $name]} continue
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [wire_signature $net]} {
        lappend rerouted $name
    }
}

set report [open $reports_dir/7_spare_groups.txt w]
puts $report [format "%-6s %-8s %10s %10s %6s" group kind x_um y_um cells]
foreach group $groups {
    lassign $group name kind px py sites
    puts $report [format "%-6s %-8s %10.2f %10.2f %6d" $name $kind \
        [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] [llength $sites]]
}
close $report

set figures [design_utilization]
set lines [list \
    [format "groups           %8d" $group_count] \
    [format "reach_groups     %8d" $added] \
    [format "spare_cells      %8d" $spare_cells] \
    [format "worst_reach_um   %8.1f" [expr {$reach / double($dbu)}]] \
    [format "fill_removed     %8d" $removed_fill] \
    [format "nets_rerouted    %8d" [llength $rerouted]] \
    [format "antennas         %8d" $antennas] \
    [format "cell_area        %8.0f" [dict get $figures cells]] \
    [format "utilization      %8.2f" [dict get $figures utilization]] \
    [format "instances        %8d" [llength [$block getInsts]]]]
set summary [open $reports_dir/7_spare_summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join [lmap line $lines {string cat "7_spare: " $line}] \n]
set listing [open $reports_dir/7_spare_rerouted.txt w]
puts $listing [join $rerouted \n]
close $listing
if {[llength $rerouted]} {
    puts "spare: [llength $rerouted] nets besides the ties have new wires, listed in 7_spare_rerouted.txt"
}
