# ==============================================================================
# eco.tcl
# Functional ECO on the routed fme database
# ==============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/figures.tcl
source $flow_dir/eco_edit.tcl
source $::env(ECO_PATCH)

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

set ::clock_tree_built 1
read_constraints
check_constraints

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

# Every cell of the start keeps its place, and fill is put back under its own
# names wherever the new cells leave it room.
set start_cells [eco_cell_places]
set start_fill  [eco_fill_cells]
puts "eco: start with [dict size $start_cells] cells and [llength $start_fill] fill cells"

global_route -start_incremental

# ------------------------------------------------------------------------------
# New registers and cells
# ------------------------------------------------------------------------------

# New registers are made as the scan twins of their synthesized cells.
foreach register $eco_registers {
    lassign $register name master
    set twin [$db findMaster [dict get $scan_twins $master]]
    eco_add_cell [odb::dbInst_create $block $twin $name]
}

foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    eco_add_cell $inst
    foreach {pin net} $pins {
        eco_join [$inst findITerm $pin] $net
    }
}

# Pins whose function changed leave their old nets, which may die.
set old_nets {}
foreach target $eco_targets {
    lassign $target name pin net
    if {$name eq ""} {
        error "eco: output port $pin changed, which this stage does not handle"
    }
    set iterm [[$block findInst $name] findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        $iterm disconnect
        lappend old_nets $old_net
        eco_touch $old_net
    }
    eco_join $iterm $net
}

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------

set removed [eco_sweep $old_nets]
puts "eco: [llength $removed] cells left without loads are removed"
set listing [open $reports_dir/6_eco_removed.txt w]
puts $listing [join [lsort $removed] \n]
close $listing

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# New cells start between the cells that they connect to, and are legalized
# with every other cell locked. Fill is cleared only around them.
set fill_clearance 40.0

eco_seed_places
set cleared [eco_clear_fill $fill_clearance]
eco_legalize
puts "eco: $cleared fill cells cleared for [llength $::eco_new_cells] new cells"

# ------------------------------------------------------------------------------
# Existing nets
# ------------------------------------------------------------------------------

# Each pin that takes an existing signal joins its nearest copy. Clock pins
# join a leaf of the tree, and no net takes more than the library's fanout.
set max_fanout  8
set clock_reach 40.0

eco_join_layout_nets $max_fanout $clock_reach

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Each new flop enters the clk chain of its nearest scan flop, just ahead of
# it, and takes scan_en from the nearest leaf of the enable tree.
set chains [eco_read_chains $::env(ECO_START_CHAINS)]
set chains [eco_stitch $chains $max_fanout]
eco_write_chains $chains $results_dir/scan_chains.json
file copy -force [file dirname $::env(ECO_START_CHAINS)]/floorplan.json $results_dir/floorplan.json

# Buffers added by the joins and the enable tree are legalized in turn.
eco_clear_fill $fill_clearance
eco_legalize

# ------------------------------------------------------------------------------
# Timing on estimated wires
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set placed_setup [corner_slack slow max]
set placed_hold  [tcl::mathfunc::min {*}[lmap scene $hold_scenes {corner_slack $scene min}]]
puts [format "eco: placed, setup %.3f ns, hold %.3f ns" $placed_setup $placed_hold]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

set restored [eco_restore_fill $start_fill]
filler_placement -prefix ${prefix}FILLER_ {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
check_supply_pins
puts "eco: $restored fill cells put back"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Only nets whose pins changed lose their wires. The router keeps every other
# wire, though it may move some to make way.
set signal_layers Metal2-Metal5
set_routing_layers -signal $signal_layers -clock $signal_layers

set rerouted [eco_clear_wires]
global_route -end_incremental
puts "eco: $rerouted nets routed again"

detailed_route \
    -output_drc           $reports_dir/6_eco_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer    Metal5 \
    -verbose              1

set antennas [check_antennas -report_file $reports_dir/6_eco_antenna.rpt]
if {$antennas > 0} {
    error "eco: $antennas antenna violations after detailed routing"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db      $results_dir/6_eco.odb
write_def     $results_dir/6_eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $results_dir/6_eco.v
file copy -force $results_dir/6_eco.def $results_dir/final.def
file copy -force $results_dir/6_eco.v   $results_dir/final.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

drt::check_drc -output_file $reports_dir/6_eco_check_drc.rpt

# The new paths are timed here on the stage's own extraction, with the LEF's
# via resistance and the sign-off's capacitance scale at each corner, as the
# routed stage reports. The whole ECO is timed afterwards as the routed report
# times the block, on the sign-off's extraction and one corner a session,
# since with both corners loaded the port budgets count from another
# reference register than the sign-off's.
set parasitics_dir $results_dir/6_eco_parasitics
source $flow_dir/routed_extraction.tcl

proc read_corner_parasitics {} {
    dict for {corner spef} $::corner_spefs {
        foreach scene [list $corner shift_$corner] {
            read_spef -corner $scene $spef
        }
    }
}

read_corner_parasitics
read_constraints
read_corner_parasitics
file delete {*}[dict values $corner_spefs]

report_checks -path_delay max -scenes slow -through [eco_new_pins] -group_path_count 10 \
    -format full_clock_expanded -digits 3 > $reports_dir/6_eco_new_setup.rpt
report_checks -path_delay min -scenes fast -through [eco_new_pins] -group_path_count 10 \
    -format full_clock_expanded -digits 3 > $reports_dir/6_eco_new_hold.rpt

eco_summary $start_cells $removed $rerouted $reports_dir/6_eco_summary.txt
