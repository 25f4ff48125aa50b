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

set input_hold 1e9
foreach mode {func shift} {
    load_mode $mode
    set input_hold [expr {min($input_hold, [worst_slack -min])}]
}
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
# the repair aims under the 0.8 ns limit by the flow's slew margin. The base
# already meets hold at 60 ps of uncertainty, so no hold repair is run.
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

# Both modes hold scan_en and scan_mode constant, so the timer gives their
# trees no slew, but sign-off reads one on them. The base flow kept the scan
# enable tree from timing repair (dont-touch); here its nets and buffers are
# freed, and the last round of each repair lifts the case analysis, so that
# the long branches of the tree, up to 2.8 mm from the west edge, get
# repeaters.
set nets [list [[$block findBTerm scan_en] getNet]]
set freed 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![$inst isDoNotTouch]} continue
        $inst setDoNotTouch 0
        incr freed
        lappend nets [[$inst findITerm X] getNet]
    }
}
puts "production: $freed scan enable buffers freed for repair"

proc repair_slew {} {
    global slew_margin
    load_mode func
    repair_design -slew_margin $slew_margin
    load_mode shift
    repair_design -slew_margin $slew_margin
    load_mode func
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin $slew_margin
}

# ---------------------------------------------------------------------------
# Repair and placement of new and resized cells
# ---------------------------------------------------------------------------

# Only the cells that the repairs added or resized may move. A resized cell
# in a full stretch of rows can find room only far away, so one that moves
# more than five rows' height goes back to its master and place and is kept
# from resizing. The repair then leaves its net alone too, so where such a
# cell drove a load over the target in the signed-off layout, its farther
# half of loads gets a buffer of its own, placed at their centre, and a lone
# load gets one halfway to it.
set dbu [$block getDbUnitsPerMicron]
set site_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set max_move [expr {5 * $site_height}]
set slew_target [expr {$eco_max_transition * (1.0 - $slew_margin / 100.0)}]

# A larger driver on a long net speeds up every short path through it, by up
# to 122 ps on a channel input. A resized cell whose paths hold less than the
# input's worst hold slack plus the margin below goes back to its master as
# above, so that its net gets a buffer in place of the faster driver. The
# margin covers the timer here, which sees a changed net on its old wires and
# read up to 73 ps more hold slack on resized drivers than sign-off.
set hold_estimate_margin 0.08
set hold_floor [expr {$input_hold + $hold_estimate_margin}]
puts "production: worst hold slack [format %.3f $input_hold] ns, resized cells kept above [format %.3f $hold_floor] ns"

proc pin_of {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    get_pins [string map {[ \\[ ] \\]} $name]
}

# Drivers with a load over the target, lifted case analysis and the
# signed-off parasitics; the repair's own estimate of a restored net is lower.
load_mode func
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_transition $slew_target [current_design]
report_check_types -max_slew -violators > $reports/slew_target_before.rpt
load_mode func
set over_target [dict create]
set report [open $reports/slew_target_before.rpt]
foreach line [split [read $report] \n] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> load_name pin_name slew]} continue
    set load [$block findInst [string map {\\ ""} $load_name]]
    if {$load eq "NULL"} { error "production: no instance $load_name" }
    set net [[$load findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [[$iterm getInst] getName]
        if {![dict exists $over_target $driver] || [dict get $over_target $driver] < $slew} {
            dict set over_target $driver $slew
        }
    }
}
close $report
puts "production: [dict size $over_target] drivers with loads over $slew_target ns"

proc split_far_loads {inst} {
    global over_target
    set name [$inst getName]
    if {![dict exists $over_target $name]} { return 0 }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            lassign [[$load getInst] getLocation] x y
            lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load]
        }
    }
    if {![llength $loads]} { return 0 }

    set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {max(1, [llength $loads] / 2) - 1}]]
    set x 0.0
    set y 0.0
    set pins {}
    foreach load $far {
        set iterm [lindex $load 1]
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x / double($dbu) / [llength $far]}]
        set y [expr {$y + $load_y / double($dbu) / [llength $far]}]
        lappend pins [pin_of $iterm]
    }
    if {[llength $loads] == 1} {
        set x [expr {($x + $driver_x / double($dbu)) / 2}]
        set y [expr {($y + $driver_y / double($dbu)) / 2}]
    }
    set buffer [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $buffer]} { set buffer sg13g2_buf_1 }
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell $buffer -location [list $x $y] -load_pins $pins \
        -buffer_name eco_split -net_name eco_split
    $inst setDoNotTouch 1
    puts "production: $name at [dict get $over_target $name] ns, [llength $far] of [llength $loads] loads moved to a new buffer"
    dict unset over_target $name
    return 1
}

