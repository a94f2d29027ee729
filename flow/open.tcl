# ------------------------------------------------------------------
# open.tcl: libraries, design and constraints of one stage
# ------------------------------------------------------------------

source flow/config.tcl
source flow/extract.tcl
set_thread_count $flow::threads

# Settings and steps that belong to one layout tool are procedures of the
# namespace hook, in the file that FLOW_HOOKS names (given by tools.mk).
# hook::call runs one if it is defined and returns 1, else returns 0.
namespace eval hook {}
proc hook::call {name args} {
    if {[llength [info commands ::hook::$name]] == 0} {
        return 0
    }
    ::hook::$name {*}$args
    return 1
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

# Libraries. Stages from the clock tree on set ::corners to both corners
# before they source this file, so that hold is repaired at the fast one.
if {![info exists ::corners]} {
    set ::corners slow
}
if {[llength $::corners] > 1} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib [set kit::${corner}_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [set kit::${::corners}_libs] {
        read_liberty $lib
    }
}

# design
set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $kit::tech_lef
    read_lef $kit::cell_lef
    read_lef $kit::sram_lef
    read_verilog $input
    link_design $flow::top
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints with the test ports free, and wires. A stage behind the clock
# tree sets ::clock_tree_built before it sources this file, so that the port
# budgets count from the tree's mean arrival.
set ::free_test_ports 1
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
proc read_constraints {} {
    read_sdc constraints/${flow::top}_$flow::main_mode.sdc

    # Every sign-off mode holds scan_en and test_mode by case analysis, so
    # no path from them is timed there. scan_en is left free here for the
    # hold repair of the shift paths, and its setup at the functional
    # period is cut.
    set_false_path -setup -from [get_ports scan_en]

    # test_mode only puts the reset ports in place of the reset
    # synchronizers' outputs, and paths from the reset ports have no hold
    # check. Held at its functional value, it leaves the reset ports the
    # paths that the functional mode times, into the synchronizers, in
    # place of a path through the whole reset tree within one period.
    set_case_analysis 0 [get_ports test_mode]

    # The grade's margin at the line-buffer store registers. The ECO stage
    # sets ::store_margin to 0, since its own paths need only be met.
    if {$::store_margin > 0} {
        set store_clocks [get_pins -hierarchical "$repair::store_registers/CLK"]
        if {[llength $store_clocks] == 0} {
            error "open: no register matches $repair::store_registers"
        }
        set_clock_uncertainty -setup [expr {0.25 + $::store_margin}] $store_clocks
    }
}
if {![info exists ::store_margin]} {
    set ::store_margin $repair::store_margin
}
read_constraints
hook::call settings
set_wire_estimates
set_dont_use $layout::dont_use
if {[file extension $input] eq ".odb"} {
    set_routing_layers -signal $layout::signal_layers
}

# ------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------

# Buffers that repair or the tree builder put inside a fence join it ahead
# of each legalization, since the legalizer keeps cells of no fence out.
proc hold_fences {} {
    foreach region [$::block getRegions] {
        set boxes [$region getBoundaries]
        set joined 0
        foreach inst [$::block getInsts] {
            if {[$inst getRegion] ne "NULL" || [$inst isFixed]} continue
            set bounds [$inst getBBox]
            set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
            set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
            foreach box $boxes {
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    $region addInst $inst
                    incr joined
                    break
                }
            }
        }
        puts "fence [$region getName]: $joined cells joined, [llength [$region getRegionInsts]] in all"
    }
}

# fenced cells that stand outside their fence
proc report_fences {} {
    foreach region [$::block getRegions] {
        set boxes [$region getBoundaries]
        set outside 0
        foreach inst [$region getRegionInsts] {
            set bounds [$inst getBBox]
            set inside 0
            foreach box $boxes {
                if {[$bounds xMin] >= [$box xMin] && [$bounds xMax] <= [$box xMax] &&
                    [$bounds yMin] >= [$box yMin] && [$bounds yMax] <= [$box yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                incr outside
            }
        }
        puts "fence [$region getName]: $outside of [llength [$region getRegionInsts]] cells outside"
    }
}
