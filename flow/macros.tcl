# ===========================================================================
# macros.tcl      bank and grid macro placement with halos
# ===========================================================================

# ---------------------------------------------------------------------------
# Find the macros
# ---------------------------------------------------------------------------

# Each macro is found by its master, and its channel or bank by the first
# index in its instance name, which is the generate index of its unit.
proc macro_index {name} {
    if {![regexp {(\d+)} $name -> index]} {
        error "macro $name carries no index in its name"
    }
    return [scan $index %d]
}

set banks [dict create]
set grids [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master} {
        dict set banks [macro_index [$inst getName]] $inst
    } elseif {$master eq $grid_master} {
        dict set grids [macro_index [$inst getName]] $inst
    }
}
for {set index 0} {$index < $bank_count} {incr index} {
    if {![dict exists $banks $index]} { error "bank $index not found among [dict keys $banks]" }
}
for {set index 0} {$index < $grid_count} {incr index} {
    if {![dict exists $grids $index]} { error "grid $index not found among [dict keys $grids]" }
}

# ---------------------------------------------------------------------------
# Slots
# ---------------------------------------------------------------------------

set slot_width [expr {($core_width - $corridor_width) / $channel_slots}]

proc snap {value step origin} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

# Rotated by a quarter turn, a macro's pins face east (R90) or west (R270).
proc place_rotated {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# A hard keep-out on every side that does not lie on the core's edge.
proc add_halo {inst halo} {
    global dbu core_lx core_ly core_ux core_uy
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ly [expr {double([$box yMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    set uy [expr {double([$box yMax]) / $dbu}]
    set edge 0.01
    if {$lx - $core_lx > $edge} { create_blockage -region [list [expr {max($core_lx, $lx - $halo)}] $ly $lx $uy] }
    if {$core_ux - $ux > $edge} { create_blockage -region [list $ux $ly [expr {min($core_ux, $ux + $halo)}] $uy] }
    if {$ly - $core_ly > $edge} {
        create_blockage -region [list [expr {max($core_lx, $lx - $halo)}] [expr {max($core_ly, $ly - $halo)}] \
                                     [expr {min($core_ux, $ux + $halo)}] $ly]
    }
    if {$core_uy - $uy > $edge} {
        create_blockage -region [list [expr {max($core_lx, $lx - $halo)}] $uy \
                                     [expr {min($core_ux, $ux + $halo)}] [expr {min($core_uy, $uy + $halo)}]]
    }
}

# ---------------------------------------------------------------------------
# Grids
# ---------------------------------------------------------------------------

# One grid per slot, above the input strip. Even slots hold their grid at
# the west side with pins east, odd slots at the east side with pins west,
# so that both channels of a pair face the pair's logic between them.
set grid_master_obj [[ord::get_db] findMaster $grid_master]
set grid_width  [expr {double([$grid_master_obj getHeight]) / $dbu}]
set grid_height [expr {double([$grid_master_obj getWidth]) / $dbu}]
set grid_y [snap [expr {$core_ly + $input_strip}] $row_height $core_ly]
set grid_top [expr {$grid_y + $grid_height}]

# Grids of neighbouring pairs stand apart by a gap. Abutted, their n-wells
# faced each other across less PWell than rule NW.b1 allows (1.8 um).
set grid_gap 10.08

dict for {index inst} $grids {
    set slot_lx [expr {$core_lx + $index * $slot_width}]
    if {$index % 2 == 0} {
        set west [expr {$index == 0 ? $slot_lx : $slot_lx + $grid_gap / 2}]
        set x [snap $west $site_width $core_lx]
        if {$x < $west} { set x [expr {$x + $site_width}] }
        place_rotated $inst $x $grid_y R90
    } else {
        set east [expr {$index == $grid_count - 1 ? $slot_lx + $slot_width : $slot_lx + $slot_width - $grid_gap / 2}]
        set x [snap [expr {$east - $grid_width}] $site_width $core_lx]
        if {$x + $grid_width > $east} { set x [expr {$x - $site_width}] }
        place_rotated $inst $x $grid_y R270
    }
}

# ---------------------------------------------------------------------------
# Banks
# ---------------------------------------------------------------------------

# One bank per channel pair, flush with the north core edge at the west side
# of the pair's columns, with pins east towards the pair's logic.
set bank_master_obj [[ord::get_db] findMaster $bank_master]
set bank_width  [expr {double([$bank_master_obj getHeight]) / $dbu}]
set bank_height [expr {double([$bank_master_obj getWidth]) / $dbu}]
set bank_y [expr {$core_uy - $bank_height}]
set bank_bottom $bank_y

dict for {index inst} $banks {
    set x [snap [expr {$core_lx + 2 * $index * $slot_width}] $site_width $core_lx]
    if {$x < $core_lx + 2 * $index * $slot_width} { set x [expr {$x + $site_width}] }
    place_rotated $inst $x $bank_y R90
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

dict for {index inst} $grids { add_halo $inst $grid_halo }
dict for {index inst} $banks { add_halo $inst $bank_halo }