set restored {}
# The base's hold repair put delay cells on short paths, and the slew
# repair swaps a slow one for a buffer, which took up to 160 ps of hold
# margin from channel inputs. Such a cell gets its delay cell back, and a
# buffer beside it drives its loads.
proc keep_delay_cells {} {
    global masters dbu
    set block [ord::get_db_block]
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} continue
        set base_master [dict get $masters $name]
        if {![string match sg13g2_dlygate* $base_master] || [[$inst getMaster] getName] eq $base_master} continue
        $inst swapMaster [[ord::get_db] findMaster $base_master]
        set pins {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isOutputSignal]} { lappend pins [pin_of $iterm] }
        }
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_2 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -load_pins $pins -buffer_name eco_after_delay -net_name eco_after_delay
        incr kept
    }
    return $kept
}

set held {}
proc output_hold {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [pin_of $iterm] slack_min]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

for {set round 1} {$round <= 6} {incr round} {
    repair_slew
    puts "production: round $round, [keep_delay_cells] delay cells kept, each with a buffer after it"
    report_check_types -max_slew -violators > $reports/slew_after.rpt
    load_mode func

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
        if {[dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set far {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} continue
        lassign [dict get $places $name] location orient
        lassign $location base_x base_y
        lassign [$inst getLocation] x y
        set move [expr {(abs($x - $base_x) + abs($y - $base_y)) / double($dbu)}]
        if {$move > $max_move} { lappend far $inst $move }
    }
    puts "production: round $round, [expr {[llength $far] / 2}] cells moved more than $max_move um"

    set short [dict create]
    foreach mode {func shift} {
        load_mode $mode
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName]} continue
            set slack [output_hold $inst]
            if {$slack < $hold_floor && (![dict exists $short $inst] || $slack < [dict get $short $inst])} {
                dict set short $inst $slack
            }
        }
    }
    load_mode func
    puts "production: round $round, [dict size $short] resized cells under [format %.3f $hold_floor] ns of hold slack"

    set restore {}
    foreach {inst move} $far {
        lappend restore $inst "moved [format %.2f $move] um"
    }
    dict for {inst slack} $short {
        lappend restore $inst "holds [format %.3f $slack] ns"
        lappend held [$inst getName]
    }
    foreach {inst reason} $restore {
        set name [$inst getName]
        puts "production: $name $reason, restored"
        if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
        }
        lassign [dict get $places $name] location orient
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setDoNotTouch 1
        if {$inst ni $restored} { lappend restored $inst }
    }

    set splits 0
    foreach inst $restored {
        incr splits [split_far_loads $inst]
    }
    if {![llength $restore] && !$splits} break
    if {$round == 6} { error "production: cells still moved or over the slew target after $round rounds" }
}
foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
}

# Hold slack behind every added and resized cell, both modes
set changed_hold [dict create]
foreach mode {func shift} {
    load_mode $mode
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        set slack [output_hold $inst]
        if {![dict exists $changed_hold $name] || $slack < [dict get $changed_hold $name]} {
            dict set changed_hold $name $slack
        }
    }
}
load_mode func
set hold_file [open $reports/hold_changed.rpt w]
puts $hold_file "hold slack behind added and resized cells, restored for hold: [llength $held]"
foreach {name slack} [lsort -stride 2 -index 1 -real $changed_hold] {
    set master [[[$block findInst $name] getMaster] getName]
    set base_master [expr {[dict exists $masters $name] ? [dict get $masters $name] : "-"}]
    puts $hold_file [format "%-40s %-22s %-22s %s" $name $base_master $master \
                         [expr {$slack < 1e9 ? [format %.3f $slack] : "-"}]]
}
close $hold_file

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
puts $summary [format "%-24s %8d" "cells restored for hold" [llength $held]]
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
