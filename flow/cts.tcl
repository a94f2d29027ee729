# ------------------------------------------------------------------
# cts.tcl: clock trees, timing and hold repair of hts_top
# ------------------------------------------------------------------

set ::corners {slow fast}
source flow/open.tcl
source flow/clusters.tcl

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

# ------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------

# The tree builder also puts buffers over the SRAM rows, and the legalizer
# would push those that clock the pin channels out of a fence into the
# middle band, so the fences end ahead of the tree. So do the density
# limits of the channels and the register file's strip, which the tree
# stage's legalization took for keep-outs: in run 18 it moved half of the
# cells out of the register file's strip into the lanes' strips.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set core [$block getCoreArea]
set srams [lmap inst [instances_of $kit::sram] {$inst getBBox}]
set rows [lsort -integer -unique [lmap bounds $srams {$bounds yMin}]]
set macro_height [[lindex $srams 0] dy]
set banks [lsort -integer -unique [lmap bounds $srams {$bounds xMin}]]
set macro_width [[lindex $srams 0] dx]
set band_y0 [expr {[lindex $rows 1] + $macro_height}]
set band_y1 [lindex $rows 2]
set channel_y [dict create \
    south [expr {([lindex $rows 0] + $macro_height + [lindex $rows 1]) / 2}] \
    north [expr {([lindex $rows 2] + $macro_height + [lindex $rows 3]) / 2}]]
set corridor_x [list [expr {([lindex $banks 0] + $macro_width + [lindex $banks 1]) / 2}] \
                     [expr {([lindex $banks 1] + $macro_width + [lindex $banks 2]) / 2}]]

# ------------------------------------------------------------------
# Clock gate copies
# ------------------------------------------------------------------

# Copies a clock cell once for each cluster of its sinks, each copy at its
# cluster's centre and on the original's inputs. Returns the copies made.
proc copy_by_cluster {inst output master} {
    set groups [split_sinks [loads [[$inst findITerm $output] getNet]] $::cts::cluster_size $::cts::gate_diameter]
    lassign [centre [lindex $groups 0]] x y
    $inst swapMaster $master
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $::block $master [$inst getName]_copy$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
        set net [odb::dbNet_create $::block [$inst getName]_copy${index}_clock]
        $net setSigType CLOCK
        [$copy findITerm $output] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [centre $group] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
    return $index
}

# Each clock gate clocks its registers through leaf buffers, one for each
# cluster of at most eight registers within cts::leaf_diameter, and is
# then copied once for each group of at most eight of those leaf buffers
# within cts::gate_diameter, so that the gates sit at the leaf level of the
# main tree. A gate at the top of a tree of its own starts that tree from
# the leaf level of the main one, which made the insertion delay of run 18
# about 1.3 ns longer; a copy for each cluster of registers (release 1.0)
# gave 2,964 gates and as many buffers behind them, 24 mW of the clock's
# 49 mW (runs/018).
set db [ord::get_db]
set leaf_master [$db findMaster $cts::gate_buffer]
set leaves 0
foreach gate [instances_of $cts::gate] {
    set net [[$gate findITerm GCLK] getNet]
    foreach group [split_sinks [loads $net] $cts::cluster_size $cts::leaf_diameter] {
        set leaf [odb::dbInst_create $block $leaf_master gate_leaf_$leaves]
        set leaf_net [odb::dbNet_create $block gate_leaf_clock_$leaves]
        $leaf_net setSigType CLOCK
        [$leaf findITerm X] connect $leaf_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        [$leaf findITerm A] connect $net
        lassign [centre $group] x y
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        incr leaves
    }
}
puts "clock gates: $leaves leaf buffers"
set copies 0
foreach gate [instances_of $cts::gate] {
    incr copies [copy_by_cluster $gate GCLK [$gate getMaster]]
}
set gates [instances_of $cts::gate]
puts "clock gates: [llength $gates] after $copies copies"

set clock_net [[$block findBTerm clk] getNet]
set copies 0
foreach iterm [loads $clock_net] {
    set inst [$iterm getInst]
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
    incr copies [copy_by_cluster $inst Y [$db findMaster $cts::inverter]]
}
puts "clock inverters: $copies copies"

# The gate has drive 1 and meets the clock-slew limit only up to about
# 35 fF, so it drives one buffer beside it, and its leaf buffers hang on
# that.
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    insert_buffer -net [$net getName] -buffer_cell $cts::gate_buffer \
        -buffer_name gate_drive -net_name gate_clock
}
detailed_placement

