# ------------------------------------------------------------------
# eco.tcl: the ECO revision's edit of the base revision's routed layout
# ------------------------------------------------------------------

# FLOW_INPUT is the base revision's routed database, ECO_EDIT the edit list
# of scripts/eco_diff.py, FLOW_OUTPUT the ECO revision's database. Of the
# ECO flow in "Inside the ECO flow of ICC II: from pre-tapeout to freeze
# silicon", this takes the placement of section 2.2 (new cells in free
# sites, with the least displacement of the cells in place) and leaves
# the proof of equivalence to the ECO's own check (eco/eco.mk).

set ::corners {slow fast}
set ::clock_tree_built 1
set ::store_margin 0.0
source flow/open.tcl
source flow/scan_chains.tcl

namespace eval eco {
    # The control register whose clock leaf, reset leaf, scan enable and
    # scan chain the new flop joins (specification, section 11).
    variable sibling          {u_regfile.run_q$_DFFE_PP0P_}
    # The scan twin that the base revision's flops took (flow/scan_swap.tcl).
    variable scan_master      sg13g2_sdfrbpq_1
    # Masters of the cells that only fill rows.
    variable fill_masters     $route::fill
    # Nets of more pins than this do not pull a new cell's start: the new
    # select reaches all four lanes.
    variable spread_fanout    8
    # Setup slack in ns that the repair of the new paths aims at. At the
    # 144 MHz grade it stays under the base revision's worst slack, so
    # that the repair takes on only the new paths: aiming at 0.3 ns, it
    # strung 357 buffers on loop paths of a base at +0.116 ns (run 73).
    variable setup_margin     0.3
    variable below_base       [dict get {128 0 144 1} $flow::grade]
    # Rounds of repair on the routed, extracted layout, and the setup slack
    # in ns that they aim at: under the base revision's worst (0.132 ns in
    # run 37), so that they take on only the new paths.
    variable routed_rounds    2
    variable routed_margin    0.05
    # Half the side, in um, of the square round each new cell's start in
    # which cells in place may move for it; 0 keeps them all.
    variable window           [expr {[info exists ::env(ECO_WINDOW)] ? $::env(ECO_WINDOW) : 0}]
    variable registers_changed {}
    variable registers_added   {}
    variable nets              {}
    variable cells             {}
    variable register_inputs   {}
}

set output [file rootname $::env(FLOW_OUTPUT)]
set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports
source $::env(ECO_EDIT)


proc eco::inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the layout"
    }
    return $inst
}

proc eco::iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on [$inst getName]"
    }
    return $iterm
}

# A reference of the edit list as a net of the layout.
proc eco::net {reference} {
    lassign $reference kind a b
    switch $kind {
        new  { set net [$::block findNet $a] }
        net  { set net [$::block findNet $a] }
        port { set net [[$::block findBTerm $a] getNet] }
        pin  { set net [[eco::iterm [eco::inst $a] $b] getNet] }
        default { error "eco: unknown reference $reference" }
    }
    if {$net eq "NULL"} {
        error "eco: reference $reference names no net of the layout"
    }
    return $net
}

# ------------------------------------------------------------------
# Timing of the base revision
# ------------------------------------------------------------------

extract_corners ${output}_base
puts "base revision:"
report_worst_slack -max -digits 3
set base_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
report_worst_slack -min -digits 3

# ------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------

# Nets whose pins change are routed again; the clock leaf keeps its wires.
set touched {}
set base_insts [dict create]
foreach inst [$block getInsts] {
    dict set base_insts [$inst getName] [[$inst getMaster] getName]
    dict set base_places [$inst getName] [$inst getLocation]
}

foreach name $eco::nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name is already in the layout"
    }
    odb::dbNet_create $block $name
}

