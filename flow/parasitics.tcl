# ===========================================================================
# parasitics.tcl      extraction of the routed layout at both corners
# ===========================================================================

# The kit's rules are nominal. The slow corner takes its wires at 1.12 and
# the fast one at 0.88 of their capacitance, the spread of the kit's other
# rule sets. Writes DIR/slow.spef and DIR/fast.spef.
proc write_corner_spefs {dir} {
    global env capacitance_scales

    # Vias take their resistance from the database, where setRC.tcl leaves a
    # tenth of the kit's. The kit's values (ohms a cut, read from its
    # technology LEF) hold for the extraction only, so that later estimates
    # are unchanged.
    set lef [open $env(TECH_LEF)]
    set kit_cuts {}
    set layer_name ""
    set cut 0
    foreach line [split [read $lef] \n] {
        if {[regexp {^LAYER (\S+)} $line -> layer_name]} { set cut 0 }
        if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1 }
        if {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            lappend kit_cuts $layer_name $ohms
        }
    }
    close $lef
    if {[llength $kit_cuts] != 14} {
        error "parasitics: [expr {[llength $kit_cuts] / 2}] cut layers with a resistance in $env(TECH_LEF), where 7 are expected"
    }
    set estimates {}
    foreach {name ohms} $kit_cuts {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
            error "parasitics: the technology has no cut layer $name"
        }
        lappend estimates $layer [$layer getResistance]
        $layer setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $dir/nominal.spef
    foreach {layer ohms} $estimates {
        $layer setResistance $ohms
    }

    set nominal [open $dir/nominal.spef]
    set text [read $nominal]
    close $nominal
    if {![string match "*\n\*C_UNIT 1 PF*" $text]} {
        error "parasitics: $dir/nominal.spef gives no capacitance unit of 1 PF"
    }
    foreach {corner scale} $capacitance_scales {
        set spef [open $dir/$corner.spef w]
        puts -nonewline $spef [string map [list "\n*C_UNIT 1 PF" "\n*C_UNIT $scale PF"] $text]
        close $spef
    }
    file delete $dir/nominal.spef
}
