# ===========================================================================
# func.sdc      functional mode, 150 MHz speed grade of hawkweed_ecs
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk -period 6.667 [get_ports core_clk]
create_clock -name fab_clk  -period 20.0  [get_ports fab_clk]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so resets pass their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] .. constraints common.sdc]

# ---------------------------------------------------------------------------
# Speed grade margins
# ---------------------------------------------------------------------------

set_clock_uncertainty -hold 0.06 [get_clocks core_clk]
set_clock_uncertainty -hold 0.06 [get_clocks fab_clk]
set_max_transition 0.8 [current_design]

# The crossing and reset bounds are one core period, as in the base.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 6.667 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# The chains carry no data here. Their ports keep the share of the period
# that they have in shift mode (10 ns of 40 ns), so they stay timed.
set scan_core_in  {}
set scan_core_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend scan_core_in  {*}[get_ports "scan_in\[$chain\]"]
    lappend scan_core_out {*}[get_ports "scan_out\[$chain\]"]
}
set scan_fab_in  [get_ports {scan_in[23]}]
set scan_fab_out [get_ports {scan_out[23]}]

set_input_delay  {*}$core_outside -max 1.667 $scan_core_in
set_input_delay  {*}$core_outside -min 0.0   $scan_core_in
set_output_delay {*}$core_outside -max 1.667 $scan_core_out
set_output_delay {*}$core_outside -min 0.0   $scan_core_out

set_input_delay  {*}$fab_outside  -max 5.0   $scan_fab_in
set_input_delay  {*}$fab_outside  -min 0.0   $scan_fab_in
set_output_delay {*}$fab_outside  -max 5.0   $scan_fab_out
set_output_delay {*}$fab_outside  -min 0.0   $scan_fab_out
