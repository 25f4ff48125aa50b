# ===========================================================================
# scan_swap.tcl      every flop becomes a scan flop
# ===========================================================================

set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]

# Until the chains are stitched after the first placement, each flop shifts
# from its own output, so no scan input floats.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $swapped_flops $master]} continue

    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK RESET_B Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} { dict set nets $pin $net }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    if {![dict exists $nets Q]} {
        set net [odb::dbNet_create $block "${name}_scan_q"]
        [$flop findITerm Q] connect $net
        dict set nets Q $net
    }
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect [dict get $nets Q]
    incr swapped
}
puts "scan_swap: $swapped flops now $scan_flop"
