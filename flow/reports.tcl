# ------------------------------------------------------------------
# reports.tcl : slack, clock and cell reports of a stage
# ------------------------------------------------------------------

# Worst path of a side and corner, as a number in ps.
proc corner_slack {side corner} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "reports: no $side path at the $corner corner" }
    return [[lindex $paths 0] slack]
}

proc corner_tns {side corner} {
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [$path slack]}]
    }
    return $total
}

proc slvt_share {} {
    set cells 0
    set slvt  0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    expr {100.0 * $slvt / $cells}
}

# Figures of the stage on one line each, and the worst paths to files.
proc report_stage {stage} {
    set reports $::env(FLOW_REPORTS)
    foreach {side corner} {max slow min slow max fast min fast min shift_slow min shift_fast} {
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
        puts [format "%s: %-5s %-10s WNS %8.1f ps  TNS %10.1f ps" $stage $kind $corner \
            [sta::time_sta_ui [corner_slack $side $corner]] [sta::time_sta_ui [corner_tns $side $corner]]]
        report_checks -path_delay $side -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $reports/${stage}_${kind}_${corner}.rpt
    }
    report_clock_skew -digits 1
    report_clock_latency -digits 1
    report_design_area
    puts [format "%s: SLVT share %.1f%% of cells" $stage [slvt_share]]
}

# Clock arrival of each macro against the mean of the registers.
proc report_macro_clocks {} {
    foreach corner {slow fast} {
        set mean [mean_clock_arrival clk $corner]
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set pin [get_pins [$inst getName]/$::MACRO_CLOCK_PIN]
            with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
            if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "reports: no rising clock arrival at [$inst getName]"
            }
            puts [format "macro clock: %-20s %-4s arrival %6.1f to %6.1f ps, register mean %6.1f ps" \
                [$inst getName] $corner $early $late $mean]
        }
    }
}
