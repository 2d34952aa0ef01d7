# ------------------------------------------------------------------
# tree_figures.tcl : clock tree shape, arrival and power at one corner
# ------------------------------------------------------------------

# One corner a session (CHECKS_CORNER slow, fast or typical), since with
# both loaded the fast corner's clock arrivals take slow delays. The
# database (CHECKS_DB) is timed as the clock tree stage times it.

source flow/settings.tcl

foreach name {CHECKS_DB CHECKS_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "tree figures: $name is not set"
    }
}
if {![file readable $::env(CHECKS_DB)]} {
    error "tree figures: CHECKS_DB $::env(CHECKS_DB) is not readable"
}
set corner $::env(CHECKS_CORNER)
if {$corner ni {slow fast typical}} {
    error "tree figures: CHECKS_CORNER is $corner, not slow, fast or typical"
}
set label [dict get {slow SS fast FF typical TT} $corner]
set libraries [dict get {slow SS_LIB_FILES fast FF_LIB_FILES typical TT_LIB_FILES} $corner]

# ------------------------------------------------------------------
# design at the corner
# ------------------------------------------------------------------

foreach lib [concat [set $libraries] $MACRO_LIB_FILES] {
    read_liberty $lib
}
read_db $::env(CHECKS_DB)
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -clock -layer $CTS_WIRE_LAYER
estimate_parasitics -placement

with_output_to_variable units { report_units }
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
    error "tree figures: the timer does not report time in ps\n$units"
}
if {![regexp -line {^\s*capacitance\s+1fF\s*$} $units]} {
    error "tree figures: the timer does not report capacitance in fF\n$units"
}

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "tree figures: no net on the clock port clk"
}

# ------------------------------------------------------------------
# tree from the clock port
# ------------------------------------------------------------------

# Buffer levels count from the port. Clock gates add no level, and each
# net keeps the root gate of its branch.
set net_depth  [dict create]
set net_branch [dict create]
set buffers    [dict create]
set root_gates {}
set inner_gates {}
set frontier [list [list [$clock_port getNet] 0 free]]
while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net depth branch
    if {[dict exists $net_depth [$net getName]]} continue
    dict set net_depth  [$net getName] $depth
    dict set net_branch [$net getName] $branch
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set next_depth  $depth
        set next_branch $branch
        if {[regexp {^(BUF|INV|HB|CLKBUF)} [$master getName]]} {
            set next_depth [expr {$depth + 1}]
            dict set buffers [$inst getName] $next_depth
        } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            if {[string match $ROOT_GATE_PATTERN [$inst getName]] && $branch eq "free"} {
                lappend root_gates $inst
                set next_branch [lindex [split [$inst getName] .] 0]
            } else {
                lappend inner_gates $inst
            }
        } else {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend frontier [list [$out getNet] $next_depth $next_branch]
            }
        }
    }
}
if {[llength $root_gates] != $ROOT_GATE_COUNT} {
    error "tree figures: [llength $root_gates] root gates on clk, expected $ROOT_GATE_COUNT"
}
if {[dict size $buffers] == 0} {
    error "tree figures: no buffer on the clock network"
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}
}

# A leaf buffer drives at least one register clock pin.
set leaves [dict create]
set leaf_masters [dict create]
set trunk_masters [dict create]
dict for {name depth} $buffers {
    set inst [$block findInst $name]
    set out [[$inst findITerm Y] getNet]
    set sinks 0
    if {$out ne "NULL"} {
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} { incr sinks }
        }
    }
    set master [[$inst getMaster] getName]
    if {$sinks > 0} {
        dict set leaves $name [list $sinks [$out getName]]
        dict incr leaf_masters $master
    } else {
        dict incr trunk_masters $master
    }
}
if {[dict size $leaves] == 0} {
    error "tree figures: no buffer of the tree drives a register"
}

# ------------------------------------------------------------------
# register arrivals
# ------------------------------------------------------------------

