source flow/common.tcl

set_thread_count $threads
read_libraries
read_verilog $netlist
link_design $design
read_sdc $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]

# outline from the netlist
# Every flop is counted at the area of its scan twin, because the swap comes after the outline.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
        set twin [$db findMaster SDF${edge}x${drive}_$suffix]
        set area [expr {[dbu [$twin getWidth]] * [dbu [$twin getHeight]]}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}
set spare_area [expr {$spare_share * $cell_area}]
set core_area [expr {($cell_area + $spare_area + $macro_area) / $utilisation}]
set width [expr {$width_grid * round(sqrt($core_area * $aspect) / $width_grid)}]
set height [expr {$height_grid * round(sqrt($core_area / $aspect) / $height_grid)}]
puts [format "outline: cells %.1f um2 (%d flops at scan area) + spares %.1f + macros %.1f = %.1f um2 at %.0f%%" \
          $cell_area $flops $spare_area $macro_area [expr {$cell_area + $spare_area + $macro_area}] [expr {100 * $utilisation}]]
puts [format "outline: core %.1f um2, %.3f x %.3f um, utilisation %.2f%%" [expr {$width * $height}] $width $height \
          [expr {100 * ($cell_area + $spare_area + $macro_area) / ($width * $height)}]]

# The outline is fixed at RTL freeze, and the derivation above is kept as a check on it.
if {[llength $frozen_outline]} {
    lassign $frozen_outline width height
    puts [format "outline: frozen at %.3f x %.3f um, utilisation %.2f%%" $width $height \
              [expr {100 * ($cell_area + $spare_area + $macro_area) / ($width * $height)}]]
}

# The core stops one row short of the die's south and north edges, because the via stacks of a rail on the die
# edge would stand half outside it and were left out, which cut that rail off the grid.
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $row_height $width [expr {$height - $row_height}]] -site $site
source $platform/openRoad/make_tracks.tcl

# macros by role
proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> a b c d]} {
            lappend found [expr {$a ne "" || $c eq "" ? [list $inst $a $b] : [list $inst $c $d]}]
        }
    }
    return $found
}

proc place_at {inst x y orient} {
    global macro_halo
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set halo [um $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

set banks [find_macros $bank_pattern]
set datas [find_macros $data_pattern]
set check [lindex [find_macros $check_pattern] 0 0]
set state [lindex [find_macros $state_pattern] 0 0]
if {[llength $banks] != 32 || [llength $datas] != 4 || $check eq "" || $state eq ""} {
    error "floorplan: expected 32 banks, 4 data, 1 check and 1 state macro, found [llength $banks] [llength $datas]"
}

set bank_width [dbu [[[lindex $banks 0 0] getMaster] getWidth]]
set bank_height [dbu [[[lindex $banks 0 0] getMaster] getHeight]]
set wing_height [expr {4 * $bank_height + 3 * $stack_gap}]
# The wings keep their pins on the M4 tracks (0.048 um), one row below the core's north edge.
set wing_y [expr {0.048 * floor(($height - $row_height - $wing_height) / 0.048)}]
set band $wing_y
if {$band < $port_band} {
    error [format "floorplan: %.2f um left under the wings, less than the %.1f um port band" $band $port_band]
}

# wings
# Columns stand MY then R0 around each lane channel, so every pin edge faces a channel.
# Banks 0 to 15 go west and 16 to 31 east, eight banks to a channel, two to a row.
# Macros sit on the M4 track grid in y, which puts their pins on tracks, and on the manufacturing grid in x.
# Macros stacked in a column stand a small gap apart, because their end pins lie on the edge and the router cannot
# reach them beside the obstruction of an abutting macro.
set wing_width [expr {4 * $bank_width + 2 * $lane_channel}]
set west_columns [list 0.0 [expr {$bank_width + $lane_channel}] [expr {2 * $bank_width + $lane_channel}] \
                      [expr {3 * $bank_width + 2 * $lane_channel}]]
set east_columns [lmap x [lreverse $west_columns] {expr {$width - $x - $bank_width}}]
set columns [concat $west_columns $east_columns]
foreach entry $banks {
    lassign $entry inst n
    set column [expr {2 * ($n / 8) + ($n % 2)}]
    set row [expr {($n % 8) / 2}]
    set orient [expr {$column % 2 ? "R0" : "MY"}]
    place_at $inst [lindex $columns $column] [expr {$wing_y + $row * ($bank_height + $stack_gap)}] $orient
}
set wing_inner_west [expr {[lindex $columns 3] + $bank_width}]
set wing_inner_east [lindex $columns 4]
puts [format "floorplan: wings %.3f um wide, spine %.3f to %.3f um, port band %.3f um under the wings" \
          $wing_width $wing_inner_west $wing_inner_east $band]

# spine
# The data columns face one harvest channel, with the check and state macros east of them. A gap between the
# east data column and those two leaves room for spare groups, which the back of the data macro needs.
set data_width [dbu [[[lindex $datas 0 0] getMaster] getWidth]]
set data_height [dbu [[[lindex $datas 0 0] getMaster] getHeight]]
set small_width [dbu [[$check getMaster] getWidth]]
set small_height [dbu [[$check getMaster] getHeight]]
set group_width [expr {2 * $data_width + $harvest_channel + $spare_gap + $small_width}]
set spine_centre [expr {($wing_inner_west + $wing_inner_east) / 2.0}]
set group_x [expr {round(1000 * ($spine_centre - $group_width / 2.0)) / 1000.0}]
set group_y [expr {0.048 * ceil($port_band / 0.048)}]
set right_x [expr {$group_x + $data_width + $harvest_channel}]
set small_x [expr {$right_x + $data_width + $spare_gap}]
foreach entry $datas {
    lassign $entry inst pair half
    if {$pair == 0} {
        place_at $inst $group_x [expr {$group_y + $half * ($data_height + $stack_gap)}] MY
    } else {
        place_at $inst $right_x [expr {$group_y + $half * ($data_height + $stack_gap)}] R0
    }
}
place_at $check $small_x $group_y MY
place_at $state $small_x [expr {$group_y + $small_height + $stack_gap}] MY
puts [format "floorplan: harvest channel %.3f to %.3f um, macros from y %.3f to %.3f um" \
          [expr {$group_x + $data_width}] $right_x $group_y [expr {$group_y + 2 * $data_height + $stack_gap}]]

# harvest channel mouths
# Soft blockages keep the placer out while the taps in these rows stay legal.
set channel_x0 [expr {$group_x + $data_width + $macro_halo}]
set channel_x1 [expr {$right_x - $macro_halo}]
set channel_top [expr {$group_y + 2 * $data_height + $stack_gap}]
foreach {y0 y1} [list $group_y [expr {$group_y + $mouth_depth}] [expr {$channel_top - $mouth_depth}] $channel_top] {
    set blockage [odb::dbBlockage_create $block [um $channel_x0] [um $y0] [um $channel_x1] [um $y1]]
    $blockage setSoft
}

# pins
proc port_bits {names} {
    set block [ord::get_db_block]
    set bits {}
    foreach name $names {
        set matched {}
        foreach bterm [$block getBTerms] {
            set bterm_name [$bterm getName]
            if {$bterm_name eq $name} {
                lappend matched [list -1 $bterm]
            } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" $bterm_name -> index]} {
                lappend matched [list $index $bterm]
            }
        }
        if {$matched eq {}} {
            error "pins: no port $name"
        }
        foreach entry [lsort -integer -index 0 $matched] {
            lappend bits [lindex $entry 1]
        }
    }
    return $bits
}

proc on_track {value layer_name axis} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$axis eq "x"} {
        set origin [dbu [lindex [$grid getGridPatternX 0] 0]]
        set step [dbu [lindex [$grid getGridPatternX 0] 2]]
    } else {
        set origin [dbu [lindex [$grid getGridPatternY 0] 0]]
        set step [dbu [lindex [$grid getGridPatternY 0] 2]]
    }
    return [expr {$origin + $step * round(($value - $origin) / $step)}]
}

