# ===========================================================================
# reports.tcl      timing by mode and corner, utilization, ECO margins
# ===========================================================================

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# Both modes set every clock, case and port delay anew, so reading one SDC
# after the other switches the session from one mode to the other.
proc load_mode {mode} {
    global env
    set ::clock_tree_built 1
    read_sdc $env(SDC_[string toupper $mode])
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Slack by mode and corner
# ---------------------------------------------------------------------------

# Writes one row per mode and corner to the summary and the worst paths of
# each to their own report. The session ends in mode func. A session of one
# corner names it, since its scene is the default one.
proc report_timing_summary {reports {label ""} {only_corner ""}} {
    set summary [open $reports/timing${label}.rpt w]
    puts $summary [format "%-6s %-6s %10s %12s %10s %12s" mode corner setup_wns setup_tns hold_wns hold_tns]
    foreach mode {func shift} {
        load_mode $mode
        foreach scene [sta::scenes] {
            set corner [expr {$only_corner eq "" ? [$scene name] : $only_corner}]
            set values {}
            foreach side {max min} {
                set worst [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
                set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
                lappend values $worst $total
            }
            puts $summary [format "%-6s %-6s %10.3f %12.3f %10.3f %12.3f" $mode $corner {*}$values]
            set paths ${mode}_${corner}[expr {$only_corner eq "" ? $label : ""}]
            report_checks -path_delay max -scenes [$scene name] -group_path_count 5 -fields {slew capacitance fanout} \
                -digits 3 > $reports/setup_$paths.rpt
            report_checks -path_delay min -scenes [$scene name] -group_path_count 5 -fields {slew capacitance fanout} \
                -digits 3 > $reports/hold_$paths.rpt
        }
    }
    close $summary
    load_mode func
}

# ---------------------------------------------------------------------------
# Utilization by the plan's definition
# ---------------------------------------------------------------------------

proc report_utilization {file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    set cell_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cell_count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set summary [open $file w]
    puts $summary [format "%-24s %12d" "standard cells" $cell_count]
    puts $summary [format "%-24s %12.1f um2" "standard cell area" $cell_area]
    puts $summary [format "%-24s %12.1f um2" "macro area" $macro_area]
    puts $summary [format "%-24s %12.1f um2" "core area" $core_area]
    puts $summary [format "%-24s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    close $summary
}

# ---------------------------------------------------------------------------
# Margins of the production stepping
# ---------------------------------------------------------------------------

# Hold slack of every timed end, the worst over the session's corners, at
# the given hold uncertainty.
proc report_hold_histogram {file uncertainty} {
    foreach clock [all_clocks] {
        set_clock_uncertainty -hold $uncertainty $clock
    }
    set macro_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
        }
    }
    set ends [concat [all_registers -data_pins] [all_registers -async_pins] $macro_pins [all_outputs]]
    set bins [dict create]
    set edges {-0.1 -0.05 -0.02 -0.01 0.0 0.01 0.02 0.03 0.04 0.05 0.1 0.2 0.5}
    set failing {}
    set timed 0
    foreach pin $ends {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
        incr timed
        set bin ">0.5"
        set low "below"
        foreach edge $edges {
            if {$slack < $edge} { set bin "$low to $edge"; break }
            set low $edge
        }
        dict incr bins $bin
        if {$slack < 0} { lappend failing [list [get_full_name $pin] $slack] }
    }
    set out [open $file w]
    puts $out "hold slack of $timed timed ends at a hold uncertainty of $uncertainty ns"
    puts $out [format "%-18s %8s" "slack (ns)" ends]
    set low "below"
    foreach edge [concat $edges {{}}] {
        set bin [expr {$edge eq "" ? ">0.5" : "$low to $edge"}]
        if {[dict exists $bins $bin]} { puts $out [format "%-18s %8d" $bin [dict get $bins $bin]] }
        set low $edge
    }
    puts $out "\nends that miss hold: [llength $failing]"
    foreach end [lsort -real -index 1 $failing] {
        puts $out [format "%-70s %8.3f" {*}$end]
    }
    close $out
}

# Nets whose slew passes a limit tighter than the SDC's.
proc report_slow_nets {file limit} {
    set_max_transition $limit [current_design]
    report_check_types -max_slew -violators > $file
}

# ---------------------------------------------------------------------------
# Buffer trees of ports
# ---------------------------------------------------------------------------

# Levels, buffers and largest fanout of the tree below a port.
proc report_port_tree {port file} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set lines {}
    set level 0
    set widest 0
    while {[llength $nets]} {
        set next {}
        set sinks 0
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                if {[regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} { lappend next [$output getNet] }
                    }
                } else {
                    incr sinks
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        lappend lines [format "level %2d  %6d nets  %6d buffers below  %6d sinks" $level [llength $nets] [llength $next] $sinks]
        set nets $next
        incr level
    }
    set out [open $file w]
    puts $out "$port: [expr {$level - 1}] buffer levels, largest fanout $widest"
    puts $out [join $lines \n]
    close $out
}
