# ------------------------------------------------------------------
# port_timing.tcl : port slacks of the block and of its model
# ------------------------------------------------------------------

# FLOW_SIDE block times the routed netlist with its SPEF and the mode's
# constraints, as the sign-off does, and writes the top-level netlist
# and constraints for the model. FLOW_SIDE model times FLOW_MODEL in
# that top. Both write one line for each port and arc kind.
source flow/settings.tcl
source flow/checks.tcl
set corner $::env(FLOW_CORNER)
set mode   $::env(FLOW_MODE)
set side   $::env(FLOW_SIDE)
set views  $::env(FLOW_VIEWS)
set suffix [dict get {slow ss fast ff} $corner]
set timing $views/timing
if {[info exists ::env(FLOW_TIMING)]} {
    set timing $::env(FLOW_TIMING)
}
set name   ${mode}_$suffix

proc ps {seconds} { sta::time_sta_ui $seconds }

# Early and late arrival of the rising clock at a pin.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "port timing: no rising clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

# Arrival property of a port or pin, in ps. A timer without the property
# raises an error, and an unconstrained side reads INF: both stop the run.
proc arrival {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || [string match -nocase *inf* $value] \
            || [string match -nocase *nan* $value]} {
        error "port timing: $property of [get_full_name $object] is '$value', not a time"
    }
    return $value
}

proc net_loads {port} {
    get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"
}

# ------------------------------------------------------------------
# design
# ------------------------------------------------------------------

if {$side eq "block"} {
    set libraries [dict get {slow SS_LIB_FILES fast FF_LIB_FILES} $corner]
    foreach lib [concat [set $libraries] $MACRO_LIB_FILES] {
        read_liberty $lib
    }
    read_verilog $views/$DESIGN_NAME.v
    link_design $DESIGN_NAME
    set spef $views/${DESIGN_NAME}_$suffix.spef
    if {[info exists ::env(FLOW_SPEF)]} {
        set spef $::env(FLOW_SPEF)
    }
    read_spef $spef
    set ::clock_tree_built 1
    read_checked_sdc [dict get [list func $SDC_FILE shift $SHIFT_SDC_FILE] $mode]
} else {
    # FLOW_TOP names another top netlist, one that instantiates the
    # model under another cell name.
    set top_netlist $timing/top.v
    if {[info exists ::env(FLOW_TOP)]} {
        set top_netlist $::env(FLOW_TOP)
    }
    read_liberty $::env(FLOW_MODEL)
    read_verilog $top_netlist
    link_design ${DESIGN_NAME}_top
    read_checked_sdc $timing/top_$name.sdc
}
set output [open $timing/${side}_$name.tsv w]

# ------------------------------------------------------------------
# constraints of the model's top
# ------------------------------------------------------------------

# The top takes the block's own constraints as written, with every budget
# counted from the mean register arrival instead of the reference
# register, the block's port slews in place of its drivers, and no
# derate, which the model's arcs already hold.
if {$side eq "block"} {
    set mean [mean_clock_arrival clk]
    write_sdc -no_timestamp -digits 4 $timing/block_$name.sdc
    set file [open $timing/block_$name.sdc]
    set text [string map [list "\\\n" ""] [read $file]]
    close $file

    set top {}
    set reference {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{clk\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] (\[get_ports \{\S+\}\])$} \
                 $line -> direction budget side_flag pin ports]} {
            set shift [expr {$direction eq "input" ? $mean : -$mean}]
            lappend top [format "set_%s_delay %.4f -clock \[get_clocks {clk}\] -%s -add_delay %s" \
                             $direction [expr {$budget + $shift}] $side_flag $ports]
            dict set reference $pin 1
        } elseif {[regexp {^(create_clock|set_clock_uncertainty|set_max_delay|set_false_path|set_case_analysis|set_load) } $line]} {
            lappend top $line
        } elseif {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> limit factor]} {
            set derate($limit) $factor
        } elseif {![regexp {^(current_design|set_propagated_clock|set_driving_cell|set_timing_derate|set_max_fanout) } $line]} {
            error "port timing: no rule for the constraint '$line'"
        }
    }
    if {![info exists derate(early)] || ![info exists derate(late)]} {
        error "port timing: the constraints set no derate on every cell and net"
    }
    if {[dict size $reference] != 1} {
        error "port timing: the budgets name [dict size $reference] reference pins, not one"
    }
    set reference [get_pins [dict keys $reference]]
    lappend top "set_propagated_clock \[get_clocks {clk}\]"
    foreach port [get_ports *] {
        if {[get_property $port direction] ne "input"} continue
        foreach edge {rise fall} {
            foreach limit {max min} {
                lappend top [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" \
                                 $edge $limit [get_property $port slew_${limit}_$edge] [get_full_name $port]]
            }
        }
    }
    set file [open $timing/top_$name.sdc w]
    puts $file [join $top \n]
    close $file

    # The top's netlist: one instance, every port joined by its name.
    set directions {}
    set bits {}
    foreach port [get_ports *] {
        set base [get_full_name $port]
        if {[regexp {^(.+)\[(\d+)\]$} $base -> base bit]} {
            dict lappend bits $base $bit
        }
        dict set directions $base [get_property $port direction]
    }
    set declarations {}
    set connections {}
    foreach base [lsort [dict keys $directions]] {
        set range ""
        if {[dict exists $bits $base]} {
            set indices [lsort -integer [dict get $bits $base]]
            set range "\[[lindex $indices end]:[lindex $indices 0]\] "
        }
        lappend declarations "  [dict get $directions $base] $range$base;"
        lappend connections "    .$base\($base\)"
    }
    set file [open $timing/top.v w]
    puts $file "module ${DESIGN_NAME}_top ([join [lsort [dict keys $directions]] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $DESIGN_NAME u_block (\n[join $connections ",\n"]\n  );"
    puts $file "endmodule"
    close $file
}

