# ===========================================================================
# scan_enable.tcl      scan_en buffer tree by placed location
# ===========================================================================

# Design repair buffered the 20,000 scan enable pins in chains up to 46
# levels deep. A tree of groups of eight, made by halving the sinks along the
# longer side of their spread, needs four levels.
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

set enable_net [[$block findBTerm scan_en] getNet]
set dropped_nets {}
set enable_buffer [[ord::get_db] findMaster sg13g2_buf_4]

# Buffers and inverter pairs that placement has already hung on the net are
# taken out first. Each sink is {iterm x y}, and a new buffer's input pin
# stands for its group in the level above.
set sinks {}
set nets [list $enable_net 0]
while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {_(buf|inv)_[0-9]+$} $master -> kind]} {
            set out_net [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            odb::dbInst_destroy $inst
            if {$out_net ne "NULL" && $out_net ne ""} {
                lappend nets $out_net [expr {$kind eq "inv" ? !$inverted : $inverted}]
                lappend dropped_nets $out_net
            }
        } elseif {$inverted} {
            error "scan_enable: [$inst getName] takes scan enable inverted"
        } else {
            set location [$inst getLocation]
            lappend sinks [list $iterm [lindex $location 0] [lindex $location 1]]
        }
    }
}
puts "scan_enable: [llength $sinks] scan enable pins"

set level 0
while {[llength $sinks] > 8} {
    set parents {}
    set index 0
    foreach group [split_sinks $sinks] {
        set name "scan_enable_${level}_$index"
        set buffer [odb::dbInst_create $block $enable_buffer "${name}_buffer"]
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
        $input connect $enable_net
        lappend parents [list $input $x $y]
        incr index
    }
    puts "scan_enable: level $level, [llength $parents] buffers"
    set sinks $parents
    incr level
}

# Nets of the removed buffers
foreach net $dropped_nets {
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
}
