# ===========================================================================
# pdn.tcl      core and macro power grids
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# TopMetal2 carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch -offset $topmetal2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The Metal5 straps form a second grid on the same TopMetal1 straps. Inside
# the core grid, where they run parallel to the rails, the grid builder took
# the rails east of the last macros as unconnected and stopped.
define_pdn_grid -name core_metal5 -voltage_domains CORE
add_pdn_stripe -grid core_metal5 -layer Metal5    -width $metal5_width    -pitch $metal5_pitch    -offset $metal5_offset
add_pdn_stripe -grid core_metal5 -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core_metal5 -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# The macros' Metal4 supply bars run west to east once rotated, and the
# shortest are 47 um long, so TopMetal1 straps at this pitch cross each bar
# at least twice.
foreach inst [concat [dict values $banks] [dict values $grids]] {
    set name [$inst getName]
    # Characters that a regular expression or a Tcl list would take apart
    # become wildcards. The digits keep the pattern unique.
    define_pdn_grid -name "macro_[regsub -all {[^A-Za-z0-9]} $name _]" -macro \
        -instances "^[regsub -all {[^A-Za-z0-9_]} $name .]\$" -grid_over_boundary
    add_pdn_stripe -layer TopMetal1 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
    add_pdn_connect -layers {Metal4 TopMetal1}
    add_pdn_connect -layers {TopMetal1 TopMetal2}
}

pdngen

# ---------------------------------------------------------------------------
# Vector bus drop zones
# ---------------------------------------------------------------------------

# The bus drops from the upper layers to its registers in the drop zones
# at the ends of the east corridor. Via stacks from the rails there would
# take the Metal2 to Metal4 tracks that these drops need, so they are
# removed, and the rails in the zones are fed along Metal1 from the west.
set dropped 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || $via eq ""} { set via [$sbox getTechVia] }
            if {[[$via getBottomLayer] getName] ni {Metal1 Metal2 Metal3 Metal4}} continue
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            foreach zone [dict values $drop_zones] {
                lassign $zone lx ly ux uy
                if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
                    odb::dbSBox_destroy $sbox
                    incr dropped
                    break
                }
            }
        }
    }
}
puts "pdn: $dropped via cuts removed from the bus drop zones"
