# ------------------------------------------------------------------
# eco_map.tcl : gatesyn script mapping a patch onto spare cells
# ------------------------------------------------------------------

# gatesyn tools/eco_map.tcl PATCH.v CELLS.txt OUT.v
lassign $argv patch_file cells_file out_file

source flow/settings.tcl
set_thread_count 1

# libraries
foreach lib $SS_LIB_FILES {
    read_liberty $lib
}

# Only the masters of the spare cells still free may be used.
set handle [open $cells_file]
set spare_masters [split [string trim [read $handle]]]
close $handle
set dont_use {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name ni $spare_masters} {
        lappend dont_use $name
    }
}
set_dont_use $dont_use

# patch
read_rtl -top eco_patch $patch_file
synthesize -goal area -effort high
report_cell_usage -flat
write_netlist -flat $out_file
