# ------------------------------------------------------------------
# detail_place.tcl : port buffers, electrical repair, legal placement
# ------------------------------------------------------------------

source flow/libraries.tcl
read_db $::env(FLOW_IN).odb
read_checked_sdc $SDC_FILE
check_constrained
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_macros

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $::env(FLOW_REPORTS)/detail_place_setup.rpt

write_db      $::env(FLOW_OUT).odb
write_def     $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v
