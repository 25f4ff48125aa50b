# ===========================================================================
# handoff.tcl     abstract and timing view of the final layout
# ===========================================================================

source flow/settings.tcl
source flow/reports.tcl
set corner      $env(CORNER)
set final_dir   $env(FINAL_DIR)
set handoff_dir $env(HANDOFF_DIR)
file mkdir $handoff_dir

# ---------------------------------------------------------------------------
# Design and parasitics of one corner
# ---------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the next level.
read_db $final_dir/$env(DESIGN).odb
read_liberty $env([string toupper $corner]_LIB)
foreach lib $env(MACRO_[string toupper $corner]_LIBS) {
    read_liberty $lib
}
source $env(PLATFORM_DIR)/setRC.tcl
read_spef $final_dir/$corner.spef
load_mode func

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_timing_model -library_name $env(DESIGN)_$corner $handoff_dir/$env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$env(DESIGN).lef
}
