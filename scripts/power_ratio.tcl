# ------------------------------------------------------------------
# power_ratio.tcl : idle over workload standard cell power
# ------------------------------------------------------------------

source flow/settings.tcl
set ratio_limit_pct 12.0

foreach name {CHECKS_DEF CHECKS_IDLE_SAIF CHECKS_LOAD_SAIF CHECKS_SCOPE CHECKS_SOURCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power ratio: $name is not set"
    }
}
foreach name {CHECKS_DEF CHECKS_IDLE_SAIF CHECKS_LOAD_SAIF} {
    if {![file readable $::env($name)]} {
        error "power ratio: $::env($name) cannot be read"
    }
}

# ------------------------------------------------------------------
# design at the typical corner
# ------------------------------------------------------------------

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
foreach lib [concat $TT_LIB_FILES $MACRO_LIB_FILES] {
    read_liberty $lib
}
read_def $::env(CHECKS_DEF)
read_sdc $SDC_FILE

# Before the clock tree the clk net holds hundreds of clock pins, and
# propagated slews on it would lie far beyond the tables. The clocks
# then stay ideal, and clock nets carry their pin capacitance alone.
set tree_cells 0
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    if {[regexp {^(BUF|INV|CLKBUF|HB)} [[[$iterm getInst] getMaster] getName]]} { incr tree_cells }
}
if {$tree_cells > 0} {
    set_propagated_clock [all_clocks]
    set clocks "propagated through the tree"
} else {
    set clocks "ideal without a clock tree, so clock nets have no wire capacitance"
}

# parasitics
if {[info exists ::env(CHECKS_SPEF)] && $::env(CHECKS_SPEF) ne ""} {
    read_spef $::env(CHECKS_SPEF)
    set parasitics "extracted ($::env(CHECKS_SPEF))"
} else {
    source $PLATFORM_DIR/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ------------------------------------------------------------------
# power of one window
# ------------------------------------------------------------------

# The net from the clk port has no driving cell in the block, so the
# timer gives its switching power to no group. It is added by hand, at
# the supply of the typical corner, because before the clock tree it
# holds every clock pin of the free-running branch.
proc supply_volts {} {
    foreach lib $::TT_LIB_FILES {
        if {[string match *.gz $lib]} continue
        set handle [open $lib]
        set text [read $handle]
        close $handle
        if {[regexp {voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)} $text -> volts]} {
            return $volts
        }
    }
    error "power ratio: no VDD voltage_map in the typical libraries"
}
set supply [supply_volts]

# capacitance unit
with_output_to_variable units { report_units }
array set farads_per_unit {1fF 1e-15 1pF 1e-12 1nF 1e-9 1ff 1e-15 1pf 1e-12}
if {![regexp -line {^\s*capacitance\s+(\S+)} $units -> cap_unit] || ![info exists farads_per_unit($cap_unit)]} {
    error "power ratio: unknown capacitance unit in\n$units"
}
set cap_scale $farads_per_unit($cap_unit)

proc clock_net_watts {} {
    set farads [expr {[get_property [get_nets -of_objects [get_ports clk]] capacitance] * $::cap_scale}]
    set toggles [lindex [get_property [get_ports clk] activity] 0]
    expr {0.5 * $farads * $::supply * $::supply * $toggles}
}

# Standard cell power is the sum of the sequential, combinational and
# clock groups and the clk port net, so the SRAM macros and pads are
# left out.
proc window_power {label saif} {
    read_saif -scope $::env(CHECKS_SCOPE) $saif
    with_output_to_variable annotation { report_activity_annotation }
    if {![regexp -line {^\s*saif\s+(\d+)} $annotation -> annotated]} {
        puts $annotation
        error "power ratio: no pin of the design took its activity from $saif"
    }
    if {![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]} {
        puts $annotation
        error "power ratio: the annotation report has no count of unannotated pins"
    }

    with_output_to_variable report { report_power -digits 6 }
    puts "\n$label window, activity of $saif"
    puts $report
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^${group}\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts($group)]} {
            error "power ratio: no $group row in the power report"
        }
    }
    set parts [expr {$watts(Sequential) + $watts(Combinational) + $watts(Clock) + $watts(Macro) + $watts(Pad)}]
    if {abs($parts - $watts(Total)) > 1e-3 * $watts(Total)} {
        error "power ratio: the groups add up to $parts W, not the total of $watts(Total) W"
    }
    set clock_net [clock_net_watts]
    set cells [expr {$watts(Sequential) + $watts(Combinational) + $watts(Clock) + $clock_net}]
    puts [format "METRIC %s_annotated_pins %d" $label $annotated]
    puts [format "METRIC %s_unannotated_pins %d" $label $unannotated]
    puts [format "METRIC %s_clock_port_net_mw %.4f" $label [expr {$clock_net * 1e3}]]
    puts [format "METRIC %s_std_cell_power_mw %.4f" $label [expr {$cells * 1e3}]]
    puts [format "METRIC %s_macro_power_mw %.4f" $label [expr {$watts(Macro) * 1e3}]]
    return [list $cells $annotated $unannotated]
}

lassign [window_power idle $::env(CHECKS_IDLE_SAIF)] idle_watts idle_annotated idle_unannotated
lassign [window_power load $::env(CHECKS_LOAD_SAIF)] load_watts load_annotated load_unannotated

# ------------------------------------------------------------------
# ratio
# ------------------------------------------------------------------

puts "\nactivity: $::env(CHECKS_SOURCE)"
puts "parasitics: $parasitics, clocks $clocks, corner TT, constraints $SDC_FILE"
# annotation and limit
set faults {}
foreach label {idle load} annotated [list $idle_annotated $load_annotated] unannotated [list $idle_unannotated $load_unannotated] {
    set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
    puts [format "%s window: %d pins annotated, %d not (%.1f%% annotated)" $label $annotated $unannotated $share]
    if {$share < 95.0} {
        lappend faults [format "only %.1f%% of the pins have activity in the %s window" $share $label]
    }
}
if {$load_watts <= 0.0} {
    lappend faults "no standard cell power in the workload window"
    set ratio_pct 0.0
} else {
    set ratio_pct [expr {100.0 * $idle_watts / $load_watts}]
}
puts [format "METRIC idle_to_load_power_pct %.2f" $ratio_pct]
if {$ratio_pct > $ratio_limit_pct} {
    lappend faults [format "idle power is %.2f%% of the workload's, above %.1f%%" $ratio_pct $ratio_limit_pct]
}

if {[llength $faults]} {
    foreach fault $faults { puts "POWER RATIO FAIL $fault" }
    exit 1
}
puts [format "POWER RATIO PASS %.2f%% at most %.1f%%" $ratio_pct $ratio_limit_pct]