set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} { error "tree figures: no instance [get_full_name $cell] in the layout" }
    if {![is_register $inst]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "tree figures: no clock arrival at [get_full_name $pin]"
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![dict exists $net_depth [$net getName]]} {
        error "tree figures: [$inst getName] is not on the tree of clk"
    }
    lappend registers [list $early $late [dict get $net_depth [$net getName]] [dict get $net_branch [$net getName]]]
}
if {![llength $registers]} {
    error "tree figures: no register clock pin found"
}

set earliest [tcl::mathfunc::min {*}[lmap entry $registers { lindex $entry 0 }]]
set latest   [tcl::mathfunc::max {*}[lmap entry $registers { lindex $entry 1 }]]
set mean     [expr {[tcl::mathop::+ {*}[lmap entry $registers { expr {([lindex $entry 0] + [lindex $entry 1]) / 2.0} }]] \
                  / [llength $registers]}]
set late_min [tcl::mathfunc::min {*}[lmap entry $registers { lindex $entry 1 }]]

# ------------------------------------------------------------------
# tables
# ------------------------------------------------------------------

proc print_table {title header rows} {
    puts "\n$title"
    set widths [lmap column $header { string length $column }]
    foreach row $rows {
        set widths [lmap width $widths text $row { expr {max($width, [string length $text])} }]
    }
    foreach row [concat [list $header] $rows] {
        set fields {}
        foreach text $row width $widths column [lsearch -all $row *] {
            if {$column == 0} {
                lappend fields [format "%-*s" $width $text]
            } else {
                lappend fields [format "%*s" $width $text]
            }
        }
        puts "  [join $fields "  "]"
    }
}

proc spread {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    list [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted end] \
        [expr {[tcl::mathop::+ {*}$sorted] / double($count)}]
}

# branches
set rows {}
foreach branch [lsort -unique [lmap entry $registers { lindex $entry 3 }]] {
    set members [lsearch -all -inline -index 3 $registers $branch]
    set depths  [lmap entry $members { lindex $entry 2 }]
    set middles [lmap entry $members { expr {([lindex $entry 0] + [lindex $entry 1]) / 2.0} }]
    set branch_leaves 0
    dict for {name leaf} $leaves {
        if {[dict get $net_branch [lindex $leaf 1]] eq $branch} { incr branch_leaves }
    }
    set branch_buffers 0
    dict for {name depth} $buffers {
        set out [[[$block findInst $name] findITerm Y] getNet]
        if {$out ne "NULL" && [dict get $net_branch [$out getName]] eq $branch} { incr branch_buffers }
    }
    lappend rows [list $branch [llength $members] $branch_buffers $branch_leaves \
        "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]" \
        [format %.1f [lindex [spread $middles] 3]]]
}
print_table "Branches at $label (levels are buffers from the port, arrivals in ps)" \
    {Branch Registers Buffers Leaves Levels {Mean arrival}} $rows

# leaves
set sinks  [lmap {name leaf} $leaves { lindex $leaf 0 }]
set loads  {}
foreach {name leaf} $leaves {
    set net [get_nets [lindex $leaf 1]]
    set load [get_property $net capacitance]
    if {$load eq ""} { error "tree figures: no capacitance for [lindex $leaf 1]" }
    lappend loads $load
}
set rows {}
foreach {quantity values} [list "registers per leaf" $sinks "leaf net load (fF)" $loads] {
    lassign [spread $values] low median high average
    lappend rows [list $quantity [format %.1f $low] [format %.1f $median] [format %.1f $average] [format %.1f $high]]
}
print_table "Leaves at $label" {Quantity Min Median Mean Max} $rows

set rows {}
foreach master [lsort -unique [concat [dict keys $leaf_masters] [dict keys $trunk_masters]]] {
    lappend rows [list $master \
        [expr {[dict exists $trunk_masters $master] ? [dict get $trunk_masters $master] : 0}] \
        [expr {[dict exists $leaf_masters $master] ? [dict get $leaf_masters $master] : 0}]]
}
print_table "Tree cells" {Master Trunk Leaf} $rows

# ------------------------------------------------------------------
# figures
# ------------------------------------------------------------------

set hold_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} { incr hold_buffers }
}