set new_cells {}
foreach entry $eco::cells {
    lassign $entry name master pins
    if {[$block findInst $name] ne "NULL"} {
        error "eco: cell $name is already in the layout"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin reference} $pins {
        set net [eco::net $reference]
        [eco::iterm $inst $pin] connect $net
        dict set touched [$net getName] 1
    }
    lappend new_cells $inst
}

# The new flop takes the sibling's scan twin, clock leaf, reset and scan
# enable, and stands ahead of it in its chain.
set sibling [eco::inst $eco::sibling]
foreach name $eco::registers_added {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $eco::scan_master] $name]
    foreach pin {CLK RESET_B SCE SCD} {
        set net [[eco::iterm $sibling $pin] getNet]
        [eco::iterm $inst $pin] connect $net
        if {$pin ne "CLK"} {
            dict set touched [$net getName] 1
        }
    }
    set leaf [[eco::iterm $sibling CLK] getNet]
    set channel [open $reports/eco_leaf.txt w]
    puts $channel [$leaf getName]
    close $channel
    puts "eco: $name joins the clock leaf [$leaf getName] of [llength [$leaf getITerms]] pins"
    lappend new_cells $inst
    set eco::new_flop $inst
}

# Every reference is read before any register's input is moved, since a
# reference may name a register's data input as the layout holds it.
set inputs {}
foreach entry $eco::register_inputs {
    lassign $entry name master pins
    foreach {pin reference} $pins {
        lappend inputs $name $pin [eco::net $reference]
    }
}
set dead {}
foreach {name pin net} $inputs {
    set iterm [eco::iterm [eco::inst $name] $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] 1
        lappend dead $old
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# The chain runs through the new flop into its sibling.
foreach name $eco::registers_added {
    set inst [eco::inst $name]
    set iterm [eco::iterm $sibling SCD]
    $iterm disconnect
    $iterm connect [[eco::iterm $inst Q] getNet]
}

# Sweep: cells whose outputs nothing reads any longer go, back through
# their inputs. Antenna diodes on a swept net go with it.
proc eco::is_load {iterm} {
    if {[$iterm isOutputSignal]} {
        return 0
    }
    set master [[$iterm getInst] getMaster]
    return [expr {![string match *antenna* [$master getName]]}]
}
set removed {}
while {[llength $dead]} {
    set net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    if {[$net getName] eq "" || [llength [$net getBTerms]]} continue
    set loads [llength [lmap iterm [$net getITerms] {
        if {![eco::is_load $iterm]} continue
        set iterm
    }]]
    if {$loads} continue
    set drivers [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        $iterm getInst
    }]
    foreach inst [lmap iterm [$net getITerms] {
        if {[eco::is_load $iterm] || [$iterm isOutputSignal]} continue
        $iterm getInst
    }] {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} continue
        set outputs [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }]
        set live 0
        foreach iterm $outputs {
            set other [$iterm getNet]
            if {$other eq "NULL"} continue
            foreach load [$other getITerms] {
                if {[eco::is_load $load]} { set live 1 }
            }
            if {[llength [$other getBTerms]]} { set live 1 }
        }
        if {$live} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
            set input [$iterm getNet]
            if {$input ne "NULL"} {
                lappend dead $input
                dict set touched [$input getName] 1
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: [llength $new_cells] cells added, [llength $removed] removed: [join [lrange $removed 0 9] { }]"

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it shares a net
# with, the new ones at their own starts, in rounds: a star model of its
# wires, in which the cells in place hold still and the new logic spreads
# along the path from its inputs to the registers that take it. Nets of
# over eco::spread_fanout pins (the new select) pull no cell. The new flop
# starts at its sibling, whose clock leaf it joins.
proc eco::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc eco::peers {inst} {
    set peers {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getITermCount] > $eco::spread_fanout + 1} continue
        # The select's tree pulls its own buffers to their loads, but no
        # load to it: the select has the cycle to spare, the data do not.
        if {[dict exists $eco::select_nets [$net getName]] && ![$iterm isOutputSignal]} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst} {
                lappend peers [$peer getName]
            }
        }
    }
    return $peers
}
# The new flop's output and the nets behind the new buffers and inverters
# that it feeds: the select's tree.
set eco::select_nets [dict create]
if {[info exists eco::new_flop]} {
    set queue [list [[eco::iterm $eco::new_flop Q] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $eco::select_nets [$net getName]]} continue
        dict set eco::select_nets [$net getName] 1
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set cell [$load getInst]
            if {![string match eco_* [$cell getName]]} continue
            if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} continue
            foreach out [$cell getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
}
puts "eco: [dict size $eco::select_nets] nets in the select's tree"
set placed [dict create]
set peers [dict create]
foreach inst $new_cells {
    dict set peers [$inst getName] [eco::peers $inst]
}
set anchors [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    if {[info exists eco::new_flop] && $inst eq $eco::new_flop} {
        dict set anchors $name [eco::centre $sibling]
    }
    dict set placed $name [eco::centre $sibling]
}
# The first round takes only cells in place, so that the new logic starts
# from where its connections stand.
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        set name [$inst getName]
        if {[dict exists $anchors $name]} {
            dict set placed $name [dict get $anchors $name]
            continue
        }
        set sx 0.0; set sy 0.0; set n 0
        foreach peer [dict get $peers $name] {
            if {[dict exists $placed $peer]} {
                if {$round == 0} continue
                lassign [dict get $placed $peer] x y
            } else {
                lassign [eco::centre [$block findInst $peer]] x y
            }
            set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr n
        }
        if {$n} {
            dict set placed $name [list [expr {$sx / $n}] [expr {$sy / $n}]]
        }
    }
}
set channel [open $reports/eco_starts.txt w]
foreach inst $new_cells {
    lassign [dict get $placed [$inst getName]] x y
    puts $channel [format "%s %.2f %.2f" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $channel
foreach inst $new_cells {
    lassign [dict get $placed [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Fill cells leave the rows for legalization, and every cell in place is
# locked, so that only the new cells move, into free sites.
set fills {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $eco::fill_masters} {
        lappend fills [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
# Cells in place within eco::window of a new cell's start may make room
# (section 2.2's minimum physical impact); the rest are locked.
proc eco::near_starts {inst} {
    if {$eco::window <= 0} {
        return 0
    }
    set reach [expr {$eco::window * $::dbu}]
    lassign [$inst getLocation] x y
    foreach {name start} $::placed {
        lassign $start sx sy
        if {abs($sx - $x) < $reach && abs($sy - $y) < $reach} {
            return 1
        }
    }
    return 0
}
proc eco::legalize {} {
    set statuses {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::base_insts [$inst getName]]} continue
        if {[dict get $::base_insts [$inst getName]] ne [[$inst getMaster] getName]} continue
        if {[[$inst getMaster] isSequential] == 0 && [eco::near_starts $inst]} continue
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            lappend statuses $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    hold_fences
    set keepouts [lmap box $eco::keepout_boxes {
        odb::dbBlockage_create $::block {*}$box
    }]
    detailed_placement
    foreach keepout $keepouts {
        odb::dbBlockage_destroy $keepout
    }
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    check_placement
}

# New cells keep off the clock wiring on Metal1 and Metal2 (ECO_KEEPOUT,
# written from the base DEF by scripts/clock_keepout.py): a cell whose pins
# lie under a clock wire there can be reached only by moving that wire.
# The boxes near the new cells' starts become placement blockages while
# the cells are legalized (eco::legalize), and go before it checks them.
set eco::keepout_boxes {}
set bin [expr {100 * $dbu}]
set bins [dict create]
foreach {name start} $placed {
    lassign $start x y
    dict set bins [expr {int($x / $bin)}],[expr {int($y / $bin)}] 1
}
set channel [open $::env(ECO_KEEPOUT)]
foreach line [split [read $channel] \n] {
    if {[llength $line] != 4} continue
    lassign $line x1 y1 x2 y2
    set bx [expr {int(($x1 + $x2) / 2 / $bin)}]
    set by [expr {int(($y1 + $y2) / 2 / $bin)}]
    set near 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            if {[dict exists $bins [expr {$bx + $dx}],[expr {$by + $dy}]]} {
                set near 1
            }
        }
    }
    if {$near} {
        lappend eco::keepout_boxes [list $x1 $y1 $x2 $y2]
    }
}
close $channel
puts "eco: [llength $eco::keepout_boxes] clock keep-out boxes near the new cells"
eco::legalize

# The new logic's nets are estimated, the rest keep the base revision's
# extraction. Repair buffers the new select's long net to the four lanes
# and mends the new paths; what it adds is legalized as the new cells were.
# The edit's cells are a ten-thousandth of the area, so its repair may buy
# speed with area at any price the layout tool takes (hook::eco_settings),
# and it aims at eco::setup_margin, since the new nets are estimated.

# The clock tree is frozen: every clock net but the leaf that the new flop
# joins is dont_touch, so that no repair buffers it and the detailed router
# routes round its wires instead of moving them to make way. Clock nets
# are those that reach a clock pin or carry a clock by name or type, as
# scripts/clock_wiring.py reads them.
set frozen_clocks {}
foreach net [$block getNets] {
    if {[info exists leaf] && [$net getName] eq [$leaf getName]} continue
    set clock [expr {[$net getSigType] eq "CLOCK" || [string match *clock* [$net getName]]}]
    if {!$clock} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK GCLK A_CLK}} {
                set clock 1
                break
            }
        }
    }
    if {$clock} {
        $net setDoNotTouch 1
        lappend frozen_clocks [$net getName]
    }
}
puts "eco: [llength $frozen_clocks] clock nets dont_touch"

