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
# The shift constraints hold scan_en at 1, as the sign-off's shift mode
# does. The stages that repair timing call read_modes with "repair" and
# leave it free in the shift scenes, so that repair also sees the hold of
# scan_en into the SE pins, which the interface's minimum input delay of
# 0 asks for and the sign-off does not time. In the repair every timed
# input is also taken to change INPUT_HOLD_MARGIN ahead of the edge, so
# that the widened Liberty models, whose hold arcs lie up to 10 ps above
# the block's own timing, keep positive hold slack at the encoder's top
# with the interface's budgets. With the common margin alone, the models
# of one layout read -4.8 ps for rst_n in shift mode at SS and of the
# next -1.1 ps for in_valid at FF, and the repair's estimate read the
# hold of scan_en 11 ps better than the sign-off extraction did.
# The final stage writes the constraints of each mode as they are.
proc hold_margin_at_inputs {untimed} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni $untimed} { lappend inputs $port }
    }
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::INPUT_HOLD_MARGIN}] $inputs
}

proc read_modes {{purpose report}} {
    set_mode func
    read_checked_sdc $::SDC_FILE
    set_mode shift
    if {![info exists ::shift_scenes]} {
        define_scene shift_slow -mode shift -liberty [concat $::SS_LIB_FILES $::MACRO_LIB_FILES]
        define_scene shift_fast -mode shift -liberty [concat $::FF_LIB_FILES $::MACRO_LIB_FILES]
        set ::shift_scenes {shift_slow shift_fast}
    }
    read_checked_sdc $::SHIFT_SDC_FILE
    if {$purpose eq "repair"} {
        unset_case_analysis [get_ports scan_en]
        hold_margin_at_inputs {clk test_mode}
        set_mode func
        hold_margin_at_inputs {clk test_mode scan_en rst_n}
    }
    set_mode func
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach mode {func shift} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
        set_mode func
    }
}
