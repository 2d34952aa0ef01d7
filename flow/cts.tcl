# ------------------------------------------------------------------
# cts.tcl : root gates, clock tree, timing repair at both corners
# ------------------------------------------------------------------

source flow/corners.tcl
source flow/reports.tcl
read_db $::env(FLOW_IN).odb
set_dont_use $DONT_USE_CELLS
read_modes
check_constrained
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_routing_layers -clock  $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# ------------------------------------------------------------------
# root gates at the clock entry
# ------------------------------------------------------------------

# Root gates are the clock gates on the clock port's net that carry the
# names the RTL gives them.
set root_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $ROOT_GATE_PATTERN [$inst getName]]} {
        lappend root_gates $inst
    }
}
set root_gates [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $root_gates]
if {[llength $root_gates] != $ROOT_GATE_COUNT} {
    error "cts: found [llength $root_gates] root clock gates on clk, expected $ROOT_GATE_COUNT"
}

# One row under the clock pin, centred on it, with small gaps.
set pin_box  [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core     [$block getCoreArea]
set row_y    [expr {[$core yMax] - round($ROOT_GATE_ROW_DEPTH * $dbu)}]
set widths   [lmap inst $root_gates { expr {[[$inst getMaster] getWidth] + round($ROOT_GATE_GAP * $dbu)} }]
set x        [expr {$pin_x - [tcl::mathop::+ {*}$widths] / 2}]
foreach inst $root_gates width $widths {
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
}
detailed_placement

# The tree builder moves clock gates towards their registers unless they
# are fixed.
foreach inst $root_gates {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] gate_x gate_y
    puts [format "cts: %s at %.2f %.2f um" [$inst getName] [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
}

# ------------------------------------------------------------------
# clock tree
# ------------------------------------------------------------------

# The estimate takes clock wires as M5, where the tree is routed, instead
# of the platform's mean over all layers.
set_wire_rc -clock -layer $CTS_WIRE_LAYER
estimate_parasitics -placement

# The builder would give the SRAM clock pins a branch of their own, whose
# arrival differs from that of the registers around them. They are taken
# off before the tree is built and hung on a register leaf afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $MACRO_CLOCK_PIN]
    lappend macro_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
}

# leaf clustering and buffer spacing, where the settings give them
set tree_options {}
foreach {name flag} {
    CTS_CLUSTER_SIZE      -sink_clustering_size
    CTS_CLUSTER_DIAMETER  -sink_clustering_max_diameter
    CTS_CLUSTER_BUFFER    -sink_clustering_buffer
    CTS_BUF_DISTANCE      -distance_between_buffers
    CTS_SINK_CAP_DERATE   -sink_buffer_max_cap_derate
} {
    if {[info exists $name]} { lappend tree_options $flag [set $name] }
}
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -apply_ndr $CTS_NDR \
    {*}$tree_options {*}[tool_options clock_tree_synthesis]

# A block that is dropped in where an earlier layout sat must keep that
# layout's insertion delay. The cells of CTS_ROOT_DELAY go between the
# clock port and the tree's root buffer, in that order, where they delay
# every sink alike for the power of one small net each. They are kept
# from the timing repair, which would take them out again.
if {[info exists CTS_ROOT_DELAY]} {
    set port_net [[$block findBTerm clk] getNet]
    set index 0
    foreach master [lreverse $CTS_ROOT_DELAY] {
        if {[$db findMaster $master] eq "NULL"} { error "cts: no cell $master for the root delay" }
        set buffer [odb::dbInst_create $block [$db findMaster $master] clkbuf_root_delay_$index]
        set delay_net [odb::dbNet_create $block clknet_root_delay_$index]
        $delay_net setSigType CLOCK
        foreach iterm [$port_net getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $delay_net
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $delay_net
        $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] $row_y
        $buffer setPlacementStatus PLACED
        puts "cts: [$buffer getName] ($master) between the clock port and the tree"
        incr index
    }
    set_dont_touch [get_cells clkbuf_root_delay_*]
}

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from
# the trunk of the branch whose leaf clocks most of its wrapper's
# registers. On that leaf the 25 fF pin would slow the leaf and come late.
# From the trunk the SRAM is clocked a little ahead of the registers, so
# that its 50 ps input hold comes from the tree rather than from hold
# buffers on every input.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

set index 0
foreach entry $macro_clocks {
    lassign $entry inst root_net
    set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
    set counts [dict create]
    foreach other [$block getInsts] {
        set master [$other getMaster]
        if {[$master isBlock] || ![$master isSequential] || ![string match $wrapper* [$other getName]]} continue
        dict incr counts [[[$other findITerm CLK] getNet] getName]
    }
    if {[dict size $counts] == 0} { error "cts: no registers in the wrapper of [$inst getName]" }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]

    # up to the output of the branch's first buffer
    set net [$block findNet $leaf]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        set above [[$driver findITerm A] getNet]
        set above_driver [net_driver $above]
        if {$above_driver eq "NULL" || ![string match BUF* [[$above_driver getMaster] getName]]} break
        set net $above
    }

    set buffer [odb::dbInst_create $block [$db findMaster $MACRO_CLOCK_BUFFER] clkbuf_macro_$index]
    set macro_net [odb::dbNet_create $block clknet_macro_$index]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $macro_net
    [$inst findITerm $MACRO_CLOCK_PIN] connect $macro_net

    # beside the pin, outside the halo
    set pin_box [[$inst findITerm $MACRO_CLOCK_PIN] getBBox]
    set gap [expr {round(($MACRO_ROWS_HALO_X + 0.5) * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set x [expr {[$pin_box xMin] - $gap - [[$buffer getMaster] getWidth]}]
    } else {
        set x [expr {[$pin_box xMax] + $gap}]
    }
    $buffer setLocation $x [expr {min([$pin_box yMin], [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] clock from [$net getName] through [$buffer getName], above\
 $leaf ([dict get $counts $leaf] wrapper registers)"
    incr index
}
detailed_placement

source flow/scan_restitch.tcl

estimate_parasitics -placement
report_cts

# ------------------------------------------------------------------
# timing repair
# ------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_modes repair
estimate_parasitics -placement
report_macro_clocks

repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# ------------------------------------------------------------------
# results
# ------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts

write_db      $::env(FLOW_OUT).odb
write_def     $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v
