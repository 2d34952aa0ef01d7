# ------------------------------------------------------------------
# scan_enable_timing.tcl : scan_en and test_mode timed in scan shift
# ------------------------------------------------------------------

source flow/settings.tcl
set test_ports {scan_en test_mode}

foreach name {CHECKS_DEF CHECKS_SPEF CHECKS_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "scan enable timing: $name is not set"
    }
}
foreach name {CHECKS_DEF CHECKS_SPEF} {
    if {![file readable $::env($name)]} {
        error "scan enable timing: $::env($name) cannot be read"
    }
}
set corner $::env(CHECKS_CORNER)
if {$corner ni {SS FF}} {
    error "scan enable timing: CHECKS_CORNER is $corner, not SS or FF"
}

# ------------------------------------------------------------------
# design at one corner
# ------------------------------------------------------------------

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
foreach lib [concat [set ${corner}_LIB_FILES] $MACRO_LIB_FILES] {
    read_liberty $lib
}
read_def $::env(CHECKS_DEF)
foreach name $test_ports {
    if {[llength [get_ports -quiet $name]] != 1} {
        error "scan enable timing: $::env(CHECKS_DEF) has no port $name"
    }
}

# Any message while a file is read stops the run, since a SPEF of
# another layout only warns about the nets it can't find. The command
# goes in as a list because OpenROAD runs the body in a scope of its own.
proc read_quietly {command} {
    with_output_to_variable messages $command
    puts -nonewline $messages
    if {[regexp -line {^\[(WARNING|ERROR) } $messages]} {
        error "scan enable timing: '$command' gave the messages above"
    }
}
read_quietly [list read_spef $::env(CHECKS_SPEF)]

# The sign-off SPEF leaves unused macro and cell outputs unannotated,
# so only the drivers on the timed paths are checked against this list.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp -line {^Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
    puts $annotation
    error "scan enable timing: no count of unannotated drivers"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    if {[regexp {^\s+(\S.*)$} $line -> pin]} {
        dict set unannotated [string map {\\ {}} $pin] 1
    }
}

# time unit
with_output_to_variable units { report_units }
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
    error "scan enable timing: the time unit is not 1ps\n$units"
}
proc ps {seconds} { expr {$seconds * 1e12} }

# ------------------------------------------------------------------
# shift mode with the test pins free
# ------------------------------------------------------------------

# The shift constraints hold both pins at 1 and give them the north edge
# budget. The case analysis is lifted here, so that their changes are
# timed from that budget like any other north input.
set ::clock_tree_built 1
read_quietly [list read_sdc $SHIFT_SDC_FILE]
if {[llength [all_clocks]] != 1} {
    error "scan enable timing: $SHIFT_SDC_FILE gave [llength [all_clocks]] clocks, not one"
}
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $test_ports]

set file [open $SHIFT_SDC_FILE]
set shift_text [read $file]
close $file
if {![regexp -line {^set\s+north_ps\s+([0-9.]+)\s*$} $shift_text -> north_ps]} {
    error "scan enable timing: $SHIFT_SDC_FILE sets no north_ps budget"
}
set budget_copy [file tempfile budget_file .sdc]
close $budget_copy
write_sdc -no_timestamp -digits 4 $budget_file
set file [open $budget_file]
set written [read $file]
close $file
file delete $budget_file
foreach name $test_ports {
    if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]] ne "X"} {
        error "scan enable timing: $name is still held constant"
    }
    foreach limit {max min} expected [list $north_ps 0] {
        if {![regexp -line "^set_input_delay (\\S+) -clock \\\[get_clocks \\{clk\\}\\\] -$limit .*\\\[get_ports \\{$name\\}\\\]\$" \
                  $written -> delay]} {
            error "scan enable timing: $name has no $limit input delay on clk"
        }
        if {abs($delay - $expected) > 0.01} {
            error "scan enable timing: $name has a $limit input delay of $delay ps, not $expected ps"
        }
        set input_delay($name,$limit) $delay
    }
}

# ------------------------------------------------------------------
# endpoints of each pin
# ------------------------------------------------------------------

# Endpoints are grouped by cell family and pin, for example SDFH/SE for
# the scan flops and ICG/SE for the clock gates.
proc endpoint_class {pin} {
    set cells [get_cells -quiet -of_objects $pin]
    if {![llength $cells]} { return port }
    set cell [get_property $cells ref_name]
    if {![regexp {^([A-Z]+?)x} $cell -> family]} { set family $cell }
    return $family/[get_property $pin lib_pin_name]
}

# The external arrival at a port, its input delay on the reference
# register's clock, before the driving cell of the constraints.
proc port_arrival {name limit} {
    set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
    set arrival [ps [[sta::vertex_worst_arrival_path $vertex $limit] arrival]]
    if {![string is double -strict $arrival]} {
        error "scan enable timing: no $limit arrival at the port $name"
    }
    return $arrival
}

