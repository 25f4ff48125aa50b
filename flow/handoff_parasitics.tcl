# ===========================================================================
# handoff_parasitics.tcl     hand-off parasitics of one layout revision
# ===========================================================================

# Run in OpenROAD, which reads the layout as DEF. Its extraction, with the
# kit's rules and cut resistances, is the one that sign-off times, so the
# views correlate with sign-off net by net. Writes SPEF_DIR/slow.spef and
# SPEF_DIR/fast.spef.

source flow/settings.tcl
source flow/parasitics.tcl

read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $env(LAYOUT_DIR)/$env(DESIGN).def
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $env(DESIGN)} {
    error "handoff: $env(LAYOUT_DIR)/$env(DESIGN).def holds no block $env(DESIGN)"
}
write_corner_spefs $env(SPEF_DIR)
puts "handoff: parasitics written"