# Every cell of the base revision is dont_touch while the new paths are
# repaired on estimated wires, so repair buffers them in free sites and
# sizes only new cells: a resized cell is a replaced one, and counts among
# the cells that the ECO disturbs (scripts/eco_count.py). Release 1.0's ECO
# resized 87 base cells there. The routed rounds that follow mend what the
# extraction shows on a few paths, where sizing a cell in place costs one
# count and buffering the path costs many (104 buffers for 7 endpoints of
# run 58 with the base held), so they may size cells in place.
proc eco::hold_base {hold} {
    set count 0
    foreach inst [$::block getInsts] {
        if {![dict exists $::base_insts [$inst getName]]} continue
        $inst setDoNotTouch $hold
        incr count
    }
    puts "eco: [expr {$hold ? "held" : "released"}] $count cells of the base revision"
}
eco::hold_base 1

hook::call eco_settings
repair_design
set first_margin $eco::setup_margin
if {$eco::below_base} {
    set first_margin [expr {max(0.0, min($first_margin, $base_setup - 0.01))}]
}
puts [format "eco: the first repair aims at %.3f ns" $first_margin]
repair_timing -setup -setup_margin $first_margin
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin 0
}
eco::legalize
set new_cells [lmap inst [$block getInsts] {
    if {[dict exists $base_insts [$inst getName]]} continue
    set inst
}]
set resized [llength [lmap inst [$block getInsts] {
    if {![dict exists $base_insts [$inst getName]]} continue
    set inst
}]]
puts "eco: [llength $new_cells] cells new after repair"

