# ===========================================================================
# study_images.tcl      congestion map, pair 3 and input strip pictures
# ===========================================================================

source flow/settings.tcl
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $env(DEF)
file mkdir $env(IMAGE_DIR)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set corridor_lx [expr {$core_ux - $corridor_width}]

proc outline {lx ly ux uy} {
    gui::add_ruler $lx $ly $ux $ly " " "" 0
    gui::add_ruler $ux $ly $ux $uy " " "" 0
    gui::add_ruler $ux $uy $lx $uy " " "" 0
    gui::add_ruler $lx $uy $lx $ly " " "" 0
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Rulers" visible true

# ---------------------------------------------------------------------------
# Congestion of the global route
# ---------------------------------------------------------------------------

# The DEF carries no routes, so the router's gcell capacity and usage are
# loaded into the gcell grid from the dump of the study script.
if {[info exists env(GCELLS)]} {
    set grid [$block getGCellGrid]
    set tech [[ord::get_db] getTech]
    set dump [open $env(GCELLS)]
    gets $dump header
    set layers [lmap name [lrange $header 2 end] { $tech findLayer $name }]
    while {[gets $dump line] >= 0} {
        set values [lassign $line x y]
        foreach layer $layers value $values {
            lassign [split $value /] capacity usage
            $grid setCapacity $layer $x $y $capacity
            $grid setUsage $layer $x $y $usage
        }
    }
    close $dump

    # Each gcell edge over its adjusted capacity gets a box 40 um wide
    set step [expr {[lindex [$grid getGridX] 1] / double($dbu)}]
    foreach layer $layers {
        for {set x 0} {$x < [llength [$grid getGridX]]} {incr x} {
            for {set y 0} {$y < [llength [$grid getGridY]]} {incr y} {
                if {[$grid getUsage $layer $x $y] <= [$grid getCapacity $layer $x $y]} continue
                set cx [expr {($x + 0.5) * $step}]
                set cy [expr {($y + 0.5) * $step}]
                outline [expr {$cx - 20}] [expr {$cy - 20}] [expr {$cx + 20}] [expr {$cy + 20}]
            }
        }
    }

    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_heatmap Routing DisplayMin 80
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    outline $corridor_lx $core_ly $core_ux $core_uy
    add_label -position [list [expr {$corridor_lx + 20}] 800] -color white -size 16 corridor
    save_image -area [list $die_lx $die_ly $die_ux $die_uy] -width 1600 $env(IMAGE_DIR)/congestion.png
    gui::set_display_controls "Heat Maps/Routing Congestion" visible false
    gui::clear_rulers
    gui::clear_labels
}

# ---------------------------------------------------------------------------
# Pair 3: channel 6 and 7 queues, bank 3 and the corridor
# ---------------------------------------------------------------------------

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^g_chan\\?\[7\\?\]\.(rise|fall)_queue\.} $name]} {
        gui::highlight_inst $name 0
    } elseif {[regexp {^g_chan\\?\[6\\?\]\.(rise|fall)_queue\.} $name]} {
        gui::highlight_inst $name 1
    } elseif {[[$inst getMaster] getName] eq $bank_master && [regexp {^g_bank\\?\[3\\?\]} $name]} {
        gui::highlight_inst $name 2
    }
}
outline $corridor_lx $core_ly $core_ux $core_uy
set pair_lx [expr {$core_lx + 6 * ($core_ux - $core_lx - $corridor_width) / $channel_slots - 20}]
add_label -position [list [expr {$corridor_lx + 20}] 1000] -color white -size 16 corridor
add_label -position [list [expr {$pair_lx + 40}] 780] -color green -size 16 "channel 7 queues"
add_label -position [list [expr {$pair_lx + 40}] 740] -color yellow -size 16 "channel 6 queues"
add_label -position [list [expr {$pair_lx + 40}] 700] -color cyan -size 16 "bank 3"
save_image -area [list $pair_lx $die_ly $die_ux $die_uy] -width 1000 $env(IMAGE_DIR)/pair3.png
gui::clear_highlights -1
gui::clear_rulers
gui::clear_labels

# ---------------------------------------------------------------------------
# Input strip of slots 5 and 6, with placement density
# ---------------------------------------------------------------------------

set slot_width [expr {($core_ux - $core_lx - $corridor_width) / $channel_slots}]
set strip_lx [expr {$core_lx + 5 * $slot_width}]
set strip_ux [expr {$core_lx + 7 * $slot_width}]
set strip_uy [expr {$core_ly + $input_strip}]
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
gui::set_heatmap Placement ShowLegend 1
gui::set_display_controls "Heat Maps/Placement Density" visible true
outline $strip_lx $core_ly $strip_ux $strip_uy
save_image -area [list [expr {$strip_lx - 10}] $die_ly [expr {$strip_ux + 10}] [expr {$strip_uy + 60}]] -width 2000 \
    $env(IMAGE_DIR)/strip.png

exit
