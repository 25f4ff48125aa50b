# ===========================================================================
# floorplan.tcl      die, macros, pins, scan swap and power grid
# ===========================================================================

source flow/settings.tcl
set stage_dir $env(STAGE_DIR)
file mkdir $stage_dir/reports

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
source flow/libraries.tcl
read_verilog $env(NETLIST)
link_design $env(DESIGN)
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Core size
# ---------------------------------------------------------------------------

# The core is sized so that the cells and the macros fill the planned share
# of it, at a height of half the width. The cells are counted as placed,
# with every flop already at the scan flop's size, since the swap below adds
# a fifth of the logic's area.
proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set scan_area  [master_area [[ord::get_db] findMaster $scan_flop]]
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[regexp $swapped_flops [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

set site ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $place_site]
    if {$found ne "NULL" && $found ne ""} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width  [expr {sqrt($core_area / $core_aspect)}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_width * $core_aspect / $row_height) * $row_height}]

set core_lx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_ly [expr {ceil($core_margin / $row_height) * $row_height}]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $core_lx}]
set die_uy  [expr {$core_uy + $core_ly}]

# A variant that must fit the slot of an earlier layout takes its die and
# core, the core being the box around the rows.
if {[info exists env(OUTLINE_DEF)] && $env(OUTLINE_DEF) ne ""} {
    set outline [open $env(OUTLINE_DEF)]
    set units 0
    set row_boxes {}
    while {[gets $outline line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set die_box [list $x0 $y0 $x1 $y1]
        }
        if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $line -> x y count step]} {
            lappend row_boxes [list $x $y [expr {$x + $count * $step}]]
        }
        if {[string match "COMPONENTS *" $line]} break
    }
    close $outline
    if {$units == 0 || ![info exists die_box] || [llength $row_boxes] == 0} {
        error "floorplan: no die, units or rows in $env(OUTLINE_DEF)"
    }
    if {[lindex $die_box 0] != 0 || [lindex $die_box 1] != 0} {
        error "floorplan: the die of $env(OUTLINE_DEF) does not start at the origin"
    }
    set die_ux  [expr {[lindex $die_box 2] / double($units)}]
    set die_uy  [expr {[lindex $die_box 3] / double($units)}]
    set core_lx [expr {[tcl::mathfunc::min {*}[lmap row $row_boxes { lindex $row 0 }]] / double($units)}]
    set core_ly [expr {[tcl::mathfunc::min {*}[lmap row $row_boxes { lindex $row 1 }]] / double($units)}]
    set core_ux [expr {[tcl::mathfunc::max {*}[lmap row $row_boxes { lindex $row 2 }]] / double($units)}]
    set core_uy [expr {[tcl::mathfunc::max {*}[lmap row $row_boxes { lindex $row 1 }]] / double($units) + $row_height}]
    set core_width  [expr {$core_ux - $core_lx}]
    set core_height [expr {$core_uy - $core_ly}]
}

initialize_floorplan -site $place_site \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set sizing [open $stage_dir/reports/core_size.rpt w]
puts $sizing [format "%-24s %12.1f um2" "standard cells" $cell_area]
puts $sizing [format "%-24s %12d" "flops counted as $scan_flop" $flop_count]
puts $sizing [format "%-24s %12.1f um2" "macros" $macro_area]
puts $sizing [format "%-24s %12.2f x %.2f um" "core" $core_width $core_height]
puts $sizing [format "%-24s %12.1f um2" "core area" [expr {$core_width * $core_height}]]
puts $sizing [format "%-24s %12.2f %%" "utilization" [expr {100.0 * $utilization}]]
close $sizing

# ---------------------------------------------------------------------------
# Tracks and routing layers
# ---------------------------------------------------------------------------

source flow/tracks.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

source flow/macros.tcl
source $env(PLATFORM_DIR)/tapcell.tcl

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set geometry [open $stage_dir/geometry.json w]
puts $geometry [format {{"die": [0, 0, %.3f, %.3f], "core": [%.3f, %.3f, %.3f, %.3f], "slot_width": %.3f, "corridor_width": %.3f, "slots": %d, "grid_top": %.3f, "bank_bottom": %.3f, "grid_halo": %.3f, "bank_halo": %.3f, "horizontal_pitch": 0.42, "vertical_pitch": 0.48}} \
    $die_ux $die_uy $core_lx $core_ly $core_ux $core_uy $slot_width $corridor_width $channel_slots \
    $grid_top $bank_bottom $grid_halo $bank_halo]
close $geometry

exec $env(PYTHON) scripts/place_pins.py --ports doc/interface.rst \
    --geometry $stage_dir/geometry.json --out $stage_dir/pins.tcl \
    --vertical-layer $pin_layer_vertical --horizontal-layer $pin_layer_horizontal
source $stage_dir/pins.tcl

# ---------------------------------------------------------------------------
# Scan flops and bus fences
# ---------------------------------------------------------------------------

# The swap replaces every flop instance, so the fences are made after it.
source flow/scan_swap.tcl
source flow/regions.tcl

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

source flow/pdn.tcl

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $stage_dir/reports/grid_$net.rpt
}

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

report_design_area
write_db  $stage_dir/$env(DESIGN).odb
write_def $stage_dir/$env(DESIGN).def
