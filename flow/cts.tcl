# ===========================================================================
# cts.tcl      clock trees, early bank clocks and timing repair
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

read_db $env(PLACE_DB)
source flow/corners.tcl
read_sdc $env(SDC_FUNC)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the leaves. The tree's own skew limit
# is an option of the layout tool, which its hook adds.
estimate_parasitics -placement
set cts_options [list -sink_clustering_size $cts_cluster_size]
source $env(TOOL_HOOKS)/cts.tcl
clock_tree_synthesis {*}$cts_options
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Root delay
# ---------------------------------------------------------------------------

# Where the settings ask for it, every load of the core clock's root net
# gets a chain of tree_root_delay buffers at its own place. The registers
# are then clocked that much later, while a bank branch can still tap the
# root net, so the banks can be clocked further ahead of the registers.
set root_buffer [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set root_output [lsearch -inline -all [lmap iterm [$root_buffer getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : ""}
}] ?*]
set root_net    [[lindex $root_output 0] getNet]
set root_loads  [lmap iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
}]
for {set stage 0} {$stage < $tree_root_delay} {incr stage} {
    set load_index 0
    foreach iterm $root_loads {
        lassign [[$iterm getInst] getLocation] x y
        set name root_delay_${load_index}_$stage
        insert_buffer -buffer_cell $clock_buffer -load_pins [list [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name
        incr load_index
    }
}
foreach net [$block getNets] {
    if {[string match root_delay_* [$net getName]]} { $net setSigType CLOCK }
}
puts "cts: [expr {$tree_root_delay * [llength $root_loads]}] root delay buffers on [$root_net getName]"

# ---------------------------------------------------------------------------
# Early bank clocks
# ---------------------------------------------------------------------------

# A bank's read data arrives 6.93 ns after its clock, which leaves 0.5 ns
# of a balanced cycle, so each bank is clocked bank_clock_advance before the
# registers' mean. The bank inputs come from registers with over 5 ns of
# slack, and their hold gains the same time.
#
# Each bank gets a branch of its own: a chain of buffers that taps a tree
# net at the pin of the net nearest to the bank and runs to the bank's
# clock pins. A tap anywhere else would load the tree net with a long stub
# and slow every register below it. Of the tree's nets that carry the rising
# edge, taps are tried from the one whose chain is expected to arrive
# latest, until the timer finds the bank clocked in time.
proc register_clock_mean {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e20} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    expr {$total / $count}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc iterm_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# Builds a chain from tap_net, starting at the point from, to the pins, one
# buffer per branch_step of the way. Returns its buffers.
proc build_branch {tap_net from to pins prefix} {
    global block dbu branch_buffer branch_step
    set master [[ord::get_db] findMaster $branch_buffer]
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil($length / ($branch_step * $dbu))))}]
    set buffers {}
    set net $tap_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set share [expr {double($stage) / $stages}]
        set buffer [odb::dbInst_create $block $master "${prefix}_$stage"]
        $buffer setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "${prefix}_net_$stage"]
        [$buffer findITerm X] connect $net
        lappend buffers $buffer
    }
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    return $buffers
}

proc remove_branch {buffers} {
    foreach buffer $buffers {
        set net [[$buffer findITerm X] getNet]
        foreach iterm [$net getITerms] { $iterm disconnect }
        foreach iterm [$buffer getITerms] { $iterm disconnect }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

estimate_parasitics -placement
set register_mean [register_clock_mean core_clk]
set aim [expr {$register_mean - $bank_clock_advance}]
set bank_lines [list [format "register clock mean %.3f ns at the slow corner, aim %.3f ns at the banks" \
    $register_mean $aim]]
lappend bank_lines [format "%-30s %-26s %7s %8s" bank "tapped net" buffers arrival]

set banks [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {
    list $inst [[$inst getMaster] getName]
}] $bank_master]

# Nets of the core clock's tree that carry its rising edge. One that an
# inverter turned over sees its rise half a period late.
set tree_nets {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {_(buf|inv)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} continue
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < $aim} { lappend tree_nets $net }
}