puts "\ntree figures at $label ($corner), in ps, on $::env(CHECKS_DB)"
puts [format "METRIC tree_registers %d" [llength $registers]]
puts [format "METRIC tree_buffers %d" [dict size $buffers]]
puts [format "METRIC tree_leaf_buffers %d" [dict size $leaves]]
puts [format "METRIC tree_levels_min %d" [tcl::mathfunc::min {*}[lmap entry $registers { lindex $entry 2 }]]]
puts [format "METRIC tree_levels_max %d" [tcl::mathfunc::max {*}[lmap entry $registers { lindex $entry 2 }]]]
puts [format "METRIC tree_inner_gates %d" [llength $inner_gates]]
puts [format "METRIC tree_hold_buffers %d" $hold_buffers]
puts [format "METRIC tree_%s_arrival_min_ps %.1f" $corner $earliest]
puts [format "METRIC tree_%s_arrival_mean_ps %.1f" $corner $mean]
puts [format "METRIC tree_%s_arrival_max_ps %.1f" $corner $latest]
puts [format "METRIC tree_%s_skew_ps %.1f" $corner [expr {$latest - $late_min}]]
puts [format "METRIC tree_%s_spread_ps %.1f" $corner [expr {$latest - $earliest}]]

# ------------------------------------------------------------------
# power at TT
# ------------------------------------------------------------------

# Every clock net is set to toggle twice a cycle, as if each gate were
# open, so the figure is an upper bound on the tree's power.
if {$corner eq "typical"} {
    set tree_pins {}
    foreach name [dict keys $net_depth] {
        foreach iterm [[$block findNet $name] getITerms] {
            lappend tree_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set_power_activity -pins $tree_pins -activity 2 -duty 0.5
    set_power_activity -input_ports [get_ports clk] -activity 2 -duty 0.5

    set period_s [expr {[get_property [get_clocks clk] period] * 1e-12}]
    set checked 0
    foreach inst [concat $root_gates [list [$block findInst [lindex [dict keys $leaves] 0]]]] {
        set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
        set pin [get_pins [$inst getName]/$output]
        set toggles [expr {[lindex [get_property $pin activity] 0] * $period_s}]
        if {abs($toggles - 2.0) > 0.01} {
            error [format "tree figures: %s toggles %.3f times a cycle, not 2" [get_full_name $pin] $toggles]
        }
        incr checked
    }

    set scene [sta::cmd_scene]
    set sums [dict create]
    foreach part {gates trunk leaves inner} {
        dict set sums $part {0.0 0.0 0.0}
    }
    set leaf_names {}
    set trunk_names {}
    set groups [list gates [lmap inst $root_gates { $inst getName }] inner [lmap inst $inner_gates { $inst getName }]]
    foreach name [dict keys $buffers] {
        lappend [expr {[dict exists $leaves $name] ? "leaf_names" : "trunk_names"}] $name
    }
    lappend groups trunk $trunk_names leaves $leaf_names
    foreach {part names} $groups {
        foreach name $names {
            lassign [sta::instance_power [get_cells $name] $scene] internal switching leakage
            lassign [dict get $sums $part] sum_internal sum_switching sum_leakage
            dict set sums $part [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
                [expr {$sum_leakage + $leakage}]]
        }
    }
    set rows {}
    set total 0.0
    foreach {part title} {gates "root gates" trunk "trunk buffers" leaves "leaf buffers" inner "inner gates"} {
        lassign [dict get $sums $part] internal switching leakage
        lappend rows [list $title [format %.4f [expr {$internal * 1e3}]] [format %.4f [expr {$switching * 1e3}]] \
            [format %.4f [expr {$leakage * 1e3}]]]
        if {$part ne "inner"} { set total [expr {$total + $internal + $switching}] }
    }
    print_table "Tree power at TT with every gate open (mW)" {Cells Internal Switching Leakage} $rows
    if {$total <= 0.0} {
        error "tree figures: the tree's power came out as $total W"
    }
    lassign [dict get $sums inner] internal switching
    puts [format "METRIC tree_power_open_mw %.4f" [expr {$total * 1e3}]]
    puts [format "METRIC tree_power_open_with_inner_gates_mw %.4f" [expr {($total + $internal + $switching) * 1e3}]]
}

puts "TREE FIGURES DONE"