# The fill cells come back where no new or changed cell stands, and new
# fill takes the rest of the gaps.
proc eco::unfill {} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $eco::fill_masters} {
            odb::dbInst_destroy $inst
        }
    }
}
proc eco::refill {} {
    set boxes [lmap inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::base_insts $name] &&
            [dict get $::base_insts $name] eq [[$inst getMaster] getName] &&
            [dict get $::base_places $name] eq [$inst getLocation]} continue
        $inst getBBox
    }]
    set kept 0
    foreach fill $::fills {
        lassign $fill name master location orient
        set m [[ord::get_db] findMaster $master]
        lassign $location x y
        set x2 [expr {$x + [$m getWidth]}]
        set y2 [expr {$y + [$m getHeight]}]
        set clear 1
        foreach box $boxes {
            if {$x < [$box xMax] && $x2 > [$box xMin] && $y < [$box yMax] && $y2 > [$box yMin]} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        set inst [odb::dbInst_create $::block $m $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr kept
    }
    puts "eco: [llength $::fills] fill cells, $kept put back"
    filler_placement $eco::fill_masters
    global_connect
    check_placement
}
eco::refill

set moved 0
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} continue
    lassign [dict get $placed [$inst getName]] x y
    lassign [eco::centre $inst] lx ly
    set moved [expr {$moved + abs($lx - $x) + abs($ly - $y)}]
}
puts [format "eco: new cells legalized %.1f um from their starts in all" [expr {double($moved) / $dbu}]]