set south [port_bits $south_ports]
set south_x0 [expr {[lindex $columns 2] + $bank_width}]
set south_x1 [lindex $columns 5]
set south_span [expr {$south_x1 - $south_x0}]
set south_pitch [expr {$south_span / [llength $south]}]
set capacity [expr {int($south_span / 0.048) + int($south_span / 0.064)}]
puts [format "pins: %d on the south edge over %.1f um (x %.1f to %.1f), one every %.3f um; %d tracks of M5 and M7 there, %d on the whole edge" \
          [llength $south] $south_span $south_x0 $south_x1 $south_pitch $capacity \
          [expr {int($width / 0.048) + int($width / 0.064)}]]
if {2 * [llength $south] > $capacity} {
    error "pins: the south pins need more than half the tracks of the span"
}
set index 0
foreach bterm $south {
    set layer [lindex $south_layers [expr {$index % 2}]]
    set x [on_track [expr {$south_x0 + ($index + 0.5) * $south_pitch}] $layer x]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] -force_to_die_boundary
    incr index
}

set west [port_bits $west_ports]
set west_y [expr {$band / 2.0 - [llength $west] * $west_pin_pitch / 2.0}]
set index 0
foreach bterm $west {
    set layer [lindex $west_layers [expr {$index % 2}]]
    set y [on_track [expr {$west_y + $index * $west_pin_pitch}] $layer y]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list 0 $y] -force_to_die_boundary
    incr index
}

# The core clock enters at the middle of the spine, where its trunk starts.
set north [concat [port_bits $north_west_ports] [port_bits core_clk] [port_bits $north_east_ports]]
set clock_index [expr {[llength [port_bits $north_west_ports]]}]
set index 0
foreach bterm $north {
    set layer [lindex $north_layers [expr {$index % 2}]]
    set x [on_track [expr {$spine_centre + ($index - $clock_index) * $north_pin_pitch}] $layer x]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $height] -force_to_die_boundary
    incr index
}

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "pins: [$bterm getName] has no place"
        incr unplaced
    }
}
if {$unplaced} {
    error "pins: $unplaced ports left without a place"
}

save_stage 1_floorplan
