# ------------------------------------------------------------------
# spare_cells.tcl : spare cell groups for metal-only changes
# ------------------------------------------------------------------

source flow/libraries.tcl
read_db $::env(FLOW_IN).odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# ------------------------------------------------------------------
# units in the placed design
# ------------------------------------------------------------------

set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
set function_area 0.0
set function_cells 0
foreach {unit pattern kind} $SPARE_UNITS {
    dict set unit_area $unit 0.0
    dict set unit_points $unit {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock] || [$master getType] in $physical_types || [string match ENDCAP* [$master getType]]} continue
    if {[string match spare_* $name]} {
        error "spare cells: $name is already in [file tail $::env(FLOW_IN)].odb"
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set function_area [expr {$function_area + $area}]
    incr function_cells
    foreach {unit pattern kind} $SPARE_UNITS {
        if {![regexp $pattern $name]} continue
        dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
        set box [$inst getBBox]
        dict lappend unit_points $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
    }
}
set units_area [tcl::mathop::+ {*}[dict values $unit_area]]
foreach {unit pattern kind} $SPARE_UNITS {
    if {[llength [dict get $unit_points $unit]] == 0} {
        error "spare cells: no cell matches $pattern for $unit"
    }
}
puts [format "spare cells: function of %d standard cells, %.1f um2, %.1f um2 of them in the units" \
          $function_cells $function_area $units_area]

# ------------------------------------------------------------------
# group mix
# ------------------------------------------------------------------

foreach kind $SPARE_KINDS {
    set area 0.0
    set tied [dict create low 0 high 0]
    set column [expr {3 + [lsearch $SPARE_KINDS $kind]}]
    foreach row [lmap {a b c d e f} $SPARE_CELLS { list $a $b $c $d $e $f }] {
        set master [$db findMaster [lindex $row 1]]
        if {$master eq "NULL"} { error "spare cells: no LEF for [lindex $row 1]" }
        set count [lindex $row $column]
        set area [expr {$area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                dict incr tied [lindex $row 2] $count
            }
        }
    }
    dict for {level pins} $tied {
        set tie [$db findMaster [dict get $TIE_MASTERS $level]]
        set ties [expr {max(1, ($pins + $SPARE_TIE_FANOUT - 1) / $SPARE_TIE_FANOUT)}]
        set area [expr {$area + $ties * [um [$tie getWidth]] * [um [$tie getHeight]]}]
    }
    dict set kind_area $kind $area
}

# ------------------------------------------------------------------
# group sites
# ------------------------------------------------------------------

# A unit's cells are cut by count into as many parts as it gets groups,
# each cut across the longer side of the part, and a group stands on the
# unit's cell nearest the median of its part.
proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

proc group_sites {points count} {
    if {$count == 1} {
        set x [median [lmap point $points { lindex $point 0 }]]
        set y [median [lmap point $points { lindex $point 1 }]]
        set best ""
        set best_distance ""
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
        return [list $best]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first  [expr {$count / 2}]
    set cut    [expr {[llength $sorted] * $first / $count}]
    concat [group_sites [lrange $sorted 0 [expr {$cut - 1}]] $first] \
           [group_sites [lrange $sorted $cut end] [expr {$count - $first}]]
}

# ------------------------------------------------------------------
# groups
# ------------------------------------------------------------------

set clock_net  [[$block findBTerm clk] getNet]

# gated clock of a unit's spare flip-flops
proc gate_clock {gate} {
    foreach iterm [$::clock_net getITerms] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]] || ![string match $gate.* [$inst getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { return [$output getNet] }
        }
    }
    error "spare cells: no clock gate $gate on [$::clock_net getName]"
}
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_limit  [expr {round($SPARE_GROUP_WIDTH * $dbu)}]

proc place_group {insts site} {
    set widths [lmap inst $insts { [$inst getMaster] getWidth }]
    set rows {}
    set row {}
    set used 0
    foreach inst $insts width $widths {
        if {$used + $width > $::row_limit && [llength $row]} {
            lappend rows $row
            set row {}
            set used 0
        }
        lappend row $inst
        incr used $width
    }
    lappend rows $row

    lassign $site site_x site_y
    set core $::core
    set left   [expr {$site_x - $::row_limit / 2}]
    set bottom [expr {$site_y - [llength $rows] * $::row_height / 2}]
    set left   [expr {max([$core xMin], min($left, [$core xMax] - $::row_limit))}]
    set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - [llength $rows] * $::row_height))}]
    set left   [expr {[$core xMin] + ($left - [$core xMin]) / $::site_width * $::site_width}]
    set bottom [expr {[$core yMin] + ($bottom - [$core yMin]) / $::row_height * $::row_height}]
    foreach row $rows {
        set x $left
        foreach inst $row {
            $inst setLocation $x $bottom
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
        incr bottom $::row_height
    }
}

