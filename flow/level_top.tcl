# ==============================================================================
# level_top.tcl: settings and procs of the top level
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die follows from the tile's width: the west port column, the capture
# column and its logic, two tile columns and the spine between them, each
# with its keep-out, make the core's width, and the height is 1.4 times the
# die's width. With tiles of 61.992 um this is 3,197 sites by 898 rows, a die
# of 174.798 by 244.620 um and 64% overall utilization, as fixed at RTL
# freeze.
set pinned_outline      {}
set target_utilization  0.64
set aspect_ratio        1.4
set outline_width       {}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

proc lane_of {inst} {
  if {![regexp {^lane\[(\d+)\]\.} [plain_name $inst] -> lane]} {
    error "[plain_name $inst] lies outside the lanes"
  }
  return $lane
}

set halo            1.0
set port_column     3.9
# The capture logic's strip takes one spare group's run of cells (6.4 um).
set capture_logic   8.0
set spine_width     14.0
# Column A, from the north: the band over the coefficient store (its
# height from the core's edge to the tile's, keep-out included; 13.3 um
# overflowed and 20.3 um routed), tiles 3 and 2, the channel of the
# capture-to-spine nets, tiles 1 and 0, and the south band, which takes
# the rest. Column B has no channel: its tiles stand from the same north
# edge, and its south band is the higher one.
set north_band      20.3
set capture_channel 6.0
set band_minimum    10.0

# Hardened levels placed here as macros, with grids and trees of their own
set block_masters {dpd_lane_tile}

proc tile_master {} {
  set master [[ord::get_db] findMaster dpd_lane_tile]
  if {$master eq "NULL"} {
    error "no LEF of dpd_lane_tile"
  }
  return $master
}

proc capture_master {} {
  set master [[ord::get_db] findMaster fakeram_256x64]
  if {$master eq "NULL"} {
    error "no LEF of fakeram_256x64"
  }
  return $master
}

