# ------------------------------------------------------------------
# tree_record.tcl : clock tree by branch, level and leaf
# ------------------------------------------------------------------

source flow/settings.tcl

if {![info exists ::env(CHECKS_DEF)] || $::env(CHECKS_DEF) eq ""} {
    error "tree record: CHECKS_DEF is not set"
}
set spef [expr {[info exists ::env(CHECKS_SPEF)] ? $::env(CHECKS_SPEF) : ""}]
foreach file [concat [list $::env(CHECKS_DEF)] $spef] {
    if {![file readable $file]} {
        error "tree record: $file cannot be read"
    }
}

# ------------------------------------------------------------------
# design at the typical corner
# ------------------------------------------------------------------

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
foreach lib [concat $TT_LIB_FILES $MACRO_LIB_FILES] {
    read_liberty $lib
}
read_def $::env(CHECKS_DEF)
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

# Without a SPEF the wires are estimated as the clock tree stage
# estimates them.
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    source $PLATFORM_DIR/setRC.tcl
    set_wire_rc -clock -layer $CTS_WIRE_LAYER
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires as $CTS_WIRE_LAYER"
}

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "tree record: no net on the clock port clk"
}
set scene [sta::cmd_scene]

# ------------------------------------------------------------------
# tree from the clock port
# ------------------------------------------------------------------

# Each net keeps its branch (free or the root gate's unit), its part and
# the buffers above it since the last gate. Parts are root (below the
# root gate), gated (below a register-level gate) and free. Levels start
# again at every gate, so level 1 is driven by the gate, or by the port.
set net_place [dict create]
set buffers [dict create]
set sinks [dict create]
set root_gates [dict create]
set other_loads 0
set frontier [list [list [$clock_port getNet] free free 0]]
while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net branch part level
    if {[dict exists $net_place [$net getName]]} continue
    dict set net_place [$net getName] [list $branch $part $level]
    dict set sinks [$net getName] {}

    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|HB|CLKBUF)} [$master getName]]} {
            dict set buffers [$inst getName] [list $branch $part [expr {$level + 1}] [$master getName]]
            set next [list $branch $part [expr {$level + 1}]]
        } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
            if {$branch eq "free" && [string match $ROOT_GATE_PATTERN [$inst getName]]} {
                set unit [lindex [split [$inst getName] .] 0]
                dict set root_gates [$inst getName] $unit
                dict lappend sinks [$net getName] root
                set next [list $unit root 0]
            } else {
                dict lappend sinks [$net getName] gate
                set next [list $branch gated 0]
            }
        } elseif {[$master isBlock] && $pin eq $MACRO_CLOCK_PIN} {
            dict lappend sinks [$net getName] macro
            continue
        } elseif {[$master isSequential] && $pin eq "CLK"} {
            dict lappend sinks [$net getName] flop
            continue
        } else {
            incr other_loads
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend frontier [concat [list [$out getNet]] $next]
            }
        }
    }
}

if {[dict size $root_gates] != $ROOT_GATE_COUNT} {
    error "tree record: [dict size $root_gates] root gates on clk, expected $ROOT_GATE_COUNT"
}
if {[dict size $buffers] == 0} {
    error "tree record: no buffer on the clock network of $::env(CHECKS_DEF)"
}

# Every flip-flop must be reached, or the walk has missed a kind of cell.
set flops 0
set unreached {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    incr flops
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![dict exists $net_place [$net getName]]} { lappend unreached [$inst getName] }
}
if {[llength $unreached]} {
    error "tree record: [llength $unreached] flip-flops are not on the tree of clk, such as [lindex $unreached 0]"
}

# Buffers of the free part that lead to a root gate form the trunk.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
foreach gate [dict keys $root_gates] {
    set driver [driver_of [[[$block findInst $gate] findITerm CLK] getNet]]
    while {$driver ne "NULL" && [dict exists $buffers [$driver getName]]} {
        dict set buffers [$driver getName] [lreplace [dict get $buffers [$driver getName]] 1 1 trunk]
        set input [[$driver findITerm A] getNet]
        set driver [expr {$input eq "NULL" ? "NULL" : [driver_of $input]}]
    }
}

# ------------------------------------------------------------------
# leaves
# ------------------------------------------------------------------

