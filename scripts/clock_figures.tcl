# ------------------------------------------------------------------
# clock_figures.tcl : insertion delay and skew of clk at one corner
# ------------------------------------------------------------------

# One corner a session (CHECKS_CORNER slow or fast), since with both
# loaded the fast corner's clock arrivals take slow delays. Reads the
# routed DEF (CHECKS_DEF), that corner's parasitics (CHECKS_SPEF) and the
# functional constraints of the configuration (SDC_FILE of the flow
# settings), and prints the earliest and latest arrival of clk at a
# register clock pin (clock gates apart) and at a macro clock pin, and
# the spread of the registers' arrivals, which is the skew between the
# block's earliest and latest register. The timer's own skew report is
# left out: it takes a clock gate's clock pin for a register. Rising
# edges only: every register of the block takes the rising edge. The
# mean insertion averages the late arrivals of all those registers, with
# the late derate of the constraints, as the latest arrival does.

source flow/settings.tcl

foreach name {CHECKS_DEF CHECKS_SPEF CHECKS_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock figures: $name is not set"
    }
}
foreach name {CHECKS_DEF CHECKS_SPEF} {
    if {![file readable $::env($name)]} {
        error "clock figures: $name $::env($name) is not readable"
    }
}
set corner $::env(CHECKS_CORNER)
if {$corner ni {slow fast}} {
    error "clock figures: CHECKS_CORNER is $corner, not slow or fast"
}
set label [dict get {slow SS fast FF} $corner]
set libraries [dict get {slow SS_LIB_FILES fast FF_LIB_FILES} $corner]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
foreach lib [concat [set $libraries] $MACRO_LIB_FILES] {
    read_liberty $lib
}
read_def $::env(CHECKS_DEF)
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
read_spef $::env(CHECKS_SPEF)

with_output_to_variable units { report_units }
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
    error "clock figures: the timer does not report time in ps\n$units"
}

# arrivals at the register clock pins, macros apart
set earliest {}
set latest {}
set arrival_sum 0.0
set registers 0
set macros 0
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    set early   [get_property $pin arrival_min_rise]
    if {$arrival eq "" || $early eq ""} continue
    incr registers
    set arrival_sum [expr {$arrival_sum + $arrival}]
    if {$earliest eq "" || $early < $earliest} { set earliest $early }
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
}
if {$registers == 0} {
    error "clock figures: no register clock pin has a clock arrival"
}
set macro_latest {}
set macro_earliest {}
foreach pin [get_pins *.u_macro/clk] {
    set arrival [get_property $pin arrival_max_rise]
    set early   [get_property $pin arrival_min_rise]
    if {$arrival eq "" || $early eq ""} continue
    incr macros
    if {$macro_earliest eq "" || $early < $macro_earliest} { set macro_earliest $early }
    if {$macro_latest eq "" || $arrival > $macro_latest} { set macro_latest $arrival }
}

puts "clock figures at $label ($corner), in ps, on $::env(CHECKS_SPEF)"
puts [format "METRIC clock_registers %d" $registers]
puts [format "METRIC clock_insertion_min_ps %.1f" $earliest]
puts [format "METRIC clock_insertion_max_ps %.1f" $latest]
puts [format "METRIC clock_arrival_spread_ps %.1f" [expr {$latest - $earliest}]]
puts [format "METRIC clock_insertion_mean_ps %.2f" [expr {$arrival_sum / $registers}]]
if {$macros > 0} {
    puts [format "METRIC clock_macros %d" $macros]
    puts [format "METRIC clock_macro_insertion_min_ps %.1f" $macro_earliest]
    puts [format "METRIC clock_macro_insertion_max_ps %.1f" $macro_latest]
}
puts "CLOCK FIGURES DONE"
