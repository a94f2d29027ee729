# ------------------------------------------------------------------
# floorplan.tcl: outline, SRAM rows, keep-outs and pins of hts_top
# ------------------------------------------------------------------

source flow/open.tcl

proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc box {x0 y0 x1 y1} {
    list [microns $x0] [microns $y0] [microns $x1] [microns $y1]
}

# ------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $kit::site]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# whole sites and rows, margins too
set core_width  [expr {int($floorplan::core_width * $dbu) / $site_width * $site_width}]
set core_height [expr {int($floorplan::core_height * $dbu) / $row_height * $row_height}]
set margin_x    [expr {int(ceil($floorplan::die_margin * $dbu / $site_width)) * $site_width}]
set margin_y    [expr {int(ceil($floorplan::die_margin * $dbu / $row_height)) * $row_height}]

initialize_floorplan \
    -die_area  [box 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [box $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site      $kit::site

foreach {layer grid} $route::tracks {
    lassign $grid x_pitch y_pitch x_offset y_offset
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}
set_routing_layers -signal $layout::signal_layers

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# ------------------------------------------------------------------
# SRAM rows
# ------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $kit::sram} {
        continue
    }
    if {![regexp {gen_lane\\?\[(\d+)\\?\].*gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> lane bank]} {
        error "floorplan: [$inst getName] names no lane and bank"
    }
    lappend srams [list $lane $bank $inst]
}
set expected [expr {[dict size $floorplan::rows] * $floorplan::banks}]
if {[llength $srams] != $expected} {
    error "floorplan: found [llength $srams] SRAMs of $kit::sram, expected $expected"
}

# macro size, and the edge that holds its signal pins unturned
set master [[lindex $srams 0 2] getMaster]
set macro_width  [$master getWidth]
set macro_height [$master getHeight]
set pin_y 0
set pin_count 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set pin_y [expr {$pin_y + [[$mterm getBBox] yMin]}]
    incr pin_count
}
set pins_low [expr {$pin_y / $pin_count < $macro_height / 2}]

# banks spread over the row with equal corridors, on the site grid
set row_end  [expr {round($floorplan::row_end * $dbu)}]
set corridor [expr {($core_width - 2 * $row_end - $floorplan::banks * $macro_width) / ($floorplan::banks - 1)}]

# facing rows one macro and a channel apart, in whole cell rows
set row_step [expr {int(ceil(($macro_height + $floorplan::channel * $dbu) / double($row_height))) * $row_height}]

set pin_sides {}
foreach sram [lsort -integer -index 1 [lsort -integer -index 0 $srams]] {
    lassign $sram lane bank inst
    lassign [dict get $floorplan::rows $lane] band order orient

    set x [expr {$row_end + $bank * ($macro_width + $corridor)}]
    set x [expr {$core_x0 + round(double($x) / $site_width) * $site_width}]
    if {$band eq "south"} {
        set y [expr {$core_y0 + $order * $row_step}]
    } else {
        set y [expr {$core_y1 - $macro_height - $order * $row_step}]
    }
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM

    set flipped [expr {$orient in {MX R180}}]
    dict set pin_sides [$inst getName] [expr {$pins_low != $flipped ? "south" : "north"}]
}
cut_rows

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

proc clipped_blockage {x0 y0 x1 y1 args} {
    set x0 [expr {max($x0, $::core_x0)}]
    set y0 [expr {max($y0, $::core_y0)}]
    set x1 [expr {min($x1, $::core_x1)}]
    set y1 [expr {min($y1, $::core_y1)}]
    if {$x1 > $x0 && $y1 > $y0} {
        create_blockage -region [box $x0 $y0 $x1 $y1] {*}$args
    }
}

# halos on the three edges without pins
set halo [expr {round($floorplan::halo * $dbu)}]
set macro_boxes {}
foreach {name side} $pin_sides {
    set bounds [[$block findInst $name] getBBox]
    lassign [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] x0 y0 x1 y1
    lappend macro_boxes [list $x0 $y0 $x1 $y1 $side]
    clipped_blockage [expr {$x0 - $halo}] $y0 $x0 $y1
    clipped_blockage $x1 $y0 [expr {$x1 + $halo}] $y1
    if {$side eq "north"} {
        clipped_blockage [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0
    } else {
        clipped_blockage [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}]
    }
}

# rows from south to north, the two channels and the middle band between them
set row_y [lsort -integer -unique [lmap macro $macro_boxes {lindex $macro 1}]]
if {[llength $row_y] != 4} {
    error "floorplan: the SRAMs stand in [llength $row_y] rows, not in four"
}
lassign $row_y south_outer south_inner north_inner north_outer
set south_channel [list [expr {$south_outer + $macro_height}] $south_inner]
set north_channel [list [expr {$north_inner + $macro_height}] $north_outer]
set band_y0 [expr {$south_inner + $macro_height}]
set band_y1 $north_inner

# Corridors and row ends beside the two rows that face the middle band carry
# every route between the band and the pin channels, on Metal2 and Metal4
# alone, so they hold no cells.
set row_x [lsort -integer -unique [lmap macro $macro_boxes {lindex $macro 0}]]
foreach y [list $south_inner $north_inner] {
    set gap_x0 $core_x0
    foreach x $row_x {
        clipped_blockage $gap_x0 $y $x [expr {$y + $macro_height}]
        set gap_x0 [expr {$x + $macro_width}]
    }
    clipped_blockage $gap_x0 $y $core_x1 [expr {$y + $macro_height}]
}

