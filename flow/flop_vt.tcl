# ------------------------------------------------------------------
# flop_vt.tcl : flip-flops with slack to RVT
# ------------------------------------------------------------------

# Each LVT flip-flop whose setup slack at D and at its output exceeds
# FLOP_VT_SLACK, and whose hold slack at D exceeds FLOP_VT_HOLD, takes the
# RVT cell of the same footprint, which needs less energy a clock edge.
# Flip-flops that an input reaches or that reach an output keep their
# cells, so the port timing stays, as do those within
# FLOP_VT_RESET_WINDOW of the longest reset path. No cell moves.
set block [ord::get_db_block]

# registers next to the ports, through logic alone
set ::facing [dict create]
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
    if {[get_property $path slack] > $reset_worst + $FLOP_VT_RESET_WINDOW} break
    set pin [get_full_name [get_property $path endpoint]]
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst ne "NULL"} { dict set ::facing [$inst getName] 1 }
}

# swap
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
    if {[dict exists $::facing [$inst getName]]} { incr kept_ports; continue }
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
    if {$setup_in < $FLOP_VT_SLACK || $setup_out < $FLOP_VT_SLACK || $hold_in < $FLOP_VT_HOLD} {
        incr kept_slack
        continue
    }
    $inst swapMaster $target
    incr swapped
}
puts "flop vt: $swapped to RVT, $kept_ports kept next to the ports, $kept_slack kept for slack"
