# ------------------------------------------------------------------
# metrics.tcl : area, threshold mix and clock tree figures
# ------------------------------------------------------------------

source flow/settings.tcl
set slvt_limit_pct 35.0

if {![info exists ::env(CHECKS_DEF)] || ![file readable $::env(CHECKS_DEF)]} {
    error "metrics: CHECKS_DEF does not name a readable DEF"
}

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}

# The clock figures are at the slow corner, and the leakage of the spare
# cells at the typical one, like the power figures.
define_corners slow typical
foreach lib [concat $SS_LIB_FILES $MACRO_LIB_FILES] {
    read_liberty -corner slow $lib
}
foreach lib [concat $TT_LIB_FILES $MACRO_LIB_FILES] {
    read_liberty -corner typical $lib
}
read_def $::env(CHECKS_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um2 {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# ------------------------------------------------------------------
# cells and area
# ------------------------------------------------------------------

# Spare cells are counted apart from the function's cells.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
array set count {cells 0 physical 0 macros 0 spare 0 L 0 SL 0 R 0 other 0}
array set area  {cells 0.0 physical 0.0 macros 0.0 spare 0.0 SL 0.0}
set spare_other 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match spare_* [$inst getName]]} {
        incr count(spare)
        set area(spare) [expr {$area(spare) + [um2 $master]}]
        if {![regexp {_ASAP7_75t_L$} $name]} { incr spare_other }
    } elseif {[$master isBlock]} {
        incr count(macros)
        set area(macros) [expr {$area(macros) + [um2 $master]}]
    } elseif {[$master getType] in $physical_types || [string match ENDCAP* [$master getType]]} {
        incr count(physical)
        if {[$master getType] ne "CORE_SPACER"} {
            set area(physical) [expr {$area(physical) + [um2 $master]}]
        }
    } else {
        incr count(cells)
        set area(cells) [expr {$area(cells) + [um2 $master]}]
        if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
            incr count($vt)
            if {$vt eq "SL"} { set area(SL) [expr {$area(SL) + [um2 $master]}] }
        } else {
            incr count(other)
        }
    }
}
if {$count(cells) == 0} {
    error "metrics: $::env(CHECKS_DEF) holds no standard cells"
}

set core        [$block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($area(cells) + $area(spare) + $area(physical) + $area(macros)) / $core_area}]
set slvt_pct    [expr {100.0 * $count(SL) / $count(cells)}]

puts [format "METRIC std_cells %d" $count(cells)]
puts [format "METRIC physical_cells %d" $count(physical)]
puts [format "METRIC macros %d" $count(macros)]
puts [format "METRIC std_cell_area_um2 %.1f" $area(cells)]
puts [format "METRIC macro_area_um2 %.1f" $area(macros)]
puts [format "METRIC core_area_um2 %.1f" $core_area]
puts [format "METRIC utilization_pct %.2f" $utilization]
puts [format "METRIC lvt_cells %d" $count(L)]
puts [format "METRIC slvt_cells %d" $count(SL)]
puts [format "METRIC rvt_cells %d" $count(R)]
puts [format "METRIC slvt_share_pct %.2f" $slvt_pct]
puts [format "METRIC slvt_area_share_pct %.2f" [expr {100.0 * $area(SL) / $area(cells)}]]

# threshold voltage limit
set faults {}
if {$count(other) > 0} {
    lappend faults "$count(other) standard cells belong to no threshold voltage of the kit"
}
if {$slvt_pct > $slvt_limit_pct} {
    lappend faults [format "SLVT cells are %.2f%% of the standard cells, above %.1f%%" $slvt_pct $slvt_limit_pct]
}

# ------------------------------------------------------------------
# clock tree
# ------------------------------------------------------------------

# The tree is the buffers and inverters between the clk port and the
# clock pins, followed through the clock gates.
set clock_net [[$block findBTerm clk] getNet]
set tree_cells 0
set nets [list $clock_net]
set seen [dict create]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $seen [$inst getName]]} continue
        if {[regexp {^(BUF|INV|CLKBUF|HB)} $master]} {
            incr tree_cells
        } elseif {![string match ICG* $master]} {
            continue
        }
        dict set seen [$inst getName] 1
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
        }
    }
}
puts [format "METRIC clock_tree_cells %d" $tree_cells]

# latency and skew
if {$tree_cells == 0} {
    puts "clock tree: none in $::env(CHECKS_DEF), so skew and insertion delay are not measured"
} else {
    read_sdc $SDC_FILE
    set_propagated_clock [all_clocks]
    if {[info exists ::env(CHECKS_SPEF)] && $::env(CHECKS_SPEF) ne ""} {
        read_spef $::env(CHECKS_SPEF)
    } else {
        source $PLATFORM_DIR/setRC.tcl
        estimate_parasitics -placement
    }

    # report units
    with_output_to_variable units { report_units }
    if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
        error "metrics: the timer does not report time in ps\n$units"
    }

    # Rising edges only, since every register of the block is clocked on
    # the rising edge. Derates are included.
    with_output_to_variable latency { report_clock_latency -clock clk -corner slow -digits 2 }
    puts $latency
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\n\s*(-?[\d.]+)\s+skew} $latency -> earliest latest spread]} {
        error "metrics: cannot read the rising-edge latency of clk"
    }
    with_output_to_variable skew { report_clock_skew -setup -clock clk -corner slow -digits 2 }
    puts $skew
    if {![regexp {(-?[\d.]+)\s+setup skew} $skew -> setup_skew]} {
        error "metrics: cannot read the setup skew of clk"
    }
    puts "clock figures at the slow corner (SS), in ps"
    puts [format "METRIC clock_insertion_min_ps %.1f" $earliest]
    puts [format "METRIC clock_insertion_max_ps %.1f" $latest]
    puts [format "METRIC clock_skew_ps %.1f" $spread]
    puts [format "METRIC clock_setup_skew_ps %.1f" $setup_skew]
}

# ------------------------------------------------------------------
# spare cells
# ------------------------------------------------------------------

# Leakage at the typical corner in the state that the tie cells hold.
# Every spare cell must have its row in the power report.
set leakage 0.0
set reported 0
if {$count(spare)} {
    if {$tree_cells == 0} { read_sdc $SDC_FILE }
    with_output_to_variable power { report_power -corner typical -instances [get_cells spare_*] -digits 6 }
    foreach line [split $power \n] {
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_\S+)\s*$} $line -> internal switching cell_leakage total name]} continue
        if {![string is double -strict $cell_leakage]} { error "metrics: cannot read the leakage of $name: $line" }
        set leakage [expr {$leakage + $cell_leakage}]
        incr reported
    }
}
puts [format "METRIC spare_cells %d" $count(spare)]
puts [format "METRIC spare_area_um2 %.1f" $area(spare)]
puts [format "METRIC spare_area_share_pct %.2f" [expr {100.0 * $area(spare) / $area(cells)}]]
puts [format "METRIC spare_leakage_tt_uw %.3f" [expr {$leakage * 1e6}]]
if {$spare_other} {
    lappend faults "$spare_other spare cells are not LVT cells"
}
if {$count(spare) == 0} {
    lappend faults "the layout has no spare cells"
} elseif {$reported != $count(spare)} {
    lappend faults "the power report gives the leakage of $reported of $count(spare) spare cells"
}

if {[llength $faults]} {
    foreach fault $faults { puts "METRICS FAIL $fault" }
    exit 1
}
puts "METRICS PASS"
