# ==============================================================================
# routed_extraction.tcl
# Parasitics of a routed fme database, as the sign-off's
# ==============================================================================

# Sourced in the layout tool once the routed database is written, with
# parasitics_dir set. The nominal extraction is written there as
# typ_1p20V_25C.spef, and each corner's copy beside it under the sign-off's
# corner name, which corner_spefs then lists.

# ------------------------------------------------------------------------------
# Via resistance
# ------------------------------------------------------------------------------

# The router's database holds a tenth of the technology LEF's via resistance
# from Via1 up, so the LEF's values are set again first. That change is never
# written back, since the database has been written already.
set tech_lef [open $platform_dir/lef/sg13g2_tech.lef]
set cut_resistance [dict create]
set layer ""
while {[gets $tech_lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
        dict set cut_resistance $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $tech_lef
if {![dict exists $cut_resistance Via1]} {
    error "extraction: no via resistance in $platform_dir/lef/sg13g2_tech.lef"
}
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ------------------------------------------------------------------------------
# Nominal extraction and corner copies
# ------------------------------------------------------------------------------

# Note that this extractor reads about 3% more capacitance than the
# sign-off's, most of it on short nets, so routed setup reads a little below
# the sign-off's.
file mkdir $parasitics_dir
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set nominal_spef $parasitics_dir/typ_1p20V_25C.spef
write_spef $nominal_spef

# The sign-off scales the nominal capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one, and keeps the resistance. Each copy differs from
# the nominal file only in its capacitance unit.
#                   corner  file
set corner_names   {slow    slow_1p08V_125C
                    fast    fast_1p32V_m40C}
set corner_spefs [dict create]
dict for {corner scale} $rc_corner_scale {
    set scaled_spef $parasitics_dir/[dict get $corner_names $corner].spef
    set source [open $nominal_spef]
    set target [open $scaled_spef w]
    while {[gets $source line] >= 0 && $line ne "*C_UNIT 1 PF"} {
        puts $target $line
    }
    if {[eof $source]} {
        error "extraction: no '*C_UNIT 1 PF' line in $nominal_spef"
    }
    puts $target "*C_UNIT $scale PF"
    fcopy $source $target
    close $source
    close $target
    dict set corner_spefs $corner $scaled_spef
}
