# ==============================================================================
# views.tcl
# Hand-off views of the routed fme block
# ==============================================================================

# VIEW_STEP is extract (a SPEF for each corner), abstract (LEF, netlist and
# the SDC of each grade and mode), a corner name (slow, typ or fast) for that
# corner's Liberty model of the func mode, or shift_ and a corner name for its
# model of the shift mode.
# Each model is written from its own corner's SPEF in a session that loads
# only that corner and mode, because with several corners loaded the model of
# one takes clock delays from another.
set step      $::env(VIEW_STEP)
set views_dir $::env(VIEWS_DIR)
set design    fme
file mkdir $views_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}

#                       cells                 SRAMs
set corner_libraries {
    slow  {slow_1p08V_125C  slow_1p08V_125C}
    typ   {typ_1p20V_25C    typ_1p20V_25C}
    fast  {fast_1p32V_m40C  fast_1p32V_m55C}
}
set corner [expr {$step in {extract abstract} ? "typ" : [string map {shift_ ""} $step]}]
lassign [dict get $corner_libraries $corner] cell_suffix sram_suffix
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}

# The extraction runs in OpenROAD, as in the sign-off, and reads the routed
# DEF, because OpenROAD can't read the router's own database.
if {$step eq "extract"} {
    read_def $::env(FLOW_INPUT)
} else {
    read_db $::env(FLOW_INPUT)
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit's extraction rules hold one nominal corner. As in the sign-off, the
# slow and fast corners scale its capacitance by 1.12 and 0.88 and keep its
# resistance, and each corner's SPEF states its scale in the capacitance unit.
set capacitance_scale {slow 1.12  fast 0.88}
set spef_prefix       $views_dir/${design}_

if {$step eq "extract"} {
    # The cut layers keep the technology LEF's via resistance, since the
    # layout is read as DEF. The router's database holds a tenth of it from
    # Via1 up.
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef ${spef_prefix}typ.spef

    # Only the unit line differs, so the rest of the nominal file is copied.
    dict for {name scale} $capacitance_scale {
        set nominal [open ${spef_prefix}typ.spef]
        set scaled  [open ${spef_prefix}$name.spef w]
        while {[gets $nominal line] >= 0 && $line ne "*C_UNIT 1 PF"} {
            puts $scaled $line
        }
        if {[eof $nominal]} {
            error "views: no '*C_UNIT 1 PF' line in ${spef_prefix}typ.spef"
        }
        puts $scaled "*C_UNIT $scale PF"
        fcopy $nominal $scaled
        close $nominal
        close $scaled
    }
    exit
}
read_spef ${spef_prefix}$corner.spef

# ------------------------------------------------------------------------------
# Constraints, netlist, abstract and timing model
# ------------------------------------------------------------------------------

set ::clock_tree_built 1

if {$step eq "abstract"} {
    # Each grade's SDC takes the name of its sign-off configuration. The grade
    # is set here for each file, since the build exports the layout's grade.
    #                grade   name
    set grade_names {137.5   fme
                     160     fme_160}
    dict for {grade name} $grade_names {
        set ::FME_GRADE $grade
        foreach mode {func shift} {
            set ::SIGNOFF_MODE $mode
            read_sdc -mode ${name}_$mode $::env(SDC_FILE)
            write_sdc -mode ${name}_$mode -digits 4 $views_dir/${name}_$mode.sdc
        }
    }
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $views_dir/$design.v
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} \
        $views_dir/${design}_pg.v

    # The keep-out's routing obstructions only kept the block's own router
    # out. The corner is left open in the abstract for the chip's PLL.
    foreach obstruction [[ord::get_db_block] getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    write_abstract_lef $views_dir/$design.lef

    # The outline is written as an L on the OVERLAP layer, so that the chip's
    # placer lets the PLL into the corner.
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set die_x [expr {double([$die xMax]) / $dbu}]
    set die_y [expr {double([$die yMax]) / $dbu}]
    set keepout_size 200.0
    set corner_x [expr {$die_x - $keepout_size}]
    set outline [format "    LAYER OVERLAP ;\n      RECT 0 0 %.3f %.3f ;\n      RECT %.3f %.3f %.3f %.3f ;\n" \
        $corner_x $die_y $corner_x $keepout_size $die_x $die_y]
    set lef [open $views_dir/$design.lef]
    set text [read $lef]
    close $lef
    if {[regsub {\n  OBS\n} $text "\n  OBS\n$outline" text] != 1} {
        error "views: no OBS section in $design.lef"
    }
    set lef [open $views_dir/$design.lef w]
    puts -nonewline $lef $text
    close $lef
} else {
    # The model must leave the input drive to the chip, so the constraints'
    # driving cell is left out. Otherwise its delay is counted into every arc,
    # clock insertion included, and hides hold misses at the chip level.
    # The models are written at the layout's grade. None of their arcs depends
    # on the clk period, so the same models serve both grades, and the views
    # check holds them to the block's timing at each grade.
    rename set_driving_cell views_set_driving_cell
    proc set_driving_cell {args} {}
    set ::SIGNOFF_MODE [expr {[string match shift_* $step] ? "shift" : "func"}]
    read_sdc $::env(SDC_FILE)
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell

    write_timing_model -library_name ${design}_$step -cell_name $design \
        $views_dir/${design}_$step.lib
}
