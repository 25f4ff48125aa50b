# ===========================================================================
# scan_stitch.tcl      scan chains stitched by placed location
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock domain of each scan flop
# ---------------------------------------------------------------------------

# A clock net is followed back through clock gates, buffers and inverters
# to the port that drives it.
proc clock_port {net} {
    global clock_port_of
    set start [$net getName]
    if {[info exists clock_port_of($start)]} { return $clock_port_of($start) }
    set port ""
    for {set depth 0} {$depth < 64 && $port eq ""} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { set port [[lindex $bterms 0] getName]; break }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {slgcp|lgcp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {_(buf|inv)_[0-9]+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} break
    }
    set clock_port_of($start) $port
    return $port
}

# ---------------------------------------------------------------------------
# Synchronizer first stages
# ---------------------------------------------------------------------------

# A flop whose data comes from a constant, an asynchronous input or a flop
# of the other clock is taken as the first stage of a synchronizer. No chain
# may end on one. Repair can hang long buffer chains on a tie cell.
proc first_stage {inst domain} {
    global async_inputs
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 256} {incr depth} {
        if {$net eq "NULL" || $net eq ""} { return 1 }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [expr {[[lindex $bterms 0] getName] in $async_inputs}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return 1 }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {tiehi|tielo} $master]} { return 1 }
        if {[regexp {_(buf|inv)_[0-9]+$} $master]} {
            set net [[$source findITerm A] getNet]
            continue
        }
        set clock [$source findITerm CLK]
        if {$clock ne "NULL" && $clock ne "" && [regexp {dfrbp|sdfrbp} $master]} {
            return [expr {[clock_port [$clock getNet]] ne $domain}]
        }
        return 0
    }
    return 0
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# Flops are cut into stripes of equal count from west to east, one chain a
# stripe, and each stripe runs south to north in bands of serpentine order.
proc order_chains {flops count} {
    global dbu
    set band [expr {20.0 * $dbu}]
    set by_x [lmap inst $flops {
        set point [$inst getLocation]
        list $inst [lindex $point 0] [lindex $point 1]
    }]
    set by_x [lsort -integer -index 1 $by_x]
    set total [llength $by_x]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set keyed {}
        foreach entry [lrange $by_x $first $last] {
            lassign $entry inst x y
            set row [expr {int($y / $band)}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst $row $along]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]
        lappend chains [lmap entry $keyed { lindex $entry 0 }]
    }
    return $chains
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

set flops_by_domain [dict create core_clk {} fab_clk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops_by_domain $domain]} {
        error "scan_stitch: [$inst getName] is clocked from '$domain'"
    }
    dict lappend flops_by_domain $domain $inst
}

set chains {}
foreach {domain count} [list core_clk $scan_chains_core fab_clk $scan_chains_fab] {
    set flops [dict get $flops_by_domain $domain]
    if {[llength $flops] > $count * $scan_chain_limit} {
        error "scan_stitch: [llength $flops] flops on $domain exceed $count chains of $scan_chain_limit"
    }
    foreach chain [order_chains $flops $count] {
        set tail [expr {[llength $chain] - 1}]
        set safe $tail
        while {$safe >= 0 && [first_stage [lindex $chain $safe] $domain]} { incr safe -1 }
        if {$safe < 0} { error "scan_stitch: a $domain chain holds only synchronizer first stages" }
        if {$safe != $tail} {
            set moved [lindex $chain $safe]
            set chain [linsert [lreplace $chain $safe $safe] end $moved]
        }
        lappend chains $chain
    }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set report [open $stage_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %-40s %s" chain clock flops head tail]

set index 0
foreach chain $chains {
    set head [lindex $chain 0]
    set tail [lindex $chain end]

    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous $in_net
    foreach inst $chain {
        set scan_in_pin [$inst findITerm SCD]
        $scan_in_pin disconnect
        $scan_in_pin connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The scan output was tied low in the RTL; its port buffer now takes the
    # chain's last flop, or a new buffer does where the tie drove the port.
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
    if {$driver_inst ne "" && [regexp {_buf_[0-9]+$} [[$driver_inst getMaster] getName]]} {
        set buffer_in [$driver_inst findITerm A]
        $buffer_in disconnect
        $buffer_in connect $previous
    } else {
        if {$driver ne ""} { $driver disconnect }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out_net
        set point [$tail getLocation]
        $buffer setLocation [lindex $point 0] [lindex $point 1]
        $buffer setPlacementStatus PLACED
    }

    set domain [clock_port [[$head findITerm CLK] getNet]]
    puts $report [format "%-6d %-9s %6d  %-40s %s" $index $domain [llength $chain] [$head getName] [$tail getName]]
    incr index
}
close $report

# Tie cells that drove only the scan outputs now drive nothing.
foreach inst [$block getInsts] {
    if {![regexp {tielo|tiehi} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            odb::dbInst_destroy $inst
        } elseif {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        break
    }
}
puts "scan_stitch: [llength $chains] chains"
