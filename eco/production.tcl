# ===========================================================================
# production.tcl      production stepping ECO of the signed-off layout
# ===========================================================================

source flow/settings.tcl
source flow/reports.tcl
set work_dir $env(ECO_WORK)
set reports  $work_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------

read_db $env(BASE_DB)
source flow/corners.tcl
load_mode func
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use $dont_use_cells

foreach corner {slow fast} {
    read_spef -corner $corner $env(BASE_SPEF_DIR)/$corner.spef
}

set block [ord::get_db_block]

report_timing_summary $reports _before
report_check_types -max_slew -violators > $reports/slew_before.rpt
report_hold_histogram $reports/hold_histogram_before.rpt $eco_hold_uncertainty
load_mode func

# ---------------------------------------------------------------------------
# Cells and nets as signed off
# ---------------------------------------------------------------------------

# A net is known by its pins, their cells' masters, places and orientations.
# A net whose key changes loses its wires and is routed again.
proc net_keys {} {
    set keys [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                              [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list PIN [$bterm getName]]
        }
        dict set keys [$net getName] [lsort $pins]
    }
    return $keys
}

remove_fillers

set nets_before [net_keys]
set masters [dict create]
set places  [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places  [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# ---------------------------------------------------------------------------
# Transitions
# ---------------------------------------------------------------------------

# Sign-off's extraction reads more slew on long nets than the router's, so
# the repair aims under the 0.8 ns limit by the flow's slew margin. Hold has
# 64 ps or more to spare at 60 ps of uncertainty, so no hold repair is run.
# The cells of the clock trees and their sinks are locked first, because the
# repair otherwise shifts neighbours to make room for a larger cell.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend clock_cells $inst
    }
}
global_route -start_incremental

repair_design -slew_margin $slew_margin
load_mode shift
repair_design -slew_margin $slew_margin

# Both modes hold scan_en and scan_mode constant, so the timer gives their
# trees no slew, but sign-off reads one on them. Their case analysis is
# lifted for a last round.
load_mode func
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin

# The root of the scan enable tree runs from the west edge to the far east
# of the die, about 2.8 mm, and no driver meets the limit over that length.
# Its two eastern branches get a repeater at their middle, and that one and
# the centre branch a second repeater half way from the root.
proc centre_of {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    list [expr {$x / [llength $insts] / $dbu}] [expr {$y / [llength $insts] / $dbu}]
}
proc driver_of {inst_name} {
    set input [[[ord::get_db_block] findInst $inst_name] findITerm A]
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "production: $inst_name/A has no driver"
}
set east {scan_enable_3_3_buffer scan_enable_3_4_buffer}
insert_buffer -buffer_cell $root_buffer_master -location [centre_of [lmap name $east { $block findInst $name }]] \
    -load_pins [lmap name $east { string cat $name /A }] -buffer_name scan_enable_east -net_name scan_enable_east
set east_repeater [driver_of scan_enable_3_3_buffer]
set root_driver [driver_of [$east_repeater getName]]
insert_buffer -buffer_cell $root_buffer_master -location [centre_of [list $root_driver $east_repeater]] \
    -load_pins [list scan_enable_3_2_buffer/A [$east_repeater getName]/A] \
    -buffer_name scan_enable_centre -net_name scan_enable_centre
puts "production: scan enable root [$root_driver getName], repeaters [$east_repeater getName]\
      [[driver_of scan_enable_3_2_buffer] getName]"
load_mode func

foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Placement of new and resized cells
# ---------------------------------------------------------------------------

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

set cells [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        dict incr cells added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict incr cells resized
    } elseif {[dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        dict incr cells moved
    }
}
dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} { dict incr cells removed }
}

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

set rerouted {}
dict for {name key} [net_keys] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $key} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
set rerouted_file [open $reports/rerouted_nets.txt w]
puts $rerouted_file [join [lsort $rerouted] \n]
close $rerouted_file
puts "production: [llength $rerouted] nets routed again"

global_route -end_incremental -congestion_report_file $reports/congestion.rpt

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
puts $summary [format "%-24s %8d" "nets routed again" [llength $rerouted]]
puts $summary [format "%-24s %8d" "antenna violations" $antennas]
puts $summary [format "%-24s %8d" "drc markers" $markers]
close $summary

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

report_utilization $reports/utilization.rpt
write_db  $work_dir/$env(DESIGN).odb
write_def $work_dir/$env(DESIGN).def
