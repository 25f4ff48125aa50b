# ===========================================================================
# common.sdc      constraints shared by the func and shift modes
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock margins
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.04 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6  [get_clocks fab_clk]
set_clock_uncertainty -hold  0.04 [get_clocks fab_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port drivers, loads and limits
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.2 [current_design]

# ---------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]

# ---------------------------------------------------------------------------
# Channel interface (core_clk)
# ---------------------------------------------------------------------------

set channel_in [get_ports {ch_ctx[*] ch_edge_valid[*] ch_edge_pol[*] ch_edge_meas[*] ch_edge_prog[*]}]
set_input_delay {*}$core_outside -max 3.5 $channel_in
set_input_delay {*}$core_outside -min 0.0 $channel_in

set channel_out [get_ports {ch_trim_rise[*] ch_trim_fall[*]}]
set_output_delay {*}$core_outside -max 3.8 $channel_out
set_output_delay {*}$core_outside -min 0.0 $channel_out

# ---------------------------------------------------------------------------
# Vector bus (core_clk)
# ---------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 3.1 [get_ports {vec_in[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {vec_in[*]}]
set_output_delay {*}$core_outside -max 3.1 [get_ports {vec_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {vec_out[*]}]

# ---------------------------------------------------------------------------
# AHB-Lite slave (fab_clk)
# ---------------------------------------------------------------------------

set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                       ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_outside -max 9.0 $ahb_in
set_input_delay {*}$fab_outside -min 0.0 $ahb_in

set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fab_outside -max 9.0 $ahb_out
set_output_delay {*}$fab_outside -min 0.0 $ahb_out

# ---------------------------------------------------------------------------
# Clock domain crossings and reset inputs
# ---------------------------------------------------------------------------

# Bridge toggles cross through synchronizers, with their payload held stable.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Bridge toggles cross through synchronizers, with their payload held stable.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Reset assertion is asynchronous and its release passes a synchronizer.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# Reset pins carry no clock, so they have no hold relation to check.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
