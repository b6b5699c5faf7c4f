# ==============================================================================
# place.tcl
# Repair, detailed placement and placed timing of fme
# ==============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Repair and detailed placement
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# Port buffers
buffer_ports -inputs -outputs

# buffer_ports can leave out ports that a mode holds constant, such as the
# scan and test controls, yet each of these switches in the other mode. Their
# fan-out trees from scan insertion start at the pin, so the pin's own net can
# run hundreds of microns to several tree buffers, where switching neighbours
# can flip a quiet test_mode. Every port but the clocks must meet exactly one
# buffer, placed at the pin, so any other port net gets one here.
set port_buffer sg13g2_buf_4
set clock_ports {clk ring_clk}
set held_ports  0
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $masters] == 1 && [string match sg13g2_buf_* [lindex $masters 0]]} {
        continue
    }
    set pin [$bterm getBBox]
    set location [list [expr {double([$pin xCenter]) / $dbu}] [expr {double([$pin yCenter]) / $dbu}]]
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] \
        -location $location -buffer_name port_buffer_$name -net_name port_net_$name
    incr held_ports
}
puts "place: $held_ports held ports buffered"

repair_design
detailed_placement
improve_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Ideal clocks at this stage, with the constraints' uncertainty and derates.
estimate_parasitics -placement

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout input_pin net} -digits 3 \
    > $reports_dir/4_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $reports_dir/4_place_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 3 > $reports_dir/4_place_endpoints.rpt

utl::redirectStringBegin
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
set slacks [utl::redirectStringEnd]

set figures [design_utilization]
set summary [open $reports_dir/4_place_summary.txt w]
puts $summary [string trim $slacks]
puts $summary [format "utilization %.2f" [dict get $figures utilization]]
puts $summary [format "cell_area %.0f" [dict get $figures cells]]
puts $summary [format "macro_area %.0f" [dict get $figures macros]]
puts $summary "instances [llength [$block getInsts]]"
close $summary
puts -nonewline $slacks
puts [format "place: utilization %.1f %%" [dict get $figures utilization]]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db      $results_dir/4_place.odb
write_def     $results_dir/4_place.def
write_verilog $results_dir/4_place.v
