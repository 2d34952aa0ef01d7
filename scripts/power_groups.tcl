# ------------------------------------------------------------------
# power_groups.tcl : window power by cell group and by unit
# ------------------------------------------------------------------

source flow/settings.tcl

foreach name {CHECKS_DEF CHECKS_IDLE_SAIF CHECKS_LOAD_SAIF CHECKS_SCOPE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power groups: $name is not set"
    }
}
foreach name {CHECKS_DEF CHECKS_IDLE_SAIF CHECKS_LOAD_SAIF} {
    if {![file readable $::env($name)]} {
        error "power groups: $::env($name) cannot be read"
    }
}

# ------------------------------------------------------------------
# design at the typical corner, as the power-ratio check reads it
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

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set tree_cells 0
foreach iterm [$clock_net getITerms] {
    if {[regexp {^(BUF|INV|CLKBUF|HB)} [[[$iterm getInst] getMaster] getName]]} { incr tree_cells }
}
if {$tree_cells > 0} {
    set_propagated_clock [all_clocks]
}

if {[info exists ::env(CHECKS_SPEF)] && $::env(CHECKS_SPEF) ne ""} {
    read_spef $::env(CHECKS_SPEF)
    set parasitics "extracted ($::env(CHECKS_SPEF))"
} else {
    source $PLATFORM_DIR/setRC.tcl
    set parasitics "estimated from placement"

    # At the clock tree stage clock wires are estimated on the layer that
    # the tree builder takes, as flow/cts.tcl does.
    if {[info exists ::env(CHECKS_CLOCK_WIRE_LAYER)] && $::env(CHECKS_CLOCK_WIRE_LAYER) ne ""} {
        set_wire_rc -clock -layer $::env(CHECKS_CLOCK_WIRE_LAYER)
        append parasitics ", clock wires as $::env(CHECKS_CLOCK_WIRE_LAYER)"
    }
    estimate_parasitics -placement
}

set supply ""
foreach lib $TT_LIB_FILES {
    if {[string match *.gz $lib]} continue
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[regexp {voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)} $text -> supply]} break
}
if {$supply eq ""} { error "power groups: no VDD voltage_map in the typical libraries" }

with_output_to_variable units { report_units }
array set farads_per_unit {1fF 1e-15 1pF 1e-12 1nF 1e-9 1ff 1e-15 1pf 1e-12}
if {![regexp -line {^\s*capacitance\s+(\S+)} $units -> cap_unit] || ![info exists farads_per_unit($cap_unit)]} {
    error "power groups: unknown capacitance unit in\n$units"
}
set cap_scale $farads_per_unit($cap_unit)
if {![regexp -line {^\s*time\s+1(\S+)} $units -> time_unit]} {
    error "power groups: no time unit in\n$units"
}
set seconds_per_unit [dict get {ns 1e-9 ps 1e-12 s 1.0 us 1e-6} $time_unit]
set period_s [expr {[get_property [lindex [all_clocks] 0] period] * $seconds_per_unit}]

# ------------------------------------------------------------------
# cell groups
# ------------------------------------------------------------------

# The clock tree is every buffer and inverter that the clock port
# reaches through buffers, inverters and clock gates. Each net of the
# tree keeps the root gate of its branch.
set tree [dict create]
set branch_of [dict create]
set root_gates [dict create]
set frontier [list [list $clock_net free]]
while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net root
    if {[dict exists $branch_of [$net getName]]} continue
    dict set branch_of [$net getName] $root
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set next $root
        if {[regexp {^(BUF|INV|HB)} $master]} {
            dict set tree [$inst getName] $root
        } elseif {[string match ICG* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
            if {[string match u_gate_* [$inst getName]]} {
                set next [lindex [split [$inst getName] .] 0]
                dict set root_gates [$inst getName] $next
            }
        } else {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [list [$out getNet] $next] }
        }
    }
}

if {[dict size $root_gates] != $ROOT_GATE_COUNT} {
    error "power groups: [dict size $root_gates] root gates on the tree of clk, expected $ROOT_GATE_COUNT"
}

