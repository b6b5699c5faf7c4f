# ==============================================================================
# picture_routed.tcl
# Picture of the routed fme layout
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

# Signal wiring over the cells, without the supply straps
set width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 1600}]
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FLOW_PICTURE)
