# ===========================================================================
# regions.tcl      vector bus fences and channel pair regions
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

# ---------------------------------------------------------------------------
# Channel pair regions
# ---------------------------------------------------------------------------

# The queues, context delays and bank pipeline of a pair are held to the
# north half of the pair's column, beside and below its bank. Left free,
# the placer let them drift east towards the corridor, up to 1,000 um from
# the bank they feed.
set pair_width [expr {2 * $slot_width}]
set pair_ly    [expr {$core_ly + $pair_region_bottom * ($core_uy - $core_ly)}]

array set pair_owner {}
dict for {pair inst} $banks {
    set pair_owner([$inst getId]) $pair
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^g_chan\\?\[(\d+)\\?\]\.(rise_queue|fall_queue|ctx_delay)\.} $name -> channel]} {
        set pair_owner([$inst getId]) [expr {$channel / 2}]
    } elseif {[regexp {^g_bank\\?\[(\d+)\\?\]\.bank\.} $name -> pair]} {
        set pair_owner([$inst getId]) $pair
    }
}

# Only registers carry their unit's name. A gate joins a pair when all that
# it drives, through other gates, ends at that pair's registers or bank.
# Regions keep out every cell that is not in their group, so logic left
# out would be pushed to their edges.
proc cone_pair {inst} {
    global pair_owner
    set id [$inst getId]
    if {[info exists pair_owner($id)]} { return $pair_owner($id) }
    set pair_owner($id) free
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {_s?df|_dl} [$master getName]]} { return free }
    set owner ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} continue
        if {[llength [$net getBTerms]]} { set owner free; break }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set pair [cone_pair [$load getInst]]
            if {$pair eq "free" || ($owner ne "" && $pair ne $owner)} { set owner free; break }
            set owner $pair
        }
        if {$owner eq "free"} break
    }
    if {$owner eq ""} { set owner free }
    set pair_owner($id) $owner
    return $owner
}

interp recursionlimit {} 20000
set pair_members [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set pair [cone_pair $inst]
    if {$pair ne "free"} { dict lappend pair_members $pair $inst }
}

dict for {pair inst} $banks {
    set box [$inst getBBox]
    set column_lx [expr {double([$box xMin]) / $dbu}]
    set column_ux [expr {$core_lx + ($pair + 1) * $pair_width}]
    set keep_ux   [expr {double([$box xMax]) / $dbu + $bank_halo}]
    set keep_ly   [expr {double([$box yMin]) / $dbu - $bank_halo}]
    set members   [dict get $pair_members $pair]

    set region [odb::dbRegion_create $block "pair_$pair"]
    odb::dbBox_create $region {*}[lmap value [list $keep_ux $pair_ly $column_ux $core_uy] {
        expr {round($value * $dbu)}
    }]
    odb::dbBox_create $region {*}[lmap value [list $column_lx $pair_ly $keep_ux $keep_ly] {
        expr {round($value * $dbu)}
    }]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region "pair_$pair"]
    set area 0.0
    foreach member $members {
        $group addInst $member
        set area [expr {$area + [master_area [$member getMaster]]}]
    }
    puts [format "regions: pair %d holds %d cells, %.0f um2, in x %.1f to %.1f above y %.1f" \
        $pair [llength $members] $area $column_lx $column_ux $pair_ly]
}