# Buffers of the free part that lead to a root gate form the trunk. The
# others clock the free-running registers.
set trunk [dict create]
foreach gate [dict keys $root_gates] {
    set net [[[$block findInst $gate] findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![dict exists $tree [$driver getName]]} break
        dict set trunk [$driver getName] 1
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
    }
}

proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![dict exists $::branch_of [$net getName]]} { return "not on the tree" }
    return [dict get $::branch_of [$net getName]]
}

proc cell_group {inst} {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} { return macro }
    if {[string match ICG* [$master getName]]} { return gate }
    if {[$master isSequential]} { return flop }
    if {[regexp {^hold\d+$} $name]} { return hold }
    if {[dict exists $::tree $name]} { return tree }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { return physical }
    return logic
}

proc unit_of {name} {
    if {[regexp {^(u_[^.]+)\.} $name -> unit]} { return $unit }
    foreach {pattern label} {
        {^hold\d+$}                          "top: hold buffers"
        {^(clkbuf|clkload|clkinv|delaybuf)} "top: clock tree"
        {^(input|output)\d+$}                "top: port buffers"
        {^(rebuffer|split|load_slew|max_cap|max_length|wire|place|gain)} "top: timing repair"
        {^_\d+_$}                            "top: synthesis, top level"
    } {
        if {[regexp $pattern $name]} { return $label }
    }
    return "top: other"
}

proc subunit_of {name} {
    set parts [split $name .]
    if {[llength $parts] > 2} { return "[lindex $parts 0].[lindex $parts 1]" }
    return [unit_of $name]
}

# register name without the bit and the synthesis suffix
proc register_of {name} {
    regsub {\$.*$} $name {} name
    regsub {\[\d+\]$} $name {} name
    return $name
}

set groups {tree flop gate hold logic macro physical}
set group_names {
    tree     "clock tree buffers and inverters"
    flop     "flip-flops"
    gate     "clock gates"
    hold     "hold buffers"
    logic    "other combinational cells"
    macro    "SRAM macros"
    physical "fill, decap and tap cells"
}

# Cells of the other combinational group that the record looks at
proc detail_of {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^rebuffer\d+$} [$inst getName]]} { return "timing repair buffers and inverters" }
    if {[string match INV* $master]} {
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential] \
                        && [[$iterm getMTerm] getName] eq "QN"} {
                    return "inverters on a flip-flop QN"
                }
            }
        }
    }
    if {[string match AO32* $master]} {
        set a2 [[$inst findITerm A2] getNet]
        if {$a2 ne "NULL" && $a2 eq [[$inst findITerm A3] getNet]} { return "AO32 cells with A2 on A3" }
    }
    return ""
}

# The record's hold buffer list, where one is given, names the hold
# buffers of the table by clock branch.
set hold_buffers [dict create]
if {[info exists ::env(CHECKS_HOLD_LIST)] && $::env(CHECKS_HOLD_LIST) ne ""} {
    if {![file readable $::env(CHECKS_HOLD_LIST)]} {
        error "power groups: hold buffer list $::env(CHECKS_HOLD_LIST) cannot be read"
    }
    set handle [open $::env(CHECKS_HOLD_LIST)]
    set lines [split [read $handle] \n]
    close $handle
    if {![string match "# buffer*" [lindex $lines 0]]} {
        error "power groups: $::env(CHECKS_HOLD_LIST) does not begin with the hold list's header"
    }
    foreach line [lrange $lines 1 end] {
        if {[string trim $line] eq ""} continue
        set name [lindex [split $line \t] 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [cell_group $inst] ni {hold logic}} {
            error "power groups: hold buffer list names $name, which is no buffer of the layout"
        }
        dict set hold_buffers $name 1
    }
    set hold_source "[dict size $hold_buffers] hold buffers of $::env(CHECKS_HOLD_LIST)"
} else {
    set hold_source "hold buffers by their names hold<N>"
}

