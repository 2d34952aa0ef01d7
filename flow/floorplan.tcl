# ------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, taps, power grid, scan swap
# ------------------------------------------------------------------

# FLOW_NETLIST names the synthesized netlist, FLOW_OUT the stage result
# and FLOW_REPORTS the folder of its reports.
source flow/libraries.tcl
read_verilog $::env(FLOW_NETLIST)
link_design $DESIGN_NAME
read_checked_sdc $SDC_FILE

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# ------------------------------------------------------------------
# outline
# ------------------------------------------------------------------

# The core is sized from the netlist with every flip-flop counted as its
# scan twin, because the swap below happens before any cell is placed.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    if {[dict exists $SCAN_FLOP_MAP [$master getName]]} {
        set master [$db findMaster [dict get $SCAN_FLOP_MAP [$master getName]]]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

foreach lib [$db getLibs] {
    if {[$lib findSite $PLACE_SITE] ne "NULL"} { set site [$lib findSite $PLACE_SITE] }
}
set site_width  [um [$site getWidth]]
set core_area   [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
set core_width  [expr {sqrt($core_area * $CORE_ASPECT_RATIO)}]
set core_height [expr {$core_area / $core_width}]

# The core height is a multiple of CORE_HEIGHT_STEP and the margin a
# multiple of 2.16 um, so that rows start on the M2 track pattern and the
# pins of macros flush with the south and north edges land on M4 tracks.
# The width then takes up the rounding.
set core_height [expr {round($core_height / $CORE_HEIGHT_STEP) * $CORE_HEIGHT_STEP}]
set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]

# From RTL freeze on the outline is fixed, and the figures above only
# report the utilization that the netlist gives in it.
if {[info exists CORE_WIDTH]} {
    set core_width  $CORE_WIDTH
    set core_height $CORE_HEIGHT
}
set die_width   [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height  [expr {$core_height + 2 * $CORE_MARGIN}]

initialize_floorplan -site $PLACE_SITE \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]
source $PLATFORM_DIR/openRoad/make_tracks.tcl

