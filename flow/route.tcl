# ===========================================================================
# route.tcl      detailed route, fill cells and layout checks
# ===========================================================================

source flow/settings.tcl
source flow/reports.tcl
set stage_dir $env(STAGE_DIR)
set reports   $stage_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_db $env(GROUTE_DB)
source flow/corners.tcl
load_mode func
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1

# ---------------------------------------------------------------------------
# Fill cells
# ---------------------------------------------------------------------------

# Plain fill only: the decap cells break rule M1.b of the kit's deck.
filler_placement $fill_cells
global_connect
check_placement -report_file_name $reports/placement.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/grid_$net.rpt
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set antennas [check_antennas -report_file $reports/antenna.rpt]
drt::check_drc -output_file $reports/drc.rpt
set markers 0
set drc [open $reports/drc.rpt]
foreach line [split [read $drc] \n] {
    if {[string match "violation type*" $line]} { incr markers }
}
close $drc
set summary [open $reports/checks.rpt w]
puts $summary [format "%-24s %8d" "antenna violations" $antennas]
puts $summary [format "%-24s %8d" "drc markers" $markers]
close $summary

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

report_utilization $reports/utilization.rpt
write_db  $stage_dir/$env(DESIGN).odb
write_def $stage_dir/$env(DESIGN).def