# One path to every endpoint, setup and hold, so its delay is that of
# the endpoint's worst transition. The delay is counted from the
# external arrival, so it holds the driving cell.
proc port_endpoints {name limit} {
    set found {}
    set ends [find_timing_paths -from [get_ports $name] -path_delay $limit \
                  -group_path_count 1000000 -endpoint_path_count 1]
    set outside [port_arrival $name $limit]
    foreach end $ends {
        set pin [[$end vertex] pin]
        set label [get_full_name $pin]
        foreach driver [[$end path] pins] {
            if {[dict exists $::unannotated [get_full_name $driver]]} {
                error "scan enable timing: [get_full_name $driver] on the path to $label has no parasitics"
            }
        }
        set start [[$end path] start_path]
        if {[get_full_name [$start pin]] ne $name} {
            error "scan enable timing: the path to $label starts at [get_full_name [$start pin]], not at $name"
        }
        set slack [ps [$end slack]]
        set arrival [ps [$end data_arrival_time]]
        foreach value [list $slack $arrival] {
            if {![string is double -strict $value]} {
                error "scan enable timing: no slack or arrival on the path to $label"
            }
        }
        dict set found $label [list [endpoint_class $pin] $slack [expr {$arrival - $outside}]]
    }
    return $found
}

set faults {}
set summary {}
foreach name $test_ports {
    set setup [port_endpoints $name max]
    set hold  [port_endpoints $name min]
    if {![dict size $setup] || ![dict size $hold]} {
        error "scan enable timing: $name reaches no timed endpoint"
    }
    if {[lsort [dict keys $setup]] ne [lsort [dict keys $hold]]} {
        error "scan enable timing: $name has different setup and hold endpoints"
    }
    set late_start  [port_arrival $name max]
    set early_start [port_arrival $name min]

    # Figures of every endpoint class and of the port as a whole.
    set classes [lsort -unique [lmap {label entry} $setup { lindex $entry 0 }]]
    foreach class [concat all $classes] {
        set labels [lsort [lmap {label entry} $setup {
            if {$class ne "all" && [lindex $entry 0] ne $class} continue
            set label
        }]]
        set worst_setup {}
        set worst_hold {}
        set late {}
        set early {}
        foreach label $labels {
            lassign [dict get $setup $label] -> slack delay
            if {![llength $worst_setup] || $slack < [lindex $worst_setup 0]} { set worst_setup [list $slack $label] }
            lappend late $delay
            lassign [dict get $hold $label] -> slack delay
            if {![llength $worst_hold] || $slack < [lindex $worst_hold 0]} { set worst_hold [list $slack $label] }
            lappend early $delay
        }
        set key [string tolower [string map {/ _} ${name}_$class]]
        set late_min  [tcl::mathfunc::min {*}$late]
        set late_max  [tcl::mathfunc::max {*}$late]
        set early_min [tcl::mathfunc::min {*}$early]
        set early_max [tcl::mathfunc::max {*}$early]
        puts [format "METRIC %s_endpoints %d" $key [llength $labels]]
        puts [format "METRIC %s_setup_slack_ps %.1f %s" $key {*}$worst_setup]
        puts [format "METRIC %s_hold_slack_ps %.1f %s" $key {*}$worst_hold]
        puts [format "METRIC %s_late_from_port_ps %.1f %.1f" $key $late_min $late_max]
        puts [format "METRIC %s_early_from_port_ps %.1f %.1f" $key $early_min $early_max]
        puts [format "METRIC %s_spread_ps %.1f" $key [expr {$late_max - $late_min}]]
        lappend summary [format "%-20s %6d %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" \
                             $name/$class [llength $labels] [lindex $worst_setup 0] [lindex $worst_hold 0] \
                             $late_min $late_max $early_min $early_max [expr {$late_max - $late_min}]]
        foreach kind {setup hold} worst [list $worst_setup $worst_hold] {
            if {[lindex $worst 0] < 0} {
                lappend faults [format "%s %s slack %.1f ps at %s" $name $kind {*}$worst]
            }
        }
    }
    puts [format "%s arrives at its port at %.1f ps late and %.1f ps early, with input delays of %.1f and %.1f ps" \
              $name $late_start $early_start $input_delay($name,max) $input_delay($name,min)]

    # Every scan flop and clock gate takes its scan enable from scan_en,
    # apart from the spare flops, whose enable is tied low.
    if {$name eq "scan_en"} {
        foreach {family pin} {SDFH SE ICG SE} {
            set cells [llength [lsearch -all -inline -not -glob \
                [lmap cell [get_cells -quiet -filter "ref_name =~ ${family}x*" *] { get_full_name $cell }] spare_*]]
            set timed [llength [lmap {label entry} $setup {
                if {[lindex $entry 0] ne "$family/$pin"} continue
                set label
            }]]
            puts [format "METRIC scan_en_%s_cells %d" [string tolower $family] $cells]
            if {$timed != $cells} {
                lappend faults "scan_en reaches $timed $pin pins of $cells $family cells"
            }
        }
    }
}

# ------------------------------------------------------------------
# summary
# ------------------------------------------------------------------

puts "\nshift mode, corner $corner, $::env(CHECKS_DEF), $::env(CHECKS_SPEF)"
puts "slack in ps, delays in ps from the port's external arrival, late for setup and early for hold"
puts [format "%-20s %6s %8s %7s %7s %7s %7s %7s %7s" endpoints count setup hold late_lo late_hi early_lo early_hi spread]
puts [join $summary \n]
if {[llength $faults]} {
    foreach fault $faults { puts "SCAN ENABLE TIMING FAIL $fault" }
    exit 1
}
puts "SCAN ENABLE TIMING PASS $corner"
