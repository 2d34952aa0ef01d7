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
foreach inst $root_gates {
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

# The SRAM clock pins stay on the branch of their root gate. The builder
# balances them with the register leaves of that branch, which the macro
# clock report below confirms, so they are not taken off and joined to
# the register tree afterwards.

clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -apply_ndr $CTS_NDR \
    {*}[tool_options clock_tree_synthesis]

estimate_parasitics -placement
report_cts

# ------------------------------------------------------------------
# timing repair
# ------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_modes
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
