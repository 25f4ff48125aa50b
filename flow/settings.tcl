# ===========================================================================
# settings.tcl      floorplan, grid and placement settings
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set core_utilization      0.62
set core_aspect           0.5
set core_margin           10.0
set place_site            CoreSite
set input_strip           110.0
set corridor_width        300.0
set channel_slots         8

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set bank_master           RM_IHPSG13_2P_512x32_c2_bm_bist
set grid_master           RM_IHPSG13_2P_256x16_c2_bm_bist
set bank_count            4
set grid_count            8
set bank_halo             40.0
set grid_halo             10.0
set pair_region_bottom    0.5

# ---------------------------------------------------------------------------
# Pins and routing layers
# ---------------------------------------------------------------------------

set pin_layer_vertical    Metal2
set pin_layer_horizontal  Metal3
set signal_layer_min      Metal2
set signal_layer_max      TopMetal1

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width            0.44

# Metal5 straps lie over rails of their own net, 14 rows apart, with the
# first ground strap centred four rows above the core's lower edge. No via
# stack from a rail then meets a strap of the other net.
set metal5_width          1.8
set metal5_pitch          52.92
set metal5_offset         14.22
set topmetal1_width       2.2
set topmetal1_pitch       50.4
set topmetal1_offset      13.6
set topmetal2_width       4.0
set topmetal2_pitch       75.6
set topmetal2_offset      20.0
set macro_strap_width     2.2
set macro_strap_pitch     15.0
set macro_strap_offset    6.0
set bus_drop_height       180.0
set vector_width          320

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_flop             sg13g2_sdfrbp_1
set swapped_flops         {^sg13g2_dfrbpq?_[0-9]+$}
set scan_chains_core      23
set scan_chains_fab       1
set scan_chain_limit      1000
set root_buffer_master    sg13g2_buf_16
set async_inputs          {core_rst_n fab_rst_n}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density         0.60
set place_seed            1
set spread_density        0.72
set max_utilization       0.75

# Highest cell density, in percent, in the vector bus corridor between its
# drop zones while the cells are first placed and spread. Left free, the
# corridor took channel 7's registers and reduction and pulled a queue of
# pair 3 after them, past the pair's allowance. Held to 30%, it keeps room
# for the bus's repeaters, and the channel's logic stays in its slot.
set corridor_max_density  30

# Platform bans and every flop but the scan flop
set dont_use_cells        {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_* sg13g2_dfrbpq_*
                           sg13g2_sdfbbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_*}

# ---------------------------------------------------------------------------
# Clock tree and timing repair
# ---------------------------------------------------------------------------

set cts_cluster_size      8
set cts_max_skew          0.15
set clock_buffer          sg13g2_buf_8
set bank_clock_advance    1.0
set branch_buffer         sg13g2_buf_8
set branch_step           300.0
set tree_root_delay       0
set bank_clock_tolerance  0.05
set small_clock_sinks     10
set setup_margin          0.0
set hold_margin           0.1
set slew_margin           20
set scan_enable_repair    0
set tie_separation        1.0

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set metal2_adjustment     0.65
set metal3_adjustment     0.5
set upper_adjustment      0.15
set antenna_diode         sg13g2_antennanp
set antenna_margin        30
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------------------
# Extraction and the production stepping
# ---------------------------------------------------------------------------

set capacitance_scales    {slow 1.12 fast 0.88}
set eco_hold_uncertainty  0.06
set eco_hold_margin       0.03
set eco_max_transition    0.8

# ---------------------------------------------------------------------------
# Variant of the design
# ---------------------------------------------------------------------------

# A speed grade changes some of the values above in a file of its own, and
# a revision of the grade in one more, read after the grade's.
if {[info exists ::env(VARIANT_SETTINGS)]} {
    foreach variant_file $::env(VARIANT_SETTINGS) {
        source $variant_file
    }
}
