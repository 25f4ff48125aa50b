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

set_dont_use $dont_use_cells

# Repair settings of the layout tool's own, which the database keeps
source $env(TOOL_HOOKS)/place.tcl

# ---------------------------------------------------------------------------
# Tie cells
# ---------------------------------------------------------------------------

# The registers without a reset and the macros' test inputs hang on a few
# tie cells. Placement buffered those nets as signals, in chains of small
# buffers whose slew sign-off failed, so every load gets a tie of its own.
repair_tie_fanout -separation $tie_separation

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# The corridor between the bus's drop zones carries the bus's wires and
# its repeaters. Left as free as the rest of the core, it takes the logic
# of the channel beside it, and that logic pulls the pair's queues after it,
# out of the pair's column. A partial blockage can hold its density down
# while the cells are placed and spread; it goes before repair, so that
# repair and legalization see the corridor as before.
set corridor_blockage ""
if {$corridor_max_density > 0} {
    set core [$block getCoreArea]
    set corridor_box [list \
        [expr {double([$core xMax]) / $dbu - $corridor_width}] [expr {double([$core yMin]) / $dbu + $bus_drop_height}] \
        [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu - $bus_drop_height}]]
    set corridor_blockage [create_blockage -region $corridor_box -max_density $corridor_max_density]
    puts [format "place: corridor held to %g%% density in %.1f %.1f %.1f %.1f" $corridor_max_density {*}$corridor_box]
}

global_placement -timing_driven -density $place_density -random_seed $place_seed

# The pair regions only guide the global placement. The placer keeps every
# cell outside a group out of its region, so buffers from repair and the
# clock tree would be pushed to the region's edge; the regions go before
# any of them is placed. Logic that serves both sides of an edge piled up
# along it, so the placement is then spread again from where it stands.
foreach group [$block getGroups] {
    if {![string match pair_* [$group getName]]} continue
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -density $spread_density -random_seed $place_seed
if {$corridor_blockage ne ""} {
    odb::dbBlockage_destroy $corridor_blockage
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

source flow/scan_stitch.tcl
source flow/fanout_trees.tcl

# ---------------------------------------------------------------------------
# Design repair
# ---------------------------------------------------------------------------

# Sign-off wants a buffer between every switching port and the logic.
buffer_ports -inputs -outputs

# The bus's port buffers join the fences of its registers. Legalization
# would push them out of the drop zones, and each bit would then run out of
# the zone and back through it.
foreach {pattern name} {vec_in* vec_north vec_out* vec_south} {
    set group [$block findGroup $name]
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$inst getGroup] in {"" "NULL"}} { $group addInst $inst }
        }
    }
}
estimate_parasitics -placement

# scan_mode is held by case analysis, so its net is buffered only when asked.
repair_design -case_ports -slew_margin $slew_margin

# Timing repair takes the buffers of a constant net for spare area and
# strings them into chains, so the scan enable tree is kept as it stands.
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {_buf_[0-9]+$} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        lappend nets [[$inst findITerm X] getNet]
    }
}
source flow/scan_enable.tcl
repair_scan_enable $stage_dir/reports/scan_enable_slew.rpt {read_sdc $env(SDC_FILE)}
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
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-$signal_layer_max $upper_adjustment
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
