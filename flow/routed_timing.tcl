# ==============================================================================
# routed_timing.tcl
# Libraries, routed netlist and parasitics of one corner
# ==============================================================================

# Sourced by a timing session that has set corner (slow, typ or fast),
# spef_dir and timing_label, the name that its errors carry.

# ------------------------------------------------------------------------------
# Libraries and routed netlist
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

#                       cells                 SRAMs
set corner_libraries {
    slow  {slow_1p08V_125C  slow_1p08V_125C}
    typ   {typ_1p20V_25C    typ_1p20V_25C}
    fast  {fast_1p32V_m40C  fast_1p32V_m55C}
}
lassign [dict get $corner_libraries $corner] cell_suffix sram_suffix
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}

set netlist $::env(FLOW_INPUT)
if {![file exists $netlist]} {
    error "$timing_label: no routed netlist at $netlist"
}
read_verilog $netlist
link_design fme

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The sign-off's extraction of this corner, with its RC scaling already in the
# file. Every driver with a load must be annotated, because a net that the file
# misses would keep the layout's estimate without a word. Drivers left open,
# such as the unused read port of the current SRAM, have nothing to annotate.
set spef_file $spef_dir/$cell_suffix.spef
if {![file exists $spef_file] || [file size $spef_file] == 0} {
    error "$timing_label: no parasitics at $spef_file, or an empty file"
}

# A port's net carries the port's name in the flat netlist.
proc driven_loads {driver_name} {
    if {[llength [set driver [get_pins -quiet $driver_name]]] == 1} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $driver_name]] == 1} {
        set net [get_nets -quiet $driver_name]
    } else {
        error "$::timing_label: no pin $driver_name in the netlist"
    }
    if {$net in {{} NULL}} {
        return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
}

proc read_parasitics {} {
    read_spef $::spef_file
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found \d+ unannotated drivers} $text]
        || ![regexp {Found \d+ partially unannotated drivers} $text]} {
        error "$::timing_label: cannot read the annotation report:\n$text"
    }
    set missing {}
    foreach line [split $text \n] {
        set driver_name [string trim $line]
        if {$driver_name eq "" || [string match Found* $driver_name]} {
            continue
        }
        if {[driven_loads $driver_name] > 0} {
            lappend missing $driver_name
        }
    }
    if {[llength $missing] > 0} {
        error "$::timing_label: [llength $missing] loaded drivers lack parasitics in $::spef_file,\
            such as [lrange $missing 0 4]"
    }
}

read_parasitics
