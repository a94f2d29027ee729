# ------------------------------------------------------------------
# scan_swap.tcl: every flop becomes its scan twin
# ------------------------------------------------------------------

source flow/open.tcl

set db [ord::get_db]
set swap $scan::swap
set enable [[$block findBTerm $scan::enable] getNet]
if {$enable eq "NULL"} {
    error "scan_swap: port $scan::enable drives no net"
}

puts "before the swap"
report_design_area

# A new instance takes the old one's name and nets, since the twin has two
# pins more and the database swaps only masters with the same pins.
set swapped {}
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $swap $old_master]} {
        continue
    }
    set new_master [dict get $swap $old_master]
    set inverted [$inst findITerm Q_N]
    if {$inverted ne "NULL" && [$inverted getNet] eq "NULL"} {
        set new_master $scan::unused_qn
    }

    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster $new_master] ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$twin findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $twin rename $name
    dict incr swapped "$old_master -> $new_master"
}

dict for {kind count} $swapped {
    puts [format "swapped %-36s %6d" $kind $count]
}
puts "after the swap"
report_design_area

write_db $::env(FLOW_OUTPUT)
