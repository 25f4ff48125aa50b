# ===========================================================================
# layout_image.tcl      picture of the routed layout from its DEF
# ===========================================================================

read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $env(DEF)
file mkdir $env(IMAGE_DIR)

# Signal routes and macros over the rows, without the fill cells
lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list $die_lx $die_ly $die_ux $die_uy] -width 1200 $env(IMAGE_DIR)/routed.png

exit
