# ------------------------------------------------------------------
# cts.tcl: clock trees, timing and hold repair of hts_top
# ------------------------------------------------------------------

set ::corners {slow fast}
source flow/open.tcl

proc instances_of {master} {
    lmap inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set inst
    }
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}

# Source of a clock net through the tree's buffers: a port name, or the
# first cell that is not a buffer (a clock gate or an inverter).
proc clock_source {net} {
    while {1} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            return NULL
        }
        set inst [$iterm getInst]
        if {![is_buffer $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc location {iterm} {
    set bounds [$iterm getBBox]
    list [expr {([$bounds xMin] + [$bounds xMax]) / 2}] [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# ------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------

# The tree builder also puts buffers over the SRAM rows, and the legalizer
# would push those that clock the pin channels out of a fence into the
# middle band, so the fences end ahead of the tree.
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# The gate has drive 1 and meets the clock-slew limit only up to about
# 35 fF, so it drives one buffer, and the tree below hangs on that.
set gates [instances_of $cts::gate]
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    insert_buffer -net [$net getName] -buffer_cell $cts::gate_buffer \
        -buffer_name gate_drive -net_name gate_clock
}
puts "clock gates: [llength $gates], each given one buffer"

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# apart from the registers beside their pins. Their clock pins leave the
# net for the tree and join a leaf of the register tree afterwards.
set sram_pins {}
foreach sram [instances_of $kit::sram] {
    set iterm [$sram findITerm $cts::sram_clock]
    lappend sram_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# The tree uses no inverters, so every leaf keeps the phase of its source.
clock_tree_synthesis \
    -sink_clustering_size         $cts::cluster_size \
    -sink_clustering_max_diameter $cts::cluster_diameter \
    -max_skew                     $cts::max_skew \
    -no_inverters

# The tree builder copies gates and their buffers where the sinks lie far
# apart. A gate left driving several cells gets one buffer ahead of them.
set gates [instances_of $cts::gate]
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {[llength [loads $net]] > 1} {
        insert_buffer -net [$net getName] -buffer_cell $cts::gate_buffer \
            -buffer_name gate_drive -net_name gate_clock
    }
}

# Where the tree builder left a small clock without a tree, one buffer
# drives its registers.
foreach clock [all_clocks] {
    set port [$block findBTerm [get_name $clock]]
    set net [$port getNet]
    set sinks [loads $net]
    if {[llength $sinks] > 1 && [llength $sinks] <= $cts::small_tree} {
        insert_buffer -net [$net getName] -buffer_cell $cts::small_buffer \
            -buffer_name small_tree -net_name small_tree_clock
        puts "clock [get_name $clock]: [llength $sinks] sinks on one buffer"
    }
}

# ------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------

# Leaves of the core clock that drive rising-edge registers through buffers
# alone, by net name.
proc register_leaves {} {
    set leaves {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set iterm [driver $net]
        if {$iterm eq "NULL" || ![is_buffer [$iterm getInst]]} continue
        if {[clock_source $net] ne "clk"} continue
        dict set leaves [$net getName] $net
    }
    return $leaves
}

# nearest leaf with room, other than those named in skip
proc nearest_leaf {point skip} {
    set best NULL
    set best_distance 0
    dict for {name net} [register_leaves] {
        if {$name in $skip || [llength [loads $net]] >= $::cts::cluster_size} continue
        set here [distance $point [location [driver $net]]]
        if {$best eq "NULL" || $here < $best_distance} {
            set best $net
            set best_distance $here
        }
    }
    if {$best eq "NULL"} {
        error "cts: no register leaf has room"
    }
    return $best
}

# The ECO adds one flop beside the control register's RUN flop, so its leaf
# keeps a free place. Its farthest other sink moves to the nearest leaf.
set spare [get_cells $cts::spare_leaf]
if {[llength $spare] != 1} {
    error "cts: $cts::spare_leaf matches [llength $spare] cells"
}
set spare_pin [[sta::sta_to_db_inst $spare] findITerm CLK]
set spare_net [$spare_pin getNet]
set spare_driver [driver $spare_net]
if {$spare_driver eq "NULL" || ![is_buffer [$spare_driver getInst]]} {
    error "cts: the control register's leaf is not driven by a buffer"
}
while {[llength [loads $spare_net]] >= $cts::cluster_size} {
    set origin [location $spare_driver]
    set farthest NULL
    foreach iterm [loads $spare_net] {
        if {$iterm eq $spare_pin} continue
        if {$farthest eq "NULL" || [distance $origin [location $iterm]] > [distance $origin [location $farthest]]} {
            set farthest $iterm
        }
    }
    set target [nearest_leaf [location $farthest] [list [$spare_net getName]]]
    $farthest disconnect
    $farthest connect $target
    puts "moved [[$farthest getInst] getName] from the control leaf to [$target getName]"
}

# Each SRAM clock pin gets a buffer of its own beside it, driven from a net
# one level above the register leaves, so that it is clocked as the leaves'
# registers are and its long wire adds no slew at their pins. Of those nets
# it takes the one whose driver is nearest and has room.
set parents {}
dict for {name leaf} [register_leaves] {
    if {$name eq [$spare_net getName]} continue
    set above [[[driver $leaf] getInst] findITerm A]
    set net [$above getNet]
    set source [driver $net]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} continue
    dict set parents [$net getName] $net
}

set db [ord::get_db]
set sram_master [$db findMaster $cts::sram_buffer]
set offset [expr {round($cts::sram_gap * $dbu)}]
set count 0
foreach {iterm name} $sram_pins {
    set point [location $iterm]
    set parent NULL
    dict for {name net} $parents {
        if {[llength [loads $net]] >= $cts::cluster_size} continue
        set here [distance $point [location [driver $net]]]
        if {$parent eq "NULL" || $here < $best} {
            set parent $net
            set best $here
        }
    }
    if {$parent eq "NULL"} {
        error "cts: no net above the register leaves has room for an SRAM clock buffer"
    }

    # The tree builder balances with small buffers, which the added wire
    # would slow for every branch of the net, so the net's driver takes the
    # SRAM buffer's size.
    set above [[driver $parent] getInst]
    if {[[$above getMaster] getName] ne $cts::sram_buffer} {
        $above swapMaster $sram_master
    }

    set buffer [odb::dbInst_create $block $sram_master sram_clock_buffer_$count]
    set net [odb::dbNet_create $block sram_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $iterm connect $net

    # outside the macro's pin edge
    set bounds [[$iterm getInst] getBBox]
    lassign $point x y
    if {$y - [$bounds yMin] < [$bounds yMax] - $y} {
        set y [expr {[$bounds yMin] - $offset - [$sram_master getHeight]}]
    } else {
        set y [expr {[$bounds yMax] + $offset}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%-60s buffer on %s, %.0f um from its driver" [[$iterm getInst] getName] [$parent getName] [expr {$best / double($dbu)}]]
    incr count
}
global_connect
detailed_placement

# ------------------------------------------------------------------
# Timing and hold repair
# ------------------------------------------------------------------

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The tree is held while paths are repaired, so that sizing gives no
# branch a longer delay than the tree builder balanced.
proc clock_network {} {
    set found {}
    set nets [lmap clock [all_clocks] {[$::block findBTerm [get_name $clock]] getNet}]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            foreach {pattern output} [list sg13g2_buf_* X sg13g2_inv_* Y $::cts::gate GCLK] {
                if {[string match $pattern $master] && ![dict exists $found [$inst getName]]} {
                    dict set found [$inst getName] $inst
                    lappend nets [[$inst findITerm $output] getNet]
                }
            }
        }
    }
    dict values $found
}
set tree [clock_network]
foreach inst $tree {
    $inst setDoNotTouch 1
}
puts "clock network: [llength $tree] cells held during repair"

repair_timing -setup -setup_margin $cts::setup_margin
repair_timing -hold -hold_margin $cts::hold_margin
foreach inst $tree {
    $inst setDoNotTouch 0
}
detailed_placement
check_placement

# ------------------------------------------------------------------
# Structure checks
# ------------------------------------------------------------------

# Repair may size or move tree cells but never changes this structure.
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set sinks [loads $net]
    if {[llength $sinks] != 1 || ![is_buffer [[lindex $sinks 0] getInst]]} {
        error "cts: clock gate [$gate getName] drives [llength $sinks] cells, not one buffer"
    }
}
if {[llength [loads [$spare_pin getNet]]] >= $cts::cluster_size} {
    error "cts: the control register's leaf is full"
}

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
