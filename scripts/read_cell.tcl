# ------------------------------------------------------------------
# read_cell.tcl: hand-off abstract and timing views read back
# ------------------------------------------------------------------

source flow/config.tcl

# FLOW_INPUT is a revision's hand-off folder. The abstract's signal pins
# and every timing view's pins must agree by name and direction.
set folder $::env(FLOW_INPUT)
set failures 0

proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

read_lef $kit::tech_lef
read_lef -library $folder/$flow::top.lef
set master [[ord::get_db] findMaster $flow::top]
if {$master eq "NULL"} {
    error "read_cell: $folder/$flow::top.lef has no macro $flow::top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "abstract %s %s %.3f x %.3f um" [$master getName] [$master getType] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
if {[$master getType] ne "BLOCK"} {
    fail "abstract: class [$master getType], not BLOCK"
}

set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
        lappend supplies "[$mterm getName] $type"
    } else {
        dict set signals [$mterm getName] [string tolower [$mterm getIoType]]
    }
}
puts "abstract: [dict size $signals] signal pins, supplies [join [lsort $supplies] {, }]"
if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} {
    fail "abstract: supplies are [lsort $supplies], not VDD and VSS"
}

# ------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------

# One corner a view, so that the two views' cell of one name stay apart.
define_corners slow fast
foreach corner {slow fast} {
    set library ${flow::top}_$corner
    read_liberty -corner $corner $folder/$library.lib
    set cells [get_lib_cells -quiet $library/$flow::top]
    if {[llength $cells] != 1} {
        fail "$library: no cell $flow::top"
        continue
    }
    set pins [dict create]
    foreach pin [get_lib_pins $library/$flow::top/*] {
        dict set pins [get_name $pin] [get_property $pin direction]
    }
    set missing [lmap name [dict keys $signals] {
        if {[dict exists $pins $name]} continue
        set name
    }]
    set extra [lmap name [dict keys $pins] {
        if {[dict exists $signals $name]} continue
        set name
    }]
    set turned [lmap name [dict keys $signals] {
        if {![dict exists $pins $name] || [dict get $pins $name] eq [dict get $signals $name]} continue
        set name
    }]
    puts "$library: [dict size $pins] pins"
    if {[llength $missing]} {
        fail "$library: [llength $missing] pins of the abstract missing, such as [lindex $missing 0]"
    }
    if {[llength $extra]} {
        fail "$library: [llength $extra] pins that the abstract lacks, such as [lindex $extra 0]"
    }
    if {[llength $turned]} {
        fail "$library: [llength $turned] pins of another direction, such as [lindex $turned 0]"
    }
}

if {$failures} {
    error "read_cell: $failures failures"
}
puts "views agree"
