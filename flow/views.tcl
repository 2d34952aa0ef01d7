# ------------------------------------------------------------------
# views.tcl : abstract, timing model and parasitics for integration
# ------------------------------------------------------------------

# FLOW_CORNER (slow or fast) names the one corner of this session, since
# with both loaded the fast model takes the slow clock-to-output times.
# FLOW_MODE (func or shift) names its mode. The models are written to
# FLOW_VIEWS/timing, and the build widens them into FLOW_VIEWS.
source flow/settings.tcl
set corner $::env(FLOW_CORNER)
set mode   $::env(FLOW_MODE)
set views  $::env(FLOW_VIEWS)
set suffix [dict get {slow ss fast ff} $corner]
set model  [dict get {func {} shift _shift} $mode]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
set libraries [dict get {slow SS_LIB_FILES fast FF_LIB_FILES} $corner]
foreach lib [concat [set $libraries] $MACRO_LIB_FILES] {
    read_liberty $lib
}
source flow/checks.tcl
read_db $::env(FLOW_IN).odb
set block [ord::get_db_block]

# ------------------------------------------------------------------
# constraints without driving cells
# ------------------------------------------------------------------

# The model must not count the slow driving cell of the constraints into
# its arcs, so it is timed from a copy without set_driving_cell.
proc copy_without_drivers {source target} {
    set input [open $source]
    set text  [read $input]
    close $input
    set text [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
    set text [string map [list constraints/drogue_rdoq.sdc $::views/model_common_${::mode}_$::corner.sdc] $text]
    if {[regexp -line {^\s*set_driving_cell} $text]} {
        error "views: set_driving_cell left in $target"
    }
    set output [open $target w]
    puts -nonewline $output $text
    close $output
}
set mode_sdc [dict get [list func $SDC_FILE shift $SHIFT_SDC_FILE] $mode]
copy_without_drivers constraints/drogue_rdoq.sdc $views/model_common_${mode}_$corner.sdc
copy_without_drivers $mode_sdc $views/model_${mode}_$corner.sdc

# ------------------------------------------------------------------
# parasitics
# ------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners' files hold the
# same extraction. The shift session reads that of the func session.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    write_spef $views/${DESIGN_NAME}_$suffix.spef
}

set ::clock_tree_built 1
read_checked_sdc $views/model_${mode}_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $views/${DESIGN_NAME}_$suffix.spef

# ------------------------------------------------------------------
# timing model
# ------------------------------------------------------------------

write_timing_model -library_name ${DESIGN_NAME}${model}_$suffix $views/timing/${DESIGN_NAME}${model}_$suffix.lib

# ------------------------------------------------------------------
# abstract
# ------------------------------------------------------------------

proc um {value} { expr {$value / double([$::block getDbUnitsPerMicron])} }
proc lef_rect {box} { format "      RECT  %s ;" [join [lmap value $box { format %.3f [um $value] }]] }

# Rectangles of an edge strip less the cut-outs across it. The strip runs
# along x or y.
proc strip_less_cutouts {strip along cutouts} {
    lassign $strip x1 y1 x2 y2
    set low  [expr {$along eq "x" ? $x1 : $y1}]
    set high [expr {$along eq "x" ? $x2 : $y2}]
    set spans [lmap cutout $cutouts {
        lassign $cutout left bottom right top
        expr {$along eq "x" ? [list $left $right] : [list $bottom $top]}
    }]
    set gaps {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {$from > $low} { lappend gaps [list $low $from] }
        set low [expr {max($low, $to)}]
    }
    if {$high > $low} { lappend gaps [list $low $high] }
    lmap gap $gaps {
        lassign $gap from to
        expr {$along eq "x" ? [list $from $y1 $to $y2] : [list $x1 $from $x2 $to]}
    }
}

# The abstract blocks M1 to M8 over the whole block, and on M9 has only
# the supply straps as pins. The writer would also block M9 over the
# pins, and the implant layers, so its obstructions are replaced.
#
# On M4 and M5 each signal pin keeps a cut-out open to its edge, so that
# a wire can land on it along the layer's direction. The cut-out is the
# pin with the layer's spacing to a wide shape around it, since the
# obstruction is one, and reaches from the edge to that spacing past the
# pin's inner end.
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/$DESIGN_NAME.lef
    set die [$block getDieArea]
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] left bottom right top
    set cutouts {}
    set depth {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M4 M5}} {
                    error "views: pin [$bterm getName] is on $layer"
                }
                set clearance [[$box getTechLayer] getSpacing [expr {$right - $left}]]
                set x1 [expr {[$box xMin] - $clearance}]
                set y1 [expr {[$box yMin] - $clearance}]
                set x2 [expr {[$box xMax] + $clearance}]
                set y2 [expr {[$box yMax] + $clearance}]
                if {[$box xMin] == $left} {
                    lassign [list west [list $left $y1 $x2 $y2] [expr {$x2 - $left}]] edge cutout reach
                } elseif {[$box xMax] == $right} {
                    lassign [list east [list $x1 $y1 $right $y2] [expr {$right - $x1}]] edge cutout reach
                } elseif {[$box yMax] == $top} {
                    lassign [list north [list $x1 $y1 $x2 $top] [expr {$top - $y1}]] edge cutout reach
                } elseif {[$box yMin] == $bottom} {
                    lassign [list south [list $x1 $bottom $x2 $y2] [expr {$y2 - $bottom}]] edge cutout reach
                } else {
                    error "views: pin [$bterm getName] is off the edge"
                }
                dict lappend cutouts $layer,$edge $cutout
                if {![dict exists $depth $layer,$edge] || $reach > [dict get $depth $layer,$edge]} {
                    dict set depth $layer,$edge $reach
                }
            }
        }
    }

    # Each layer's outline less its edge strips as one rectangle, then
    # the strips less their cut-outs: the west and east ones over the
    # full height, the south and north ones between them.
    set obstructions "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        foreach edge {west east south north} {
            set strip_depth($edge) [expr {[dict exists $depth $layer,$edge] ? [dict get $depth $layer,$edge] : 0}]
        }
        set inner [list [expr {$left + $strip_depth(west)}] [expr {$bottom + $strip_depth(south)}] \
                        [expr {$right - $strip_depth(east)}] [expr {$top - $strip_depth(north)}]]
        lassign $inner x1 y1 x2 y2
        set rects [list $inner]
        foreach {edge strip along} [list \
                west  [list $left $bottom $x1 $top]  y \
                east  [list $x2 $bottom $right $top] y \
                south [list $x1 $bottom $x2 $y1]     x \
                north [list $x1 $y2 $x2 $top]        x] {
            if {$strip_depth($edge)} {
                lappend rects {*}[strip_less_cutouts $strip $along [dict get $cutouts $layer,$edge]]
            }
        }
        append obstructions "    LAYER $layer ;\n"
        foreach rect $rects {
            append obstructions "[lef_rect $rect]\n"
        }
    }
    append obstructions "  END\n"

    set file [open $views/$DESIGN_NAME.lef]
    set text [read $file]
    close $file
    if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text] != 1} {
        error "views: no obstruction section in $DESIGN_NAME.lef"
    }
    set file [open $views/$DESIGN_NAME.lef w]
    puts -nonewline $file $text
    close $file
}
file delete $views/model_common_${mode}_$corner.sdc $views/model_${mode}_$corner.sdc
