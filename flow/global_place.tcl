# ------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ------------------------------------------------------------------

source flow/libraries.tcl
read_db $::env(FLOW_IN).odb
read_checked_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set options [list -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN}      { lappend options -timing_driven }
if {$GPL_ROUTABILITY_DRIVEN} { lappend options -routability_driven }
global_placement {*}$options

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