# A buffer and its stretch of the chain take about this much, which only
# orders the taps.
set stage_delay 0.15
set bank_index 0
foreach inst [lmap bank $banks { lindex $bank 0 }] {
    set name [$inst getName]
    set pins [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
    set box  [[lindex $pins 0] getBBox]
    set to   [list [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set old_nets [lsort -unique [lmap pin $pins { $pin getNet }]]

    # Candidate taps: the nearest pin of each tree net, with the arrival
    # there and the chain's expected delay from it
    set candidates {}
    foreach net $tree_nets {
        set nearest 1e18
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - [lindex $to 0]) + abs($y - [lindex $to 1])}]
            if {$distance < $nearest} {
                set nearest $distance
                set pin $iterm
                set from [list $x $y]
            }
        }
        set stages [expr {max(1, ceil($nearest / ($branch_step * $dbu)))}]
        lappend candidates [list $net $from [expr {[iterm_arrival $pin] + $stages * $stage_delay}]]
    }

    # From the latest expected arrival down, the first tap that arrives in
    # time on the timer, or else the earliest of all
    set buffers {}
    set earliest ""
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        lassign $candidate tap from expected
        remove_branch $buffers
        set buffers [build_branch $tap $from $to $pins bank_clock_${bank_index}]
        estimate_parasitics -placement
        set arrival [get_property [get_pins "$name/A_CLK"] arrival_max_rise]
        if {$arrival <= $aim + $bank_clock_tolerance} break
        if {$earliest eq "" || $arrival < [lindex $earliest 2]} { set earliest [list $tap $from $arrival] }
    }
    if {$arrival > $aim + $bank_clock_tolerance} {
        lassign $earliest tap from arrival
        remove_branch $buffers
        set buffers [build_branch $tap $from $to $pins bank_clock_${bank_index}]
        estimate_parasitics -placement
    }
    lappend bank_lines [format "%-30s %-26s %7d %8.3f" $name [$tap getName] [llength $buffers] $arrival]
    incr bank_index

    # Leaf buffers that drove only the bank go
    foreach old $old_nets {
        if {[llength [$old getITerms]] != 1} continue
        set leaf [[lindex [$old getITerms] 0] getInst]
        foreach iterm [$leaf getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $old
    }
}

# ---------------------------------------------------------------------------
# Small clocks
# ---------------------------------------------------------------------------

# The tree builder may leave a clock of a few registers on its gate or port
# with no buffer, which sign-off takes for a clock without a tree.
set small_clocks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {df} [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks == 0 || $sinks > $small_clock_sinks} continue
    if {$driver ne "" && [regexp {_buf_[0-9]+$} [$driver getName]]} continue
    insert_buffer -buffer_cell $clock_buffer -net [$net getName] \
        -buffer_name small_clock_buffer_$small_clocks -net_name small_clock_$small_clocks
    incr small_clocks
}
puts "cts: $small_clocks small clocks given a buffer"

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the tree
# is built, so the constraints are read again.
load_mode func
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_scan_enable $reports/scan_enable_slew.rpt {load_mode func}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Shift paths run from each flop's output to the next one's scan input,
# which func mode never times. In shift mode scan_mode also passes the
# reset ports straight to the registers, under the same 7.692 ns bound.
load_mode shift
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
load_mode func
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/grid_$net.rpt
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_timing_summary $reports
report_clock_latency -digits 3 > $reports/clock_latency.rpt
report_clock_skew -digits 3 > $reports/clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_utilization $reports/utilization.rpt
report_port_tree scan_en $reports/scan_enable.rpt

set register_mean [register_clock_mean core_clk]
lappend bank_lines "" [format "after repair, register clock mean %.3f ns at the slow corner" $register_mean]
foreach bank $banks {
    set name [[lindex $bank 0] getName]
    set arrival [get_property [get_pins "$name/A_CLK"] arrival_max_rise]
    lappend bank_lines [format "%-30s %8.3f ns, %6.3f ns ahead of the register mean" $name $arrival \
        [expr {$register_mean - $arrival}]]
}
set bank_report [open $reports/bank_clocks.rpt w]
puts $bank_report [join $bank_lines \n]
close $bank_report

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $stage_dir/$env(DESIGN).odb
write_def $stage_dir/$env(DESIGN).def
