# ===========================================================================
# final.tcl      sign-off DEF, netlist and parasitics of the routed layout
# ===========================================================================

source flow/settings.tcl
source flow/parasitics.tcl
set final_dir $env(FINAL_DIR)
file mkdir $final_dir

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_db $env(LAYOUT_DB)

# ---------------------------------------------------------------------------
# Layout and netlist
# ---------------------------------------------------------------------------

# Extraction drops the router's patches, so the DEF is written first.
write_def $final_dir/$env(DESIGN).def
write_db  $final_dir/$env(DESIGN).odb
write_verilog -remove_cells $fill_cells $final_dir/$env(DESIGN).v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

write_corner_spefs $final_dir
