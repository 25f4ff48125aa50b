# ===========================================================================
# handoff.tcl     hand-off views of one layout revision
# ===========================================================================

source flow/settings.tcl
source flow/reports.tcl
set design     $env(DESIGN)
set layout_dir $env(LAYOUT_DIR)
set view_dir   $env(VIEW_DIR)
set corners    {slow typ fast}

# ---------------------------------------------------------------------------
# Liberty and parasitics of a corner
# ---------------------------------------------------------------------------

proc read_corner_liberty {corner {scene ""}} {
    global env
    set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
    read_liberty {*}$option $env([string toupper $corner]_LIB)
    foreach lib $env(MACRO_[string toupper $corner]_LIBS) {
        read_liberty {*}$option $lib
    }
}

# The slow and fast files are the hand-off's own extraction
# (handoff_parasitics.tcl), already in the view folder.
proc corner_spef {corner} {
    global design view_dir
    return "$view_dir/${design}_$corner.spef"
}

# The slow file is the nominal extraction with its capacitance unit scaled,
# so the typical corner gets the unit set back to 1 PF. A slow file of
# another scale stops the session rather than give a wrong typical view.
proc write_nominal_spef {} {
    global capacitance_scales
    set unit "\n*C_UNIT [dict get $capacitance_scales slow] PF"
    set source [open [corner_spef slow]]
    set text [read $source]
    close $source
    if {[string first $unit $text] < 0} {
        error "handoff: [corner_spef slow] does not give the slow capacitance unit ([string trim $unit])"
    }
    set spef [open [corner_spef typ] w]
    puts -nonewline $spef [string map [list $unit "\n*C_UNIT 1 PF"] $text]
    close $spef
}

# ---------------------------------------------------------------------------
# Timing model of one corner and the abstract
# ---------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the next level. The constraints
# carry no driving cell, because the model would count the driver's delay
# into every arc.
proc write_corner_model {corner} {
    global env design layout_dir view_dir
    read_db $layout_dir/$design.odb
    read_corner_liberty $corner
    source $env(PLATFORM_DIR)/setRC.tcl
    if {$corner eq "typ"} {
        write_nominal_spef
    }
    read_spef [corner_spef $corner]
    load_mode func

    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    }
}

# ---------------------------------------------------------------------------
# Constraints of each mode
# ---------------------------------------------------------------------------

# Port budgets count from a register clock pin near the registers' mean
# arrival. With every corner loaded, one pin is chosen for all of them and
# written out by name, so the file needs no helper to be read. Each mode
# has a session of its own, so that nothing of another mode stays behind.
proc write_mode_constraints {mode report} {
    global env design layout_dir view_dir corners
    read_db $layout_dir/$design.odb
    define_corners {*}$corners
    foreach corner $corners {
        read_corner_liberty $corner $corner
    }
    source $env(PLATFORM_DIR)/setRC.tcl
    foreach corner $corners {
        read_spef -corner $corner [corner_spef $corner]
    }
    load_mode $mode

    # The driving cells come out with the slow library's name, which a
    # session of another corner does not have, so the name is left out.
    set sdc $view_dir/${design}_$mode.sdc
    write_sdc -digits 6 $sdc
    set file [open $sdc]
    set text [read $file]
    close $file
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text

    # The parasitics are sign-off's own, but the budgets here count from one
    # reference pin for every corner, so port paths read up to 2 ps off
    # sign-off either way. Every clock uncertainty is raised by a margin to
    # keep the views on the safe side.
    set correlation_margin 0.005
    set raised 0
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^set_clock_uncertainty (-setup|-hold) (\S+) (.+)$} $line -> check value clock]} {
            set line [format "set_clock_uncertainty %s %.6f %s" $check [expr {$value + $correlation_margin}] $clock]
            incr raised
        }
        lappend lines $line
    }
    if {$raised != 2 * [llength [all_clocks]]} {
        error "handoff: $sdc holds $raised clock uncertainties, where each clock needs one for setup and one for hold"
    }
    set text [join $lines \n]

    set file [open $sdc w]
    puts -nonewline $file $text
    close $file

    set out [open $report w]
    puts $out [format "%-6s %-9s %-7s %10s %10s %10s  %s" mode clock corner mean reference offset pin]
    foreach clock {core_clk fab_clk} {
        set pin [lindex [dict get [at_mean_arrival $clock] -reference_pin] 0]
        foreach corner $corners {
            set mean [mean_clock_arrival $clock $corner]
            set reference [reference_arrival $pin $clock $corner]
            puts $out [format "%-6s %-9s %-7s %10.4f %10.4f %10.4f  %s" $mode $clock $corner \
                $mean $reference [expr {$reference - $mean}] [get_full_name $pin]]
        }
    }
    close $out
}

# Midway between early and late, as the budgets take it
proc reference_arrival {pin clock corner} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "handoff: no arrival of $clock at [get_full_name $pin] at the $corner corner"
    }
    expr {($early + $late) / 2}
}

# ---------------------------------------------------------------------------
# Views read back by a plain timer
# ---------------------------------------------------------------------------

# Kit Liberty, hand-off netlist and parasitics of every corner, each mode's
# constraints, then the block's own Liberty views. The caller fails the
# step on any warning or error in the log, or without the last line.
proc load_views {} {
    global design view_dir corners
    define_corners {*}$corners
    foreach corner $corners {
        read_corner_liberty $corner $corner
    }
    read_verilog $view_dir/$design.v
    link_design $design
    foreach corner $corners {
        read_spef -corner $corner $view_dir/${design}_$corner.spef
    }
    foreach mode {func shift} {
        read_sdc $view_dir/${design}_$mode.sdc
        foreach scene [sta::scenes] {
            set setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
            set hold  [expr {1e9 * [sta::worst_slack_scene $scene min]}]
            puts [format "handoff: %-5s %-4s setup %7.3f ns  hold %7.3f ns" $mode $scene $setup $hold]
        }
    }
    foreach corner $corners {
        read_liberty -corner $corner $view_dir/${design}_$corner.lib
        set library [sta::find_liberty ${design}_$corner]
        if {$library eq "NULL" || [$library find_liberty_cell $design] eq "NULL"} {
            error "handoff: ${design}_$corner.lib holds no cell $design"
        }
    }
    puts "handoff: views load"
}

# ---------------------------------------------------------------------------
# Step
# ---------------------------------------------------------------------------

file mkdir $view_dir
switch $env(HANDOFF_STEP) {
    model       { write_corner_model $env(CORNER) }
    constraints { write_mode_constraints $env(MODE) $env(HANDOFF_REPORT) }
    load        { load_views }
    default     { error "handoff: unknown step $env(HANDOFF_STEP)" }
}
