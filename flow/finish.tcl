# ------------------------------------------------------------------
# finish.tcl : final database and extracted timing
# ------------------------------------------------------------------

source flow/corners.tcl
source flow/reports.tcl
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_modes
source $PLATFORM_DIR/setRC.tcl

global_connect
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

# Extraction comes after the database is written, because it drops the
# router's patches.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
read_spef  $::env(FLOW_OUT).spef
report_stage final
report_macro_clocks
