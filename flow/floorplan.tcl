# ==============================================================================
# floorplan.tcl
# Outline, macros, keep-out, pins and power grid of fme
# ==============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline was fixed at RTL freeze (specification, section 10.1, gives its
# derivation from the synthesized area at 53% utilization): a core of 413 rows
# of 3.78 um by 4575 sites of 0.48 um, inset by 21 sites on the west and east
# and by 3 rows on the south and north, so a die of 2216.16 x 1583.82 um.
set target_utilization 53.0
set site_width         0.48
set row_height         3.78
set margin_x           [expr {21 * $site_width}]
set margin_y           [expr {3 * $row_height}]
set rows               413
set sites              4575

set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [expr {double([$die dx]) / $dbu}]
set die_height  [expr {double([$die dy]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# The area that the outline was derived from, for the record: cells with the
# scan flops at their own size, and macros
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_growth [expr {$scan_growth
            + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set area [design_area]
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, %d rows of %d sites" \
    [expr {[dict get $area cells] + $scan_growth}] [dict get $area macros] $rows $sites]

foreach {name value wanted} [list die_width $die_width 2216.16 die_height $die_height 1583.82 \
        core_left $core_left 10.08 core_bottom $core_bottom 11.34 \
        core_width [expr {$core_right - $core_left}] 2196.00 \
        core_height [expr {$core_top - $core_bottom}] 1561.14] {
    if {abs($value - $wanted) > 0.0005} {
        error [format "floorplan: %s is %.3f um, the fixed outline has %.2f" $name $value $wanted]
    }
}

# The platform's tracks miss the cells' grid, so Metal1 to Metal5 take the
# site width across and a ninth of the row height along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# Signals stay below TopMetal1, which carries the supply pins.
set signal_layers {Metal2 Metal5}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Positions of the plan are given on a die of 1960 by 1400 um and scale to
# this one.
set scale_x [expr {$die_width / 1960.0}]
set scale_y [expr {$die_height / 1400.0}]

proc snap_x {x} {
    return [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
}
proc snap_y {y} {
    return [expr {$::core_bottom + round(($y - $::core_bottom) / $::row_height) * $::row_height}]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Window SRAMs by copy and bank, the current SRAM by name
set window_srams {}
set current_sram {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    if {[regexp {u_win_c([01])_b([012])} [$inst getName] -> copy bank]} {
        dict set window_srams $copy $bank $inst
    } elseif {[regexp {u_cur\M} [$inst getName]]} {
        lappend current_sram $inst
    } else {
        error "floorplan: macro [$inst getName] has no place in the plan"
    }
}
if {[llength [dict keys $window_srams]] != 2 || [llength $current_sram] != 1} {
    error "floorplan: expected six window SRAMs and one current SRAM"
}

# Window column: one pair a bank, south to north. Copy 1 is flipped so that
# its pins face those of copy 0 across the capture channel.
set window_channel 80.0
set window_gap     40.0
set window_height  [expr {double([[[dict get $window_srams 0 0] getMaster] getHeight]) / $dbu}]
set window_width   [expr {double([[[dict get $window_srams 0 0] getMaster] getWidth]) / $dbu}]
set pair_height    [expr {2.0 * $window_height + $window_channel}]
set column_height  [expr {3.0 * $pair_height + 2.0 * $window_gap}]
set column_x       [snap_x [expr {140.0 * $scale_x}]]
set column_y       [snap_y [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2.0}]]

set channels {}
set gaps {}
for {set bank 0} {$bank < 3} {incr bank} {
    set pair_y [expr {$column_y + $bank * ($pair_height + $window_gap)}]
    set lower_y [snap_y $pair_y]
    set upper_y [snap_y [expr {$pair_y + $window_height + $window_channel}]]
    place_macro -macro_name [[dict get $window_srams 1 $bank] getName] \
        -location [list $column_x $lower_y] -orientation MX -exact
    place_macro -macro_name [[dict get $window_srams 0 $bank] getName] \
        -location [list $column_x $upper_y] -orientation R0 -exact
    lappend channels [list $column_x [expr {$lower_y + $window_height}] \
        [expr {$column_x + $window_width}] $upper_y]
    if {$bank > 0} {
        lappend gaps [list $column_x $previous_top [expr {$column_x + $window_width}] $lower_y]
    }
    set previous_top [expr {$upper_y + $window_height}]
}

# Current SRAM against the north edge of the core, pins down to the SATD array
set current_height [expr {double([[[lindex $current_sram 0] getMaster] getHeight]) / $dbu}]
set current_width  [expr {double([[[lindex $current_sram 0] getMaster] getWidth]) / $dbu}]
set current_x [snap_x [expr {min(1150.0 * $scale_x, $core_right - $current_width - 40.0)}]]
set current_y [expr {$core_top - $current_height}]
place_macro -macro_name [[lindex $current_sram 0] getName] \
    -location [list $current_x $current_y] -orientation R0 -exact

foreach inst [concat [dict values [dict get $window_srams 0]] [dict values [dict get $window_srams 1]] \
                  $current_sram] {
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Keep-out and channels
# ------------------------------------------------------------------------------

set keepout [keepout_box]
create_blockage -region $keepout

# The keep-out is closed to routing and to the grid on every layer.
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer \
            [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}] \
            [expr {round($keepout_x2 * $dbu)}] [expr {round($keepout_y2 * $dbu)}]
    }
}

# Rows stop 10 um short of every macro and of the keep-out.
set macro_halo 10.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set row_end [expr {round(($keepout_x1 - $macro_halo) * $dbu)}]
set row_top [expr {round(($keepout_y2 + $macro_halo) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $row_top || [$box xMax] <= $row_end} {
        continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    set sites_left [expr {($row_end - [$box xMin]) / $spacing}]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites_left > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites_left $spacing
    }
}

# Logic between the pairs would sit between two back edges with no pins, so
# those gaps only take buffers.
foreach gap $gaps {
    create_blockage -region $gap -soft
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each group is spread evenly over its stretch of the edge in bus order, on
# Metal3 across the west and east edges and Metal2 across the others.
proc bus_order {a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a index_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b index_b
    if {$name_a ne $name_b} {
        return [string compare $name_a $name_b]
    }
    return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
}

proc spread_pins {patterns edge low high} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set names [lsort -command bus_order $names]
    set step [expr {($high - $low) / [llength $names]}]
    set position [expr {$low + $step / 2.0}]
    foreach name $names {
        switch $edge {
            west  { set layer Metal3; set location [list 0 $position] }
            east  { set layer Metal3; set location [list $::die_width $position] }
            south { set layer Metal2; set location [list $position 0] }
            north { set layer Metal2; set location [list $position $::die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set pin_margin 15.0
set west_low   [expr {200.0 * $scale_y}]
set west_high  [expr {1200.0 * $scale_y}]
set east_low   [expr {max(260.0 * $scale_y, $keepout_y2 + $pin_margin)}]
set east_high  [expr {min(1380.0 * $scale_y, $die_height - $pin_margin)}]
set middle     [expr {$die_width / 2.0}]

spread_pins {desc_*}                 west  $pin_margin $west_low
spread_pins {win_*}                  west  $west_low $west_high
spread_pins {cur_*}                  west  $west_high [expr {$die_height - $pin_margin}]
spread_pins {res_* prd_*}            east  $east_low $east_high
spread_pins {ring_*}                 north [expr {20.0 * $scale_x}] [expr {200.0 * $scale_x}]
spread_pins {clk rst_n}              south [expr {$middle - 10.0}] [expr {$middle + 10.0}]
spread_pins {scan_* test_mode}       south [expr {200.0 * $scale_x}] [expr {900.0 * $scale_x}]

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced] > 0} {
    error "floorplan: ports without a place: $unplaced"
}

# ------------------------------------------------------------------------------
# Scan flops and power grid
# ------------------------------------------------------------------------------

insert_scan_flops
source $flow_dir/pdn.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Macros lie inside the core, clear of each other and of the keep-out, and on
# the manufacturing grid.
proc boxes_overlap {a b} {
    return [expr {max([$a xMin], [$b xMin]) < min([$a xMax], [$b xMax])
                  && max([$a yMin], [$b yMin]) < min([$a yMax], [$b yMax])}]
}

set grid [[ord::get_db_tech] getManufacturingGrid]
set keepout_rect [odb::Rect]
$keepout_rect init [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}] \
    [expr {round($keepout_x2 * $dbu)}] [expr {round($keepout_y2 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
set macro_faults 0
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        puts "floorplan: macro $name is not placed"
        incr macro_faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        puts "floorplan: macro $name is off the manufacturing grid"
        incr macro_faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "floorplan: macro $name leaves the core"
        incr macro_faults
    }
    if {[boxes_overlap $box $keepout_rect]} {
        puts "floorplan: macro $name enters the keep-out"
        incr macro_faults
    }
    foreach other $macros {
        if {$other ne $inst && [boxes_overlap $box [$other getBBox]]} {
            puts "floorplan: macros $name and [$other getName] overlap"
            incr macro_faults
        }
    }
}
if {$macro_faults > 0} {
    error "floorplan: $macro_faults faults in macro placement"
}

# Every supply pin is on its net, and the grid reaches every macro.
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set figures [design_utilization]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f %%" \
    $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
    [dict get $figures utilization]]

proc json_box {box} {
    return "\[[join [lmap value $box {format %.3f $value}] {, }]\]"
}
set settings [open $results_dir/floorplan.json w]
puts $settings "\{"
puts $settings "  \"die\": [json_box [list 0 0 $die_width $die_height]],"
puts $settings "  \"core\": [json_box [list $core_left $core_bottom $core_right $core_top]],"
puts $settings "  \"keepout\": [json_box $keepout],"
puts $settings "  \"target_utilization\": $target_utilization,"
puts $settings "  \"aspect_ratio\": [format %.4f [expr {$die_width / $die_height}]],"
puts $settings "  \"signal_layers\": \[\"[join $signal_layers {", "}]\"\],"
puts $settings "  \"clock_layers\": \[\"[join $signal_layers {", "}]\"\],"
puts $settings "  \"supply_pin_layer\": \"TopMetal1\","
puts $settings "  \"channels\": \[[join [lmap box $channels {json_box $box}] {, }]\]"
puts $settings "\}"
close $settings

write_db  $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
