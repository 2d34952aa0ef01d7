# ------------------------------------------------------------------
# libraries.tcl : technology, cells and macros at the slow corner
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $NUM_CORES

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
foreach lib [concat $SS_LIB_FILES $MACRO_LIB_FILES] {
    read_liberty $lib
}

set_dont_use $DONT_USE_CELLS
source flow/checks.tcl