proc part_of {inst group branch} {
    set name [$inst getName]
    if {[dict size $::hold_buffers]} {
        if {[dict exists $::hold_buffers $name]} { return hold }
        if {$group eq "hold"} { return logic }
    }
    switch -- $group {
        tree {
            if {$branch ne "free"} { return "tree $branch" }
            if {[dict exists $::trunk $name]} { return trunk }
            return free
        }
        gate {
            if {[dict exists $::root_gates $name]} { return root }
            return inner
        }
        logic {
            if {[regexp {^spare_} $name] || [string match TIE* [[$inst getMaster] getName]]} { return rest }
            return logic
        }
        physical { return rest }
        default { return $group }
    }
}

set cells {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "power groups: no instance $name in the layout" }
    set group [cell_group $inst]
    set qn ""
    if {$group eq "flop"} {
        foreach pin [get_pins -of_objects $cell] {
            if {[string match */QN [get_full_name $pin]]} { set qn $pin }
        }
        if {$qn eq ""} { error "power groups: flip-flop $name has no QN pin" }
    }
    set branch -
    if {$group in {flop gate}} {
        set branch [branch_of $inst]
    } elseif {$group eq "tree"} {
        set branch [dict get $tree $name]
    }
    set detail [expr {$group eq "logic" ? [detail_of $inst] : ""}]
    set part [expr {$group eq "macro" ? "" : [part_of $inst $group $branch]}]
    lappend cells [list $cell $name $group [unit_of $name] [subunit_of $name] $qn $branch $detail $part]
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

proc mw {watts} { format %.4f [expr {$watts * 1e3}] }

proc accumulate {name index value} {
    upvar 1 $name sums
    if {[info exists sums($index)]} {
        set sums($index) [expr {$sums($index) + $value}]
    } else {
        set sums($index) $value
    }
}

# ------------------------------------------------------------------
# power of one window
# ------------------------------------------------------------------

