# ===========================================================================
# regions.tcl      fences for the vector bus registers
# ===========================================================================

# The bus is registered at the north end of the east corridor and again at
# the south end. The two stages are found from the ports, through any port
# buffers, and each is fenced into its drop zone, where the power grid has
# no via stacks.
proc bus_flop {iterm} {
    set inst [$iterm getInst]
    expr {[regexp {df} [[$inst getMaster] getName]] ? $inst : ""}
}

proc follow_buffer {inst out} {
    expr {[regexp {_buf_[0-9]+$} [[$inst getMaster] getName]] ? [[$inst findITerm $out] getNet] : ""}
}

set north_stage {}
set south_stage {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[string match {vec_in*} $name]} {
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "D" && [bus_flop $iterm] ne ""} {
                    lappend north_stage $inst
                } elseif {[set next [follow_buffer $inst X]] ne ""} {
                    lappend nets $next
                }
            }
        }
    } elseif {[string match {vec_out*} $name]} {
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm; break }
            }
            if {$driver eq ""} break
            if {[set flop [bus_flop $driver]] ne ""} { lappend south_stage $flop; break }
            set net [follow_buffer [$driver getInst] A]
            if {$net eq ""} break
        }
    }
}

# The zones leave out the two westmost strap pairs of the corridor, which
# keep their via stacks so that rails cut short by the last grid macro stay
# joined to the grid.
set zone_lx [expr {round(($core_ux - $corridor_width + 2 * $topmetal1_pitch) * $dbu)}]
set zone_ux [expr {round($core_ux * $dbu)}]
set drop_zones [dict create \
    vec_north [list $zone_lx [expr {round(($core_uy - $bus_drop_height) * $dbu)}] $zone_ux [expr {round($core_uy * $dbu)}]] \
    vec_south [list $zone_lx [expr {round($core_ly * $dbu)}] $zone_ux [expr {round(($core_ly + $bus_drop_height) * $dbu)}]]]

foreach {name stage} [list vec_north $north_stage vec_south $south_stage] {
    set stage [lsort -unique $stage]
    if {[llength $stage] != $vector_width} {
        error "regions: [llength $stage] registers found for $name, $vector_width expected"
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[dict get $drop_zones $name]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $stage {
        $group addInst $inst
    }
    puts "regions: [llength $stage] registers fenced in $name"
}
