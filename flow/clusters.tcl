# ------------------------------------------------------------------
# clusters.tcl: groups of pins by place, and tie cells by group
# ------------------------------------------------------------------

proc location {iterm} {
    set bounds [$iterm getBBox]
    list [expr {([$bounds xMin] + [$bounds xMax]) / 2}] [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Splits sinks into groups of at most size pins and at most diameter in
# either direction, halving along the wider side each time. A group must
# also pass the command fits, where one is given.
proc split_sinks {sinks size diameter {fits {}}} {
    set count [llength $sinks]
    set points [lmap iterm $sinks {list $iterm {*}[location $iterm]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $size && ($diameter eq "inf" || max($dx, $dy) <= $diameter * $::dbu)
        && ($fits eq "" || $count == 1 || [{*}$fits $sinks])} {
        return [list $sinks]
    }
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set points [lsort -integer -index [expr {$dx > $dy ? 1 : 2}] $points]
    set first_groups [expr {$groups / 2}]
    set first [expr {($count * $first_groups + $groups / 2) / $groups}]
    set first [expr {min($first, $first_groups * $size, $count - 1)}]
    set first [expr {max($first, $count - ($groups - $first_groups) * $size, 1)}]
    set low [lmap point [lrange $points 0 [expr {$first - 1}]] {lindex $point 0}]
    set high [lmap point [lrange $points $first end] {lindex $point 0}]
    concat [split_sinks $low $size $diameter $fits] [split_sinks $high $size $diameter $fits]
}

proc centre {iterms} {
    set xs [lmap iterm $iterms {lindex [location $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [location $iterm] 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}


# ------------------------------------------------------------------
# Tie cells by group
# ------------------------------------------------------------------

# Synthesis gives each constant one tie cell: one sg13g2_tiehi holds the
# reset pins of the 11,224 registers that have no reset. The layout tool's
# timer reads a net behind a tie cell as a constant with no slew, so the
# repair in its timing-driven placement built a tree of 2,842 buffers and
# inverters on that net with no regard to slew, whose long branches
# sign-off times as any other net (runs/018). Each tie cell is copied
# instead for every group of at most size of its loads, taken in the order
# of their instances' names, which keeps the bits of a register together,
# ahead of placement, which then puts each copy beside its loads. A net
# that also reaches a port keeps its tie whole.
proc split_ties {masters size} {
    set copies 0
    set ties 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni $masters} continue
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
        }
        if {[llength $loads] <= $size} continue
        incr ties
        set loads [lmap item [lsort -dictionary -index 0 $loads] {lindex $item 1}]
        set index 0
        for {set first $size} {$first < [llength $loads]} {incr first $size} {
            incr index
            set copy [odb::dbInst_create $::block $master [$inst getName]_copy$index]
            set copy_net [odb::dbNet_create $::block [$net getName]_copy$index]
            [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
            foreach iterm [lrange $loads $first [expr {$first + $size - 1}]] {
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
        incr copies $index
    }
    puts "tie cells: $ties over $size loads, $copies copies for groups of at most $size"
}
