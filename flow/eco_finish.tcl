# ------------------------------------------------------------------
# eco_finish.tcl : database and extracted timing after a change
# ------------------------------------------------------------------

source flow/corners.tcl
source flow/reports.tcl
read_def $::env(FLOW_IN).def
set ::clock_tree_built 1
read_modes
source $PLATFORM_DIR/setRC.tcl

check_placement -verbose
check_supplies

# ------------------------------------------------------------------
# flip-flops with slack to a higher threshold
# ------------------------------------------------------------------

# Where ECO_FLOP_SLACK is set, each LVT flip-flop whose setup slack at D
# and at its output exceeds it, and whose hold slack at D exceeds
# ECO_FLOP_HOLD, takes the RVT cell of the same footprint, which needs
# less energy a clock edge. Flip-flops that an input reaches or that
# reach an output keep their cells, so the block's port timing stays, as
# do those within ECO_RESET_WINDOW of the longest reset path. The swap
# moves no cell and no wire.
if {[info exists ::env(ECO_FLOP_SLACK)] && $::env(ECO_FLOP_SLACK) ne ""} {
    set block [ord::get_db_block]
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    write_spef $::env(FLOW_OUT)_swap.spef
    read_spef  $::env(FLOW_OUT)_swap.spef

    # registers next to the ports, through logic alone
    set facing [dict create]
    proc walk_logic {nets direction} {
        set seen [dict create]
        while {[llength $nets]} {
            set net  [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                if {$direction eq "forward" && ![$iterm isInputSignal]} continue
                if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
                if {[$master isSequential]} {
                    dict set ::facing [$inst getName] 1
                    continue
                }
                if {[$master isBlock]} continue
                foreach other [$inst getITerms] {
                    if {$direction eq "forward" && [$other isOutputSignal]} { lappend nets [$other getNet] }
                    if {$direction eq "backward" && [$other isInputSignal]} { lappend nets [$other getNet] }
                }
            }
        }
    }
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in {clk scan_en test_mode rst_n}} continue
        if {[$bterm getIoType] eq "INPUT"} { lappend inputs [$bterm getNet] } else { lappend outputs [$bterm getNet] }
    }
    walk_logic $inputs forward
    walk_logic $outputs backward

    # In shift mode the reset input reaches most registers through the
    # synchronizer's bypass. The registers at the end of its longest paths
    # set the model's reset arc, so they keep their cells too.
    set reset_paths [find_timing_paths -from [get_ports rst_n] -path_delay max -scenes shift_slow \
                         -group_path_count 5000 -endpoint_path_count 1]
    set reset_worst [get_property [lindex $reset_paths 0] slack]
    foreach path $reset_paths {
        if {[get_property $path slack] > $reset_worst + $::env(ECO_RESET_WINDOW)} break
        set pin [get_full_name [get_property $path endpoint]]
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst ne "NULL"} { dict set facing [$inst getName] 1 }
    }

    set swapped 0
    set kept_ports 0
    set kept_slack 0
    set db [ord::get_db]
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        if {[string match spare_* $name] || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} continue
        if {[dict exists $facing [$inst getName]]} { incr kept_ports; continue }
        set target [$db findMaster ${base}_ASAP7_75t_R]
        if {$target eq "NULL"} continue
        set data {}
        set output {}
        foreach pin [get_pins -of_objects $cell] {
            switch -- [get_property $pin lib_pin_name] {
                D  { set data $pin }
                QN { set output $pin }
            }
        }
        if {$data eq "" || $output eq ""} continue
        set setup_in  [get_property $data slack_max]
        set setup_out [get_property $output slack_max]
        set hold_in   [get_property $data slack_min]
        if {$setup_in < $::env(ECO_FLOP_SLACK) || $setup_out < $::env(ECO_FLOP_SLACK) || $hold_in < $::env(ECO_FLOP_HOLD)} {
            incr kept_slack
            continue
        }
        $inst swapMaster $target
        incr swapped
    }
    puts "eco flops: $swapped to RVT, $kept_ports kept next to the ports, $kept_slack kept for slack"
}

write_db      $::env(FLOW_OUT).odb
write_def     $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v
foreach mode {func shift} {
    write_sdc -mode $mode $::env(FLOW_OUT)_$mode.sdc
}

# ------------------------------------------------------------------
# extracted timing
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
read_spef  $::env(FLOW_OUT).spef
report_stage eco
report_macro_clocks

# The changed nets' paths, at both corners
set handle [open $::env(ECO_NETS)]
set changed [split [string trim [read $handle]] \n]
close $handle
foreach corner {slow fast} {
    foreach side {max min} {
        set worst {}
        foreach name $changed {
            set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
            if {![llength $pins]} continue
            set path [find_timing_paths -through [get_nets $name] -path_delay $side -scenes $corner]
            if {![llength $path]} continue
            set slack [get_property [lindex $path 0] slack]
            lappend worst [list $slack $name]
        }
        foreach item [lrange [lsort -real -index 0 $worst] 0 4] {
            puts [format "eco path: %-4s %-5s %8.1f ps through %s" $corner $side {*}$item]
        }
    }
}
