# ------------------------------------------------------------------
# eco_route.tcl : route the changed nets around frozen wiring
# ------------------------------------------------------------------

source flow/libraries.tcl
read_def $::env(FLOW_IN).def

set block [ord::get_db_block]
set top_layer $::env(ECO_TOP_LAYER)

# New nets are routed whole. A net that the change keeps is routed only
# where it gains pins or where its pruned wiring fell apart, between the
# gained pins and the wires or kept pins that the pruning chose.
set new_nets {}
set joined [dict create]
set handle [open $::env(ECO_PINS)]
foreach line [split [string trim [read $handle]] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 1] {
        new    { lappend new_nets [lindex $fields 0] }
        gained { dict lappend joined [lindex $fields 0] [list pin {*}[lrange $fields 2 3]] }
    }
}
close $handle
set handle [open $::env(ECO_JOINS)]
foreach line [split [string trim [read $handle]] \n] {
    set fields [split $line \t]
    if {[llength $fields] > 2} { dict lappend joined [lindex $fields 0] [lrange $fields 1 end] }
}
close $handle
set routed [concat $new_nets [dict keys $joined]]

foreach name $routed {
    if {[$block findNet $name] eq "NULL"} { error "eco route: no net $name" }
}

# ------------------------------------------------------------------
# frozen wiring
# ------------------------------------------------------------------

# The router moves the wires of neighbours, whatever their status, so
# every net that keeps its wiring is made special here, with its shapes
# as special wires that the router only avoids. This session's database
# is thrown away; only the routed nets' wiring is taken from it.
proc freeze {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set special [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

set frozen 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} continue
    freeze $net
    $net setSpecial
    incr frozen
}

# ------------------------------------------------------------------
# new branches
# ------------------------------------------------------------------

# A joined net keeps only its gained pins and the kept pins to join, and
# its wiring stays frozen as its own special wires, so that the router
# draws only new branches. A wire of the net to be joined is given to the
# router as a pin on that wire.
set left_open {}
set join_pins 0
foreach name [dict keys $joined] {
    set net [$block findNet $name]
    freeze $net
    set keep {}
    foreach item [dict get $joined $name] {
        lassign $item kind first second
        if {$kind eq "wire"} {
            lassign $first layer x1 y1 x2 y2
            set bterm [odb::dbBTerm_create $net eco_join_[incr join_pins]]
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
            $bpin setPlacementStatus FIRM
            continue
        }
        set inst [$block findInst $first]
        if {$inst eq "NULL"} { error "eco route: no instance $first" }
        lappend keep [$inst findITerm $second]
    }
    foreach iterm [$net getITerms] {
        if {$iterm in $keep} continue
        set boxes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend boxes [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
        lappend left_open $name $boxes
        $iterm disconnect
    }
}
puts "eco route: $frozen nets frozen, [llength $new_nets] new and [dict size $joined] joined up to $top_layer"

# ------------------------------------------------------------------
# routing
# ------------------------------------------------------------------

source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$top_layer
global_route -guide_file $::env(FLOW_OUT).guide -verbose
detailed_route -output_drc $::env(FLOW_OUT)_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $top_layer -verbose 1

set open {}
foreach name $routed {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend open $name }
}

# Violations of a joined net's frozen wiring on the layer of a pin that
# the net keeps, left open in this session only, are not in the layout.
set violations 0
set handle [open $::env(FLOW_OUT)_drc.rpt]
set report [read $handle]
close $handle
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set pattern {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
foreach {match sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $report] {
    lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }] x1 y1 x2 y2
    set nets [lsort -unique [regexp -all -inline {net:\S+} $sources]]
    set session_only 0
    foreach {name boxes} $left_open {
        if {$nets ne [list net:$name]} continue
        foreach {pin_layer px1 py1 px2 py2} $boxes {
            if {$pin_layer eq $layer && $px1 <= $x2 && $x1 <= $px2 && $py1 <= $y2 && $y1 <= $py2} {
                set session_only 1
            }
        }
    }
    if {!$session_only} { incr violations }
}
puts "eco route: $violations violations in the layout of [detailed_route_num_drvs] in this session,\
    [llength $open] nets without wiring up to $top_layer"

write_def $::env(FLOW_OUT).def
set handle [open $::env(FLOW_OUT).result w]
puts $handle "top_layer $top_layer"
puts $handle "violations $violations"
puts $handle "open [llength $open] $open"
close $handle
