# ------------------------------------------------------------------
# timing_record.tcl : setup endpoints at SS with path make-up
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl

# ------------------------------------------------------------------
# inputs
# ------------------------------------------------------------------

foreach name {TIMING_DB TIMING_TSV} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing record: $name is not set"
    }
}
set database $::env(TIMING_DB)
set tsv_file $::env(TIMING_TSV)
set spef_file [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : ""}]
set bound_ps  [expr {[info exists ::env(TIMING_BOUND_PS)] ? $::env(TIMING_BOUND_PS) : 100}]

if {![string is double -strict $bound_ps]} {
    error "timing record: TIMING_BOUND_PS is '$bound_ps', not a number"
}
foreach file [concat $database $spef_file $SDC_FILE] {
    if {![file readable $file]} { error "timing record: $file cannot be read" }
}
if {[file extension $database] ni {.odb .def}} {
    error "timing record: $database is neither an .odb nor a .def file"
}

# ------------------------------------------------------------------
# design at the slow corner
# ------------------------------------------------------------------

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
foreach lib [concat $SS_LIB_FILES $MACRO_LIB_FILES] {
    read_liberty $lib
}
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}

set block [ord::get_db_block]
if {$block eq "NULL" || [$block findBTerm clk] eq "NULL"} {
    error "timing record: $database holds no block with a clk port"
}

# A built tree puts a buffer on the clock port's net. Before the tree
# the port drives the root gates, the macros and a few free-running
# registers directly.
set tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[regexp {^(BUF|INV|CLKBUF)} [[[$iterm getInst] getMaster] getName]]} { set tree_built 1 }
}

# Any message while a file is read stops the run, since a SPEF of
# another layout only warns about the nets it cannot find.
proc read_quietly {command} {
    with_output_to_variable messages $command
    puts -nonewline $messages
    if {[regexp -line {^\[(WARNING|ERROR) } $messages]} {
        error "timing record: '$command' gave the messages above"
    }
}

# The port budgets of the constraints count from the mean clock arrival
# of the registers, so the parasitics go in ahead of the constraints. The
# SPEF is read again behind them, because the timer keeps the reduced
# net models that it made for the mean arrival, and the output loads of
# the constraints would not reach those.
if {$tree_built} {
    set ::clock_tree_built 1
}
if {$spef_file ne ""} {
    read_quietly [list read_spef $spef_file]
    set wires "extracted, $spef_file"
} else {
    source $PLATFORM_DIR/setRC.tcl
    set_wire_rc -clock -layer $CTS_WIRE_LAYER
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
    estimate_parasitics -placement
    set wires "estimated from placement"
}
read_checked_sdc $SDC_FILE
if {$tree_built} {
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    set clocks ideal
}
if {$spef_file ne ""} {
    read_quietly [list read_spef $spef_file]
} else {
    estimate_parasitics -placement
}
check_constrained

with_output_to_variable units { report_units }
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
    error "timing record: the time unit is not 1ps\n$units"
}
proc ff {farads} { format %.2f [expr {$farads * 1e15}] }
proc ps {seconds} {
    set value [expr {$seconds * 1e12}]
    format %.2f [expr {abs($value) < 0.005 ? 0.0 : $value}]
}

if {[llength [all_clocks]] != 1} {
    error "timing record: $SDC_FILE gave [llength [all_clocks]] clocks, not one"
}
set period    [[lindex [all_clocks] 0] period]
set period_ps [ps $period]

# setup uncertainty, read back from the timer
set sdc_file $tsv_file.sdc
write_sdc -no_timestamp -digits 4 $sdc_file
set file [open $sdc_file]
set written [read $file]
close $file
file delete $sdc_file
set setup_uncertainty 0.0
foreach line [split $written \n] {
    if {![string match set_clock_uncertainty* $line] || [string match {set_clock_uncertainty -hold *} $line]} continue
    if {![regexp {^set_clock_uncertainty (-setup )?([0-9.]+) } $line -> side value]} {
        error "timing record: cannot read the setup uncertainty in '$line'"
    }
    set setup_uncertainty [expr {$value * 1e-12}]
}
puts "timing record: $database, SS, clock period $period_ps ps, $clocks clocks, wires $wires"

# ------------------------------------------------------------------
# units
# ------------------------------------------------------------------

