# ------------------------------------------------------------------
# pictures.tcl : placement and congestion pictures of a layout
# ------------------------------------------------------------------

# FLOW_DEF names the layout, FLOW_REPORTS the folder for the pictures.
source flow/settings.tcl
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)
set name [file rootname [file tail $::env(FLOW_DEF)]]

save_image -resolution 0.25 -display_option {Layers/* false} $::env(FLOW_REPORTS)/${name}_cells.png

# The map is the router's estimate from pin density (RUDY). A trial
# global route, which is not kept, gives the overflow by layer.
save_image -resolution 0.25 -display_option {Layers/* false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(FLOW_REPORTS)/${name}_congestion.png

set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GRT_LAYER_ADJUSTMENT
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_routing_layers -clock  $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_route -allow_congestion -verbose -congestion_report_file $::env(FLOW_REPORTS)/${name}_congestion.rpt
