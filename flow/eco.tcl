# ===========================================================================
# eco.tcl      repairs of the routed layout on extracted parasitics
# ===========================================================================

source flow/settings.tcl
source flow/reports.tcl
source flow/parasitics.tcl
source flow/scan_enable.tcl
set stage_dir $env(STAGE_DIR)
set reports   $stage_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------

read_db $env(ROUTE_DB)
source flow/corners.tcl
load_mode func
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use $dont_use_cells

set block [ord::get_db_block]

write_corner_spefs $stage_dir
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/$corner.spef
}
report_timing_summary $reports _before

# ---------------------------------------------------------------------------
# Repairs
# ---------------------------------------------------------------------------

# Each net is known by its pins, their cells' masters and where the cells
# stand, so that a net on a cell that the repairs add, remove, resize or move
# loses its wires and is routed again.
proc net_shapes {} {
    set shapes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:$master@[$inst getLocation] [$inst getOrient]"
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

remove_fillers
set before [net_shapes]
set masters [dict create]
set places  [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places  [$inst getName] [$inst getLocation]
}
global_route -start_incremental

repair_design -slew_margin $slew_margin
repair_scan_enable $reports/scan_enable_slew.rpt {load_mode func}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
load_mode shift
repair_timing -hold -hold_margin $eco_hold_margin
load_mode func

# Only the cells that the repairs added or resized may move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Cells added, removed, resized and moved
set cells [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        dict incr cells added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict incr cells resized
    } elseif {[dict get $places $name] ne [$inst getLocation]} {
        dict incr cells moved
    }
}
dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} { dict incr cells removed }
}

set touched 0
dict for {name pins} [net_shapes] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
    incr touched
}
puts "eco: $touched nets routed again"
global_route -end_incremental

detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1

# ---------------------------------------------------------------------------
# Fill cells and checks
# ---------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -report_file_name $reports/placement.rpt
set antennas [check_antennas -report_file $reports/antenna.rpt]
drt::check_drc -output_file $reports/drc.rpt
set markers 0
set drc [open $reports/drc.rpt]
foreach line [split [read $drc] \n] {
    if {[string match "violation type*" $line]} { incr markers }
}
close $drc
set summary [open $reports/checks.rpt w]
dict for {change count} $cells {
    puts $summary [format "%-24s %8d" "cells $change" $count]
}
puts $summary [format "%-24s %8d" "nets routed again" $touched]
puts $summary [format "%-24s %8d" "antenna violations" $antennas]
puts $summary [format "%-24s %8d" "drc markers" $markers]
close $summary

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

report_utilization $reports/utilization.rpt
write_db  $stage_dir/$env(DESIGN).odb
write_def $stage_dir/$env(DESIGN).def
