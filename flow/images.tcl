# ===========================================================================
# images.tcl      pictures of a layout DEF
# ===========================================================================

read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $env(DEF)
file mkdir $env(IMAGE_DIR)

lassign [ord::get_die_area] die_lx die_ly die_ux die_uy

# ---------------------------------------------------------------------------
# Cells, macros, blockages and pins
# ---------------------------------------------------------------------------

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
save_image -area [list $die_lx $die_ly $die_ux $die_uy] -width 2400 $env(IMAGE_DIR)/cells.png

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -area [list $die_lx $die_ly $die_ux $die_uy] -width 2400 $env(IMAGE_DIR)/grid.png

# ---------------------------------------------------------------------------
# North-east corner: last bank, corridor and bus drop zone
# ---------------------------------------------------------------------------

gui::set_display_controls "Instances/StdCells/*" visible true
save_image -area [list [expr {$die_ux - 700}] [expr {$die_uy - 350}] $die_ux $die_uy] -width 2000 \
    $env(IMAGE_DIR)/corridor_north.png

exit
