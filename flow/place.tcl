# ===========================================================================
# place.tcl      global placement, scan stitching and repair
# ===========================================================================

source flow/settings.tcl
set stage_dir $env(STAGE_DIR)
file mkdir $stage_dir/reports

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_db $env(FLOORPLAN_DB)
source flow/libraries.tcl
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Platform bans and every flop but the scan flop
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_* sg13g2_dfrbpq_*
              sg13g2_sdfbbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_*}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

source flow/scan_stitch.tcl
source flow/scan_enable.tcl

# ---------------------------------------------------------------------------
# Design repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement

# scan_mode is held by case analysis, so its net is buffered only when asked.
repair_design -case_ports
detailed_placement
check_placement

# New buffers join the supplies by the floorplan's rules.
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/reports/grid_$net.rpt
}

# ---------------------------------------------------------------------------
# Reports at the slow corner, ideal clocks
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set reports $stage_dir/reports
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay max -group_path_count 100 -format end -digits 3 > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold.rpt
report_worst_slack -max -digits 3 > $reports/worst_slack.rpt
report_tns -digits 3 > $reports/tns.rpt
report_wns -digits 3 > $reports/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt

# Utilization by the plan's definition
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/utilization.rpt w]
puts $summary [format "%-24s %12d" "standard cells" $cell_count]
puts $summary [format "%-24s %12.1f um2" "standard cell area" $cell_area]
puts $summary [format "%-24s %12.1f um2" "macro area" $macro_area]
puts $summary [format "%-24s %12.1f um2" "core area" $core_area]
puts $summary [format "%-24s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $stage_dir/$env(DESIGN).odb
write_def $stage_dir/$env(DESIGN).def

# ---------------------------------------------------------------------------
# Congestion estimate
# ---------------------------------------------------------------------------

# This global route only feeds the congestion report and is not saved.
# Metal2 and Metal3 lose the most capacity, because pin access and the
# channel inputs take their tracks first.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
