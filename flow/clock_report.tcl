# ==============================================================================
# clock_report.tcl
# Insertion delay and skew at registers, gates and SRAMs
# ==============================================================================

# Rising arrival at each clock pin, late at the slow corner and early at the
# fast one, derates included. Registers are the flops and latches of a clock,
# gates the clock gates on its tree and macros the SRAM clock pins. Skew is the
# spread of register arrivals at one corner, without uncertainty or
# reconvergence credit.
proc clock_sinks {clock_name} {
    set registers {}
    set macros {}
    foreach pin [get_pins -quiet [all_registers -clock $clock_name -clock_pins]] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[$master getType] eq "BLOCK"} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set pin [get_pins [$inst getName]/CLK]
        if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock_name]] >= 0} {
            lappend gates $pin
        }
    }
    return [dict create registers $registers gates $gates macros $macros]
}

set corner_arrival [dict create slow arrival_max_rise fast arrival_min_rise]

proc arrival_figures {pins corner} {
    set property [dict get $::corner_arrival $corner]
    set values [lmap pin $pins {get_property $pin $property}]
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} {
        return [dict create count 0 min 0.0 mean 0.0 max 0.0]
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [dict create count $count min [lindex $values 0] mean [expr {$sum / $count}] \
        max [lindex $values end]]
}

# Writes the report and returns the figures of clk at each corner as a dict.
proc report_clock_tree {file_name} {
    set report [open $file_name w]
    set summary {}
    puts $report [format "%-9s %-6s %-10s %6s %8s %8s %8s %8s" \
        clock corner sinks count min mean max spread]
    foreach clock_name {clk ring_clk} {
        set sinks [clock_sinks $clock_name]
        foreach corner {slow fast} {
            set registers [arrival_figures [dict get $sinks registers] $corner]
            foreach kind {registers gates macros} {
                set figures [arrival_figures [dict get $sinks $kind] $corner]
                if {[dict get $figures count] == 0} {
                    continue
                }
                puts $report [format "%-9s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" \
                    $clock_name $corner $kind [dict get $figures count] \
                    [dict get $figures min] [dict get $figures mean] [dict get $figures max] \
                    [expr {[dict get $figures max] - [dict get $figures min]}]]
            }
            dict set summary $clock_name $corner $registers

            # Each SRAM clock pin against the registers' mean arrival
            foreach pin [dict get $sinks macros] {
                set arrival [get_property $pin [dict get $::corner_arrival $corner]]
                puts $report [format "%-9s %-6s %-44s %8.3f  early by %6.3f" \
                    $clock_name $corner [get_full_name $pin] $arrival \
                    [expr {[dict get $registers mean] - $arrival}]]
            }
        }
    }
    close $report
    return $summary
}
