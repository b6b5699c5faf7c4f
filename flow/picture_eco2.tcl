# ==============================================================================
# picture_eco2.tcl
# Picture of a metal-only ECO's wires and spares
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set reports_dir  $::env(FLOW_ECO_REPORTS)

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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# ECO reports
# ------------------------------------------------------------------------------

# Rows of a report, after its header
proc read_report {path header} {
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    if {[lindex $lines 0] ne [join $header \t]} {
        error "picture: $path does not start with the header '[join $header { }]'"
    }
    return [lmap line [lrange $lines 1 end] {split $line \t}]
}

# The reports give names without the DEF's escapes.
set nets_by_name {}
foreach net [$block getNets] {
    dict set nets_by_name [string map {\\ {}} [$net getName]] $net
}

# New and changed nets, the nets that the router only moved left out
set eco_nets {new {} changed {}}
foreach row [read_report $reports_dir/7_eco_nets.tsv {net kind wire_um}] {
    lassign $row name kind
    if {$kind ni {new changed moved}} {
        error "picture: net $name has the kind '$kind'"
    }
    if {$kind eq "moved"} continue
    if {![dict exists $nets_by_name $name]} {
        error "picture: net $name of the report is not in $::env(FLOW_DEF)"
    }
    dict lappend eco_nets $kind [dict get $nets_by_name $name]
}

set spares {}
foreach row [read_report $reports_dir/7_eco_spares.tsv {instance type group function distance_um connections}] {
    set inst [$block findInst [lindex $row 0]]
    if {$inst eq "NULL"} {
        error "picture: spare [lindex $row 0] of the report is not in $::env(FLOW_DEF)"
    }
    lappend spares $inst
}
if {[llength $spares] == 0 || [llength [dict get $eco_nets new]] + [llength [dict get $eco_nets changed]] == 0} {
    error "picture: the reports list no used spare or no new or changed net"
}

# ------------------------------------------------------------------------------
# Highlights
# ------------------------------------------------------------------------------

# Highlight groups: 0 new nets, 1 changed nets, 2 used spares
dict for {kind nets} $eco_nets {
    set group [expr {$kind eq "new" ? 0 : 1}]
    foreach net $nets {
        gui::highlight_net [$net getName] $group
    }
}

# A used spare is a few microns wide, a pixel or two across the die, so a
# cross is drawn over each.
foreach inst $spares {
    gui::highlight_inst [$inst getName] 2
    set box    [$inst getBBox]
    set centre [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
                     [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
    add_label -position $centre -anchor center -color magenta -size 14 +
}
puts [format "picture: %d new and %d changed nets, %d used spares" \
    [llength [dict get $eco_nets new]] [llength [dict get $eco_nets changed]] [llength $spares]]

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

# The viewer's window is drawn off screen and has no size of its own, so the
# die is given as the area.
set die  [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

# Every other wire, the fill and the SRAMs' own layouts are left out, so that
# the ECO's wires stand out over the cells on a dark ground. A control whose
# name holds a space is set beforehand, since save_image splits its options
# at spaces.
gui::set_display_controls "Instances/Physical/Fill cell" visible false
set width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 1600}]
save_image -width $width -area $area \
    -display_option {Instances/Macro false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Reset false} \
    -display_option {Nets/Scan false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FLOW_PICTURE)
