# ------------------------------------------------------------------
# scan_swap.tcl : mux-D scan flip-flops and test enables
# ------------------------------------------------------------------

# The flow's own scan insertion fails on this platform, so each DFFHQN is
# replaced here by its SDFH twin under the same name. The reset
# synchroniser keeps plain flip-flops and stays out of the chains.

set scan_en_net [[$block findBTerm scan_en] getNet]

# Flip-flops whose D pin a net reaches through buffers and inverters.
proc flops_behind {net} {
    set found {}
    set nets  [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![$master isBlock]} {
                if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                continue
            }
            set inputs  0
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal]} { incr inputs }
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend outputs [$other getNet] }
            }
            if {$inputs == 1} { lappend nets {*}$outputs }
        }
    }
    return $found
}

set first_stage  [flops_behind [[$block findBTerm rst_n] getNet]]
set second_stage {}
foreach inst $first_stage {
    lappend second_stage {*}[flops_behind [[$inst findITerm QN] getNet]]
}
set synchroniser [concat $first_stage $second_stage]
if {[llength $first_stage] == 0 || [llength $second_stage] == 0} {
    error "scan swap: no two-stage reset synchroniser behind rst_n"
}
set SCAN_EXCLUDED [lmap inst $synchroniser { $inst getName }]

set swapped 0
foreach inst [$block getInsts] {
    set master      [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || ![$master isSequential] || [$inst getName] in $SCAN_EXCLUDED} continue
    if {![dict exists $SCAN_FLOP_MAP $master_name]} {
        if {[string match ICG* $master_name]} continue
        error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    set name    [$inst getName]
    set scan_ff [odb::dbInst_create $block [$db findMaster [dict get $SCAN_FLOP_MAP $master_name]] ${name}_scan]
    foreach pin {CLK D QN} {
        [$scan_ff findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_ff findITerm SE] connect $scan_en_net
    odb::dbInst_destroy $inst
    $scan_ff rename $name
    incr swapped
}

# Clock gates that synthesis inferred have their test enable tied low,
# and must pass the clock while the chains shift.
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_en_net getName]} continue
    $test_enable disconnect
    $test_enable connect $scan_en_net
    incr rewired
}

# Tie cells left with nothing to drive.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

puts "scan swap: $swapped flip-flops, $rewired clock gate test enables, [llength $synchroniser] synchroniser flip-flops kept out"
