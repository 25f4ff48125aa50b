# ===========================================================================
# clock_report.tcl      clock insertion delay and skew, one corner
# ===========================================================================

source flow/settings.tcl
source flow/reports.tcl
set corner     $env(CORNER)
set layout_dir $env(LAYOUT_DIR)

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------

read_db $layout_dir/$env(DESIGN).odb
read_liberty $env([string toupper $corner]_LIB)
foreach lib $env(MACRO_[string toupper $corner]_LIBS) {
    read_liberty $lib
}
source $env(PLATFORM_DIR)/setRC.tcl
read_spef $layout_dir/$corner.spef
load_mode func

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# The rising edge at a clock pin, midway between early and late. The 5%
# derates are symmetric, so this is the arrival without derate, as the
# port budgets take it.
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e20} { return "" }
    expr {($early + $late) / 2}
}

# Register clock pins of a clock. The SRAMs are counted apart, and clock
# gates drive a clock of their own and are no sinks.
proc register_pins {clock} {
    global bank_master grid_master
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in [list $bank_master $grid_master]} continue
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gate 1 }
        }
        if {!$gate} { lappend pins $pin }
    }
    return $pins
}

proc macro_pins {master} {
    global block
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        foreach name {A_CLK B_CLK} {
            lappend pins [get_pins "[$inst getName]/$name"]
        }
    }
    return $pins
}

# Minimum, mean and maximum over the pins, and their spread
proc arrival_row {label pins} {
    set values {}
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} { lappend values $arrival }
    }
    if {![llength $values]} { return [format "%-24s %6d %9s %9s %9s %9s" $label 0 - - - -] }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "%-24s %6d %9.3f %9.3f %9.3f %9.3f" $label [llength $values] $low $mean $high [expr {$high - $low}]
}

proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    expr {$total / $count}
}

# ---------------------------------------------------------------------------
# Bank branches
# ---------------------------------------------------------------------------

# Walks back from a bank's clock pin through the branch buffers that the
# clock tree stage named bank_clock_N_STAGE. Returns the buffer count and
# the tree net that the branch taps.
proc bank_branch {inst} {
    set net [[$inst findITerm A_CLK] getNet]
    set buffers 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match bank_clock_* [$driver getName]]} break
        incr buffers
        set net [[$driver findITerm A] getNet]
    }
    list $buffers [$net getName]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set out [open $env(CLOCK_REPORT) w]
puts $out "clock arrivals of $layout_dir at the $corner corner, mode func, ns"
puts $out "rising edge at the pin, midway between early and late, from the clock port"

set core_registers [register_pins core_clk]
set fab_registers  [register_pins fab_clk]
set grid_pins      [macro_pins $grid_master]
set bank_pins      [macro_pins $bank_master]

puts $out ""
puts $out [format "%-24s %6s %9s %9s %9s %9s" sinks pins min mean max skew]
puts $out [arrival_row "core_clk registers" $core_registers]
puts $out [arrival_row "core_clk grid SRAMs" $grid_pins]
puts $out [arrival_row "core_clk bank SRAMs" $bank_pins]
puts $out [arrival_row "fab_clk registers" $fab_registers]

set register_mean [mean_arrival $core_registers]
puts $out ""
puts $out [format "bank clocks against the core_clk register mean of %.3f ns" $register_mean]
puts $out [format "%-32s %9s %9s %9s %8s  %s" bank A_CLK B_CLK ahead buffers "tapped net"]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set name [get_full_name [get_cells -of_objects [get_pins "[$inst getName]/A_CLK"]]]
    set a_clk [clock_arrival [get_pins $name/A_CLK]]
    set b_clk [clock_arrival [get_pins $name/B_CLK]]
    lassign [bank_branch $inst] buffers tap
    puts $out [format "%-32s %9.3f %9.3f %9.3f %8d  %s" $name $a_clk $b_clk \
        [expr {$register_mean - ($a_clk + $b_clk) / 2}] $buffers $tap]
}
close $out