# A leaf buffer drives a clock pin of a flip-flop, a clock gate or a
# macro. Its net load is the pins and the wire.
set leaves {}
dict for {name place} $buffers {
    lassign $place branch part level master
    set out [[[$block findInst $name] findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set loads [dict get $sinks [$out getName]]
    if {![llength $loads]} continue
    set net [get_nets -quiet [$out getName]]
    if {[llength $net] != 1} { error "tree record: the timer has no net [$out getName]" }
    set pin_fF [expr {[$net pin_capacitance $scene max] * 1e15}]
    set wire_fF [expr {[$net wire_capacitance $scene max] * 1e15}]
    if {$wire_fF <= 0.0} {
        error "tree record: leaf net [$out getName] has no wire capacitance ($parasitics)"
    }
    lappend leaves [list $branch $part $loads $pin_fF $wire_fF]
}

# Clock pins driven by a gate with no buffer between
set direct [dict create]
dict for {name loads} $sinks {
    lassign [dict get $net_place $name] branch part level
    set driver [driver_of [$block findNet $name]]
    if {$level == 0 && [llength $loads] && $driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
        dict lappend direct "$branch|$part" {*}$loads
    }
}

# ------------------------------------------------------------------
# tables
# ------------------------------------------------------------------

proc print_table {title header rows {note ""}} {
    puts "\n$title\n[string repeat = [string length $title]]"
    if {$note ne ""} { puts $note }
    set widths {}
    foreach column [lsearch -all $header *] {
        set width 0
        foreach row [concat [list $header] $rows] {
            set width [expr {max($width, [string length [lindex $row $column]])}]
        }
        lappend widths $width
    }
    set rule [join [lmap width $widths { string repeat - $width }] "  "]
    puts $rule
    foreach row [concat [list $header] [list RULE] $rows [list RULE]] {
        if {$row eq "RULE"} { puts $rule; continue }
        set fields {}
        foreach text $row width $widths column [lsearch -all $row *] {
            if {$column == 0} {
                lappend fields [format "%-*s" $width $text]
            } else {
                lappend fields [format "%*s" $width $text]
            }
        }
        puts [join $fields "  "]
    }
}

proc spread {values format} {
    if {![llength $values]} { return {- - -} }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [format $format [tcl::mathfunc::min {*}$values]] [format %.1f $mean] \
        [format $format [tcl::mathfunc::max {*}$values]]
}

set part_names {
    trunk "trunk, clk port to the root gates"
    free  "free-running registers"
    root  "below the root gate"
    gated "below register-level gates"
}
set sections {{free trunk} {free free}}
foreach unit [lsort [dict values $root_gates]] {
    lappend sections [list $unit root] [list $unit gated]
}

puts "tree record of $::env(CHECKS_DEF), parasitics $parasitics, corner TT"

# buffers by level and master
set masters [lsort -unique [lmap {name place} $buffers { lindex $place 3 }]]
set counts [dict create]
dict for {name place} $buffers {
    lassign $place branch part level master
    dict incr counts "$branch|$part|$level|$master"
    dict incr counts "$branch|$part|$level|all"
}
set rows {}
foreach section $sections {
    lassign $section branch part
    set levels [lsort -integer -unique [lmap {name place} $buffers {
        if {[lrange $place 0 1] ne $section} continue
        lindex $place 2
    }]]
    foreach level $levels {
        set row [list $branch [dict get $part_names $part] $level]
        foreach master [concat $masters all] {
            set key "$branch|$part|$level|$master"
            lappend row [expr {[dict exists $counts $key] ? [dict get $counts $key] : "-"}]
        }
        lappend rows $row
    }
}
print_table "Clock buffers by branch, level and master" \
    [concat {Branch Part Level} [lmap master $masters { regsub {_ASAP7_75t_.*$} $master {} }] All] $rows \
    "Level 1 is driven by the gate at the head of the part, or by the clk port."

# leaves by branch
set rows {}
set totals [dict create]
foreach section $sections {
    lassign $section branch part
    set members [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $leaves $branch] $part]
    set buffer_count 0
    dict for {name place} $buffers {
        if {[lrange $place 0 1] eq $section} { incr buffer_count }
    }
    set loads [concat {*}[lmap leaf $members { lindex $leaf 2 }]]
    if {[dict exists $direct "$branch|$part"]} {
        set direct_loads [dict get $direct "$branch|$part"]
    } else {
        set direct_loads {}
    }
    if {$buffer_count == 0 && ![llength $direct_loads]} continue
    set row [list $branch [dict get $part_names $part] $buffer_count [llength $members]]
    foreach kind {flop gate root macro} {
        set count [llength [lsearch -all -exact [concat $loads $direct_loads] $kind]]
        lappend row $count
        dict incr totals $kind $count
    }
    lappend row [llength $direct_loads]
    lappend row {*}[spread [lmap leaf $members { llength [lindex $leaf 2] }] %d]
    lappend row {*}[spread [lmap leaf $members { expr {[lindex $leaf 3] + [lindex $leaf 4]} }] %.1f]
    lappend row [lindex [spread [lmap leaf $members { lindex $leaf 3 }] %.1f] 1]
    lappend row [lindex [spread [lmap leaf $members { lindex $leaf 4 }] %.1f] 1]
    lappend rows $row
}
print_table "Leaf buffers and their sinks by branch" \
    {Branch Part Buffers Leaves Flops Gates Roots Macros {Gate-driven} {Sinks min} mean max \
     {Load fF min} mean max {Pin fF mean} {Wire fF mean}} $rows \
    "Sinks are counted on the leaf nets and on nets that a gate drives with no buffer (gate-driven).\
 Loads are those of the leaf nets."

# ------------------------------------------------------------------
# totals
# ------------------------------------------------------------------

set register_sinks [dict get $totals flop]
if {$register_sinks != $flops} {
    error "tree record: $register_sinks flip-flop clock pins counted on leaves, $flops flip-flops in the layout"
}
set rows [list \
    [list "clock buffers" [dict size $buffers]] \
    [list "leaf buffers" [llength $leaves]] \
    [list "trunk buffers" [llength [lsearch -all -exact -index 1 [dict values $buffers] trunk]]] \
    [list "root gates" [dict size $root_gates]] \
    [list "register-level clock gates" [dict get $totals gate]] \
    [list "flip-flops" $flops] \
    [list "macro clock pins" [dict get $totals macro]] \
    [list "other cells on clock nets" $other_loads]]
print_table "Totals" {Item Count} $rows

puts [format "METRIC tree_buffers %d" [dict size $buffers]]
puts [format "METRIC tree_leaf_buffers %d" [llength $leaves]]
puts [format "METRIC tree_registers %d" $flops]
puts [format "METRIC tree_leaf_load_mean_ff %.2f" \
    [expr {[tcl::mathop::+ {*}[lmap leaf $leaves { expr {[lindex $leaf 3] + [lindex $leaf 4]} }]] / [llength $leaves]}]]
puts "TREE RECORD DONE"
