# ==============================================================================
# setup.tcl
# Libraries, design, constraints and parasitics of fme
# ==============================================================================

set flow_dir    [file dirname [file normalize [info script]]]
set design      fme
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Sign-off reads the layout with the platform's technology LEF, whose via
# rules differ from the kit's own, so the layout is made with the platform's
# views wherever it has them and with the kit's SRAM views elsewhere.
set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

proc library_file {folder name} {
    set platform_file $::platform_dir/$folder/$name
    if {[file exists $platform_file]} {
        return $platform_file
    }
    return $::sram_dir/$folder/$name
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef [library_file lef $master.lef]
}

# The slow corner sets setup, both corners are repaired for hold.
define_corners slow fast
set liberty_files [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach master $sram_masters {
    dict lappend liberty_files slow [library_file lib ${master}_slow_1p08V_125C.lib]
    dict lappend liberty_files fast [library_file lib ${master}_fast_1p32V_m55C.lib]
}
dict for {corner files} $liberty_files {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set design_input $::env(FLOW_INPUT)
if {[file extension $design_input] eq ".odb"} {
    read_db $design_input
} else {
    read_verilog $design_input
    link_design $design
}

# Repairs add no clock gates or bus holders, and skip the reset flop that the
# platform bars too.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Both modes are timed. The functional one comes first and sets setup, and
# scan shift adds scenes of its own for hold, since its chains and its inputs
# with no minimum delay are paths that the functional mode does not time.
set constraint_modes {func shift}
set hold_scenes      {slow fast shift_slow shift_fast}

# Hold at the SRAM inputs falls by up to 0.05 ns more than elsewhere between
# repair on global routes and the sign-off's extraction. The flow alone times
# the SRAM clock pins with that much more hold uncertainty than the
# constraints give, so that repair leaves it in hand.
set sram_hold_uncertainty 0.10
set sram_clock_pin_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        foreach pin {A_CLK B_CLK} {
            if {[$inst findITerm $pin] ne "NULL"} {
                lappend sram_clock_pin_names [$inst getName]/$pin
            }
        }
    }
}

# Any warning while the constraints are read means a name that matches nothing
# or a command that was dropped, so the stage stops there. The timer's notes on
# a mode without scenes yet (STA-3373) and on commands that name no scene
# (STA-1556) are expected here.
proc read_constraints {} {
    utl::redirectStringBegin
    foreach mode $::constraint_modes {
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $::env(SDC_FILE)
    }
    unset ::SIGNOFF_MODE
    foreach mode $::constraint_modes {
        set_mode $mode
        set_clock_uncertainty -hold $::sram_hold_uncertainty [get_pins $::sram_clock_pin_names]
    }
    set_mode func
    if {[llength [sta::scenes]] == 2} {
        foreach corner {slow fast} {
            define_scene shift_$corner -mode shift -liberty [dict get $::liberty_files $corner]
        }
        set_mode func
    }
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    set faults [regexp -all -line {^\[(WARNING|ERROR) (?!STA-3373|STA-1556)} $messages]
    if {$faults > 0} {
        error "constraints: $faults warnings or errors while reading $::env(SDC_FILE)"
    }
}

read_constraints

# Unconstrained endpoints, unclocked registers, loops and lost generated clocks
# stop the stage. Inputs bounded only by set_max_delay, such as the resets,
# have no input delay on purpose, so that check is left out.
proc check_constraints {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
        error "constraints: check_setup found gaps"
    }
}

check_constraints

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The sign-off extracts nominal wires and times the slow corner with their
# capacitance times 1.12 and the fast corner with 0.88. The estimates that
# repair works on are scaled alike, corner by corner, so that long wires at the
# slow corner are not repaired against 12% less load than they are judged by.
set rc_corner_scale {slow 1.12 fast 0.88}

proc scale_corner_rc {rc_script} {
    set file [open $rc_script]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line] || [string first -capacitance $line] < 0} {
            continue
        }
        set command [lindex $line 0]
        set options [lrange $line 1 end]
        set index [expr {[lsearch -exact $options -capacitance] + 1}]
        set capacitance [lindex $options $index]
        dict for {corner scale} $::rc_corner_scale {
            $command {*}[lreplace $options $index $index [expr {$capacitance * $scale}]] -corner $corner
        }
    }
}

scale_corner_rc $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Checks and figures
# ------------------------------------------------------------------------------

# Every supply pin is on its net once global_connect has run.
proc check_supply_pins {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "supply: pin [$inst getName]/[[$iterm getMTerm] getName] is open"
                incr faults
            }
        }
    }
    if {$faults > 0} {
        error "supply: $faults supply pins are not connected"
    }
}


# Standard cells (fill, decap and taps left out) and macros, in um2
proc design_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set type [$master getType]
        if {$type eq "BLOCK"} {
            set macros [expr {$macros + $area}]
        } elseif {[string match "CORE*" $type] && $type ni {CORE_SPACER CORE_WELLTAP}
                  && ![string match "*decap*" [$master getName]]
                  && ![string match "*fill*" [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [dict create cells $cells macros $macros]
}

# The video PLL keeps the south-east corner of the die.
set keepout_size 200.0

proc keepout_box {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x2 [expr {double([$die xMax]) / $dbu}]
    set y1 [expr {double([$die yMin]) / $dbu}]
    return [list [expr {$x2 - $::keepout_size}] $y1 $x2 [expr {$y1 + $::keepout_size}]]
}

# Cells and macros over the core less the keep-out, in percent
proc design_utilization {} {
    set keepout [keepout_box]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area [design_area]
    set core [$block getCoreArea]
    lassign $keepout x1 y1 x2 y2
    set overlap_x [expr {max(0.0, min($x2, double([$core xMax]) / $dbu) - max($x1, double([$core xMin]) / $dbu))}]
    set overlap_y [expr {max(0.0, min($y2, double([$core yMax]) / $dbu) - max($y1, double([$core yMin]) / $dbu))}]
    set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $overlap_x * $overlap_y}]
    set used [expr {[dict get $area cells] + [dict get $area macros]}]
    return [dict merge $area [dict create free $free utilization [expr {100.0 * $used / $free}]]]
}
