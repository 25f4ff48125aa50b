# ===========================================================================
# study_groute.tcl      overflow edges, drop zones and queue paths
# ===========================================================================

source flow/settings.tcl
source flow/reports.tcl
set out_dir $env(STUDY_DIR)
file mkdir $out_dir

read_db $env(GROUTE_DB)
source flow/corners.tcl
load_mode func
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "study: $env(GROUTE_DB) holds no global route"
}

# ---------------------------------------------------------------------------
# Gcell capacity and usage
# ---------------------------------------------------------------------------

# The database keeps each layer's whole track count as capacity and counts
# the tracks taken by the layer adjustments as usage, so usage over
# capacity is overflow of the adjusted capacity.
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layers $layer }
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die    [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

set dump [open $out_dir/gcells.txt w]
puts $dump "x y [lmap layer $layers { $layer getName }]"
set overflow {}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set row [list $i $j]
        foreach layer $layers {
            set capacity [expr {int([$grid getCapacity $layer $i $j])}]
            set usage    [expr {int([$grid getUsage $layer $i $j])}]
            lappend row $capacity/$usage
            if {$usage > $capacity} {
                lappend overflow [list [$layer getName] $i $j $capacity $usage]
            }
        }
        puts $dump $row
    }
}
close $dump

set report [open $out_dir/overflow.rpt w]
puts $report [format "%-10s %9s %9s %9s %9s %8s %6s %5s" layer x_from x_to y_from y_to capacity usage over]
set total 0
foreach edge [lsort -index 0 $overflow] {
    lassign $edge name i j capacity usage
    puts $report [format "%-10s %9.1f %9.1f %9.1f %9.1f %8d %6d %5d" $name \
        [expr {[lindex $grid_x $i] / double($dbu)}] [expr {[lindex $grid_x [expr {$i + 1}]] / double($dbu)}] \
        [expr {[lindex $grid_y $j] / double($dbu)}] [expr {[lindex $grid_y [expr {$j + 1}]] / double($dbu)}] \
        $capacity $usage [expr {$usage - $capacity}]]
    incr total [expr {$usage - $capacity}]
}
puts $report "[llength $overflow] gcell edges over the adjusted capacity by $total tracks"
close $report

# ---------------------------------------------------------------------------
# Bus drop zones
# ---------------------------------------------------------------------------

# Gcells of each fence of the bus's registers that are at their adjusted
# capacity, by layer, against the corridor between the fences and the
# channel columns
set core [$block getCoreArea]
set corridor_lx [expr {[$core xMax] - round($corridor_width * $dbu)}]
set areas {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend areas [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set north [lindex [dict get $areas vec_north] 1]
set south [lindex [dict get $areas vec_south] 3]
lappend areas corridor_between [list $corridor_lx $south [$core xMax] $north]
lappend areas channel_columns  [list [$core xMin] [$core yMin] $corridor_lx [$core yMax]]

set report [open $out_dir/drop_zones.rpt w]
puts $report [format "%-17s %-10s %7s %11s %9s" area layer gcells at_capacity mean_use]
foreach {name box} $areas {
    lassign $box lx ly ux uy
    foreach layer $layers {
        if {[$layer getName] in {Metal1 TopMetal2}} continue
        set count 0
        set full 0
        set share 0.0
        for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
            if {[lindex $grid_x $i] < $lx || [lindex $grid_x [expr {$i + 1}]] > $ux} continue
            for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
                if {[lindex $grid_y $j] < $ly || [lindex $grid_y [expr {$j + 1}]] > $uy} continue
                set capacity [$grid getCapacity $layer $i $j]
                if {$capacity <= 0} continue
                set usage [$grid getUsage $layer $i $j]
                if {$usage >= $capacity} { incr full }
                set share [expr {$share + $usage / $capacity}]
                incr count
            }
        }
        puts $report [format "%-17s %-10s %7d %11d %8.1f%%" $name [$layer getName] $count $full \
            [expr {$count ? 100.0 * $share / $count : 0}]]
    }
}
close $report

# ---------------------------------------------------------------------------
# Queue registers
# ---------------------------------------------------------------------------

proc box_distance {x y box} {
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    expr {$dx + $dy}
}

set bank_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        dict set bank_boxes $index [$inst getBBox]
    }
}
set counts {}
foreach inst [$block getInsts] {
    if {![regexp {^g_chan\\?\[(\d+)\\?\]\.(rise|fall)_queue\.} [$inst getName] -> channel]} continue
    lassign [$inst getLocation] x y
    set distance [box_distance $x $y [dict get $bank_boxes [expr {$channel / 2}]]]
    dict lappend counts $channel [list [expr {$x >= $corridor_lx}] $distance]
}
set report [open $out_dir/queues.rpt w]
puts $report [format "%-8s %-5s %9s %10s %12s %11s" channel bank registers corridor mean_from_um max_from_um]
foreach channel [lsort -integer [dict keys $counts]] {
    set entries [dict get $counts $channel]
    set inside 0
    set total 0.0
    set most 0
    foreach entry $entries {
        lassign $entry in distance
        incr inside $in
        set total [expr {$total + $distance}]
        set most [expr {max($most, $distance)}]
    }
    puts $report [format "%-8d %-5d %9d %10d %12.1f %11.1f" $channel [expr {$channel / 2}] [llength $entries] $inside \
        [expr {$total / [llength $entries] / $dbu}] [expr {double($most) / $dbu}]]
}
close $report

# ---------------------------------------------------------------------------
# Queue to bank paths
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing

# Worst path from each channel's queues into its pair's bank
set report [open $out_dir/queue_paths.rpt w]
puts $report [format "%-8s %-5s %9s %9s %10s %s" channel bank slack_ns path_um start_to_end endpoint]
for {set channel 0} {$channel < 8} {incr channel} {
    set bank [expr {$channel / 2}]
    set from [get_cells "g_chan\\\[$channel\\\].*_queue.*" -filter "is_sequential==true"]
    set to   [get_pins -of_objects [get_cells "g_bank\\\[$bank\\\].bank.*" -filter "is_sequential==true"] -filter "direction==input"]
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
        puts $report [format "%-8d %-5d %9s" $channel $bank none]
        continue
    }
    set path_end [lindex $ends 0]

    # Wire along the path, as the distance from each driver to its load.
    # The path's pins run from the end back through the clock tree, so the
    # walk stops at the output of the launching register.
    set length 0
    set last ""
    foreach pin [[$path_end path] pins] {
        set cell [get_cells -of_objects $pin]
        lassign [[sta::sta_to_db_inst $cell] getLocation] x y
        if {$last ne ""} {
            set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        } else {
            lassign [list $x $y] x1 y1
        }
        set last [list $x $y]
        if {[get_property $pin direction] eq "output" && [get_property $cell is_sequential]} break
    }
    lassign $last x0 y0
    set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    puts $report [format "%-8d %-5d %9.3f %9.1f %10.1f %s" $channel $bank [expr {1e9 * [$path_end slack]}] \
        [expr {$length / double($dbu)}] $span [get_full_name [$path_end pin]]]
}
close $report

report_checks -path_delay max -from [get_cells "g_chan\\\[7\\\].*_queue.*" -filter "is_sequential==true"] \
    -to [get_pins -of_objects [get_cells "g_bank\\\[3\\\].bank.*" -filter "is_sequential==true"] -filter "direction==input"] \
    -fields {capacitance slew fanout} -digits 3 > $out_dir/queue7_path.rpt
