# ------------------------------------------------------------------
# views.tcl : abstract, timing model and parasitics for integration
# ------------------------------------------------------------------

# FLOW_CORNER (slow or fast) names the one corner of this session, since
# with both loaded the fast model takes the slow clock-to-output times.
source flow/settings.tcl
set_thread_count $NUM_CORES
set corner $::env(FLOW_CORNER)
set views  $::env(FLOW_VIEWS)
set suffix [dict get {slow ss fast ff} $corner]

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
set block [ord::get_db_block]
proc um {value} { expr {$value / double([$::block getDbUnitsPerMicron])} }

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
    if {[regexp -line {^\s*set_driving_cell} $text]} {
        error "views: set_driving_cell left in $target"
    }
    set output [open $target w]
    puts -nonewline $output $text
    close $output
}
copy_without_drivers constraints/drogue_rdoq.sdc $views/model_common_$corner.sdc
copy_without_drivers $SDC_FILE $views/model_func_$corner.sdc

# ------------------------------------------------------------------
# parasitics
# ------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners' files hold the
# same extraction.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $views/${DESIGN_NAME}_$suffix.spef

set ::clock_tree_built 1
read_checked_sdc $views/model_func_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $views/${DESIGN_NAME}_$suffix.spef

# ------------------------------------------------------------------
# views
# ------------------------------------------------------------------

write_timing_model -library_name ${DESIGN_NAME}_$suffix $views/${DESIGN_NAME}_$suffix.lib

# The abstract blocks M1 to M8 over the whole block, and on M9 has only
# the supply straps as pins. The writer would also block M9 over the
# pins, and the implant layers, so its obstructions are replaced.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$DESIGN_NAME.lef
    set die [$block getDieArea]
    set box [format "%g %g %g %g" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    set obstructions "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        append obstructions "    LAYER $layer ;\n      RECT  $box ;\n"
    }
    append obstructions "  END\n"
    set file [open $views/$DESIGN_NAME.lef]
    set text [read $file]
    close $file
    if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text] != 1} {
        error "views: no obstruction section in $DESIGN_NAME.lef"
    }
    set file [open $views/$DESIGN_NAME.lef w]
    puts -nonewline $file $text
    close $file
}
file delete $views/model_common_$corner.sdc $views/model_func_$corner.sdc
