# ------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by location
# ------------------------------------------------------------------

source flow/open.tcl

# ------------------------------------------------------------------
# Flops by clock domain and edge
# ------------------------------------------------------------------

set core [$block getCoreArea]
set stripe [expr {round($scan::stripe * $dbu)}]
set scan_masters [lsort -unique [dict values $scan::swap]]

# Each flop is sorted along horizontal stripes that turn at each end, so
# that a run of the order stays within one area of the die.
proc serpentine {inst} {
    lassign [$inst getLocation] x y
    set band [expr {($y - [$::core yMin]) / $::stripe}]
    set along [expr {$band % 2 ? -$x : $x}]
    list $band $along
}

set domains {}
set found 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {edge option} {fall -fall_clock rise -rise_clock} {
        foreach cell [all_registers $option $clock -cells -edge_triggered] {
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] getName] ni $scan_masters} {
                continue
            }
            dict lappend domains $name [concat [serpentine $inst] [list $edge $inst]]
            incr found
        }
    }
}
set flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr flops
    }
}
if {$found != $flops} {
    error "scan_stitch: $found of $flops scan flops have a known clock edge"
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

# one chain per domain first, then each spare chain to the longest chains
set counts [dict map {name members} $domains {llength $members}]
set shares [dict map {name count} $counts {expr 1}]
for {set spare [expr {$scan::chains - [dict size $shares]}]} {$spare > 0} {incr spare -1} {
    set longest [lindex [lsort -real -decreasing -stride 2 -index 1 \
        [concat {*}[dict map {name count} $counts {expr {double($count) / [dict get $shares $name]}}]]] 0]
    dict incr shares $longest
}

# Falling-edge flops lead each chain, so that every stage still shifts
# once per cycle, and no chain ends on a synchronizer's first stage.
set chains {}
dict for {name members} $domains {
    # by stripe, then along it
    set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
    set share [dict get $shares $name]
    set count [llength $members]
    for {set part 0} {$part < $share} {incr part} {
        set first [expr {$part * $count / $share}]
        set last [expr {($part + 1) * $count / $share - 1}]
        set run [lrange $members $first $last]
        set falling [lsearch -all -inline -exact -index 2 $run fall]
        set rising [lsearch -all -inline -exact -index 2 $run rise]
        set order [lmap member [concat $falling $rising] {lindex $member 3}]
        set lead [expr {[llength $rising] ? [llength $falling] : 0}]
        set tail [expr {[llength $order] - 1}]
        while {$tail > $lead && [string match $scan::first_stage [string map {\\ {}} [[lindex $order $tail] getName]]]} {
            incr tail -1
        }
        set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
        lappend chains [list $name $order [llength $falling]]
    }
}

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

proc pin_centre {name} {
    set bterm [$::block findBTerm $name]
    set bounds [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$bounds xMin] + [$bounds xMax]) / 2}] [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
}

proc distance {point inst} {
    lassign $point x y
    lassign [$inst getLocation] inst_x inst_y
    expr {abs($x - $inst_x) + abs($y - $inst_y)}
}

# Chain to port pair by least wire at head and tail, cheapest pair first.
# A domain with fixed ports takes those alone, since the constraints time
# them on its clock.
set fixed [concat {*}[dict values $scan::fixed_ports]]
set costs {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set name [lindex $chains $chain 0]
    set order [lindex $chains $chain 1]
    for {set index 0} {$index < $scan::chains} {incr index} {
        if {[dict exists $scan::fixed_ports $name] ? $index ni [dict get $scan::fixed_ports $name] : $index in $fixed} {
            continue
        }
        set cost [expr {[distance [pin_centre scan_in\[$index\]] [lindex $order 0]] + \
                        [distance [pin_centre scan_out\[$index\]] [lindex $order end]]}]
        lappend costs [list $cost $chain $index]
    }
}
set ports {}
set taken {}
foreach entry [lsort -integer -index 0 $costs] {
    lassign $entry cost chain index
    if {[dict exists $ports $chain] || $index in $taken} {
        continue
    }
    dict set ports $chain $index
    lappend taken $index
}
if {[dict size $ports] != [llength $chains]} {
    error "scan_stitch: [llength $chains] chains found ports for [dict size $ports] only"
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]__scan_q]
        $iterm connect $net
    }
    return $net
}

dict for {chain index} $ports {
    lassign [lindex $chains $chain] name order falling

    set head [$block findBTerm scan_in\[$index\]]
    set net [$head getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in\[$index\]]
        $head connect $net
    }
    set length 0
    set previous [pin_centre scan_in\[$index\]]
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        set length [expr {$length + [distance $previous $inst]}]
        set previous [$inst getLocation]
    }

    # The tail takes the port from its tie cell.
    set tail [$block findBTerm scan_out\[$index\]]
    set tied [$tail getNet]
    $tail connect $net
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq [lindex $kit::tie_low 0]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }

    puts [format "chain %2d  %-8s %5d flops  %4d falling  %7.0f um  head %s  tail %s" \
        $index $name [llength $order] $falling [expr {$length / double($dbu)}] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

write_db $::env(FLOW_OUTPUT)
