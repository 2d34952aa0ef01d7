# ------------------------------------------------------------------
# global_route.tcl : global route, repair on routed estimates
# ------------------------------------------------------------------

source flow/corners.tcl
source flow/reports.tcl
read_db $::env(FLOW_IN).odb
set_dont_use $DONT_USE_CELLS
set ::clock_tree_built 1
read_modes repair
source $PLATFORM_DIR/setRC.tcl

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_routing_layers -clock  $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GRT_LAYER_ADJUSTMENT

# No -allow_congestion: a route with overflow stops the stage.
global_route -congestion_report_file $::env(FLOW_REPORTS)/global_route_congestion.rpt -verbose

# ------------------------------------------------------------------
# timing repair
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage global_route_before_repair

if {[info exists FLOP_VT_SLACK]} {
    source flow/flop_vt.tcl
    estimate_parasitics -global_routing
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/global_route_congestion.rpt

check_placement -verbose
global_connect
check_supplies

# ASAP7's technology LEF has no antenna rules, so this is expected to
# find nothing, and the router would mend any that it did.
check_antennas

# ------------------------------------------------------------------
# results
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage global_route

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_guides $::env(FLOW_OUT).guide
