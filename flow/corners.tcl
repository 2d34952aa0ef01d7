# ------------------------------------------------------------------
# corners.tcl : technology, cells and macros at both corners
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $NUM_CORES

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}

# The macros have a typical view only, which serves at both corners
# under the derate of the constraints.
define_corners slow fast
foreach lib [concat $SS_LIB_FILES $MACRO_LIB_FILES] {
    read_liberty -corner slow $lib
}
foreach lib [concat $FF_LIB_FILES $MACRO_LIB_FILES] {
    read_liberty -corner fast $lib
}

source flow/checks.tcl

# Options that only the build's own router takes come from its hooks.
proc tool_options {command} { return {} }
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

# Functional constraints in the scenes slow and fast, and shift in two
# scenes of its own, so that repair also sees the hold of shift paths.
proc read_modes {} {
    set_mode func
    read_checked_sdc $::SDC_FILE
    set_mode shift
    if {![info exists ::shift_scenes]} {
        define_scene shift_slow -mode shift -liberty [concat $::SS_LIB_FILES $::MACRO_LIB_FILES]
        define_scene shift_fast -mode shift -liberty [concat $::FF_LIB_FILES $::MACRO_LIB_FILES]
        set ::shift_scenes {shift_slow shift_fast}
    }
    read_checked_sdc $::SHIFT_SDC_FILE
    set_mode func
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach mode {func shift} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
        set_mode func
    }
}
