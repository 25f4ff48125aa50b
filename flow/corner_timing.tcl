# ===========================================================================
# corner_timing.tcl      extracted timing of the final layout, one corner
# ===========================================================================

source flow/settings.tcl
source flow/reports.tcl
set corner    $env(CORNER)
set final_dir $env(FINAL_DIR)
set reports   $final_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------

# One corner a session: with both loaded, a view of one corner can take
# the other's clock arrivals.
read_db $final_dir/$env(DESIGN).odb
read_liberty $env([string toupper $corner]_LIB)
foreach lib $env(MACRO_[string toupper $corner]_LIBS) {
    read_liberty $lib
}
source $env(PLATFORM_DIR)/setRC.tcl
read_spef $final_dir/$corner.spef

# ---------------------------------------------------------------------------
# Slack by mode
# ---------------------------------------------------------------------------

report_timing_summary $reports _$corner $corner
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$corner.rpt
report_clock_latency -digits 3 > $reports/clock_latency_$corner.rpt

# ---------------------------------------------------------------------------
# Margins of the production stepping
# ---------------------------------------------------------------------------

report_hold_histogram $reports/hold_histogram_func_$corner.rpt $eco_hold_uncertainty
load_mode shift
report_hold_histogram $reports/hold_histogram_shift_$corner.rpt $eco_hold_uncertainty
load_mode func
report_slow_nets $reports/slow_nets_$corner.rpt $eco_max_transition
