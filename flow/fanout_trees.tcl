# ===========================================================================
# fanout_trees.tcl      scan enable and reset buffer trees by location
# ===========================================================================

# Design repair buffered the 20,000 scan enable pins in chains up to 46
# levels deep, and the 19,500 core reset pins in chains of 40. A tree of
# groups of eight, made by halving the sinks along the longer side of their
# spread, needs five levels.
proc split_sinks {sinks} {
    if {[llength $sinks] <= 8} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $sinks]
    set half [expr {8 * (([llength $sorted] + 15) / 16)}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]
}

# An inverter is taken out only as one of a pair: the first one feeds
# repeaters alone, the second restores the polarity. One that feeds logic
# stays, as a sink of the tree.
proc repeaters_only {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || $net eq ""} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![regexp {_(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

# Rebuilds the tree below root_net. Buffers and inverter pairs that are
# already on it are taken out first. Each sink is {iterm x y}, and a new
# buffer's input pin stands for its group in the level above.
proc fanout_tree {root_net prefix master_name} {
    global block root_buffer_master
    set master [[ord::get_db] findMaster $master_name]
    set dropped_nets {}
    set sinks_0 {}
    set sinks_1 {}
    set nets [list $root_net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {_(buf|inv)_[0-9]+$} $cell -> kind] && ($kind eq "buf" || $inverted || [repeaters_only $inst])} {
                set out_net [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
                foreach pin [$inst getITerms] { $pin disconnect }
                odb::dbInst_destroy $inst
                if {$out_net ne "NULL" && $out_net ne ""} {
                    lappend nets $out_net [expr {$kind eq "inv" ? !$inverted : $inverted}]
                    lappend dropped_nets $out_net
                }
            } else {
                set location [$inst getLocation]
                lappend sinks_$inverted [list $iterm [lindex $location 0] [lindex $location 1]]
            }
        }
    }
    set sinks $sinks_0
    puts "fanout_tree: $prefix, [llength $sinks] pins, [llength $sinks_1] inverted"

    # Logic that takes the signal inverted gets one inverter and a tree of
    # its own.
    if {[llength $sinks_1]} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] "${prefix}_inverter"]
        set net [odb::dbNet_create $block "${prefix}_inverted"]
        set x 0
        set y 0
        foreach sink $sinks_1 {
            lassign $sink iterm sink_x sink_y
            $iterm disconnect
            $iterm connect $net
            incr x $sink_x
            incr y $sink_y
        }
        set x [expr {$x / [llength $sinks_1]}]
        set y [expr {$y / [llength $sinks_1]}]
        [$inverter findITerm Y] connect $net
        [$inverter findITerm A] connect $root_net
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        fanout_tree $net ${prefix}_inverted $master_name
        lappend sinks [list [$inverter findITerm A] $x $y]
    }

    set level 0
    while {[llength $sinks] > 8} {
        set parents {}
        set index 0
        foreach group [split_sinks $sinks] {
            set name "${prefix}_${level}_$index"
            set buffer [odb::dbInst_create $block $master "${name}_buffer"]
            set net [odb::dbNet_create $block $name]
            set x 0
            set y 0
            foreach sink $group {
                lassign $sink iterm sink_x sink_y
                $iterm disconnect
                $iterm connect $net
                incr x $sink_x
                incr y $sink_y
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            [$buffer findITerm X] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set input [$buffer findITerm A]
            $input connect $root_net
            lappend parents [list $input $x $y]
            incr index
        }
        puts "fanout_tree: $prefix level $level, [llength $parents] buffers"
        set sinks $parents
        incr level
    }

    # Eight or fewer sinks hang on the root itself. A port drives them
    # through a strong buffer at its pin: the port's own driver is taken as
    # a small one, and the top of the tree spans the die.
    set top $root_net
    set bterms [$root_net getBTerms]
    if {[llength $bterms]} {
        set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer_master] "${prefix}_root_buffer"]
        set top [odb::dbNet_create $block "${prefix}_root"]
        [$root_buffer findITerm A] connect $root_net
        [$root_buffer findITerm X] connect $top
        set pin [[lindex $bterms 0] getBBox]
        $root_buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
        $root_buffer setPlacementStatus PLACED
    }
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        if {[$iterm getNet] ne $top} {
            $iterm disconnect
            $iterm connect $top
        }
    }

    foreach net $dropped_nets {
        foreach iterm [$net getITerms] { $iterm disconnect }
        odb::dbNet_destroy $net
    }
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

fanout_tree [[$block findBTerm scan_en] getNet] scan_enable sg13g2_buf_4

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# scan_mode selects between each reset port and its synchronizer, so each
# multiplexer it drives heads the reset of one domain. The tree is named
# after the port on the other input.
set selects {}
set nets [list [[$block findBTerm scan_mode] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {_buf_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm X] getNet]
        } else {
            lappend selects $inst
        }
    }
}
foreach mux $selects {
    set port ""
    foreach input [$mux getITerms] {
        if {[$input isOutputSignal] || [$input getNet] in {"" "NULL"} || [$input getSigType] ne "SIGNAL"} continue
        set net [$input getNet]
        for {set depth 0} {$depth < 64 && ![llength [$net getBTerms]]} {incr depth} {
            set next ""
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [regexp {_(buf|inv)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
                    set next [[[$driver getInst] findITerm A] getNet]
                }
            }
            if {$next eq ""} break
            set net $next
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] ne "scan_mode"} { set port [$bterm getName] }
        }
    }
    if {$port eq ""} { error "fanout_tree: [$mux getName] selects no reset port" }
    foreach output [$mux getITerms] {
        if {[$output isOutputSignal]} { fanout_tree [$output getNet] ${port}_tree sg13g2_buf_4 }
    }
}
