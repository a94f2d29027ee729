# ------------------------------------------------------------------
# global_place.tcl: timing-driven global placement of hts_top
# ------------------------------------------------------------------

source flow/open.tcl
source flow/clusters.tcl

# Constants get a tie cell for each small group of their loads, ahead of
# placement and its repair (flow/clusters.tcl).
split_ties [list [lindex $kit::tie_low 0] [lindex $kit::tie_high 0]] $place::tie_group

# The placer reads layer adjustments as room for routes and spreads the
# cells by them, which also keeps the clock tree within its limits.
foreach {layer adjustment} $place::adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------
# Line-buffer fences
# ------------------------------------------------------------------

# The line-buffer controllers of each band are fenced into its pin channel,
# and other logic is kept out of it, so that the SRAM buses stay in the
# channel and only the line-buffer ports cross the rows. The fences hold
# through repair and legalization, up to the clock tree.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $kit::sram} {
        lappend srams [$inst getBBox]
    }
}
set rows [lsort -integer -unique [lmap bounds $srams {$bounds yMin}]]
set height [[lindex $srams 0] dy]
set x0 [tcl::mathfunc::min {*}[lmap bounds $srams {$bounds xMin}]]
set x1 [tcl::mathfunc::max {*}[lmap bounds $srams {$bounds xMax}]]
set channels [dict create \
    south [list [expr {[lindex $rows 0] + $height}] [lindex $rows 1]] \
    north [list [expr {[lindex $rows 2] + $height}] [lindex $rows 3]]]

# The corridors and ends beside each band's outer row join its fence. Lane
# logic placed there reached the band only across the channel and a row,
# and in run 13 the routes between such cells and the channel overflowed
# where the corridors meet it.
set core [$block getCoreArea]
set outer [dict create south [lindex $rows 0] north [lindex $rows 3]]
set fences {}
dict for {band span} $channels {
    lassign $span y0 y1
    set region [odb::dbRegion_create $block ${band}_channel]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1

    set row_y [dict get $outer $band]
    set gap_x0 [$core xMin]
    foreach bounds [lsort -integer -index 0 [lmap bounds $srams {
        if {[$bounds yMin] != $row_y} continue
        list [$bounds xMin] [$bounds xMax]
    }]] {
        lassign $bounds macro_x0 macro_x1
        odb::dbBox_create $region $gap_x0 $row_y $macro_x0 [expr {$row_y + $height}]
        set gap_x0 $macro_x1
    }
    odb::dbBox_create $region $gap_x0 $row_y [$core xMax] [expr {$row_y + $height}]
    dict set fences $band $region
}

# Registers keep their module's name. The logic that feeds only fenced
# registers and SRAM inputs joins the fence of their band.
proc is_register {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

# cells of the fan-in cones of the given input pins, up to registers
proc fan_in {pins} {
    set cone {}
    set nets [lmap iterm $pins {$iterm getNet}]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $cone $inst] || [$inst isFixed] || [is_register $inst]} continue
            dict set cone $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $cone
}

# line-buffer registers, and the inputs of every other register and SRAM
set member {}
set named {}
set fenced_inputs {}
set other_inputs {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set inputs [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set iterm
    }]
    if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane\.u_linebuf\.} [$inst getName] -> lane]} {
        if {$master ne $kit::sram} {
            dict set member $inst [lindex [dict get $floorplan::rows $lane] 0]
            dict lappend named $lane $inst
        }
        lappend fenced_inputs {*}[lmap iterm $inputs {list $iterm $lane}]
    } elseif {[is_register $inst] || $master eq $kit::sram} {
        lappend other_inputs {*}$inputs
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend other_inputs {*}[lmap input [[$iterm getInst] getITerms] {
                    if {![$input isInputSignal]} continue
                    set input
                }]
            }
        }
    }
}
# logic that also feeds other registers or output ports stays free
set shared [fan_in $other_inputs]
foreach lane [lsort -unique [lmap entry $fenced_inputs {lindex $entry 1}]] {
    set band [lindex [dict get $floorplan::rows $lane] 0]
    set pins [lmap entry $fenced_inputs {
        if {[lindex $entry 1] != $lane} continue
        lindex $entry 0
    }]
    dict for {inst flag} [fan_in $pins] {
        if {![dict exists $shared $inst] && ![dict exists $member $inst]} {
            dict set member $inst $band
        }
    }
}

# The read queue's output multiplexer and the ready flag keep no names in
# the netlist. They are the cells whose inputs come from the line buffer's
# registers, from each other, or from logic of at most two registers of the
# lane (the half-word select and the row flag, which synthesis merges into
# the selects). Fenced too, they leave the read errors and the ready flag
# to cross the rows in place of the 180 queue bits.
set outside_limit 2

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# registers behind a cell of the lane, or more than the limit allows
proc outside_registers {inst} {
    global support outside_limit
    if {[dict exists $support $inst]} {
        return [dict get $support $inst]
    }
    set found {}
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set driver [driver_of [$input getNet]]
        if {$driver eq "NULL"} {
            set found [lrepeat [expr {$outside_limit + 1}] NULL]
        } elseif {[is_register $driver]} {
            lappend found $driver
        } elseif {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
            lappend found {*}[outside_registers $driver]
        }
        set found [lsort -unique $found]
        if {[llength $found] > $outside_limit} {
            break
        }
    }
    dict set support $inst $found
    return $found
}
set support {}

