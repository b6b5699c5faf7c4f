# ==============================================================================
# route.tcl
# Global route, antennas, detailed route and fill of fme
# ==============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/figures.tcl

set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints
check_constraints

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Signals and clocks stay on Metal2 to Metal5, with pin access on Metal1.
set signal_layers Metal2-Metal5
set_routing_layers -signal $signal_layers -clock $signal_layers

# Metal2 carries most pin access, so it keeps the most room for the router.
#                                    layer          share
set_global_routing_layer_adjustment  Metal2         0.65
set_global_routing_layer_adjustment  Metal3         0.50
set_global_routing_layer_adjustment  Metal4-Metal5  0.15

global_route \
    -congestion_report_file $reports_dir/6_route_congestion.rpt \
    -verbose

# ------------------------------------------------------------------------------
# Timing on global routes
# ------------------------------------------------------------------------------

# The same margins as after the tree
set hold_margin  0.1
set setup_margin 0.15
set slew_margin  20

proc worst_hold {} {
    return [tcl::mathfunc::min {*}[lmap scene $::hold_scenes {corner_slack $scene min}]]
}

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout input_pin net} -digits 3 \
    > $reports_dir/6_global_route_setup.rpt
set global_setup [corner_slack slow max]
set global_hold  [worst_hold]
puts [format "route: on global routes setup %.3f ns, hold %.3f ns" $global_setup $global_hold]

# Limits are held again on the routed wires, whose loads the placement
# estimate fell short of on long nets. Edits are made inside an incremental
# session, so that the router takes up every net they touch.
global_route -start_incremental
repair_design -slew_margin $slew_margin
estimate_parasitics -global_routing
if {[corner_slack slow max] < $setup_margin || [worst_hold] < $hold_margin} {
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
set repaired_setup [corner_slack slow max]
set repaired_hold  [worst_hold]
puts [format "route: after repair setup %.3f ns, hold %.3f ns" $repaired_setup $repaired_hold]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

set antenna_diode sg13g2_antennanp
set global_antennas [check_antennas -report_file $reports_dir/6_global_route_antenna.rpt]
if {$global_antennas > 0} {
    repair_antennas $antenna_diode -ratio_margin 10
    check_placement -verbose
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
    -output_drc           $reports_dir/6_route_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer    Metal5 \
    -verbose              1

set routed_antennas [check_antennas -report_file $reports_dir/6_route_antenna.rpt]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill only: the decap cells break the kit's Metal1 spacing rule.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
check_supply_pins

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# Written ahead of extraction, which would drop the router's patches
write_db      $results_dir/6_route.odb
write_def     $results_dir/6_route.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $results_dir/6_route.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

drt::check_drc -output_file $reports_dir/6_route_check_drc.rpt

source $flow_dir/route_report.tcl

set extra [list global_setup [format %.3f $global_setup] global_hold [format %.3f $global_hold] \
    repaired_setup [format %.3f $repaired_setup] repaired_hold [format %.3f $repaired_hold] \
    global_antennas $global_antennas routed_antennas $routed_antennas]
foreach corner {slow fast} {
    set registers [dict get $clock_figures clk $corner]
    lappend extra clk_latency_$corner [format %.3f [dict get $registers mean]]
    lappend extra clk_skew_$corner [format %.3f [expr {[dict get $registers max] - [dict get $registers min]}]]
}
write_stage_summary 6_route $extra
