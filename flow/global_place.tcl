# ==============================================================================
# global_place.tcl
# Global placement and scan stitching of fme
# ==============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/scan.tcl


# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set place_density 0.60

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

stitch_scan_chains $results_dir/scan_chains.json

# The gates and buffers of the chains start at their loads' centres.
global_placement -incremental -density $place_density

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The scan ports are driven and read now, so the constraints are checked again.
check_constraints

global_connect
check_supply_pins

estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3

set figures [design_utilization]
puts [format "global_place: cells %.0f um2, macros %.0f um2, free core %.0f um2, utilization %.1f %%" \
    [dict get $figures cells] [dict get $figures macros] [dict get $figures free] \
    [dict get $figures utilization]]
set summary [open $reports_dir/3_scan_utilization.txt w]
puts $summary [format "utilization %.2f" [dict get $figures utilization]]
close $summary

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db      $results_dir/3_scan.odb
write_def     $results_dir/3_scan.def
write_verilog $results_dir/3_scan.v
