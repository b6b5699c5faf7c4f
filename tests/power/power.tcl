# ==============================================================================
# power.tcl
# Typical-corner power of an fme netlist from a VCD
# ==============================================================================

set netlist $::env(POWER_NETLIST)
set scope   $::env(POWER_SCOPE)
set sdc     $::env(POWER_SDC)
set spef    [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner typ_1p20V_25C
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach macro $macros {
    lappend libraries $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
foreach library $libraries {
    read_liberty $library
    puts "POWER liberty $library"
}
read_verilog $netlist
link_design fme
puts "POWER cells [llength [get_cells *]]"

set ::SIGNOFF_MODE func
read_sdc $sdc
puts "POWER clk_period [get_property [get_clocks clk] period]"
# A session without a trace only gives the period of the grade
if {![info exists ::env(POWER_VCD)]} {
    exit
}
if {$spef ne ""} {
    read_spef $spef
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_vcd -scope $scope $::env(POWER_VCD)

# Pins of the standard cells by the source of their activity, and the cells
# of the clock network. The timer puts a cell in its clock group when every
# output of it is on a clock, which holds for a cell without outputs as well.
set srams {}
set counts [dict create vcd 0 constant 0 clock 0 other 0]
set listing [open $::env(POWER_CELLS) w]
foreach cell [get_cells *] {
    if {[string match RM_* [get_property $cell ref_name]]} {
        lappend srams [get_full_name $cell]
        continue
    }
    set on_clock 1
    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction eq "internal"} {
            continue
        }
        if {$direction eq "output" && ![sta::is_clock $pin]} {
            set on_clock 0
        }
        set origin [lindex [get_property $pin activity] 2]
        if {![dict exists $counts $origin]} {
            set origin other
        }
        dict incr counts $origin
    }
    if {$on_clock} {
        puts $listing "clock [get_full_name $cell]"
    }
}

# Register clock pins with their toggle rate and slews
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $cell ref_name]]} {
        continue
    }
    set density [lindex [get_property $pin activity] 0]
    puts $listing [format "register %s %s %s %s %s" [get_full_name $cell] [get_property $cell ref_name] \
        $density [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
close $listing
puts "POWER pins [dict get $counts vcd] [dict get $counts constant] [dict get $counts clock] [dict get $counts other]"
foreach sram $srams {
    puts "POWER sram $sram"
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report_power -digits 6
report_power -instances [get_cells *] -digits 9 > $::env(POWER_INSTANCES)
