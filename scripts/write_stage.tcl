# ------------------------------------------------------------------
# write_stage.tcl : stage database as DEF and netlist
# ------------------------------------------------------------------

foreach name {CHECKS_DB CHECKS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "write stage: $name is not set"
    }
}
if {![file readable $::env(CHECKS_DB)]} {
    error "write stage: $::env(CHECKS_DB) cannot be read"
}

read_db $::env(CHECKS_DB)
if {[[ord::get_db_block] findBTerm clk] eq "NULL"} {
    error "write stage: $::env(CHECKS_DB) has no clk port"
}
write_def     $::env(CHECKS_OUT).def
write_verilog $::env(CHECKS_OUT).v
puts "WRITE STAGE DONE $::env(CHECKS_OUT).def $::env(CHECKS_OUT).v"
