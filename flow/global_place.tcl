# ------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ------------------------------------------------------------------

source flow/libraries.tcl
read_db $::env(FLOW_IN).odb
read_checked_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ------------------------------------------------------------------
# placement regions
# ------------------------------------------------------------------

# Each region of PLACE_REGIONS keeps the cells that its pattern matches
# inside its box through every later placement; other cells may stand in
# it too. Buffers added later join no region.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach {name pattern box} $PLACE_REGIONS {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp -- $pattern [$inst getName]]} {
            $region addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "global place: region $name matches no cell"
    }
    puts "global place: region $name holds $members cells in {$box} um"
}

set options [list -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN}      { lappend options -timing_driven }
if {$GPL_ROUTABILITY_DRIVEN} { lappend options -routability_driven }
global_placement {*}$options

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