# The copies load each enable and each scan enable many times over.
estimate_parasitics -placement
repair_design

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
# Trunk and H-tree
# ------------------------------------------------------------------

# Buffers of the upper tree by name: place in microns and parent.
set um [expr {double($dbu)}]
set core_x0 [expr {[$core xMin] / $um}]
set core_x1 [expr {[$core xMax] / $um}]
set core_y1 [expr {[$core yMax] / $um}]
set band_bottom [expr {$band_y0 / $um}]
set band_top [expr {$band_y1 / $um}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($band_bottom + $band_top) / 2}]
set trunk_x [expr {[lindex $corridor_x 1] / $um}]

# A buffer of the upper tree costs about 0.17 ns at the slow corner, and
# a millimetre of its wire on Metal4 or Metal5 about 0.05 ns, so the upper
# tree has few levels and long wires. The trunk starts in the north pin
# channel below the clock pin, since the corridor of the row above holds
# line-buffer cells alone, and runs down corridor B to the band's centre.
set trunk [list $trunk_x [expr {[dict get $channel_y north] / $um}]]
set nodes [dict create]
dict set nodes h [list $centre_x $centre_y {}]

# The H-tree over the band halves it across x and y at once at each level,
# so that each node drives four children at equal distance.
set width [expr {$core_x1 - $core_x0}]
set height [expr {$band_top - $band_bottom}]
set level_nodes [list h]
foreach level {1 2} {
    set width [expr {$width / 2}]
    set height [expr {$height / 2}]
    set next {}
    foreach parent $level_nodes {
        lassign [dict get $nodes $parent] x y
        foreach column {0 1} {
            foreach row {0 1} {
                set name $parent$column$row
                dict set nodes $name [list [expr {$x + ($column - 0.5) * $width}] [expr {$y + ($row - 0.5) * $height}] $parent]
                lappend next $name
            }
        }
    }
    if {$level == 1} {
        set quadrants $next
    }
    set level_nodes $next
}
set band_taps $level_nodes
set tap_width $width
set tap_height $height

# The pin channels are reached through the corridors only. Each quadrant
# node also drives the two taps of the channel on its side, each at the
# middle of a quarter of the channel.
set channel_taps [dict create south {} north {}]
set quarter [expr {($core_x1 - $core_x0) / 4}]
foreach quadrant $quadrants {
    lassign [dict get $nodes $quadrant] x y
    set band [expr {$y < $centre_y ? "south" : "north"}]
    set side [expr {$x < $centre_x ? 0 : 1}]
    set y [expr {[dict get $channel_y $band] / $um}]
    foreach column [expr {$side ? {2 3} : {0 1}}] {
        set name ${band}$column
        dict set nodes $name [list [expr {$core_x0 + ($column + 0.5) * $quarter}] $y $quadrant]
        dict lappend channel_taps $band $name
    }
}

