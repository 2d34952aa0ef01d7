# ------------------------------------------------------------------
# checks.tcl : stage checks on constraints, macros and supplies
# ------------------------------------------------------------------

# A constraint that names nothing, or any other message while the SDC is
# read, stops the stage. OpenROAD runs the body of with_output_to_variable
# in a scope of its own, so the command is built before it is passed.
proc read_checked_sdc {sdc_file} {
    with_output_to_variable messages [list read_sdc $sdc_file]
    puts -nonewline $messages
    if {[regexp -line {^\[(WARNING|ERROR) } $messages]} {
        error "constraints: $sdc_file gave the messages above"
    }
}

# Every endpoint constrained, every register clocked, no loop.
proc check_constrained {} {
    with_output_to_variable gaps {
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    }
    if {[string trim $gaps] ne ""} {
        puts $gaps
        error "constraints: check_setup found the gaps above"
    }
}

# Macros upright, fixed, on the manufacturing grid, inside the core and
# apart from each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getOrient] ni {R0 MY}} { error "macros: $name is turned ([$inst getOrient])" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { error "macros: $name is not fixed" }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macros: $name is off the manufacturing grid" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name leaves the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
                error "macros: $name overlaps [$other getName]"
            }
        }
    }
}

# Every supply pin on its net, and each supply net one connected grid.
proc check_supplies {args} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    check_power_grid -net VDD {*}$args
    check_power_grid -net VSS {*}$args
}