# Pin channels stay below half density so that the ECO finds free sites there.
set rows_x0 [tcl::mathfunc::min {*}[lmap macro $macro_boxes {lindex $macro 0}]]
set rows_x1 [tcl::mathfunc::max {*}[lmap macro $macro_boxes {lindex $macro 2}]]
foreach channel [list $south_channel $north_channel] {
    lassign $channel y0 y1
    create_blockage -region [box $rows_x0 $y0 $rows_x1 $y1] -max_density $floorplan::channel_density
}

# The register file's read multiplexers need room to route, so its strip is
# held below the density of the lanes and the file spreads into them.
set strip_height [expr {($band_y1 - $band_y0) / [llength $floorplan::strips]}]
set strip [lsearch -exact $floorplan::strips regfile]
set strip_y0 [expr {$band_y0 + $strip * $strip_height}]
create_blockage -region [box $core_x0 $strip_y0 $core_x1 [expr {$strip_y0 + $strip_height}]] \
    -max_density $floorplan::regfile_density

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc ports {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

proc bit {name} {
    regexp {\[(\d+)\]$} $name -> index
    return $index
}

# lanes as strips of the middle band, south to north
set pin_margin [expr {round($floorplan::pin_margin * $dbu)}]

set lanes [llength [ports pix_valid*]]
set pixel_bits [expr {[llength [ports pix_data*]] / $lanes}]
set drop_bits [expr {[llength [ports drop_code*]] / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set strip [lsearch -exact $floorplan::strips lane$lane]
    set y0 [microns [expr {$band_y0 + $strip * $strip_height + $pin_margin}]]
    set y1 [microns [expr {$band_y0 + ($strip + 1) * $strip_height - $pin_margin}]]

    set pixel [list pix_valid\[$lane\]]
    foreach name [ports pix_data*] {
        if {[bit $name] / $pixel_bits == $lane} {
            lappend pixel $name
        }
    }
    lappend pixel pix_ready\[$lane\]
    set_io_pin_constraint -pin_names $pixel -region left:$y0-$y1
    set_io_pin_constraint -pin_names $pixel -group -order

    set drop [list drop_ready\[$lane\]]
    foreach name [ports drop_code*] {
        if {[bit $name] / $drop_bits == $lane} {
            lappend drop $name
        }
    }
    lappend drop drop_valid\[$lane\]
    set_io_pin_constraint -pin_names $drop -region right:$y0-$y1
    set_io_pin_constraint -pin_names $drop -group -order
}

# register port over corridor A, core clock, reset and test controls over corridor B
set corridor_a [list [expr {[lindex $row_x 0] + $macro_width}] [lindex $row_x 1]]
set corridor_b [list [expr {[lindex $row_x 1] + $macro_width}] [lindex $row_x 2]]
set register [concat reg_clk reg_rst_n reg_req reg_write [ports reg_addr*] [ports reg_wdata*] reg_ack [ports reg_rdata*]]
set_io_pin_constraint -pin_names $register \
    -region top:[microns [expr {[lindex $corridor_a 0] + $pin_margin}]]-[microns [expr {[lindex $corridor_a 1] - $pin_margin}]]
set_io_pin_constraint -pin_names {clk rst_n scan_en test_mode} \
    -region top:[microns [expr {[lindex $corridor_b 0] + $pin_margin}]]-[microns [expr {[lindex $corridor_b 1] - $pin_margin}]]

# Chain heads and tails alternate between west and east at the height of
# their band. The register port's chain has its ports on north, near it.
set north_chains [concat {*}[dict values $scan::fixed_ports]]
set side_chains {}
for {set chain 0} {$chain < $scan::chains} {incr chain} {
    if {$chain ni $north_chains} {
        lappend side_chains $chain
    }
}
set window [expr {$pin_margin * 2}]
foreach chain $side_chains {
    set place [lsearch -exact $side_chains $chain]
    set y [expr {$core_y0 + ($place + 0.5) * $core_height / [llength $side_chains]}]
    set range [microns [expr {$y - $window}]]-[microns [expr {$y + $window}]]
    set head [expr {$place % 2 ? "right" : "left"}]
    set tail [expr {$place % 2 ? "left" : "right"}]
    set_io_pin_constraint -pin_names scan_in\[$chain\] -region $head:$range
    set_io_pin_constraint -pin_names scan_out\[$chain\] -region $tail:$range
}
foreach chain $north_chains {
    set_io_pin_constraint -pin_names [list scan_in\[$chain\] scan_out\[$chain\]] \
        -region top:[microns [expr {[lindex $corridor_a 0] + $pin_margin}]]-[microns [expr {[lindex $corridor_a 1] - $pin_margin}]]
}

# Every grade keeps the pin places of release 1.1. A grade with a pin
# table takes each signal pin's layer, centre and size from it, since the
# pin placer follows the netlist, which synthesis maps afresh at each
# period.
if {$floorplan::pin_places eq ""} {
    place_pins -hor_layers $floorplan::pin_h_layer -ver_layers $floorplan::pin_v_layer
} else {
    set channel [open $floorplan::pin_places]
    set placed 0
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#" || [string match pin\t* $line]} continue
        lassign [split $line \t] name layer x y width height
        # the supply pins come with the grid
        if {$name in {VDD VSS}} continue
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "floorplan: the pin table names $name, which the design lacks"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
        incr placed
    }
    close $channel
    set signals [llength [lmap bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bterm
    }]]
    if {$placed != $signals} {
        error "floorplan: the pin table places $placed of $signals signal pins"
    }
    puts "floorplan: $placed pins placed from $floorplan::pin_places"
}

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

report_design_area
write_db $::env(FLOW_OUTPUT)