# ------------------------------------------------------------------
# clock figures
# ------------------------------------------------------------------

# The margins of the model follow from these: the reference register's
# clock, the mean register arrival and the delay of the constraints'
# drivers at the clk port and at the data ports.
if {$side eq "block"} {
    lassign [clock_arrival $reference] early late
    puts $output "figure\tperiod\t[ps [[lindex [get_clocks clk] 0] period]]"
    puts $output "figure\tderate_early\t$derate(early)"
    puts $output "figure\tderate_late\t$derate(late)"
    puts $output "figure\tmean\t$mean"
    puts $output "figure\treference_early\t$early"
    puts $output "figure\treference_late\t$late"
    set clock_early {}
    set clock_late {}
    foreach pin [net_loads [get_ports clk]] {
        lassign [clock_arrival $pin] early late
        lappend clock_early $early
        lappend clock_late $late
    }
    puts $output "figure\tclock_port_early\t[tcl::mathfunc::min {*}$clock_early]"
    puts $output "figure\tclock_port_late\t[tcl::mathfunc::max {*}$clock_late]"
}

# ------------------------------------------------------------------
# ports
# ------------------------------------------------------------------

# Worst path of each port and side. An input's arc is the check at its
# end, an output's the data arrival. A bound of set_max_delay counts as
# its own kind, since it has no capture clock.
set clock_ports [lmap source [get_property [get_clocks clk] sources] { get_full_name $source }]
set drivers_max {}
set drivers_min {}
set bound_clocks {}
set credits {max {} min {}}
foreach port [get_ports *] {
    set label     [get_full_name $port]
    if {$label in $clock_ports} continue
    set direction [get_property $port direction]
    puts $output "port\t$label"
    if {$direction eq "input" && [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        puts $output "constant\t$label"
        continue
    }
    foreach limit {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $limit -group_path_count 1 -sort_by_slack]
        } else {
            set ends [find_timing_paths -to $port -path_delay $limit -group_path_count 1 -sort_by_slack]
        }
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        if {$direction eq "input"} {
            set kind [dict get {max setup min hold} $limit]
            if {[$end is_path_delay]} { set kind bound }
            set arc [ps [$end margin]]
        } else {
            set kind [dict get {max latest min earliest} $limit]
            set arc [ps [$end data_arrival_time]]
        }
        puts $output [format "arc\t%s\t%s\t%.4f\t%.4f" $label $kind [ps [$end slack]] $arc]

        # The delay from the port to its first cell: the constraints'
        # driver and the port's wire.
        if {$side eq "block" && $direction eq "input"} {
            set start [arrival $port arrival_${limit}_rise]
            foreach pin [net_loads $port] {
                foreach edge {rise fall} {
                    lappend drivers_$limit [expr {[arrival $pin arrival_${limit}_$edge] - $start}]
                }
            }
        }

        # The writer counts the capture clock into the arc of a bound,
        # which the bound itself ignores.
        if {$side eq "block" && $kind eq "bound"} {
            foreach pin [get_pins -of_objects [get_cells -of_objects [[$end vertex] pin]]] {
                if {[sta::is_clock $pin]} { lappend bound_clocks [lindex [clock_arrival $pin] 0] }
            }
        }

        # Every path to an output, for the least clock path that it shares
        # with the reference register.
        if {$side eq "block" && $direction eq "output"} {
            foreach path [find_timing_paths -to $port -path_delay $limit -group_path_count 10000 \
                              -endpoint_path_count 10000] {
                dict lappend credits $limit [expr {abs([ps [$path check_crpr]])}]
            }
        }
    }
}
if {$side eq "block"} {
    puts $output "figure\tdriver_late\t[tcl::mathfunc::max {*}$drivers_max]"
    puts $output "figure\tdriver_early\t[tcl::mathfunc::min {*}$drivers_min]"
    puts $output "figure\tshared_latest\t[tcl::mathfunc::min {*}[dict get $credits max]]"
    puts $output "figure\tshared_earliest\t[tcl::mathfunc::min {*}[dict get $credits min]]"
    if {[llength $bound_clocks]} {
        puts $output "figure\tbound_clock_early\t[tcl::mathfunc::max {*}$bound_clocks]"
    }
}
close $output