# ------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------

# Only nets whose pins changed lose their wires; the clock leaf keeps its
# own, and the router joins the new flop to it.
proc eco::route {names} {
    set rerouted 0
    foreach name $names {
        if {[info exists ::leaf] && $name eq [$::leaf getName]} continue
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: $rerouted nets to route again"

    foreach {layer adjustment} $route::adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal $layout::signal_layers -clock $layout::clock_layers
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $::reports/eco_congestion.rpt

    lassign [split $layout::signal_layers -] bottom top
    detailed_route \
        -output_drc           $::reports/eco_route_drc.rpt \
        -bottom_routing_layer $bottom \
        -top_routing_layer    $top \
        -or_seed              $flow::seed \
        -verbose              1
    puts "router violations: [detailed_route_num_drvs]"
}

foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
eco::route [dict keys $touched]
extract_corners $output

# Rounds of repair on the extracted layout, while setup misses: the new
# paths' wires are now known. The margin stays under the base revision's
# worst slack, so that only the ECO's paths are taken on; the repair moves
# no cell in place for wire length, and only the nets of cells that it
# added, resized or moved are routed again.
proc eco::snapshot {} {
    set snapshot [dict create]
    foreach inst [$::block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $snapshot
}
proc eco::changed_nets {snapshot} {
    set nets [dict create]
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $eco::fill_masters} continue
        set name [$inst getName]
        if {[dict exists $snapshot $name] &&
            [dict get $snapshot $name] eq [list $master [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict keys $nets]
}
eco::hold_base 0
for {set round 1} {$round <= $eco::routed_rounds} {incr round} {
    set wns [sta::worst_slack_cmd max]
    puts [format "eco: routed round %d, setup %.3f ns" $round [expr {$wns * 1e9}]]
    if {$wns >= 0} break
    set snapshot [eco::snapshot]
    eco::unfill
    repair_timing -setup -setup_margin $eco::routed_margin \
        -skip_cell_moves -skip_placing_again -skip_buffer_removal
    if {[sta::worst_slack_cmd min] < 0} {
        repair_timing -hold -hold_margin 0 -skip_placing_again
    }
    eco::legalize
    eco::refill
    eco::route [eco::changed_nets $snapshot]
    extract_corners $output
}

check_antennas -report_file $reports/eco_antennas.rpt
drt::check_drc -output_file $reports/eco_drc.rpt
check_placement

# ------------------------------------------------------------------
# Views and timing
# ------------------------------------------------------------------

write_db $::env(FLOW_OUTPUT)
write_def $output.def
write_verilog $output.v

puts "ECO revision:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -digits 3 -through [get_pins -of_objects [get_cells eco_*]] -group_path_count 5 -format end
report_checks -path_delay min -digits 3 -through [get_pins -of_objects [get_cells eco_*]] -group_path_count 5 -format end
