# ------------------------------------------------------------------
# detail_route.tcl : decaps and fillers, detailed route
# ------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_modes
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_routing_layers -clock  $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Every gap is filled before routing, decaps first and filler cells in
# what is too narrow for them, so that the router sees the final rows.
filler_placement [concat $DECAP_CELLS $FILLER_CELLS]
global_connect
check_placement -verbose

detailed_route -output_drc $::env(FLOW_REPORTS)/detail_route_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

set violations [detailed_route_num_drvs]
puts "detail route: $violations violations left"

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
