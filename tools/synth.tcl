# ===========================================================================
# synth.tcl      gatesyn synthesis of hawkweed_ecs
# ===========================================================================

# ---------------------------------------------------------------------------
# Settings from the make include
# ---------------------------------------------------------------------------

set top          $env(DESIGN)
set rtl_list     $env(RTL_LIST)
set sdc_file     $env(SYNTH_SDC)
set netlist      $env(SYNTH_NETLIST)
set stages_dir   $env(SYNTH_STAGES)
set report_dir   $env(SYNTH_REPORTS)
set_thread_count $env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The slow cells come first, since the first library sets the units.
read_liberty $env(SLOW_LIB)
foreach lib $env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)

# The platform's bans, but for sg13g2_slgcp_1, which ecs_clock_gate
# instantiates. No clock gate is inferred, so it stands only where the RTL
# puts it. Scan flops are barred too, so that every register maps to a
# plain flop that the layout swaps for sg13g2_sdfrbp_1.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2
              sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

proc read_file_list {path} {
    set base [file dirname $path]
    set files {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        set line [string trim [regsub {(//|#).*$} $line ""]]
        if {$line eq ""} continue
        foreach word $line {
            if {[file pathtype $word] eq "relative" && ![file exists $word]} {
                set word [file join $base $word]
            }
            lappend files $word
        }
    }
    close $handle
    return $files
}

read_rtl -top $top {*}[read_file_list $rtl_list]

# A build with every module kept serves only the report by module.
if {[info exists env(SYNTH_KEEP_HIERARCHY)] && $env(SYNTH_KEEP_HIERARCHY)} {
    set_keep_hierarchy -all
}

# ---------------------------------------------------------------------------
# Register policy
# ---------------------------------------------------------------------------

# Registers keep their names and are not joined or dropped when they are
# constant or equal after reset, so that the logic checks can pair them with
# the RTL. This costs about 5% more cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Constraints and clock gates
# ---------------------------------------------------------------------------

# A variant's constraints source the project's shared ones.
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc_file

# An instantiated gate whose enable is constant would otherwise be removed.
# The filter warns (SDC-002) that registers have no cell yet, which does
# not matter for a library cell.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] instantiated clock gates kept"

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

file mkdir $report_dir
file delete -force $stages_dir
synthesize -stages $stages_dir

report_results                > $report_dir/results.rpt
report_cell_usage             > $report_dir/cell_usage.rpt
report_design_area            > $report_dir/area.rpt
report_checks -path_count 20  > $report_dir/checks.rpt
report_wns                    > $report_dir/wns.rpt
report_tns                    > $report_dir/tns.rpt

write_netlist $netlist