puts [format "outline: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_lx $CORE_MARGIN
set core_ly $CORE_MARGIN
set core_ux [expr {$CORE_MARGIN + $core_width}]
set core_uy [expr {$CORE_MARGIN + $core_height}]

# ------------------------------------------------------------------
# macros
# ------------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set cost_rams  [macros_of fakeram_256x128]
set level_rams [macros_of fakeram_256x64]
if {[llength $cost_rams] != 2 || [llength $level_rams] != 3} {
    error "floorplan: expected 2 fakeram_256x128 and 3 fakeram_256x64, found [llength $cost_rams] and [llength $level_rams]"
}
proc master_size {name} {
    set master [[$::block findInst $name] getMaster]
    list [um [$master getWidth]] [um [$master getHeight]]
}
lassign [master_size [lindex $cost_rams 0]]  cost_width cost_height
lassign [master_size [lindex $level_rams 0]] level_width level_height

if {$MACRO_ARRANGEMENT eq "row"} {
    # All five macros stand in one row on the south edge, in the order
    # and orientations of MACRO_ROW from the west, each after its gap,
    # with the row's east end MACRO_ROW_EAST_GAP from the east edge.
    set row_width $MACRO_ROW_EAST_GAP
    foreach {wrapper orientation gap} $MACRO_ROW {
        set row_width [expr {$row_width + $gap + [lindex [master_size $wrapper.u_macro] 0]}]
    }
    set x [expr {$core_ux - round($row_width / $site_width) * $site_width}]
    if {$x - $MACRO_ROWS_HALO_X - $core_lx < $WEST_ZONE_MIN} {
        error "floorplan: the macro row leaves [format %.1f [expr {$x - $core_lx}]] um west of it"
    }
    foreach {wrapper orientation gap} $MACRO_ROW {
        set x [expr {$x + round($gap / $site_width) * $site_width}]
        place_macro -macro_name $wrapper.u_macro -orientation $orientation -location [list $x $core_ly]
        set x [expr {$x + [lindex [master_size $wrapper.u_macro] 0]}]
    }
} else {
    # The two cost RAMs form one ring: in every cycle the lanes write one of
    # them while the search reads the other. They stand on the south edge and
    # face each other across one channel, which the lanes reach from the west
    # and the search from the east over a single macro width each.
    set cost_center [expr {$core_lx + round($COST_CHANNEL_CENTER * $core_width / $site_width) * $site_width}]
    set half_channel [expr {round($COST_CHANNEL / 2 / $site_width) * $site_width}]
    set cost0_x     [expr {$cost_center - $half_channel - $cost_width}]
    set cost1_x     [expr {$cost_center + $half_channel}]
    place_macro -macro_name [lindex $cost_rams 0] -orientation MY -location [list $cost0_x $core_ly]
    place_macro -macro_name [lindex $cost_rams 1] -orientation R0 -location [list $cost1_x $core_ly]

    # Level RAMs on the north edge of the east half, from the east: one facing
    # east, one back to back with it facing west, a channel, one facing east.
    set level_top  [expr {$core_uy - $level_height}]
    set level2_x   [expr {$core_ux - $LEVEL_RAMS_EAST_GAP - $level_width}]
    set level1_x   [expr {$level2_x - $level_width}]
    set level0_x   [expr {$level1_x - $LEVEL_RAMS_CHANNEL - $level_width}]

    # The root clock gates stand under the clk pin in the middle of the north
    # edge, so no level RAM or its halo may reach there.
    set middle_x [expr {($core_lx + $core_ux) / 2}]
    if {$level0_x - $MACRO_ROWS_HALO_X < $middle_x + $ROOT_GATE_CLEARANCE} {
        error "floorplan: level RAMs reach the root gate row in the middle of the north edge"
    }

    # Where a level RAM stands above a cost RAM, the band between their halos
    # must hold rows, or they must not share any height.
    set band [expr {$level_top - $core_ly - $cost_height - 2 * $MACRO_ROWS_HALO_Y}]
    if {$band < 0 && $level0_x < $cost1_x + $cost_width + $MACRO_CHANNEL_MIN} {
        error "floorplan: level RAMs reach over the east cost RAM"
    }
    place_macro -macro_name [lindex $level_rams 2] -orientation MY -location [list $level2_x $level_top]
    place_macro -macro_name [lindex $level_rams 1] -orientation R0 -location [list $level1_x $level_top]
    place_macro -macro_name [lindex $level_rams 0] -orientation MY -location [list $level0_x $level_top]
}

foreach name [concat $cost_rams $level_rams] {
    [$block findInst $name] setPlacementStatus FIRM
}
check_macros

# ------------------------------------------------------------------
# pins
# ------------------------------------------------------------------

# Ports go on the edge of their interface, functional ones over the
# middle of the edge and scan ones spread over its full length, so that
# each chain can run along a band of the core.
set used_tracks {}
# M4 and M5 tracks share offset and pitch.
proc track_near {edge position} {
    set offset 0.012
    set pitch  0.048
    set track [expr {round(($position - $offset) / $pitch)}]
    while {[list $edge $track] in $::used_tracks} { incr track }
    lappend ::used_tracks [list $edge $track]
    expr {$offset + $track * $pitch}
}

proc place_on_edge {edge ports low high} {
    set count [llength $ports]
    set step  [expr {($high - $low) / $count}]
    set index 0
    foreach port $ports {
        set along [track_near $edge [expr {$low + ($index + 0.5) * $step}]]
        switch $edge {
            west  { place_pin -pin_name $port -layer $::IO_PLACER_H -location [list [expr {$::PIN_LENGTH / 2}] $along] \
                        -pin_size [list $::PIN_LENGTH 0.024] }
            east  { place_pin -pin_name $port -layer $::IO_PLACER_H \
                        -location [list [expr {$::die_width - $::PIN_LENGTH / 2}] $along] \
                        -pin_size [list $::PIN_LENGTH 0.024] }
            north { place_pin -pin_name $port -layer $::IO_PLACER_V \
                        -location [list $along [expr {$::die_height - $::PIN_LENGTH / 2}]] \
                        -pin_size [list 0.024 $::PIN_LENGTH] }
        }
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

set scan_in  [bus scan_in $SCAN_CHAINS]
set scan_out [bus scan_out $SCAN_CHAINS]
place_on_edge west $scan_in  $core_ly $core_uy
place_on_edge east $scan_out $core_ly $core_uy

set middle_low  [expr {$core_ly + (1 - $PIN_SPAN) / 2 * $core_height}]
set middle_high [expr {$core_uy - (1 - $PIN_SPAN) / 2 * $core_height}]
place_on_edge west [concat in_valid in_ready in_last [bus in_data 64]] $middle_low $middle_high
place_on_edge east [concat out_valid out_ready out_last [bus out_region_x 5] [bus out_region_y 5] [bus out_data 64]] \
    $middle_low $middle_high

set center_x [expr {$die_width / 2}]
place_on_edge north {rst_n test_mode clk scan_en status_error} [expr {$center_x - 5}] [expr {$center_x + 5}]

# ------------------------------------------------------------------
# scan swap
# ------------------------------------------------------------------

source flow/scan_swap.tcl

# ------------------------------------------------------------------
# taps and power grid
# ------------------------------------------------------------------

tapcell -distance $TAP_DISTANCE \
    -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

source flow/pdn.tcl

# ------------------------------------------------------------------
# results
# ------------------------------------------------------------------

report_design_area
write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
