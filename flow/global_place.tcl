# ------------------------------------------------------------------
# global_place.tcl: timing-driven global placement of hts_top
# ------------------------------------------------------------------

source flow/open.tcl

foreach {layer adjustment} $route::adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------
# Line-buffer fences
# ------------------------------------------------------------------

# During global placement alone the line-buffer controllers of each band
# are fenced into its pin channel, and other logic is kept out of it, so
# that the SRAM buses stay in the channel and only the line-buffer streams
# cross the rows. Repair and legalization later see no fence.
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

set fences {}
dict for {band span} $channels {
    lassign $span y0 y1
    set region [odb::dbRegion_create $block ${band}_channel]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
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
dict for {inst band} $member {
    [dict get $fences $band] addInst $inst
}
puts "line-buffer cells fenced into their channels: [dict size $member]"

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

global_placement -timing_driven -routability_driven \
    -density     $place::density \
    -overflow    $place::overflow \
    -random_seed $flow::seed

dict for {band region} $fences {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}

write_db $::env(FLOW_OUTPUT)