set summary {}
set spare_count 0
set spare_area 0.0
foreach {unit pattern kind} $SPARE_UNITS {
    set share  [expr {[dict get $unit_area $unit] / $units_area}]
    set groups [expr {max($SPARE_GROUPS_MIN, round($SPARE_AREA_SHARE * $function_area * $share / [dict get $kind_area $kind]))}]
    set sites  [group_sites [dict get $unit_points $unit] $groups]
    set column [expr {3 + [lsearch $SPARE_KINDS $kind]}]
    set unit_clock $clock_net
    if {[dict exists $SPARE_FLOP_GATES $unit]} {
        set unit_clock [gate_clock [dict get $SPARE_FLOP_GATES $unit]]
    }
    set unit_cells 0
    set unit_spare_area 0.0

    for {set group 0} {$group < $groups} {incr group} {
        set prefix spare_${unit}_g$group
        set insts {}
        set tied [dict create low {} high {}]
        set index [dict create]
        foreach row [lmap {a b c d e f} $SPARE_CELLS { list $a $b $c $d $e $f }] {
            lassign $row cell master_name level
            set master [$db findMaster $master_name]
            for {set copy 0} {$copy < [lindex $row $column]} {incr copy} {
                dict incr index $cell
                set inst [odb::dbInst_create $block $master ${prefix}_${cell}_[expr {[dict get $index $cell] - 1}]]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
                    if {[$mterm getSigType] eq "CLOCK"} {
                        $iterm connect $unit_clock
                    } else {
                        dict lappend tied $level $iterm
                    }
                }
                lappend insts $inst
            }
        }

        # tie cells, each within the fanout limit
        foreach level {low high} {
            set pins [dict get $tied $level]
            if {![llength $pins]} continue
            set ties [expr {([llength $pins] + $SPARE_TIE_FANOUT - 1) / $SPARE_TIE_FANOUT}]
            set master [$db findMaster [dict get $TIE_MASTERS $level]]
            for {set tie 0} {$tie < $ties} {incr tie} {
                set cell [expr {$level eq "low" ? "tielo" : "tiehi"}]
                set inst [odb::dbInst_create $block $master ${prefix}_${cell}_$tie]
                set net  [odb::dbNet_create $block ${prefix}_${level}_$tie]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} { $iterm connect $net }
                }
                foreach iterm [lrange $pins [expr {$tie * [llength $pins] / $ties}] [expr {($tie + 1) * [llength $pins] / $ties - 1}]] {
                    $iterm connect $net
                }
                if {[llength [$net getITerms]] > $SPARE_TIE_FANOUT + 1} {
                    error "spare cells: [$net getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
                }
                $net setDoNotTouch 1
                lappend insts $inst
            }
        }

        # Marked once wired, so that repair and resizing pass them over.
        place_group $insts [lindex $sites $group]
        foreach inst $insts {
            $inst setDoNotTouch 1
            set unit_spare_area [expr {$unit_spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
        }
        incr unit_cells [llength $insts]
        lassign [lindex $sites $group] x y
        puts [format "spare cells: %s, %d cells at %.2f %.2f um" $prefix [llength $insts] [um $x] [um $y]]
    }
    lappend summary [format "%-10s %-11s %6.1f %6d %6d %7.2f %s" $unit $kind [dict get $unit_area $unit] \
                         $groups $unit_cells $unit_spare_area [$unit_clock getName]]
    incr spare_count $unit_cells
    set spare_area [expr {$spare_area + $unit_spare_area}]
}

# ------------------------------------------------------------------
# results
# ------------------------------------------------------------------

read_checked_sdc $SDC_FILE
check_constrained

puts [format "%-10s %-11s %6s %6s %6s %7s %s" unit mix um2 groups cells spare clock]
puts [join $summary \n]
puts [format "spare cells: %d cells, %.2f um2, %.2f%% of the function's %.1f um2" \
          $spare_count $spare_area [expr {100.0 * $spare_area / $function_area}] $function_area]

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
