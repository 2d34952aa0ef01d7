# ------------------------------------------------------------------
# scan_restitch.tcl : scan chains re-ordered by clock leaf
# ------------------------------------------------------------------

# Sourced by the clock tree stage once the tree is built. Neighbours on
# a chain that hang on different clock leaves see the full skew between
# the leaves against a short scan path, and each such pair needs hold
# buffers. The chains are therefore re-ordered so that a chain runs
# through the flip-flops of one leaf before it moves to the next.

set scan_masters [dict values $SCAN_FLOP_MAP]

# Net that drives a pin, followed backwards through buffers, and the
# buffer input that the chain end drives.
proc chain_head_net {bterm} {
    set net [$bterm getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

proc chain_tail_pin {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
            return [$inst findITerm A]
        }
    }
    return $bterm
}

# Buffers left driving nothing once the old chain is taken apart.
proc remove_dead_buffers {nets} {
    set removed 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[$net getBTerms] ne "" || [llength [$net getITerms]] != 1} continue
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} continue
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$input ne "NULL"} { lappend nets $input }
        incr removed
    }
    return $removed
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

# ------------------------------------------------------------------
# flip-flops by leaf
# ------------------------------------------------------------------

# Spare flip-flops stay out of the chains until a metal change uses them.
set leaf_flops [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend leaf_flops [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    incr flop_count
}

# A leaf stands at the mean height of its flip-flops.
set leaves {}
dict for {leaf members} $leaf_flops {
    set sum_y 0
    foreach member $members { incr sum_y [lindex $member 2] }
    lappend leaves [list $leaf [expr {$sum_y / [llength $members]}]]
}

# ------------------------------------------------------------------
# order
# ------------------------------------------------------------------

# Leaves are taken south to north and cut into horizontal bands of equal
# flip-flop count, one band a chain. A leaf on a band border is split by
# height. Each band is then taken west to east, a leaf at a time, its
# flip-flops west to east.
set band_size [expr {double($flop_count) / $SCAN_CHAINS}]
set bands {}
set band  {}
set part  {}
set taken 0
foreach entry [lsort -integer -index 1 $leaves] {
    set leaf [lindex $entry 0]
    foreach member [lsort -integer -index 2 [dict get $leaf_flops $leaf]] {
        lappend part $member
        incr taken
        if {$taken == round(([llength $bands] + 1) * $band_size)} {
            lappend band $part
            lappend bands $band
            set band {}
            set part {}
        }
    }
    if {[llength $part]} {
        lappend band $part
        set part {}
    }
}

proc mean_x {members} {
    set sum 0
    foreach member $members { incr sum [lindex $member 1] }
    expr {$sum / [llength $members]}
}
set chains {}
foreach band $bands {
    set parts [lmap part $band { list [mean_x $part] $part }]
    set chain {}
    foreach entry [lsort -integer -index 0 $parts] {
        foreach member [lsort -integer -index 1 [lindex $entry 1]] {
            lappend chain [lindex $member 0]
        }
    }
    lappend chains $chain
}
if {[llength $chains] != $SCAN_CHAINS} {
    error "scan restitch: [llength $chains] bands for $SCAN_CHAINS chains"
}

# ------------------------------------------------------------------
# stitching
# ------------------------------------------------------------------

set chain_inputs  [ports_by_height scan_in*]
set chain_outputs [ports_by_height scan_out*]
set heads [lmap bterm $chain_inputs { chain_head_net $bterm }]
set tails [lmap bterm $chain_outputs { chain_tail_pin $bterm }]

set old_nets {}
foreach chain $chains {
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { lappend old_nets [$scan_input getNet] }
        $scan_input disconnect
    }
}
foreach tail $tails {
    lappend old_nets [$tail getNet]
    $tail disconnect
}

set lengths {}
set crossings 0
foreach chain $chains head $heads tail $tails {
    set previous $head
    set previous_leaf ""
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings }
        set previous_leaf $leaf
    }
    $tail connect $previous
    lappend lengths [llength $chain]
}
set removed [remove_dead_buffers [lsort -unique $old_nets]]

puts "scan restitch: [llength $leaves] clock leaves, $SCAN_CHAINS chains of [tcl::mathfunc::min {*}$lengths]\
 to [tcl::mathfunc::max {*}$lengths] flip-flops, $crossings steps between leaves, $removed buffers removed"
