# ===========================================================================
# scan_enable.tcl      slew repair of the scan enable tree
# ===========================================================================

# Both modes hold scan_en and scan_mode by case analysis, so the timer gives
# their trees no slew, while sign-off reads one on them. The enable tree is
# kept from timing repair, which takes the buffers of a constant net for
# spare area. Where the settings ask for it, the tree is freed, repaired
# with the case analysis lifted, reported and kept again.
proc keep_scan_enable_tree {keep} {
    set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        $net setDoNotTouch $keep
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {_buf_[0-9]+$} [[$inst getMaster] getName]]} continue
            $inst setDoNotTouch $keep
            lappend nets [[$inst findITerm X] getNet]
        }
    }
}

# Repairs the tree's slew and writes the pins still over the limit to
# report_file. The caller's restore script then sets the mode again.
proc repair_scan_enable {report_file restore} {
    global scan_enable_repair slew_margin
    if {!$scan_enable_repair} return
    keep_scan_enable_tree 0
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin $slew_margin
    set report [open $report_file w]
    puts $report "slew and capacitance with scan_en and scan_mode free, after the enable tree's repair"
    puts $report "worst pin of the design:"
    close $report
    report_check_types -max_slew -max_capacitance >> $report_file
    set report [open $report_file a]
    puts $report "pins over the limit:"
    close $report
    report_check_types -max_slew -max_capacitance -violators >> $report_file
    keep_scan_enable_tree 1
    uplevel #0 $restore
}
