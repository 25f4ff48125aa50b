# ===========================================================================
# handoff_ends.tcl     endpoint slacks of one revision's hand-off views
# ===========================================================================

# One corner a session, as the views are written: the kit's Liberty of the
# corner, the hand-off netlist, the corner's SPEF and the mode's SDC. For
# each check, ENDS_DIR/MODE_CORNER_CHECK.pins names the endpoints, and
# MODE_CORNER_CHECK.slack gets the worst slack of the views, then each
# endpoint's slack, in ns.
set design   $env(DESIGN)
set view_dir $env(VIEW_DIR)
set corner   $env(CORNER)
set mode     $env(MODE)
set ends_dir $env(ENDS_DIR)

read_liberty $env([string toupper $corner]_LIB)
foreach lib $env(MACRO_[string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_verilog $view_dir/$design.v
link_design $design
read_spef $view_dir/${design}_$corner.spef
read_sdc $view_dir/${design}_$mode.sdc

foreach {check side} {setup max hold min} {
    set name $ends_dir/${mode}_${corner}_$check
    set source [open $name.pins]
    set names [split [string trim [read $source]] \n]
    close $source
    set scenes [sta::scenes]
    if {[llength $scenes] != 1} {
        error "handoff_ends: [llength $scenes] scenes loaded, one expected"
    }
    set worst [expr {1e9 * [sta::worst_slack_scene [lindex $scenes 0] $side]}]
    set out [open $name.slack w]
    puts $out "worst\t$worst"
    foreach pin_name $names {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $pin_name]
        }
        if {$pin eq ""} {
            error "handoff_ends: $pin_name is not in the hand-off netlist"
        }
        puts $out "$pin_name\t[get_property $pin slack_$side]"
    }
    close $out
}
puts "handoff_ends: $mode $corner written"
