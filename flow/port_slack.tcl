# ===========================================================================
# port_slack.tcl       every port's worst slack in a sign-off run's timing
# ===========================================================================

# One mode and corner a session, from what the sign-off run timed: its
# netlist, its parasitics of the corner and the constraints as it applied
# them (write_sdc of its session), with the kit's Liberty of the corner.
# Writes PORT_SLACK: port, direction, worst setup slack in ns, then worst
# hold slack; an untimed port reads as INF, a clock's port as CLOCK.
set design  $env(DESIGN)
set run_dir $env(SIGNOFF_RUN)
set corner  $env(CORNER)
set mode    $env(MODE)
set full    $env(CORNER_NAME)

read_liberty $env([string toupper $corner]_LIB)
foreach lib $env(MACRO_[string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_verilog $run_dir/layout/final.v
link_design $design
read_spef $run_dir/parasitics/$full.spef
# The run wrote its constraints in ns, fF and kohm.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $run_dir/timing/$mode/$full/effective.sdc

set scenes [sta::scenes]
if {[llength $scenes] != 1} {
    error "port_slack: [llength $scenes] scenes loaded, one expected"
}
# A clock's own port is written as such. Every other port gets the worst
# slack of the paths that start at it (an input) or end at it (an output),
# and a port with no such path reads as INF.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
proc worst_slack {port direction side} {
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $from_to $port -path_delay $side -group_path_count 1 -unique_paths_to_endpoint]
    set worst INF
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set out [open $env(PORT_SLACK) w]
foreach port [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$port in $clock_ports} {
        puts $out "$port\t$direction\tCLOCK\tCLOCK"
        continue
    }
    puts $out "$port\t$direction\t[worst_slack $object $direction max]\t[worst_slack $object $direction min]"
}
close $out
puts "port_slack: $mode $corner written"
