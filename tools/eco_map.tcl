# ----------------------------------------------------------------------------
# eco_map.tcl    gatesyn script: ECO logic on the spare cell types
# ----------------------------------------------------------------------------
# Usage: gatesyn tools/eco_map.tcl OUT_NETLIST LOGIC_V CELL..

lassign $argv out_netlist logic_file
set allowed [lrange $argv 2 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Every cell type but those of the spare groups is left out
set unwanted {}
foreach cell [get_lib_cells */*] {
    if {[get_name $cell] ni $allowed} {
        lappend unwanted [get_name $cell]
    }
}
set_dont_use $unwanted
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_rtl -top eco_logic $logic_file
link_design
synthesize
write_netlist $out_netlist
report_cell_usage
