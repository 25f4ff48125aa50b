# ===========================================================================
# shift.sdc     scan shift mode, 150 MHz speed grade of hawkweed_ecs
# ===========================================================================

source [file join [file dirname [info script]] .. constraints shift.sdc]

# ---------------------------------------------------------------------------
# Speed grade margins
# ---------------------------------------------------------------------------

set_clock_uncertainty -hold 0.06 [get_clocks core_clk]
set_clock_uncertainty -hold 0.06 [get_clocks fab_clk]
set_max_transition 0.8 [current_design]
