# ------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location, west to east
# ------------------------------------------------------------------

source flow/libraries.tcl
read_db $::env(FLOW_IN).odb

set block [ord::get_db_block]
set scan_masters [dict values $SCAN_FLOP_MAP]

# ------------------------------------------------------------------
# chain members
# ------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $SCAN_CHAINS} {
    error "scan stitch: $flop_count scan flip-flops for $SCAN_CHAINS chains"
}

proc ports_by_height {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend found [list $bterm [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }
}
set chain_inputs  [ports_by_height scan_in*]
set chain_outputs [ports_by_height scan_out*]
if {[llength $chain_inputs] != $SCAN_CHAINS || [llength $chain_outputs] != $SCAN_CHAINS} {
    error "scan stitch: expected $SCAN_CHAINS scan_in and scan_out ports"
}

# ------------------------------------------------------------------
# stitching
# ------------------------------------------------------------------

# The flip-flops are cut into horizontal bands of equal count, south to
# north, and each band is chained west to east between the scan ports at
# its height.
proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

# The constant that the RTL gives each scan output goes, with the tie
# cells and buffers that carried it once they drive nothing.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads   0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0 || [llength $drivers] != 1} return
        set driver [lindex $drivers 0]
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} return
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

set by_height [lsort -integer -index 2 $flops]
set lengths {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set first [expr {$chain * $flop_count / $SCAN_CHAINS}]
    set last  [expr {($chain + 1) * $flop_count / $SCAN_CHAINS - 1}]
    set band  [lsort -integer -index 1 [lrange $by_height $first $last]]

    set previous [port_net [lindex $chain_inputs $chain]]
    foreach entry $band {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set output [lindex $chain_outputs $chain]
    set tied   [$output getNet]
    $output disconnect
    remove_dead_drivers $tied
    $output connect $previous
    lappend lengths [llength $band]
}
read_checked_sdc $SDC_FILE
check_constrained
puts "scan stitch: $SCAN_CHAINS chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"

write_db      $::env(FLOW_OUT).odb
write_def     $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v