foreach lane [lsort -unique [lmap entry $fenced_inputs {lindex $entry 1}]] {
    set band [lindex [dict get $floorplan::rows $lane] 0]
    set sources {}
    foreach inst [dict get $named $lane] {
        if {[is_register $inst]} {
            dict set sources $inst {}
        }
    }
    set candidates {}
    dict for {inst flag} $sources {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    lappend candidates [$load getInst]
                }
            }
        }
    }
    # cells of the read side, found from the registers forward
    set read_side {}
    set changed 1
    while {$changed} {
        set changed 0
        set next {}
        foreach inst [lsort -unique $candidates] {
            if {[dict exists $sources $inst] || [dict exists $member $inst] || [$inst isFixed] || [is_register $inst]} continue
            set outside {}
            set known 1
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set driver [driver_of [$input getNet]]
                if {$driver eq "NULL"} {
                    set known 0
                } elseif {[dict exists $sources $driver]} {
                    lappend outside {*}[dict get $sources $driver]
                } elseif {[is_register $driver]} {
                    lappend outside $driver
                } elseif {[dict exists $member $driver]} {
                    set known 0
                } else {
                    lappend outside {*}[outside_registers $driver]
                }
            }
            set outside [lsort -unique $outside]
            if {!$known || [llength $outside] > $outside_limit} {
                lappend next $inst
                continue
            }
            dict set sources $inst $outside
            dict set read_side $inst $band
            set changed 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    foreach load [[$iterm getNet] getITerms] {
                        lappend next [$load getInst]
                    }
                }
            }
        }
        set candidates $next
    }
    if {[dict size $read_side] == 0} {
        error "global_place: no read multiplexer found behind the line buffer of lane $lane"
    }
    set member [dict merge $member $read_side]

    # nets from the lane's fenced cells to cells outside the fences
    set leaving 0
    foreach inst [dict keys $sources] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![dict exists $member [$load getInst]] && ![[$load getInst] isFixed] && ![$load isOutputSignal]} {
                    incr leaving
                    break
                }
            }
        }
    }
    puts "lane $lane: [dict size $read_side] read multiplexer cells fenced, $leaving nets leave the fence"
}

dict for {inst band} $member {
    [dict get $fences $band] addInst $inst
}
puts "line-buffer cells fenced into their channels: [dict size $member]"

# ------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------

global_placement -timing_driven -routability_driven \
    -density     $place::density \
    -overflow    $place::overflow \
    -random_seed $flow::seed

# ------------------------------------------------------------------
# Error-loop regions
# ------------------------------------------------------------------

# Stage 2 of a lane's error loop runs from the weight stage's registers
# through the vertex decision into the decision registers, whose color
# feeds stage 1 again. Placed freely, it spread over 1.5 to 1.8 mm, and its
# wires and repeaters took 2.6 to 2.9 ns of the period. The decision
# registers, their fan-in cone and the weight-stage registers that start it
# are placed again within one region a lane, at their median place from
# the first placement, in the middle band.
proc decision_loop {lane} {
    set prefix "gen_lane\\\[$lane\\\].u_lane."
    set registers {}
    set pins {}
    foreach inst [$::block getInsts] {
        if {[string first ${prefix}u_decision. [$inst getName]] != 0} continue
        set data [$inst findITerm D]
        if {$data eq "NULL"} continue
        dict set registers $inst 1
        lappend pins $data
    }
    set loop [fan_in $pins]
    dict for {inst flag} $loop {
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set driver [driver_of [$input getNet]]
            if {$driver ne "NULL" && [is_register $driver] &&
                [string first ${prefix}u_weight. [$driver getName]] == 0} {
                dict set registers $driver 1
            }
        }
    }
    dict merge $loop $registers
}

proc median {values} {
    set values [lsort -integer $values]
    lindex $values [expr {[llength $values] / 2}]
}

set band_y0 [expr {[lindex $rows 1] + $height}]
set band_y1 [lindex $rows 2]
set lanes [llength [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] pix_valid*]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set cells [dict filter [decision_loop $lane] script {inst flag} {
        expr {![dict exists $member $inst]}
    }]
    set area 0.0
    set xs {}
    set ys {}
    foreach inst [dict keys $cells] {
        set bounds [$inst getBBox]
        set area [expr {$area + double([$bounds dx]) * [$bounds dy]}]
        lappend xs [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
        lappend ys [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    }
    set area [expr {$area / $place::loop_density}]
    set height [expr {min(sqrt($area), double($band_y1 - $band_y0))}]
    set width [expr {$area / $height}]
    set x0 [expr {max([$core xMin], min([$core xMax] - $width, [median $xs] - $width / 2))}]
    set y0 [expr {max($band_y0, min($band_y1 - $height, [median $ys] - $height / 2))}]
    set x0 [expr {round($x0)}]
    set y0 [expr {round($y0)}]
    set x1 [expr {round($x0 + $width)}]
    set y1 [expr {round($y0 + $height)}]

    set region [odb::dbRegion_create $block loop_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    dict for {inst flag} $cells {
        $region addInst $inst
    }
    puts [format "lane %d: %d error-loop cells in a region of %.0f x %.0f um at (%.0f, %.0f)" \
        $lane [dict size $cells] [expr {$width / $dbu}] [expr {$height / $dbu}] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

global_placement -timing_driven -routability_driven \
    -density     $place::density \
    -overflow    $place::overflow \
    -random_seed $flow::seed
report_fences

write_db $::env(FLOW_OUTPUT)
