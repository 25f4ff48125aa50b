# ===========================================================================
# groute.tcl      global route, antenna repair and timing on routes
# ===========================================================================

source flow/settings.tcl
source flow/reports.tcl
source flow/scan_enable.tcl
set stage_dir $env(STAGE_DIR)
set reports   $stage_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_db $env(CTS_DB)
source flow/corners.tcl
load_mode func
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Pin access and the 1,856 channel inputs take Metal2 and Metal3 first, and
# the bus drops to its registers in the corridor need vias through both,
# which a count of wires alone does not see. The upper layers keep a share
# for the grid's straps.
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-$signal_layer_max $upper_adjustment

# Overflow stops the stage, since detailed routing would not close it.
global_route -congestion_report_file $reports/congestion.rpt

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports/antenna.rpt

# ---------------------------------------------------------------------------
# Timing on the global routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_timing_summary $reports _routes

# Repairs here cost a new route of what they touch. The margins of the
# clock tree stage leave them little to do.
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_scan_enable $reports/scan_enable_slew.rpt {load_mode func}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
load_mode shift
repair_timing -hold -hold_margin $hold_margin
load_mode func
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

global_connect
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_timing_summary $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_utilization $reports/utilization.rpt
check_antennas -report_file $reports/antenna_repaired.rpt

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $stage_dir/$env(DESIGN).odb
write_def $stage_dir/$env(DESIGN).def
