# ------------------------------------------------------------------
# synth.tcl : gatesyn script for drogue_rdoq
# ------------------------------------------------------------------

# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES.., with the design's defines
# in SYNTH_DEFINES as NAME=VALUE words
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

source flow/settings.tcl
set_thread_count $NUM_CORES

# ------------------------------------------------------------------
# libraries
# ------------------------------------------------------------------

# The first library sets the time unit (ps), so the macros' views, which
# are in ns, come last.
foreach lib [concat $SS_LIB_FILES $MACRO_LIB_FILES] {
    read_liberty $lib
}
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
set_dont_use $DONT_USE_CELLS

# ------------------------------------------------------------------
# registers
# ------------------------------------------------------------------

# Every register of the RTL keeps its cell and its stored polarity, so
# the sign-off register check and the equivalence proof pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A gate may clock up to 32 flops, the fanout limit of the constraints.
# Without the bound the gates were split by drive into sets of 6 to 8, so
# that 833 gates hung on the always-running levels of the tree.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 32

# ------------------------------------------------------------------
# design
# ------------------------------------------------------------------

# Cells stay grouped by the module they come from, for the per-unit
# counts, while logic is optimised across the module borders.
set_keep_hierarchy -all -across
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
}
read_rtl -top $DESIGN_NAME {*}$defines {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/stages

# ------------------------------------------------------------------
# results
# ------------------------------------------------------------------

report_results                > $out_dir/synth_results.txt
report_cell_usage             > $out_dir/synth_cells_by_module.txt
report_cell_usage -flat       > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_self_check             > $out_dir/synth_self_check.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist -flat -paths $out_dir/$DESIGN_NAME.v