# Each wire of the upper tree has a buffer of its own at its start, so a
# node holds one buffer for each branch below it, all on the node's input.
# The trunk's buffer stands at its start below the clock pin, and each tap
# net runs from its quadrant node to the tree that the builder makes.
set tree_master [[ord::get_db] findMaster $cts::tree_buffer]
set tree_nets {}
dict for {name node} $nodes {
    set parent [lindex $node 2]
    if {$parent eq ""} {
        lassign $trunk x y
    } else {
        lassign [dict get $nodes $parent] x y
    }
    set inst [odb::dbInst_create $block $tree_master clock_buffer_$name]
    set net [odb::dbNet_create $block clock_$name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend tree_nets $net
    set x [expr {round($x * $dbu - [$tree_master getWidth] / 2)}]
    set y [expr {round($y * $dbu - [$tree_master getHeight] / 2)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
dict for {name node} $nodes {
    set parent [lindex $node 2]
    set input [[$block findInst clock_buffer_$name] findITerm A]
    if {$parent eq ""} {
        set root_input $input
    } else {
        $input connect [$block findNet clock_$parent]
    }
}

# Every sink of the core clock moves to the tap of its part of the core:
# one of the band's tiles, or a quarter of the channel below or above it.
set clock_net [[$block findBTerm clk] getNet]
set sinks [loads $clock_net]
$root_input connect $clock_net
set tap_counts [dict create]
foreach iterm $sinks {
    lassign [location $iterm] x y
    set x [expr {$x / $um}]
    set y [expr {$y / $um}]
    if {$y < $band_bottom || $y > $band_top} {
        set band [expr {$y < $band_bottom ? "south" : "north"}]
        set column [expr {min(3, max(0, int(($x - $core_x0) / $quarter)))}]
        foreach tap [dict get $channel_taps $band] {
            if {[string index $tap end] == $column} break
        }
    } else {
        set best {}
        foreach tap $band_taps {
            lassign [dict get $nodes $tap] tap_x tap_y
            if {abs($x - $tap_x) <= $tap_width / 2 + 1 && abs($y - $tap_y) <= $tap_height / 2 + 1} {
                set best $tap
                break
            }
        }
        set tap $best
    }
    if {$tap eq ""} {
        error "cts: no tap covers [[$iterm getInst] getName] at $x $y"
    }
    $iterm disconnect
    $iterm connect [$block findNet clock_$tap]
    dict incr tap_counts $tap
}
set tap_nets {}
foreach tap [concat $band_taps [dict get $channel_taps south] [dict get $channel_taps north]] {
    if {![dict exists $tap_counts $tap]} {
        error "cts: tap $tap has no sinks"
    }
    puts [format "tap %-12s %5d sinks at %.0f %.0f" $tap [dict get $tap_counts $tap] {*}[lrange [dict get $nodes $tap] 0 1]]
    lappend tap_nets clock_$tap
}
detailed_placement
foreach name [dict keys $nodes] {
    [$block findInst clock_buffer_$name] setPlacementStatus FIRM
}

# The upper tree's nets take a rule of twice the width and spacing, and the
# upper layers where the layout tool can hold them there.
set layers [string map {- :} $layout::clock_layers]
create_ndr -name clock_trunk -width [list $layers *2] -spacing [list $layers *2]
foreach net $tree_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
hook::call clock_trunk_layers [lmap net $tree_nets {$net getName}]

# ------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------

# The builder makes the trees below the taps alone, and that of the
# register port's clock. The tree uses no inverters, so every leaf keeps
# the phase of its source.
set reg_clock_net [[$block findBTerm reg_clk] getNet]
clock_tree_synthesis \
    -clk_nets                     [concat $tap_nets [$reg_clock_net getName]] \
    -sink_clustering_size         $cts::cluster_size \
    -sink_clustering_max_diameter $cts::cluster_diameter \
    -max_skew                     $cts::max_skew \
    -buf_list                     $cts::tree_buffers \
    -root_buf                     $cts::root_buffer \
    -sink_clustering_buffer       $cts::leaf_buffer \
    -no_inverters

# The builder gives the net of a tap as many branches as it likes. Where
# it gave more than the library's fanout limit of 8, the net's buffer is
# copied, each copy on the same input and driving the nearest branches,
# and so on up the tree where the input net then drives too many.
proc limit_fanout {net} {
    set branches [loads $net]
    if {[llength $branches] <= $::cts::cluster_size} return
    set buffer [[driver $net] getInst]
    if {![is_buffer $buffer]} {
        error "cts: [$net getName] drives [llength $branches] cells from [$buffer getName]"
    }
    set input [[$buffer findITerm A] getNet]
    set groups [split_sinks $branches $::cts::cluster_size inf]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $::block [$buffer getMaster] [$buffer getName]_copy$index]
        [$copy findITerm A] connect $input
        set copy_net [odb::dbNet_create $::block [$net getName]_copy$index]
        $copy_net setSigType CLOCK
        [$copy findITerm X] connect $copy_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation {*}[centre $group]
        $copy setPlacementStatus PLACED
        if {[string match clock_buffer_* [$buffer getName]]} {
            assign_ndr -ndr clock_trunk -net [$copy_net getName]
            hook::call clock_trunk_layers [list [$copy_net getName]]
        }
    }
    puts "[$net getName]: [llength $branches] branches, [$buffer getName] copied $index times"
    limit_fanout $input
}
foreach tap $tap_nets {
    limit_fanout [$block findNet $tap]
}

# The builder's trees differ by up to three levels from tap to tap, and the
# taps are balanced against the latest one by delay buffers.
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            foreach {pattern pin} [list sg13g2_buf_* X sg13g2_inv_* Y $::cts::gate GCLK] {
                if {[string match $pattern $master]} {
                    set output $pin
                }
            }
            if {$output eq ""} {
                lappend sinks $iterm
            } else {
                lappend nets [[$inst findITerm $output] getNet]
            }
        }
    }
    return $sinks
}

