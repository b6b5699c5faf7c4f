# ----------------------------------------------------------------------------
# synthesis.tcl    gatesyn script for the fme block
# ----------------------------------------------------------------------------
# Usage: gatesyn tools/synthesis.tcl OUT_DIR SDC RTL_FILES..

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top       fme

set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner  slow_1p08V_125C
set macros  {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

file mkdir $out_dir
set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# Wires come from the technology LEF, not from the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells left to later steps or never wanted: the second clock gate, scan flops,
# latches, hold delays, tri-state drivers, antenna, fill, decap and bus holder
set_dont_use {
    sg13g2_lgcp_1
    sg13g2_sdf*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_dlygate*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
    sg13g2_sighold
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files

# Registers keep their names and values, so that equivalence pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design

# The SDC sources the port budget helper of the sign-off installation
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates stay as instantiated, an always-enabled one included
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [get_name $master] eq "sg13g2_slgcp_1"} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                                     > $out_dir/$top.results.txt
report_cell_usage                                  > $out_dir/$top.cell_usage.txt
report_estimate                                    > $out_dir/$top.estimate.txt
report_checks -group_path_count 10                 > $out_dir/$top.timing.txt
report_checks -group_path_count 1000 -format end   > $out_dir/$top.endpoints.txt
report_check_types -violators                      > $out_dir/$top.electrical.txt

# Cell count as planned: every cell but buffers, ties and macros
set counted      0
set counted_area 0.0
set flops        0
set buffers      0
set ties         0
set other_area   0.0
set macro_count  0
set macro_area   0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area   [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
        set other_area [expr {$other_area + $area}]
    } elseif {$master in {sg13g2_tiehi sg13g2_tielo}} {
        incr ties
        set other_area [expr {$other_area + $area}]
    } else {
        incr counted
        set counted_area [expr {$counted_area + $area}]
        if {[string match sg13g2_df* $master]} {
            incr flops
        }
    }
}
set cell_area [expr {$counted_area + $other_area}]

set rows [list \
    "cells but buffers, ties and macros"  $counted \
    "flip-flops among them"               $flops \
    "buffers"                             $buffers \
    "ties"                                $ties \
    "macros"                              $macro_count \
    "area of the counted cells (um2)"     [format %.1f $counted_area] \
    "area of all standard cells (um2)"    [format %.1f $cell_area] \
    "area of the macros (um2)"            [format %.1f $macro_area] \
]
set report [open $out_dir/$top.count.txt w]
foreach {label value} $rows {
    set line [format "%-36s %12s" $label $value]
    puts $line
    puts $report $line
}
close $report
