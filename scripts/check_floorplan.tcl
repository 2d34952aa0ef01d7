# ------------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ------------------------------------------------------------------

# openroad -exit scripts/check_floorplan.tcl, with FLOW_DEF naming the
# placed layout. Prints one line a check and ends with the counts.
source flow/settings.tcl
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set passed 0
set failed 0
proc verdict {name faults} {
    if {[llength $faults] == 0} {
        puts "PASS  $name"
        incr ::passed
    } else {
        puts "FAIL  $name: [join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? { ...} : {}}]"
        incr ::failed
    }
}

set core    [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set core_w  [um [expr {$core_ux - $core_lx}]]
set core_h  [um [expr {$core_uy - $core_ly}]]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------
# outline
# ------------------------------------------------------------------

# The outline was sized for 53% of the netlist at the RTL freeze and is
# kept by later releases, which drop into the encoder in its place. A
# netlist may therefore fill it less, by up to the 10% that release 1.1
# took off the cells, but not by more without a new outline.
set faults {}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
set utilization_min [expr {0.9 * $CORE_UTILIZATION}]
if {$utilization < $utilization_min || $utilization > $PLACED_UTILIZATION_MAX} {
    lappend faults [format "utilization %.1f%% outside %.1f%% to %d%%" $utilization $utilization_min $PLACED_UTILIZATION_MAX]
}
if {abs($core_w - $CORE_WIDTH) > 0.001 || abs($core_h - $CORE_HEIGHT) > 0.001} {
    lappend faults [format "core %.3f x %.3f um, not the frozen %.3f x %.3f um" $core_w $core_h $CORE_WIDTH $CORE_HEIGHT]
}
set aspect [expr {$core_w / $core_h}]
if {abs($aspect - $CORE_ASPECT_RATIO) > 0.1} {
    lappend faults [format "aspect ratio %.2f, not %.1f" $aspect $CORE_ASPECT_RATIO]
}
verdict [format "outline %.1f x %.1f um, utilization %.1f%%" $core_w $core_h $utilization] $faults

# ------------------------------------------------------------------
# macros
# ------------------------------------------------------------------

set faults {}
if {[llength $macros] != 5} {
    lappend faults "[llength $macros] macros, not 5"
}
foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        lappend faults "$name is turned ($orient)"
    }
    if {[$box xMin] < $core_lx || [$box xMax] > $core_ux || [$box yMin] < $core_ly || [$box yMax] > $core_uy} {
        lappend faults "$name leaves the core"
    }
    if {[$box yMin] != $core_ly && [$box yMax] != $core_uy} {
        lappend faults "$name is flush with neither the south nor the north core edge"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed"
    }

    # The pin edge faces a channel free of other macros and of the core edge.
    if {$orient eq "R0"} {
        set channel_lx [expr {[$box xMin] - round($MACRO_CHANNEL_MIN * $dbu)}]
        set channel_ux [$box xMin]
    } else {
        set channel_lx [$box xMax]
        set channel_ux [expr {[$box xMax] + round($MACRO_CHANNEL_MIN * $dbu)}]
    }
    if {$channel_lx < $core_lx || $channel_ux > $core_ux} {
        lappend faults "the pin channel of $name runs into the core edge"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox xMin] < $channel_ux && [$obox xMax] > $channel_lx && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
            lappend faults "[$other getName] stands in the pin channel of $name"
        }
        if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
verdict "macros upright, flush, inside the core, with pin channels of $MACRO_CHANNEL_MIN um" $faults

# ------------------------------------------------------------------
# keep-outs
# ------------------------------------------------------------------