proc window_groups {label saif} {
    global cells groups group_names supply cap_scale period_s clock_net

    read_saif -scope $::env(CHECKS_SCOPE) $saif
    with_output_to_variable annotation { report_activity_annotation }
    if {![regexp -line {^\s*saif\s+(\d+)} $annotation -> annotated] || $annotated == 0} {
        error "power groups: no pin of the design took its activity from $saif"
    }

    # reference as the power-ratio check takes it
    with_output_to_variable report { report_power -digits 6 }
    foreach row {Sequential Combinational Clock} {
        if {![regexp -line "^${row}\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts($row)]} {
            error "power groups: no $row row in the power report"
        }
    }
    set port_farads [expr {[get_property [get_nets -of_objects [get_ports clk]] capacitance] * $cap_scale}]
    set port_toggles [lindex [get_property [get_ports clk] activity] 0]
    set port_watts [expr {0.5 * $port_farads * $supply * $supply * $port_toggles}]
    set reference [expr {$watts(Sequential) + $watts(Combinational) + $watts(Clock) + $port_watts}]

    # per instance
    set scene [sta::cmd_scene]
    foreach key {by_group by_unit by_subunit by_branch by_detail by_part register toggles flops} { array unset $key }
    set flop_cells {}
    foreach entry $cells {
        lassign $entry cell name kind unit subunit qn branch detail part
        lassign [sta::instance_power $cell $scene] internal switching leakage total
        if {$part ne ""} {
            foreach item {count internal switching leakage} value [list 1 $internal $switching $leakage] {
                accumulate by_part "$part|$item" $value
            }
        }
        if {$kind eq "flop"} { lappend flop_cells $cell }
        foreach {key index} [list by_group $kind by_unit "$unit|$kind" by_subunit "$subunit|$kind"] {
            foreach part {internal switching leakage total} value [list $internal $switching $leakage $total] {
                accumulate $key "$index|$part" $value
            }
        }
        if {$detail ne ""} {
            accumulate by_detail "$detail|count" 1
            accumulate by_detail "$detail|switching" $switching
            accumulate by_detail "$detail|total" $total
        }
        if {$branch ne "-"} {
            accumulate by_branch "$branch|$kind|total" $total
            accumulate by_branch "$branch|$kind|internal" $internal
            accumulate by_branch "$branch|$kind|count" 1
        }
        if {$kind eq "flop"} {
            set name [register_of $name]
            accumulate register $name $total
            accumulate toggles $name [expr {[lindex [get_property $qn activity] 0] * $period_s}]
            accumulate flops $name 1
        }
    }
    foreach kind $groups {
        foreach part {internal switching leakage total} {
            if {![info exists by_group($kind|$part)]} { set by_group($kind|$part) 0.0 }
        }
    }

    # groups
    set rows {}
    set cells_sum $port_watts
    foreach kind $groups {
        if {$kind ne "macro"} { set cells_sum [expr {$cells_sum + $by_group($kind|total)}] }
    }
    foreach kind $groups {
        set row [list [dict get $group_names $kind]]
        foreach part {internal switching leakage total} {
            lappend row [mw $by_group($kind|$part)]
        }
        if {$kind eq "macro"} {
            lappend row -
        } else {
            lappend row [format %.1f%% [expr {100.0 * $by_group($kind|total) / $cells_sum}]]
        }
        lappend rows $row
    }
    lappend rows [list "clock port net" - [mw $port_watts] - [mw $port_watts] \
        [format %.1f%% [expr {100.0 * $port_watts / $cells_sum}]]]
    lappend rows [list "standard cells, sum of the groups" - - - [mw $cells_sum] 100.0%]
    lappend rows [list "standard cells, as the power-ratio check" - - - [mw $reference] -]
    print_table "Power of the $label window by cell group (mW)" \
        {Group Internal Switching Leakage Total Share} $rows \
        "Activity of $saif. The clock port net has no driving cell and is added as the power-ratio check adds it."

    set rows {}
    foreach detail {"inverters on a flip-flop QN" "timing repair buffers and inverters" "AO32 cells with A2 on A3"} {
        set row [list $detail]
        foreach part {count switching total} {
            if {![info exists by_detail($detail|$part)]} {
                lappend row 0
            } elseif {$part eq "count"} {
                lappend row $by_detail($detail|$part)
            } else {
                lappend row [mw $by_detail($detail|$part)]
            }
        }
        lappend rows $row
    }
    print_table "Parts of the other combinational cells in the $label window (mW)" \
        {Cells Count Switching Total} $rows

    # units
    foreach {key title} {by_unit "by unit" by_subunit "by unit and sub-unit"} {
        set totals {}
        foreach index [array names $key *|total] {
            lassign [split [string range $index 0 end-6] |] name kind
            if {$kind eq "macro"} continue
            set sum [expr {[dict exists $totals $name] ? [dict get $totals $name] : 0.0}]
            dict set totals $name [expr {$sum + [set ${key}($index)]}]
        }
        set rows {}
        foreach {name total} [lsort -stride 2 -index 1 -real -decreasing $totals] {
            set row [list $name]
            foreach kind {flop gate tree hold logic} {
                set index "$name|$kind|total"
                if {[info exists ${key}($index)]} {
                    lappend row [mw [set ${key}($index)]]
                } else {
                    lappend row -
                }
            }
            set switching 0.0
            foreach kind {flop gate tree hold logic} {
                set index "$name|$kind|switching"
                if {[info exists ${key}($index)]} { set switching [expr {$switching + [set ${key}($index)]}] }
            }
            lappend row [mw $switching] [mw $total] [format %.1f%% [expr {100.0 * $total / $cells_sum}]]
            lappend rows $row
        }
        print_table "Power of the $label window $title (mW)" \
            {Unit Flops Gates Tree Hold Logic Switching Total Share} $rows \
            "Standard cells only. Switching is the net switching power of all groups of the unit."
    }

    # clock branches
    set rows {}
    foreach branch [lsort -unique [lmap index [array names by_branch] { lindex [split $index |] 0 }]] {
        set row [list $branch]
        set sum 0.0
        foreach kind {tree gate flop} {
            foreach part {count total} {
                set index "$branch|$kind|$part"
                set value [expr {[info exists by_branch($index)] ? $by_branch($index) : 0}]
                if {$part eq "count"} {
                    lappend row $value
                } else {
                    lappend row [mw $value]
                    set sum [expr {$sum + $value}]
                }
            }
        }
        set index "$branch|flop|internal"
        lappend row [mw [expr {[info exists by_branch($index)] ? $by_branch($index) : 0}]] [mw $sum]
        lappend rows $row
    }
    print_table "Power of the $label window by root clock branch (mW)" \
        {Branch Buffers Tree Gates Gates Flops Flops {Flop internal} Sum} $rows \
        "Counts, then power. A branch is the root gate that a cell hangs below, or free."

    # registers
    set rows {}
    set ranked [lsort -real -decreasing -stride 2 -index 1 [array get register]]
    foreach {name power} [lrange $ranked 0 79] {
        lappend rows [list $name $flops($name) [mw $power] \
            [format %.3f [expr {$toggles($name) / $flops($name)}]]]
    }
    print_table "Registers of the $label window by flip-flop power (mW)" \
        {Register Bits Power {QN toggles per bit and cycle}} $rows \
        "Power of the flip-flops themselves, with their clock pins and QN nets."

    # The flip-flops are timed again with every pin but the clock held
    # still, each at its own duty so that the weights of the state tables
    # stay. What internal power is left is that of the clock pins. Holding
    # the clock instead would also drop the output's internal power, whose
    # tables are related to the clock pin. The activity of the window is
    # read again afterwards.
    set by_duty [dict create]
    foreach cell $flop_cells {
        set clock_pins 0
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                incr clock_pins
                continue
            }
            dict lappend by_duty [lindex [get_property $pin activity] 1] $pin
        }
        if {$clock_pins != 1} { error "power groups: flip-flop [get_full_name $cell] has no CLK pin" }
    }
    dict for {duty pins} $by_duty {
        set_power_activity -pins $pins -density 0 -duty $duty
    }
    set still {0.0 0.0 0.0}
    foreach cell $flop_cells {
        lassign [sta::instance_power $cell $scene] internal switching leakage
        set still [lmap sum $still value [list $internal $switching $leakage] { expr {$sum + $value} }]
    }
    read_saif -scope $::env(CHECKS_SCOPE) $saif
    lassign $still clock_internal still_switching still_leakage

    # The duties are read back with three decimals, which moves leakage a little.
    if {$still_switching != 0.0 || abs($still_leakage - $by_part(flop|leakage)) > 1e-3 * $by_part(flop|leakage)} {
        error [format "power groups: with their data pins held still the flip-flops switch %.4g W and leak %.4g W, not 0 and %.4g W" \
            $still_switching $still_leakage $by_part(flop|leakage)]
    }
    if {$clock_internal > $by_part(flop|internal)} {
        error "power groups: the flip-flops' clock pins take more internal power than the flip-flops"
    }
    set by_part(clock_pins|count) $by_part(flop|count)
    set by_part(clock_pins|internal) $clock_internal
    set by_part(clock_pins|switching) 0.0
    set by_part(clock_pins|leakage) 0.0
    set by_part(flop|internal) [expr {$by_part(flop|internal) - $clock_internal}]

    # clock branches and cell groups
    set rows {}
    set parts_sum $port_watts
    set part_names [list trunk "trunk buffers, clk port to the root gates" \
                         free  "buffers of the free-running registers"]
    foreach branch [lsort -unique [dict values $::root_gates]] {
        lappend part_names "tree $branch" "tree below $branch"
    }
    lappend part_names root        "root clock gates" \
                       inner       "register-level clock gates" \
                       clock_pins  "flip-flops, clock pins" \
                       flop        "flip-flops, data, outputs and leakage" \
                       logic       "combinational cells" \
                       hold        "hold buffers" \
                       rest        "spare and tie cells, fill, decap and tap"
    set known [dict keys $part_names]
    foreach index [array names by_part *|count] {
        set part [lindex [split $index |] 0]
        if {$part ni $known} { error "power groups: cells of part '$part' have no row" }
    }
    lappend rows [list "clock port net" - - [mw $port_watts] - [mw $port_watts] \
        [format %.1f%% [expr {100.0 * $port_watts / $reference}]]]
    foreach {part title} $part_names {
        set row [list $title]
        set sum 0.0
        foreach item {count internal switching leakage} {
            set value [expr {[info exists by_part($part|$item)] ? $by_part($part|$item) : 0}]
            if {$item eq "count"} {
                lappend row $value
            } else {
                lappend row [mw $value]
                set sum [expr {$sum + $value}]
            }
        }
        set parts_sum [expr {$parts_sum + $sum}]
        lappend row [mw $sum] [format %.1f%% [expr {100.0 * $sum / $reference}]]
        lappend rows $row
    }
    lappend rows [list "sum of the groups" - - - - [mw $parts_sum] \
        [format %.1f%% [expr {100.0 * $parts_sum / $reference}]]]
    lappend rows [list "standard cells, as the power-ratio check" - - - - [mw $reference] 100.0%]
    print_table "Power of the $label window by clock branch and cell group (mW)" \
        {Group Cells Internal Switching Leakage Total Share} $rows \
        "A tree row holds the buffers below that root gate. The flip-flops' clock pins are their internal\
 power with every other\npin held still. Hold buffers: $::hold_source."
    if {abs($parts_sum - $reference) > 1e-3 * $reference} {
        error [format "power groups: the groups by clock branch add up to %.4f mW, the power-ratio figure is %.4f mW" \
            [expr {$parts_sum * 1e3}] [expr {$reference * 1e3}]]
    }
    puts [format "METRIC %s_flop_clock_pins_mw %.4f" $label [expr {$by_part(clock_pins|internal) * 1e3}]]

    if {abs($cells_sum - $reference) > 1e-3 * $reference} {
        error [format "power groups: the groups add up to %.4f mW, the power-ratio figure is %.4f mW" \
            [expr {$cells_sum * 1e3}] [expr {$reference * 1e3}]]
    }
    puts [format "METRIC %s_std_cell_power_mw %.4f" $label [expr {$reference * 1e3}]]
    puts [format "METRIC %s_group_sum_mw %.4f" $label [expr {$cells_sum * 1e3}]]
    return [list $cells_sum $annotated]
}