# late arrival of the clock edge at a sink, less the edge's time
proc insertion {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+)} $line -> clock edge early late]} continue
        if {$late eq "---"} continue
        set waveform [[lindex [get_clocks $clock] 0] waveform]
        return [expr {$late - [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]}]
    }
    error "cts: no clock arrival at [get_full_name $pin]"
}

proc mean_arrival {sinks} {
    set step [expr {max(1, [llength $sinks] / $::cts::balance_samples)}]
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
        set total [expr {$total + [insertion [lindex $sinks $index]]}]
        incr count
    }
    expr {$total / $count}
}

# Tap buffers hang on the quadrant nets and on those of the quadrant
# buffers' copies (limit_fanout).
set tap_drivers {}
foreach quadrant $quadrants {
    set nets [list [$block findNet clock_$quadrant]]
    foreach inst [$block getInsts] {
        if {[string match clock_buffer_${quadrant}_copy* [$inst getName]]} {
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    foreach net $nets {
        foreach iterm [loads $net] {
            lappend tap_drivers [[$iterm getInst] findITerm X]
        }
    }
}

# Each round times every tap afresh and puts one delay buffer at the start
# of each tap net whose registers are clocked earlier than those of the
# latest tap of the first round by more than half a buffer's delay, so that
# the count follows the delay of the buffers as placed, not an estimate of
# it. The first buffer of a tap drives the tap's tree, as the tap buffer
# did, and takes the tap buffer's size; each later one is put ahead of it,
# drives one buffer alone, and is small.
set delayed [dict create]
for {set round 1} {$round <= $cts::balance_rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach output $tap_drivers {
        dict set arrivals [[$output getNet] getName] [mean_arrival [clock_sinks [$output getNet]]]
    }
    if {$round == 1} {
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    set inserted 0
    foreach output $tap_drivers {
        set name [[$output getNet] getName]
        set arrival [dict get $arrivals $name]
        set early [expr {$latest - $arrival}]
        set add [expr {$early > $cts::delay_step / 2}]
        puts [format "round %d: tap %-18s mean arrival %.3f ns, %.3f ns early%s" \
            $round [[$output getInst] getName] $arrival $early [expr {$add ? ", one buffer ahead" : ""}]]
        if {!$add} continue
        set tap [[$output getInst] getName]
        set master [expr {[dict exists $delayed $tap] ? $cts::delay_buffer : $cts::tree_buffer}]
        insert_buffer -net $name -buffer_cell $master -buffer_name tap_delay -net_name tap_delay_clock
        dict incr delayed $tap
        incr inserted
    }
    if {$inserted == 0} break
}
if {$inserted > 0} {
    error "cts: taps not balanced after $cts::balance_rounds rounds"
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
# Its sinks move only to other leaves of the ungated clock (register_leaves).
if {[clock_source $spare_net] ne "clk"} {
    error "cts: the control register's leaf is behind [[clock_source $spare_net] getName], not on the ungated clock"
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
# With the channel rule, the parent's driver must stand in the SRAM's own
# pin channel: a net of a band tap reaches the channel only through a
# corridor, on a wire far longer than the distance between its ends, and
# made its SRAMs the latest sinks of the tree.
proc in_channel {point bounds} {
    lassign $point x y
    set channels [list [list [expr {[lindex $::rows 0] + $::macro_height}] [lindex $::rows 1]] \
                       [list [expr {[lindex $::rows 2] + $::macro_height}] [lindex $::rows 3]]]
    set centre_y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    foreach span $channels {
        lassign $span y0 y1
        if {abs($centre_y - $y0) < $::macro_height || abs($centre_y - $y1) < $::macro_height} {
            return [expr {$y >= $y0 && $y <= $y1}]
        }
    }
    return 0
}

set count 0
foreach {iterm name} $sram_pins {
    set point [location $iterm]
    set parent NULL
    dict for {name net} $parents {
        if {[llength [loads $net]] >= $cts::cluster_size} continue
        set from [location [driver $net]]
        if {$cts::sram_parents eq "channel" && ![in_channel $from [[$iterm getInst] getBBox]]} continue
        set here [distance $point $from]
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
