# ===========================================================================
# shift.sdc      scan shift mode constraints of hawkweed_ecs
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The tester runs both clocks at 25 MHz while shifting.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fab_clk  -period 40.0 [get_ports fab_clk]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets inactive while shifting.
set_case_analysis 1 [get_ports {core_rst_n fab_rst_n}]

source [file join [file dirname [info script]] common.sdc]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

set scan_core_in  {}
set scan_core_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend scan_core_in  {*}[get_ports "scan_in\[$chain\]"]
    lappend scan_core_out {*}[get_ports "scan_out\[$chain\]"]
}
set scan_fab_in  [get_ports {scan_in[23]}]
set scan_fab_out [get_ports {scan_out[23]}]

set_input_delay  {*}$core_outside -max 10.0 $scan_core_in
set_input_delay  {*}$core_outside -min 0.0  $scan_core_in
set_output_delay {*}$core_outside -max 10.0 $scan_core_out
set_output_delay {*}$core_outside -min 0.0  $scan_core_out

set_input_delay  {*}$fab_outside  -max 10.0 $scan_fab_in
set_input_delay  {*}$fab_outside  -min 0.0  $scan_fab_in
set_output_delay {*}$fab_outside  -max 10.0 $scan_fab_out
set_output_delay {*}$fab_outside  -min 0.0  $scan_fab_out