# No cell within the halo of a macro, and no row piece beside a macro
# narrower than the least width that still gets a tap.
set faults {}
set halo_x [expr {round($MACRO_ROWS_HALO_X * $dbu)}]
set halo_y [expr {round($MACRO_ROWS_HALO_Y * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] + $halo_x && [$box xMax] > [$mbox xMin] - $halo_x &&
            [$box yMin] < [$mbox yMax] + $halo_y && [$box yMax] > [$mbox yMin] - $halo_y} {
            lappend faults "[$inst getName] in the halo of [$macro getName]"
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [expr {[$box xMax] - [$box xMin]}]] >= $ROW_WIDTH_MIN} continue
    lappend faults [format "row %s is %.2f um wide" [$row getName] [um [expr {[$box xMax] - [$box xMin]}]]]
}
verdict "keep-outs: macro halos of $MACRO_ROWS_HALO_X um free, rows of $ROW_WIDTH_MIN um and wider" $faults

# ------------------------------------------------------------------
# pins
# ------------------------------------------------------------------

set edges {
    west  {in_valid in_ready in_last in_data* scan_in*}
    east  {out_valid out_ready out_last out_data* out_region_x* out_region_y* scan_out*}
    north {clk rst_n test_mode scan_en status_error}
}
set faults {}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set side ""
    dict for {edge patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set side $edge }
        }
    }
    if {$side eq ""} {
        lappend faults "$name has no edge in the plan"
        continue
    }
    set bpin  [lindex [$bterm getBPins] 0]
    set box   [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    switch $side {
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set wanted $IO_PLACER_H }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set wanted $IO_PLACER_H }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set wanted $IO_PLACER_V }
    }
    if {!$on_edge} { lappend faults "$name is not on the $side edge" }
    if {[$layer getName] ne $wanted} { lappend faults "$name is on [$layer getName], not $wanted" }
}
verdict "pins on the edges of their interfaces" $faults

# ------------------------------------------------------------------
# scan chains
# ------------------------------------------------------------------

# Each chain is followed from its scan_in port through SI pins, and
# through the buffers and inverters that repair put on the way, to a
# scan_out port.
proc next_in_chain {net} {
    set found {}
    set nets  [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
                }
            }
        }
    }
    return $found
}

set faults {}
set scan_masters [dict values $SCAN_FLOP_MAP]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] in $scan_masters} { incr scan_flops }
}
set lengths {}
set visited 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net    [$bterm getNet]
    set length 0
    set end    ""
    while {1} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            lappend faults "after [expr {$length ? "flip-flop $length" : "the port"}] of [$bterm getName] the chain goes on to [llength $next] places"
            break
        }
        set next [lindex $next 0]
        if {[string match scan_out* $next]} {
            set end $next
            break
        }
        incr length
        set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
    incr visited $length
}
if {[llength $lengths] != $SCAN_CHAINS} {
    lappend faults "[llength $lengths] chains, not $SCAN_CHAINS"
}
if {$visited != $scan_flops} {
    lappend faults "the chains hold $visited of $scan_flops scan flip-flops"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"
}
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[$master getName] ni $scan_masters} { lappend plain [$inst getName] }
}
if {[llength $plain] > $SCAN_EXCLUDED_MAX} {
    lappend faults "[llength $plain] flip-flops without scan, such as [lrange $plain 0 4]"
}
verdict "scan: [llength $lengths] chains of [join [lsort -unique -integer $lengths] { or }] flip-flops" $faults

# ------------------------------------------------------------------
# layers
# ------------------------------------------------------------------

set faults {}
set tech [ord::get_db_tech]
if {$MAX_ROUTING_LAYER ne "M7"} { lappend faults "signal routing reaches $MAX_ROUTING_LAYER" }
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M9"} { lappend faults "supply pin of [$net getName] on [[$box getTechLayer] getName]" }
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer_name [lsort -unique [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }]] {
        if {[[$tech findLayer $layer_name] getRoutingLevel] > $top_level} { lappend faults "[$net getName] on $layer_name" }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend faults "pin [$bterm getName] above M7" }
        }
    }
}
verdict "layers: signals on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, supply pins on M9" $faults

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
