# ------------------------------------------------------------------
# eco_finish.tcl : database and extracted timing after a change
# ------------------------------------------------------------------

source flow/corners.tcl
source flow/reports.tcl
read_def $::env(FLOW_IN).def
set ::clock_tree_built 1
read_modes
source $PLATFORM_DIR/setRC.tcl

check_placement -verbose
check_supplies

write_db      $::env(FLOW_OUT).odb
write_def     $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v
foreach mode {func shift} {
    write_sdc -mode $mode $::env(FLOW_OUT)_$mode.sdc
}

# ------------------------------------------------------------------
# extracted timing
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
read_spef  $::env(FLOW_OUT).spef
report_stage eco
report_macro_clocks

# The changed nets' paths, at both corners
set handle [open $::env(ECO_NETS)]
set changed [split [string trim [read $handle]] \n]
close $handle
foreach corner {slow fast} {
    foreach side {max min} {
        set worst {}
        foreach name $changed {
            set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
            if {![llength $pins]} continue
            set path [find_timing_paths -through [get_nets $name] -path_delay $side -scenes $corner]
            if {![llength $path]} continue
            set slack [get_property [lindex $path 0] slack]
            lappend worst [list $slack $name]
        }
        foreach item [lrange [lsort -real -index 0 $worst] 0 4] {
            puts [format "eco path: %-4s %-5s %8.1f ps through %s" $corner $side {*}$item]
        }
    }
}