lassign [window_groups idle $::env(CHECKS_IDLE_SAIF)] idle_watts
lassign [window_groups load $::env(CHECKS_LOAD_SAIF)] load_watts

# ------------------------------------------------------------------
# against the power-ratio log
# ------------------------------------------------------------------

puts "\nparasitics: $parasitics, corner TT, constraints $SDC_FILE"
if {[info exists ::env(CHECKS_POWER_LOG)] && $::env(CHECKS_POWER_LOG) ne ""} {
    set handle [open $::env(CHECKS_POWER_LOG)]
    set text [read $handle]
    close $handle
    foreach label {idle load} watts [list $idle_watts $load_watts] {
        if {![regexp -line "^METRIC ${label}_std_cell_power_mw (\\S+)" $text -> logged]} {
            error "power groups: no ${label}_std_cell_power_mw in $::env(CHECKS_POWER_LOG)"
        }
        set difference [expr {abs($watts * 1e3 - $logged) / $logged}]
        puts [format "%s window: groups %.4f mW, power-ratio log %.4f mW, %.3f%% apart" \
            $label [expr {$watts * 1e3}] $logged [expr {100.0 * $difference}]]
        if {$difference > 1e-3} {
            error "power groups: $label window differs from $::env(CHECKS_POWER_LOG) by more than 0.1%"
        }
    }
}
puts "POWER GROUPS DONE"