# Rows and sites of the core
proc level_outline {site_width row_height core_margin} {
  global halo port_column capture_logic spine_width aspect_ratio
  set tile_width    [micron [[tile_master] getWidth]]
  set capture_width [micron [[capture_master] getWidth]]
  set core_width [expr {$port_column + $capture_width + $capture_logic + 2.0 * $tile_width
                        + $spine_width + 6.0 * $halo}]
  set core_sites [expr {int(ceil($core_width / $site_width))}]
  set die_width  [expr {$core_sites * $site_width + 2.0 * $core_margin}]
  set core_rows  [expr {int(round(($aspect_ratio * $die_width - 2.0 * $core_margin) / $row_height))}]
  return [list $core_rows $core_sites]
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# Port registers, by their RTL names, and the sizes that their leaf buffers
# may take to bring them to the flops' mean arrival
set port_register_names {cap_valid_q cap_data_q coef_valid_q coef_beat_q coef_data_q coef_commit_q
                         tdd_tx_strobe_q tdd_rx_strobe_q temp_code_q}
set port_clock_buffers  {BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                         BUFx12f_ASAP7_75t_R BUFx4_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signals stay on M2 to M7, because M1 holds the cells' pins and rails and
# M8 and M9 belong to the chip's grid.
set signal_layers {M2 M7}
set clock_layers  {M4 M7}

# The port budgets count from the register nearest the mean clock arrival.
# With both corners loaded the flow picks one register for both, while flat
# timing and sign-off, one corner at a time, pick one for each; at SS the
# two picks lay 13 ps apart on the closure's layout (a port path at +15.1 ps
# in the flow read +1.9 ps flat). The routed top therefore keeps that much
# setup in hand.
set routed_setup_margin 15.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Tiles in bank order: lane 0 to 7
proc tiles {} {
  set found {}
  foreach inst [macros_of dpd_lane_tile] {
    lappend found [list [lane_of $inst] $inst]
  }
  if {[llength $found] != 8} {
    error "floorplan expects 8 tiles, found [llength $found]"
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# West to east: port column, capture column with its pins east, capture
# logic, tile column A (tiles 0 to 3, R0, pins east), spine, tile column B
# (tiles 4 to 7, mirrored, pins west). Column A leaves a channel between its
# second and third tiles, where the capture column's nets to the spine pass
# under M7; no net crosses column B.
proc place_macros {} {
  global halo core_left core_bottom core_top core_right port_column capture_logic spine_width
  global capture_channel band_minimum north_band

  set capture_banks [macros_of fakeram_256x64]
  set slope_tables  [macros_of fakeram_32x46]
  set tiles         [tiles]
  if {[llength $capture_banks] != 4 || [llength $slope_tables] != 1} {
    error "floorplan expects 4 capture banks and 1 slope table"
  }

  # Capture column
  set capture_gap 1.0
  lassign [master_size [lindex $capture_banks 0]] capture_width capture_height
  set capture_x     [expr {$core_left + $port_column + $halo}]
  set capture_stack [expr {4 * $capture_height + 3 * $capture_gap}]
  set y [expr {($core_bottom + $core_top - $capture_stack) / 2.0}]
  set y_mode nearest
  foreach inst $capture_banks {
    place_macro $inst $capture_x $y MY up $y_mode
    set y [expr {[micron [[$inst getBBox] yMax]] + $capture_gap}]
    set y_mode up
  }
  set capture_east [micron [[[lindex $capture_banks end] getBBox] xMax]]

  # Tile columns
  lassign [master_size [lindex $tiles 0]] tile_width tile_height
  set column_a_x [expr {$capture_east + $halo + $capture_logic + $halo}]
  set column_b_x [expr {$core_right - $halo - $tile_width}]
  set y_a [expr {$core_top - $north_band - $tile_height}]
  set y_b $y_a
  for {set row 3} {$row >= 0} {incr row -1} {
    set tile_a [lindex $tiles $row]
    set tile_b [lindex $tiles [expr {$row + 4}]]
    place_macro $tile_a $column_a_x $y_a R0 up down
    place_macro $tile_b $column_b_x $y_b MY down down
    set gap [expr {2.0 * $halo + ($row == 2 ? $capture_channel : 0.0)}]
    set y_a [expr {[micron [lindex [$tile_a getLocation] 1]] - $gap - $tile_height}]
    set y_b [expr {[micron [lindex [$tile_b getLocation] 1]] - 2.0 * $halo - $tile_height}]
  }
  set north [expr {$core_top - [micron [[[lindex $tiles 3] getBBox] yMax]]}]
  set channel [expr {[micron [[[lindex $tiles 2] getBBox] yMin]] - [micron [[[lindex $tiles 1] getBBox] yMax]] - 2.0 * $halo}]
  set south_a [expr {[micron [[[lindex $tiles 0] getBBox] yMin]] - $core_bottom}]
  set south_b [expr {[micron [[[lindex $tiles 4] getBBox] yMin]] - $core_bottom}]
  if {$north < $north_band - 0.01 || $south_a < $band_minimum} {
    error [format "the north band is %.1f um (at least %.1f) and column A's south band %.1f um (at least %.1f)" \
             $north $north_band $south_a $band_minimum]
  }
  set spine_left  [expr {$column_a_x + $tile_width + $halo}]
  set spine_right [expr {$column_b_x - $halo}]
  puts [format "floorplan: capture column east edge %.3f um, spine %.3f to %.3f um" $capture_east $spine_left $spine_right]
  puts [format "floorplan: north band %.2f um, channel %.2f um, south bands %.2f um (column A) and %.2f um (column B)" \
          $north $channel $south_a $south_b]

  # Slope table flush with the north edge, over the spine, pins west, and
  # centred on the M7 pair nearest the spine's middle, so that its grid's
  # M6 straps join M7 over the table. Between two pairs (run R35) it was fed
  # only along its M6 straps from the pairs beside it, and its supply
  # dropped 41.6 mV (5.9%) at 0.5 mW. Where its grid's halo ends on an M7
  # strap, the core's M6 straps stop there and get two via arrays that break
  # the V6 spacing, so both ends of the halo must lie between pairs.
  global m7_pitch m7_offset
  lassign [master_size [lindex $slope_tables 0]] slope_width slope_height
  set spine_centre [expr {($spine_left + $spine_right) / 2.0}]
  set pair_centre_offset [expr {$core_left + $m7_offset + (0.544 + 0.160) / 2.0}]
  set pair_centre [expr {$pair_centre_offset + round(($spine_centre - $pair_centre_offset) / $m7_pitch) * $m7_pitch}]
  set slope_x [expr {$pair_centre - $slope_width / 2.0 - $halo}]
  if {[clear_of_straps $slope_x [expr {$slope_width + 2.0 * $halo}]] != $slope_x} {
    error [format "the slope table centred on the M7 pair at %.3f um has a halo end on a strap" $pair_centre]
  }
  if {$slope_x < $spine_left || $slope_x + $slope_width + 2.0 * $halo > $spine_right} {
    error [format "the slope table centred on the M7 pair at %.3f um leaves the spine" $pair_centre]
  }
  place_macro [lindex $slope_tables 0] [expr {$slope_x + $halo}] \
    [expr {$core_top - $slope_height}] R0 nearest down
  puts [format "floorplan: slope table centred on the M7 pair at %.3f um" $pair_centre]
}

# First x from the given one at which a span of the given width has both
# ends clear of every M7 strap; the straps come in pairs at the grid's pitch.
proc clear_of_straps {x width {clearance 0.3}} {
  global core_left m7_pitch m7_offset
  set strap_width 0.544
  set pair_width [expr {2.0 * $strap_width + 0.160}]
  for {set step 0} {$step < 200} {incr step} {
    set clear 1
    foreach end [list $x [expr {$x + $width}]] {
      set phase [expr {fmod($end - $core_left - $m7_offset + $strap_width / 2.0 + 100.0 * $m7_pitch, $m7_pitch)}]
      if {$phase < $pair_width + $clearance || $phase > $m7_pitch - $clearance} {
        set clear 0
      }
    }
    if {$clear} {
      return $x
    }
    set x [expr {$x + 0.054}]
  }
  error "no place clear of the M7 straps for a span of $width um"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc place_pins {} {
  set pin_keepout   2.0
  set die           [[block] getDieArea]
  set die_width     [micron [$die xMax]]
  set die_height    [micron [$die yMax]]

  # West edge, south to north, which reads as the neighbour's order from the north
  set west_pins [ports_matching {cap_data* cap_valid coef_data* coef_beat* coef_valid coef_commit}]
  lassign [track_grid M4 y] track_origin track_step
  set west_pitch [snap [expr {($die_height - 2.0 * $pin_keepout) / [llength $west_pins]}] 0 $track_step down]
  set west_start [expr {($die_height - ([llength $west_pins] - 1) * $west_pitch) / 2.0}]
  place_row_of_pins $west_pins M4 west [snap $west_start $track_origin $track_step nearest] $west_pitch

  # South edge: slot timing, register bus in the middle, then test, clock and reset
  set slot_pins [ports_matching {tdd_tx_strobe tdd_rx_strobe temp_code*}]
  set bus_pins  [ports_matching {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata*
                                 hready hreadyout hresp hrdata* irq}]
  set test_pins [ports_matching {clk_core rst_core_n scan_en scan_mode scan_in* scan_out*}]
  lassign [track_grid M5 x] track_origin track_step
  set half_bus     [expr {([llength $bus_pins] - 1) / 2.0}]
  set east_room    [expr {($die_width - $pin_keepout - $die_width / 2.0) / ($half_bus + [llength $test_pins])}]
  set west_room    [expr {($die_width / 2.0 - $pin_keepout) / ($half_bus + [llength $slot_pins])}]
  set south_pitch  [snap [expr {min($east_room, $west_room)}] 0 $track_step down]
  set bus_start    [snap [expr {$die_width / 2.0 - $half_bus * $south_pitch}] $track_origin $track_step nearest]
  place_row_of_pins $slot_pins M5 south [expr {$bus_start - [llength $slot_pins] * $south_pitch}] $south_pitch
  place_row_of_pins $bus_pins M5 south $bus_start $south_pitch
  place_row_of_pins $test_pins M5 south [expr {$bus_start + [llength $bus_pins] * $south_pitch}] $south_pitch
  puts [format "floorplan: west pin pitch %.3f um, south pin pitch %.3f um" $west_pitch $south_pitch]
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set grid_pin_layer M7

# The deck wants 45 nm between V6 cuts, where the generated arrays leave 34.
set v6_cut_pitch {0.08 0.08}

set m5_pitch      5.4
set m5_offset     0.300
set strip_pitch   2.16

proc add_core_straps {} {
  global v6_cut_pitch m7_pitch m7_offset m5_pitch m5_offset
  add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
  foreach offset [strip_strap_offsets] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $offset \
      -number_of_straps 1
  }
  add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
  add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch $m7_pitch -offset $m7_offset
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
}

# The port column and the capture logic's strip run north to south between
# the die's edge, the capture banks and column A, like the M7 straps, so no
# M7 strap crosses them; each holds one M7 pair and one pair of the core's
# M5 straps, and their rails were fed from up to 4.7 um away (the rails'
# drop grows with the square of that). Both get M5 pairs at the macro
# grid's 2.16 um pitch about the core pair, with vias to the rails in every
# row and through the M6 straps to the strip's M7 pair. Offsets from the
# core's west edge.
proc strip_strap_offsets {} {
  global core_left halo capture_logic m5_pitch m5_offset strip_pitch
  set pair_width 0.312
  set clearance  0.2
  set capture_banks [macros_of fakeram_256x64]
  set capture_west [micron [[[lindex $capture_banks 0] getBBox] xMin]]
  set capture_east [micron [[[lindex $capture_banks 0] getBBox] xMax]]
  set strips [list [list 0.0 [expr {$capture_west - $halo - $core_left}]] \
                   [list [expr {$capture_east + $halo - $core_left}] [expr {$capture_east + $halo - $core_left + $capture_logic}]]]
  set offsets {}
  foreach strip $strips {
    lassign $strip west east
    # The core pair in the strip anchors the extra pairs.
    set anchor [expr {$m5_offset + ceil(($west - $m5_offset) / $m5_pitch) * $m5_pitch}]
    if {$anchor + $pair_width > $east} {
      error [format "no core M5 pair in the strip from %.2f to %.2f um" $west $east]
    }
    set added 0
    foreach direction {-1 1} {
      for {set step 1} {$step < 10} {incr step} {
        set offset [expr {$anchor + $direction * $step * $strip_pitch}]
        if {$offset < $west + $clearance || $offset + $pair_width > $east - $clearance} {
          break
        }
        lappend offsets [format %.3f $offset]
        incr added
      }
    }
    puts [format "pdn: strip %.2f to %.2f um, core M5 pair at %.2f um and %d more at %.2f um pitch" \
            $west $east $anchor $added $strip_pitch]
  }
  return $offsets
}

# The SRAMs' supply pins are M4 stripes across their width; M5 straps take
# them up to the M6 and M7 straps of the core.
proc add_macro_straps {} {
  global v6_cut_pitch
  add_pdn_stripe  -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.600
  add_pdn_stripe  -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
  add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $v6_cut_pitch
}

# The tiles' supply pins are M6 straps across their width. The core's M7
# straps run on over the tiles, and the tiles' grid only joins each M6 pin
# to the straps that cross it.
set m7_pitch  10.8
set m7_offset 2.0

proc add_block_grids {} {
  global v6_cut_pitch
  define_pdn_grid -name blocks -voltage_domains CORE -macro -cells dpd_lane_tile -halo {1.0 0.0 1.0 0.0}
  add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch $v6_cut_pitch
}

# ------------------------------------------------------------------------------
# Spare grid
# ------------------------------------------------------------------------------

# The top's own cell area is the port column, the rows above and below the
# capture column, the capture logic, the spine, column A's channel, the
# north and south bands, and the part of column B's south band above
# column A's. Each region is divided into cells whose half-width
# and half-height add up to the reach at most, and one group goes to the
# centre of each cell. The reach is the largest, in steps of 0.1 um from
# 14.5 um down, at which the regions take exactly the netlist's groups
# (14.5 um gave 79 points for 85 groups on this floorplan). The groups with
# a flop on hclk take the south band's points nearest the bus pins. The
# shared grid of the place stage is one cell, whose point the regions
# replace.
set spare_columns       1
set spare_rows          1
set spare_fabric_groups 5
set spare_reach         14.5
set spare_reach_least   10.0

proc spare_region {} {
  set core [[block] getCoreArea]
  return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

proc die_middle {} {
  return [expr {[[[block] getDieArea] xMax] / 2.0}]
}

# Regions in microns, {left bottom right top}, south band first
proc top_regions {} {
  global halo core_left core_bottom core_right core_top
  set tiles [tiles]
  set capture_banks [macros_of fakeram_256x64]
  set box_of {inst {
    set box [$inst getBBox]
    return [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
  }}
  set core [[block] getCoreArea]
  set left   [micron [$core xMin]]
  set bottom [micron [$core yMin]]
  set right  [micron [$core xMax]]
  set top    [micron [$core yMax]]
  lassign [apply $box_of [lindex $tiles 0]] a0_left a0_bottom a0_right a0_top
  lassign [apply $box_of [lindex $tiles 1]] a1_left a1_bottom a1_right a1_top
  lassign [apply $box_of [lindex $tiles 2]] a2_left a2_bottom a2_right a2_top
  lassign [apply $box_of [lindex $tiles 3]] a3_left a3_bottom a3_right a3_top
  lassign [apply $box_of [lindex $tiles 4]] b0_left b0_bottom b0_right b0_top
  lassign [apply $box_of [lindex $tiles 7]] b3_left b3_bottom b3_right b3_top
  lassign [apply $box_of [lindex $capture_banks 0]] capture_left capture_bottom capture_right
  set capture_top [micron [[[lindex $capture_banks end] getBBox] yMax]]
  set south_top    [expr {$a0_bottom - $halo}]
  set north_bottom [expr {$a3_top + $halo}]
  if {abs($b3_top - $a3_top) > 0.001 || $b0_bottom < $a0_bottom} {
    error "column B does not stand from column A's north edge with the higher south band"
  }
  return [list \
    [list $left $bottom $right $south_top] \
    [list $left $north_bottom $right $top] \
    [list [expr {$b0_left - $halo}] $south_top $right [expr {$b0_bottom - $halo}]] \
    [list $left $south_top [expr {$capture_left - $halo}] $north_bottom] \
    [list [expr {$capture_left - $halo}] $south_top [expr {$capture_right + $halo}] [expr {$capture_bottom - $halo}]] \
    [list [expr {$capture_left - $halo}] [expr {$capture_top + $halo}] [expr {$capture_right + $halo}] $north_bottom] \
    [list [expr {$capture_right + $halo}] $south_top [expr {$a0_left - $halo}] $north_bottom] \
    [list [expr {$a0_right + $halo}] $south_top [expr {$b0_left - $halo}] $north_bottom] \
    [list $a1_left [expr {$a1_top + $halo}] $a1_right [expr {$a2_bottom - $halo}]]]
}

proc region_points {region reach} {
  lassign $region left bottom right top
  set width  [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  if {$width <= 0 || $height <= 0} {
    return {}
  }
  if {$width >= $height} {
    set rows    [expr {int(ceil($height / $reach))}]
    set columns [expr {int(ceil($width / (2.0 * $reach - $height / $rows)))}]
  } else {
    set columns [expr {int(ceil($width / $reach))}]
    set rows    [expr {int(ceil($height / (2.0 * $reach - $width / $columns)))}]
  }
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [dbu [expr {$left + ($column + 0.5) * $width / $columns}]] \
                           [dbu [expr {$bottom + ($row + 0.5) * $height / $rows}]]]
    }
  }
  return $points
}

# The grid points that place.tcl offers are not used: the regions give them.
proc order_spare_points {spare_points} {
  global spare_fabric_groups spare_reach spare_reach_least
  set regions [top_regions]
  set groups 0
  while {[[block] findInst "spare\\\[$groups\\\].u_group.u_buf"] ne "NULL"} {
    incr groups
  }
  set reach ""
  for {set step 0} {$spare_reach - 0.1 * $step >= $spare_reach_least - 1e-9} {incr step} {
    set trial [expr {$spare_reach - 0.1 * $step}]
    set count [tcl::mathop::+ {*}[lmap region $regions { llength [region_points $region $trial] }]]
    if {$count == $groups} {
      set reach $trial
      break
    }
  }
  if {$reach eq ""} {
    error "no reach from $spare_reach down to $spare_reach_least um gives the regions $groups spare points"
  }
  set south_points [region_points [lindex $regions 0] $reach]
  set die_middle [die_middle]
  set by_distance [lsort -real -index 1 [lmap point $south_points {
    list $point [expr {abs([lindex $point 0] - $die_middle)}]
  }]]
  set fabric_points [lsort -integer -index 0 [lmap entry [lrange $by_distance 0 [expr {$spare_fabric_groups - 1}]] {
    lindex $entry 0
  }]]
  set other_points {}
  foreach point $south_points {
    if {$point ni $fabric_points} {
      lappend other_points $point
    }
  }
  foreach region [lrange $regions 1 end] {
    lappend other_points {*}[region_points $region $reach]
  }
  puts [format "place: %d fabric and %d core spare points over the top's regions, each cell within %.1f um of its point" \
          [llength $fabric_points] [llength $other_points] $reach]
  return [concat $fabric_points $other_points]
}

# ------------------------------------------------------------------------------
# Scripted registers
# ------------------------------------------------------------------------------

# The lanes' slices are placed in the tile; the top places its west port
# registers in pin order.
proc lane_end {direction} {
  error "the top holds no lane"
}

proc place_slice_registers {} {
  global row_pitch
  set core_left [[[block] getCoreArea] xMin]
  set west_count 0
  foreach inst [registers] {
    lassign [register_bit $inst] bus bit
    if {![regexp {^(cap_valid|cap_data|coef_valid|coef_beat|coef_data|coef_commit)_q$} $bus -> port]} {
      continue
    }
    if {[regexp {_(data|beat)$} $port]} {
      set port "$port\[$bit\]"
    }
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port for [plain_name $inst]"
    }
    set pin_box [$bterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $row_pitch / 2}]
    place_register $inst $core_left $pin_y 1
    incr west_count
  }
  puts "place: $west_count west port registers"
}

# Middle of the read data pins, in database units
proc read_data_middle {} {
  set xs {}
  foreach bterm [[block] getBTerms] {
    if {[string match {hrdata*} [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $xs] != 32} {
    error "found [llength $xs] read data pins, not 32"
  }
  return [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
}

# The core's read data register goes into the south band over its pins,
# which lie east of the die's middle, under the spine and column B, in four
# runs of eight bits, so that the register read logic and the revision cells
# that the ID reads are placed beside the bus slave there and not under
# column A, whose south band is the lower one.
proc place_band_registers {} {
  global row_pitch read_y read_x
  set read_data {}
  foreach inst [registers] {
    lassign [register_bit $inst] bus bit
    if {$bus eq "u_registers.rdata_q"} {
      lappend read_data [list $bit $inst]
    }
  }
  if {[llength $read_data] != 32} {
    error "found [llength $read_data] bits of u_registers.rdata_q, not 32"
  }
  set read_data [lsort -integer -index 0 $read_data]
  set read_y [expr {[[[block] getCoreArea] yMin] + [dbu 6.0]}]
  set read_x [read_data_middle]
  for {set run 0} {$run < 4} {incr run} {
    set insts [lmap pair [lrange $read_data [expr {8 * $run}] [expr {8 * $run + 7}]] { lindex $pair 1 }]
    place_run $insts $read_x [expr {$read_y + 2 * $run * $row_pitch}] "read data" FIRM
  }
}

# The eight pairs start as one run beside the read data register, which
# draws the gates that read them into the south band, and each pair then
# moves beside its own gate once those have their place.
proc place_revision_cells {} {
  global read_y read_x
  set revision_cells {}
  for {set bit 0} {$bit < 8} {incr bit} {
    foreach half {hi lo} {
      set inst [[block] findInst "u_registers.u_revision.u_bit${bit}_$half"]
      if {$inst eq "NULL"} {
        error "revision bit $bit has no $half cell"
      }
      lappend revision_cells $inst
      $inst setDoNotTouch 1
    }
    set net [[block] findNet "u_registers.u_revision.version\\\[$bit\\\]"]
    if {$net eq "NULL"} {
      error "no net for revision bit $bit"
    }
    $net setDoNotTouch 1
  }
  place_run $revision_cells [expr {$read_x - [dbu 12.0]}] $read_y "revision cells"
}

# Each pair moves beside the gate that reads its bit, inside the south band
# under the tiles. A gate that the placer left north of the band
# moves down beside its pair. The pair, its bit net and the unused cell then
# stay as they are through every later step.
proc place_revision_pairs {} {
  set south_band_top [expr {[tcl::mathfunc::min {*}[lmap tile [tiles] { [$tile getBBox] yMin }]] - [dbu 3.0]}]
  set revision_moves {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set high [[block] findInst "u_registers.u_revision.u_bit${bit}_hi"]
    set low [[block] findInst "u_registers.u_revision.u_bit${bit}_lo"]
    set net [[block] findNet "u_registers.u_revision.version\\\[$bit\\\]"]
    foreach inst [list $high $low] {
      set box [$inst getBBox]
      release [$box xMin] [$box xMax] [$box yMin]
      $inst setPlacementStatus PLACED
    }
    set gates {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend gates [$iterm getInst]
      }
    }
    if {[llength $gates] != 1} {
      error "revision bit $bit reaches [llength $gates] gates, not one"
    }
    set gate [lindex $gates 0]
    lassign [$gate getLocation] x y
    set y [expr {min($y, $south_band_top)}]
    lappend revision_moves [format "%d (%.1f, %.1f)" $bit [micron $x] [micron $y]]
    place_run [list $high $low] $x $y "revision bit $bit"
    if {[lindex [$gate getLocation] 1] > $south_band_top} {
      $gate setLocation [expr {[[$low getBBox] xMax]}] [[$low getBBox] yMin]
    }
    # The gate stays beside its pair through the later repairs.
    lappend ::kept_in_place $gate
  }
  puts "place: revision pairs beside their gates at [join $revision_moves {, }]"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain takes a vertical strip of equal register count, climbs its west
# half and comes back down its east half, so that both ends lie at the south
# edge with the scan pins.
set chain_count     24
set chain_axis      x
set chain_first_run increasing

# Chain k passes through segment k mod 3 of tile k / 3.
proc chain_segment {chain} {
  set tile [[block] findInst "lane\\\[[expr {$chain / 3}]\\\].u_tile"]
  if {$tile eq "NULL"} {
    error "no tile for scan chain $chain"
  }
  set bit [expr {$chain % 3}]
  return [list $tile "scan_in\[$bit\]" "scan_out\[$bit\]" clk_core]
}

# ------------------------------------------------------------------------------
# Placement view
# ------------------------------------------------------------------------------

# Group of a scripted register in the placement script
proc scripted_group {inst} {
  if {[regexp {^lane\[(\d+)\]\.} [plain_name $inst] -> lane]} {
    return "Lane $lane"
  }
  return "West port registers"
}
