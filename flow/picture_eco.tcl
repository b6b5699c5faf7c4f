# ==============================================================================
# picture_eco.tcl
# Picture of a routed layout, named cells highlighted
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    if {[file exists $platform_dir/lef/$master.lef]} {
        read_lef $platform_dir/lef/$master.lef
    } else {
        read_lef $sram_dir/lef/$master.lef
    }
}
read_def $::env(FLOW_DEF)

# Cells by their names, such as an ECO's new cells or the spares
set patterns $::env(FLOW_HIGHLIGHT)
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set found    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
            break
        }
    }
}
if {[llength $found] == 0} {
    error "picture: no cell matches $patterns"
}
foreach inst $found {
    gui::highlight_inst [$inst getName] 0
}
puts "picture: [llength $found] cells highlighted"

# The area around them, with a margin
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
foreach inst $found {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
}
set margin [expr {40 * $dbu}]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
    expr {double($value) / $dbu}
}]

set width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 1200}]
# Cells alone, so that the highlighted ones stand out
save_image -width $width -area $area \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Reset false} \
    -display_option {Nets/Scan false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FLOW_PICTURE)
