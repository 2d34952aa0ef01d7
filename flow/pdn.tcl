# ------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to M9 supply pins
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# standard cell grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -pitch $RAIL_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -pitch $RAIL_PITCH -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set ${layer}_STRAP]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts above M6 are spaced wider than the via rules give, for the
# layout rule deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $V6_V7_CUT_PITCH
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $V6_V7_CUT_PITCH
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $V8_CUT_PITCH

# ------------------------------------------------------------------
# macro grid
# ------------------------------------------------------------------

# Vertical M5 straps cross the macros' horizontal M4 supply stripes at a
# finer pitch than the core grid, so that each macro gets many vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $MACRO_NAMES \
    -orient {R0 MY} -halo [lrepeat 4 $MACRO_GRID_HALO]
add_pdn_stripe -grid macros -layer M5 -width [dict get $MACRO_M5_STRAP width] \
    -spacing [dict get $MACRO_M5_STRAP spacing] -pitch [dict get $MACRO_M5_STRAP pitch] \
    -offset [dict get $MACRO_M5_STRAP offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------
# checks
# ------------------------------------------------------------------

check_supplies -floorplanning

# Vias from the macro M4 stripes up to the M5 straps, counted per macro.
set via_report [open $::env(FLOW_REPORTS)/macro_vias.rpt w]
puts $via_report [format "%-16s %-16s %8s %8s" instance master VDD VSS]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set counts {}
    foreach net_name {VDD VSS} {
        set count 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                if {[$shape getTechVia] ne "NULL"} {
                    set bottom [[$shape getTechVia] getBottomLayer]
                } else {
                    set bottom [[$shape getBlockVia] getBottomLayer]
                }
                if {[$bottom getName] ne "M4"} continue
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { incr count }
            }
        }
        lappend counts $count
    }
    puts $via_report [format "%-16s %-16s %8d %8d" [$inst getName] [[$inst getMaster] getName] {*}$counts]
    if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
        error "power grid: macro [$inst getName] has no via to the M5 straps"
    }
}
close $via_report
