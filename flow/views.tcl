# ------------------------------------------------------------------
# views.tcl : abstract and timing model for integration
# ------------------------------------------------------------------

# FLOW_CORNER (slow or fast) names the one corner of this session, since
# with both loaded the fast model takes the slow clock-to-output times.
source flow/settings.tcl
set_thread_count $NUM_CORES
set corner $::env(FLOW_CORNER)
set views  $::env(FLOW_VIEWS)

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
set libraries [dict get {slow SS_LIB_FILES fast FF_LIB_FILES} $corner]
foreach lib [concat [set $libraries] $MACRO_LIB_FILES] {
    read_liberty $lib
}
source flow/checks.tcl
read_db $::env(FLOW_IN).odb

# ------------------------------------------------------------------
# constraints without driving cells
# ------------------------------------------------------------------

# The model must not count the slow driving cell of the constraints into
# its arcs, so it is timed from a copy without set_driving_cell.
proc copy_without_drivers {source target} {
    set input [open $source]
    set text  [read $input]
    close $input
    set text [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
    set text [string map [list constraints/drogue_rdoq.sdc $::views/model_common_$::corner.sdc] $text]
    set output [open $target w]
    puts -nonewline $output $text
    close $output
}
copy_without_drivers constraints/drogue_rdoq.sdc $views/model_common_$corner.sdc
copy_without_drivers $SDC_FILE $views/model_func_$corner.sdc

set ::clock_tree_built 1
read_checked_sdc $views/model_func_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_IN).spef

# ------------------------------------------------------------------
# views
# ------------------------------------------------------------------

set suffix [dict get {slow ss fast ff} $corner]
write_timing_model -library_name ${DESIGN_NAME}_$suffix $views/${DESIGN_NAME}_$suffix.lib

if {$corner eq "slow"} {
    write_abstract_lef $views/$DESIGN_NAME.lef
}
file delete $views/model_common_$corner.sdc $views/model_func_$corner.sdc