# Instance names keep the module path of the RTL. Cells that the flow
# adds take names of their own at the top level.
proc unit_of {name} {
    foreach {pattern unit} {
        {^u_decision\.g_lane\[(\d)\]\.u_lane\.}  lane
        {^u_decision\.u_context\.}                context
        {^u_decision\.}                           decision
        {^u_search\.u_(row|column)_bank\.}        search_banks
        {^u_search\.}                             search
        {^u_config\.}                             config
        {^u_buffer_ctrl\.}                        buffer_ctrl
        {^u_readout\.}                            readout
        {^u_decoder\.}                            decoder
        {^u_level_ram\d\.}                        level_ram
        {^u_cost_ram\d\.}                         cost_ram
        {^u_reset_sync\.}                         reset_sync
        {^u_gate_[a-z]+\.}                        root_gates
        {^(clkbuf|clkload)}                       clock_tree
        {^hold\d+$}                               hold_buffers
        {^(input|output)\d+$}                     port_buffers
        {^(rebuffer|split|wire|max_length|load_slew|gate)\d+$} repair
        {^_\d+_$}                                 top
    } {
        if {[regexp $pattern $name -> index]} {
            return [expr {$unit eq "lane" ? "lane$index" : $unit}]
        }
    }
    return other
}

proc is_slvt {cell} { string match *_ASAP7_75t_SL $cell }

# Standard cells by unit, without fill, decap, tap and end cells. The
# database keeps the escapes of bus brackets in instance names.
set unit_cells [dict create]
set unit_slvt  [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
    set unit [unit_of [string map {\\ {}} [$inst getName]]]
    dict incr unit_cells $unit
    dict incr unit_slvt $unit [is_slvt [$master getName]]
}
if {![dict size $unit_cells]} {
    error "timing record: $database holds no standard cells"
}

# ------------------------------------------------------------------
# endpoints below the bound
# ------------------------------------------------------------------

# One path to each endpoint, its worst. An endpoint that two path groups
# reach keeps the path of lower slack.
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
              -slack_max $bound_ps -sort_by_slack]
set worst [dict create]
foreach end $ends {
    if {[$end is_unconstrained]} continue
    set label [get_full_name [$end pin]]
    if {![dict exists $worst $label] || [$end slack] < [[dict get $worst $label] slack]} {
        dict set worst $label $end
    }
}
if {![dict size $worst]} {
    error "timing record: no setup endpoint has less than $bound_ps ps of slack"
}

proc instance_name {pin} {
    if {[$pin is_top_level_port]} { return "" }
    get_full_name [$pin instance]
}

proc cell_name {pin} {
    if {[$pin is_top_level_port]} { return port }
    get_property [$pin instance] ref_name
}

# Launch clock arrival at the clock pin of a register or macro. Every
# register of the block is clocked on the rising edge.
proc launch_arrival {start} {
    foreach pin [get_pins -of_objects [$start instance]] {
        if {[sta::pin_direction $pin] ne "input" || ![sta::is_clock $pin]} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        return [$path arrival]
    }
    error "timing record: no clock arrival at the launching cell of [get_full_name $start]"
}

