# ------------------------------------------------------------------
# eco_apply.tcl : patch connections onto placed spare cells
# ------------------------------------------------------------------

source flow/libraries.tcl
read_db $::env(FLOW_IN).odb

set block [ord::get_db_block]
set unit  $::env(ECO_UNIT)
set plan  $::env(ECO_PLAN)
set out   $::env(FLOW_OUT)

set touched [dict create]
# The spare cells and their tie nets are marked dont_touch for repair,
# which also blocks these edits. A net is touched before its first pin
# changes, so that its pins as released are known.
proc touch {net} {
    if {$net ne "NULL" && ![dict exists $::touched [$net getName]]} {
        dict set ::touched [$net getName] [terms $net]
        $net setDoNotTouch 0
    }
}

proc terms {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend names [list PIN [$bterm getName]]
    }
    return $names
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ------------------------------------------------------------------
# plan
# ------------------------------------------------------------------

set cells   {}
set rewires {}
set handle [open $plan]
foreach line [split [string trim [read $handle]] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        cell    { lappend cells   [lrange $fields 1 end] }
        rewire  { lappend rewires [lrange $fields 1 end] }
        default { error "eco: plan line not understood: $line" }
    }
}
close $handle

# The spares go near the registers whose inputs change.
set points {}
foreach rewire $rewires {
    set inst [$block findInst [lindex $rewire 0]]
    if {$inst eq "NULL"} { error "eco: no register [lindex $rewire 0]" }
    lappend points [center $inst]
}
set target_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
set target_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]

# ------------------------------------------------------------------
# nets
# ------------------------------------------------------------------

# A tie net of the nearest spare group with room takes an input that is
# freed or held, within the fanout limit of the constraints.
set tie_fanout 32
proc tie_net {level point} {
    set best NULL
    set best_distance {}
    foreach net [$::block getNets] {
        if {![regexp "^spare_.*_${level}_\[0-9\]+\$" [$net getName]]} continue
        if {[llength [$net getITerms]] > $::tie_fanout} continue
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} continue
        lassign [center $driver] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "eco: no spare $level tie net has room" }
    return $best
}

set created {}
proc resolve {reference point} {
    lassign [split $reference :] kind name
    switch -- $kind {
        old {
            set net [$::block findNet $name]
            if {$net eq "NULL"} { error "eco: the layout has no net $name" }
        }
        new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
                lappend ::created $name
            }
        }
        tie {
            set net [tie_net $name $point]
        }
        default { error "eco: net reference not understood: $reference" }
    }
    return $net
}

# ------------------------------------------------------------------
# spare cells
# ------------------------------------------------------------------

# A spare is free while its output is open. The unit's own groups come
# first, and within them the spare nearest the changed registers.
set used {}
set report {}
foreach cell $cells {
    lassign $cell label master_name connections
    set best NULL
    set best_key {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[[output_iterm $inst] getNet] ne "NULL" || [$inst getName] in $used} continue
        lassign [center $inst] x y
        set outside [expr {![string match spare_${unit}_g* [$inst getName]]}]
        set key [list $outside [expr {abs($x - $target_x) + abs($y - $target_y)}]]
        if {$best eq "NULL" || [lindex $key 0] < [lindex $best_key 0] ||
            ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $inst
            set best_key $key
        }
    }
    if {$best eq "NULL"} { error "eco: no free spare $master_name is left" }
    lappend used [$best getName]
    set where [expr {[lindex $best_key 0] ? "outside the $unit groups, none of which has a free $master_name" : "in the $unit groups"}]
    lappend report [format "eco: %-8s %-22s %-32s %s" $label $master_name [$best getName] $where]

    $best setDoNotTouch 0
    foreach connection [split $connections] {
        lassign [split $connection =] pin reference
        set iterm [$best findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master_name has no pin $pin" }
        set net [resolve $reference [center $best]]
        touch [$iterm getNet]
        touch $net
        $iterm disconnect
        $iterm connect $net
    }
}

# ------------------------------------------------------------------
# register inputs
# ------------------------------------------------------------------

set freed {}
foreach rewire $rewires {
    lassign $rewire name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    set old_net [$iterm getNet]
    set net [resolve $reference [center [$iterm getInst]]]
    touch $old_net
    touch $net
    $iterm disconnect
    $iterm connect $net
    lappend freed $old_net
    lappend report "eco: rewire   $name/$pin from [$old_net getName] to [[$iterm getNet] getName]"
}

# ------------------------------------------------------------------
# logic left dead
# ------------------------------------------------------------------

# A net that no pin reads any more leaves its driver dead, back to
# registers and to logic that something else reads. A dead cell's inputs
# go to tie nets, and its output net is removed.
set dead {}
while {[llength $freed]} {
    set net [lindex $freed 0]
    set freed [lrange $freed 1 end]
    if {[llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    set outputs_read 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set outputs_read 1 }
    }
    if {$outputs_read} continue
    lappend dead [$inst getName]
    $driver disconnect
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set input_net [$iterm getNet]
        touch $input_net
        $iterm disconnect
        lappend freed $input_net
        set tie [tie_net low [center $inst]]
        touch $tie
        $iterm connect $tie
    }
}

# ------------------------------------------------------------------
# pins and wires of the changed nets
# ------------------------------------------------------------------

proc shapes {inst_name term_name} {
    if {$inst_name eq "PIN"} {
        set boxes {}
        foreach bpin [[$::block findBTerm $term_name] getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        return [join [lmap box $boxes {
            list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]]
    }
    set iterm [[$::block findInst $inst_name] findITerm $term_name]
    return [join [lmap geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }]]
}

# Each changed net as released keeps, loses and gains pins. The next step
# keeps its wiring less the branches that served only lost pins, and
# routes new branches to the gained pins; a new net is routed whole.
set names [lsort [dict keys $touched]]
set pins {}
foreach name $names {
    set net [$block findNet $name]
    if {$name in $created} {
        lappend pins [list $name new]
        continue
    }
    set before [dict get $touched $name]
    set after  [terms $net]
    foreach term $before {
        set change [expr {$term in $after ? "kept" : "lost"}]
        lappend pins [list $name $change {*}$term [shapes {*}$term]]
    }
    foreach term $after {
        if {$term ni $before} {
            lappend pins [list $name gained {*}$term [shapes {*}$term]]
        }
    }
}

# The wires go here and come back, pruned, from the released DEF.
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

puts [join $report \n]
puts "eco: [llength $cells] spare cells used, [llength $dead] cells left dead and tied: [join $dead {, }]"
puts "eco: [llength $names] changed nets, [llength $created] of them new"
set counts [lmap change {kept lost gained} { llength [lsearch -all -index 1 $pins $change] }]
puts [format "eco: the nets as released keep %d pins, lose %d and gain %d" {*}$counts]

set handle [open $out.nets w]
puts $handle [join $names \n]
close $handle
set handle [open $out.pins w]
foreach row $pins {
    puts $handle [join $row \t]
}
close $handle
set handle [open $out.spares w]
puts $handle [join $report \n]
puts $handle "dead: [join $dead { }]"
close $handle

write_db      $out.odb
write_def     $out.def
write_verilog $out.v
