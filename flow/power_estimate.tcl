# ==============================================================================
# power_estimate.tcl
# Typical-corner power of a layout stage from a trace
# ==============================================================================

set design_input $::env(FLOW_INPUT)
set vcd_file     $::env(POWER_VCD)
set grade        $::env(POWER_GRADE)
set parasitics   [expr {[info exists ::env(POWER_PARASITICS)] ? $::env(POWER_PARASITICS) : "placement"}]
set report_file  $::env(POWER_REPORT)
set vcd_scope    fme_tb/dut

if {$parasitics ni {placement global_routing}} {
    error "power: POWER_PARASITICS is $parasitics, not placement or global_routing"
}
foreach file [list $design_input $vcd_file] {
    if {![file readable $file]} {
        error "power: can't read $file"
    }
}

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    set lef $platform_dir/lef/$master.lef
    if {![file exists $lef]} {
        set lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
    read_lef $lef
}

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

read_db $design_input
set block [ord::get_db_block]

set ::FME_GRADE        $grade
set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Nominal wires, as the typical corner of the sign-off extracts them
source $platform_dir/setRC.tcl

# The same layers and adjustments as the global route of the flow. Clock
# trunks are estimated on the layers that they will be routed on, which
# POWER_CLOCK_LAYERS can change for a trial.
set clock_layers [expr {[info exists ::env(POWER_CLOCK_LAYERS)] ? $::env(POWER_CLOCK_LAYERS) : "Metal2-Metal5"}]
set_routing_layers -signal Metal2-Metal5 -clock $clock_layers
if {$parasitics eq "global_routing"} {
    set_global_routing_layer_adjustment Metal2        0.65
    set_global_routing_layer_adjustment Metal3        0.50
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route
}
estimate_parasitics -$parasitics

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_vcd -scope $vcd_scope $vcd_file

# Tree nets are named by the tree builder, so a new tree reuses the names of
# the trace's nets on other branches. Every tree net takes the activity of
# its root instead: the clock port or the output of a clock gate, which keep
# their names from synthesis.
proc is_tree_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Walks down from a root net through tree buffers, level by level, and
# gathers the pins of every net on the way.
proc tree_pins {net level} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins [iterm_name $iterm]
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
            dict incr ::tree_buffers "[[$inst getMaster] getName] $level"
            lappend ::tree_instances [$inst getName]
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend pins {*}[tree_pins $output [expr {$level + 1}]]
            }
        }
    }
    incr ::tree_nets
    return $pins
}

set tree_buffers   [dict create]
set tree_instances {}
set tree_nets      0

# The clock ports toggle every cycle, and the timer gives them the clock's
# own activity rather than the trace's.
set roots {}
foreach port {clk ring_clk} {
    lappend roots [[$block findBTerm $port] getNet] [get_ports $port] clock
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set output [$inst findITerm GCLK]
        lappend roots [$output getNet] [get_pins [iterm_name $output]] vcd
    }
}

# Activities are read before any is set, since each setting makes the timer
# propagate them again.
set root_activity {}
foreach {net source expected} $roots {
    lassign [get_property $source activity] density duty origin
    if {$origin ne $expected} {
        error "power: [get_full_name $source] has no activity from the trace ($origin)"
    }
    lappend root_activity $net $density $duty
}
# The timer reports densities per second and takes them per nanosecond, so
# each setting is read back from a pin of its tree.
set probes {}
foreach {net density duty} $root_activity {
    set pins [get_pins [tree_pins $net 0]]
    set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
    lappend probes [lindex $pins end] $density
}
foreach {pin density} $probes {
    set readback [lindex [get_property $pin activity] 0]
    if {abs($readback - $density) > 1e-3 * $density} {
        error "power: [get_full_name $pin] reads $readback transitions per second, not $density"
    }
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report_activity_annotation
report_power -digits 6

utl::redirectStringBegin
report_power -digits 6
set groups [utl::redirectStringEnd]

# Standard cells are every group but the macros.
set cells 0.0
foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $groups -> total]} {
        error "power: no $group group in the power report"
    }
    set cells [expr {$cells + $total}]
}

set report [open $report_file w]
puts $report "input $design_input"
puts $report "parasitics $parasitics, clock layers $clock_layers, grade $grade, tree nets $tree_nets"
puts $report [string trim $groups]
puts $report [format "standard cells %.3f mW" [expr {1e3 * $cells}]]

# Tree buffers by cell and level, with their power
utl::redirectStringBegin
report_power -instances [get_cells $tree_instances] -digits 9
set lines [split [utl::redirectStringEnd] "\n"]
set tree_power [dict create]
set reported 0
foreach line $lines {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
        set inst [$block findInst [lindex $line 4]]
        if {$inst ne "NULL"} {
            set master [[$inst getMaster] getName]
            if {![dict exists $tree_power $master]} {
                dict set tree_power $master 0.0
            }
            dict set tree_power $master [expr {[dict get $tree_power $master] + [lindex $line 3]}]
            incr reported
        }
    }
}
if {$reported != [llength $tree_instances]} {
    error "power: $reported of [llength $tree_instances] tree buffers found in the instance report"
}

puts $report ""
puts $report [format "%-16s %6s %8s" cell level count]
foreach key [lsort -dictionary [dict keys $tree_buffers]] {
    puts $report [format "%-16s %6d %8d" {*}$key [dict get $tree_buffers $key]]
}
puts $report ""
puts $report [format "%-16s %8s %10s" cell count mW]
foreach master [lsort [dict keys $tree_power]] {
    set count 0
    dict for {key value} $tree_buffers {
        if {[lindex $key 0] eq $master} {
            incr count $value
        }
    }
    puts $report [format "%-16s %8d %10.3f" $master $count [expr {1e3 * [dict get $tree_power $master]}]]
}
close $report