set lines {}
foreach label [dict keys $worst] {
    set end    [dict get $worst $label]
    set start  [get_property $end startpoint]
    set points [get_property $end points]
    if {[llength $points] < 2} {
        error "timing record: the path to $label has fewer than two points"
    }

    # The first point is the start pin itself, so for a register or
    # macro its arrival less the clock arrival is the launch arc.
    set first [lindex $points 0]
    if {[$start is_top_level_port]} {
        set launch "-"
        set cell_delay 0.0
    } else {
        set launch_time [launch_arrival $start]
        if {$launch_time > [$first arrival]} {
            error "timing record: the clock of [get_full_name $start] arrives after its output"
        }
        set launch [ps $launch_time]
        set cell_delay [expr {[$first arrival] - $launch_time}]
    }
    set launch_arc [ps $cell_delay]

    # An arc within one instance is a cell delay, and one between
    # instances a wire. Depth counts the cells between the start and the
    # endpoint, so a register start and the capturing cell are left out.
    # The nets that the path drives are summed by pin and wire load, the
    # latter being the share that placement decides.
    set wire_delay 0.0
    set pin_load 0.0
    set wire_load 0.0
    set drivers [list [$first pin]]
    set depth 0
    set slvt 0
    set units [dict create]
    set previous_time [$first arrival]
    set previous_inst [instance_name [$first pin]]
    set end_inst [instance_name [$end pin]]
    foreach point [lrange $points 1 end] {
        set pin  [$point pin]
        set time [$point arrival]
        set inst [instance_name $pin]
        if {$inst ne "" && $inst eq $previous_inst} {
            set cell_delay [expr {$cell_delay + $time - $previous_time}]
            lappend drivers $pin
        } else {
            set wire_delay [expr {$wire_delay + $time - $previous_time}]
            if {$inst ne "" && $inst ne $end_inst} {
                incr depth
                dict incr units [unit_of $inst]
                if {[is_slvt [cell_name $pin]]} { incr slvt }
            }
        }
        set previous_time $time
        set previous_inst $inst
    }
    foreach pin $drivers {
        set net [$pin net]
        if {$net eq "NULL"} continue
        set pin_load  [expr {$pin_load + [$net pin_capacitance [sta::cmd_scene] max]}]
        set wire_load [expr {$wire_load + [$net wire_capacitance [sta::cmd_scene] max]}]
    }
    set arrival_time [[lindex $points end] arrival]
    if {abs($arrival_time - [$end data_arrival_time]) > 1e-15} {
        error "timing record: the points of the path to $label end at [ps $arrival_time] ps, not at its arrival"
    }

    # Capture latency at the capturing pin, and the common clock path
    # credit, which the timer folds into the required time. Ports and
    # the reset's delay bound have no capturing clock pin. The block has
    # one clock, rising edges and no multicycle path, so the capture edge
    # is one period after the launch. A negative credit would show that
    # this no longer holds.
    set capture "-"
    set crpr "-"
    set setup "-"
    set kind [$end check_role]
    if {[$end is_path_delay]} {
        set kind max_delay
    } elseif {[$end is_output_delay]} {
        set kind output
    } elseif {[$end target_clk_path] ne "NULL"} {
        set capture [ps [$end target_clk_delay]]
        set credit [expr {[$end data_required_time] + [$end margin] + $setup_uncertainty
                          - $period - [$end target_clk_delay]}]
        if {$credit < -1e-14} {
            error "timing record: the required time of $label holds a clock credit of [ps $credit] ps"
        }
        set crpr [ps $credit]
        set setup [ps [$end margin]]
    }

    set unit_list [join [lmap {unit count} [lsort -stride 2 -index 0 $units] { string cat $unit = $count }] ,]
    if {$unit_list eq ""} { set unit_list "-" }
    set start_name [get_full_name $start]
    lappend lines [join [list endpoint $label [cell_name [$end pin]] [unit_of $end_inst] [ps [$end slack]] \
        $start_name [cell_name $start] [unit_of [instance_name $start]] $kind \
        $depth [ps $cell_delay] [ps $wire_delay] [ff $pin_load] [ff $wire_load] \
        [ps [$end data_arrival_time]] [ps [$end data_required_time]] $launch $launch_arc $capture $setup $crpr $slvt $unit_list] \t]
}

# ------------------------------------------------------------------
# record
# ------------------------------------------------------------------

set out [open $tsv_file w]
puts $out [join {# database clocks wires period_ps bound_ps} \t]
puts $out [join [list design $database $clocks $wires $period_ps $bound_ps] \t]
puts $out [join {# endpoint end_cell end_unit slack_ps startpoint start_cell start_unit check depth
                  cell_ps wire_ps pin_load_ff wire_load_ff arrival_ps required_ps launch_ps launch_arc_ps
                  capture_ps setup_ps crpr_ps slvt_cells units} \t]
foreach line $lines {
    puts $out $line
}
puts $out [join {# unit cells slvt_cells} \t]
foreach unit [lsort [dict keys $unit_cells]] {
    puts $out [join [list unit $unit [dict get $unit_cells $unit] [dict get $unit_slvt $unit]] \t]
}
puts $out [join [list end [llength $lines] [dict size $unit_cells]] \t]
close $out

set worst_slack [ps [tcl::mathfunc::min {*}[lmap end [dict values $worst] { $end slack }]]]
puts "timing record: [llength $lines] endpoints below $bound_ps ps, worst $worst_slack ps, written to $tsv_file"
puts "TIMING RECORD DONE"
