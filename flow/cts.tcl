# ==============================================================================
# cts.tcl
# Clock trees and timing repair of fme
# ==============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The library's fanout limit of 8 binds the tree too, so leaves are clustered
# by eight and the skew is bounded so that the builder does not trade it away.
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 \
    -max_skew 0.15

# Port budgets count from the mean arrival once the tree exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Hold into the SRAMs needs more than the flops do, so the margin is set for them.
set hold_margin 0.1

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > $reports_dir/5_cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $reports_dir/5_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $reports_dir/5_cts_hold.rpt
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $results_dir/5_cts.odb
write_def $results_dir/5_cts.def
