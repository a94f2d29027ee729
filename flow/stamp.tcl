# ------------------------------------------------------------------
# stamp.tcl: content stamp of a stage's settings and inputs
# ------------------------------------------------------------------

# The stamp file is rewritten only when its text changes, so make redoes a
# stage when the content of its inputs changes and never for a date alone.
# An input written @LIST stands for the list and every file that it names.

lassign $argv stamp namespaces
set inputs [lrange $argv 2 end]
source flow/config.tcl

proc sum {path} {
    if {![file isfile $path]} {
        error "stamp: input $path is missing"
    }
    lindex [exec sha256sum $path] 0
}

proc listed_files {list} {
    set channel [open $list]
    set text [read $channel]
    close $channel
    set files {}
    foreach line [split $text \n] {
        regsub {(//|#).*$} $line {} line
        foreach word $line {
            if {[regexp {^\+incdir\+(.*)$} $word -> folder]} {
                lappend files {*}[lsort [glob -nocomplain -directory $folder -type f *]]
            } elseif {![string match {[-+]*} $word]} {
                lappend files $word
            }
        }
    }
    return $files
}

set lines {}
foreach space $namespaces {
    foreach name [lsort [info vars ::${space}::*]] {
        lappend lines [list setting [string trimleft $name :] [set $name]]
    }
}
foreach input $inputs {
    if {[string index $input 0] eq "@"} {
        set list [string range $input 1 end]
        lappend lines [list file $list [sum $list]]
        foreach path [listed_files $list] {
            lappend lines [list file $path [sum $path]]
        }
    } else {
        lappend lines [list file $input [sum $input]]
    }
}
set text [join $lines \n]\n

set old ""
if {[file exists $stamp]} {
    set channel [open $stamp]
    set old [read $channel]
    close $channel
}
if {$text ne $old} {
    file mkdir [file dirname $stamp]
    set channel [open $stamp w]
    puts -nonewline $channel $text
    close $channel
}
