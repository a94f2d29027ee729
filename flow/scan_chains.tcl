# ------------------------------------------------------------------
# scan_chains.tcl: the scan chains of a layout, walked from its ports
# ------------------------------------------------------------------

# scan_chains::report walks every chain from scan_in[i] through the SCD
# pins of the scan flops (and any buffer or inverter on the way) to scan_out[i], and
# writes one line a chain in the form of flow/scan_stitch.tcl's log, which
# tests/scan/chains.py reads. The clock domain of each chain is taken from
# the stitch log of the layout that the chains started in. A chain that
# does not reach its scan_out port stops the run.

namespace eval scan_chains {}

proc scan_chains::falling {name} {
    return [regexp {\$_S?DFFE?_N} $name]
}

proc scan_chains::report {block stitch_log output} {
    set domains [dict create]
    set channel [open $stitch_log]
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain\s+(\d+)\s+(\S+)\s} $line -> index domain]} {
            dict set domains $index $domain
        }
    }
    close $channel
    set lines {}
    set total 0
    for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
        set net [[$block findBTerm scan_in\[$index\]] getNet]
        set flops {}
        set falling 0
        set ended 0
        for {set step 0} {$step < 100000} {incr step} {
            if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_out\[$index\]] >= 0} {
                set ended 1
                break
            }
            # breadth first through buffers and inverters to the next SCD
            set next ""
            set flop ""
            set front [list $net]
            for {set depth 0} {$depth < 16 && $flop eq "" && [llength $front]} {incr depth} {
                set after {}
                foreach each $front {
                    foreach iterm [$each getITerms] {
                        set inst [$iterm getInst]
                        if {[[$iterm getMTerm] getName] eq "SCD"} {
                            set flop $inst
                            set next [[$inst findITerm Q] getNet]
                            break
                        }
                        if {[regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]] &&
                            ![$iterm isOutputSignal]} {
                            foreach out [$inst getITerms] {
                                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                                    lappend after [$out getNet]
                                }
                            }
                        }
                    }
                    if {$flop ne ""} break
                    if {[lsearch -exact [lmap bterm [$each getBTerms] {$bterm getName}] scan_out\[$index\]] >= 0} {
                        set next $each
                        break
                    }
                }
                if {$next ne ""} break
                set front $after
            }
            if {$next eq "" || $next eq "NULL"} {
                error "scan_chains: chain $index stops at net [$net getName]"
            }
            if {$flop ne ""} {
                lappend flops [$flop getName]
                incr falling [scan_chains::falling [$flop getName]]
            }
            set net $next
        }
        if {!$ended || [llength $flops] == 0} {
            error "scan_chains: chain $index does not reach scan_out\[$index\]"
        }
        if {![dict exists $domains $index]} {
            error "scan_chains: $stitch_log has no chain $index"
        }
        lappend lines [format "chain %2d  %-8s %5d flops  %4d falling  head %s  tail %s" \
            $index [dict get $domains $index] [llength $flops] $falling \
            [lindex $flops 0] [lindex $flops end]]
        incr total [llength $flops]
    }
    set channel [open $output w]
    puts $channel [join $lines \n]
    close $channel
    puts "scan chains: $index chains, $total flops, written to $output"
}
