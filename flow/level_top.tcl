# ==============================================================================
# level_top.tcl: settings and procs of the top level
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Pinned outline in rows and sites, set at RTL freeze from the four-lane
# netlist's measured area (13,019 um2 of cells at scan-flop size, 5,124 um2 of
# macros): a die of 149.148 by 208.710 um.
set pinned_outline {765 2722}

set target_utilization  0.64
set aspect_ratio        1.4
set outline_width       {}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# Covariance banks in bank order: by the lane's generate index, then by name
# within the lane, which holds one bank at eight lanes and two at four
proc covariance_banks {} {
  set found {}
  foreach inst [macros_of fakeregfile_128x64] {
    lappend found [list [lane_of $inst] [plain_name $inst] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $found]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc lane_of {inst} {
  if {![regexp {^lane\[(\d+)\]\.} [plain_name $inst] -> lane]} {
    error "[plain_name $inst] lies outside the lanes"
  }
  return $lane
}

# Instance path of a lane, from one of its banks
proc lane_prefix {bank} {
  if {![regexp {^(lane\[\d+\]\.[^.]+\.)} [plain_name $bank] -> prefix]} {
    error "no lane instance above [plain_name $bank]"
  }
  return $prefix
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signals stay on M2 to M7, because M1 holds the cells' pins and rails and
# M8 and M9 belong to the chip's grid.
set signal_layers {M2 M7}
set clock_layers  {M4 M7}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc place_macros {} {
  global halo core_bottom core_top core_right

  # West strip: the port register column and the capture channel
  set capture_gap     1.0
  set west_strip      11.0

  set capture_banks     [macros_of fakeram_256x64]
  set covariance_banks  [covariance_banks]
  set slope_tables      [macros_of fakeram_32x46]
  if {[llength $capture_banks] != 4 || [llength $covariance_banks] != 8 || [llength $slope_tables] != 1} {
    error "floorplan expects 4 capture banks, 8 covariance banks and 1 slope table"
  }

  # Capture column, pins west. Where four banks do not fit the core's height,
  # they form two columns of two that face each other across a pin channel.
  lassign [master_size [lindex $capture_banks 0]] capture_width capture_height
  set capture_x      [expr {$west_strip + $halo}]
  set capture_stack  [expr {4 * $capture_height + 3 * $capture_gap}]
  set pin_channel    14.0
  if {$capture_stack + 2.0 * $halo <= $core_top - $core_bottom} {
    set capture_columns [list [list $capture_x R0 $capture_banks]]
  } else {
    set capture_stack  [expr {2 * $capture_height + $capture_gap}]
    set east_x         [expr {$capture_x + $capture_width + $pin_channel}]
    set capture_columns [list [list $capture_x MY [lrange $capture_banks 0 1]] \
                              [list $east_x R0 [lrange $capture_banks 2 3]]]
  }
  foreach column $capture_columns {
    lassign $column x orient banks
    set y [expr {($core_bottom + $core_top - $capture_stack) / 2.0}]
    set x_mode [expr {$orient eq "MY" ? "nearest" : "up"}]
    set y_mode nearest
    foreach inst $banks {
      place_macro $inst $x $y $orient $x_mode $y_mode
      set y [expr {[micron [[$inst getBBox] yMax]] + $capture_gap}]
      set y_mode up
    }
  }
  set capture_east [micron [[[lindex $capture_banks end] getBBox] xMax]]

  # Banks 0 to 3 in column A, mirrored so that their pins face east to their
  # lanes, and banks 4 to 7 in column B, flush with the east edge, pins west.
  # At four lanes each lane's two banks are neighbours in one column.
  lassign [master_size [lindex $covariance_banks 0]] bank_width bank_height
  set column_a_x     [expr {$capture_east + 2.0 * $halo}]
  set column_b_x     [expr {$core_right - $bank_width}]
  set bank_stack     [expr {4 * $bank_height + 3 * 2.0 * $halo}]
  set bank_y         [expr {($core_bottom + $core_top - $bank_stack) / 2.0}]
  set snap_mode nearest
  for {set row 0} {$row < 4} {incr row} {
    set bank_a [lindex $covariance_banks $row]
    place_macro $bank_a $column_a_x $bank_y MY up $snap_mode
    place_macro [lindex $covariance_banks [expr {$row + 4}]] $column_b_x $bank_y R0 down $snap_mode
    set bank_y [expr {[micron [[$bank_a getBBox] yMax]] + 2.0 * $halo}]
    set snap_mode up
  }

  # Slope table flush with the north edge, over the spine, pins west
  lassign [master_size [lindex $slope_tables 0]] slope_width slope_height
  set spine_centre   [expr {($column_a_x + $bank_width + $column_b_x) / 2.0}]
  place_macro [lindex $slope_tables 0] [expr {$spine_centre - $slope_width / 2.0}] \
    [expr {$core_top - $slope_height}] R0 nearest down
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

proc add_core_straps {} {
  global v6_cut_pitch
  add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
  add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
  add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.8 -offset 2.000
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
}

# The macros' supply pins are M4 stripes across their width; M5 straps take
# them up to the M6 and M7 straps of the core.
proc add_macro_straps {} {
  global v6_cut_pitch
  add_pdn_stripe  -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.600
  add_pdn_stripe  -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
  add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $v6_cut_pitch
}

# ------------------------------------------------------------------------------
# Spare grid
# ------------------------------------------------------------------------------

# One group at the centre of each cell of a 10 by 10 division of the core.
# The groups with a flop on hclk take the south row's points nearest the bus
# pins.
set spare_columns       10
set spare_rows          10
set spare_fabric_groups 5

proc spare_region {} {
  set core [[block] getCoreArea]
  return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

proc die_middle {} {
  return [expr {[[[block] getDieArea] xMax] / 2.0}]
}

proc order_spare_points {spare_points} {
  global spare_columns spare_fabric_groups
  set die_middle [die_middle]
  set south_points [lsort -real -index 1 [lmap point [lrange $spare_points 0 [expr {$spare_columns - 1}]] {
    list $point [expr {abs([lindex $point 0] - $die_middle)}]
  }]]
  set fabric_points [lsort -integer -index 0 [lmap entry [lrange $south_points 0 [expr {$spare_fabric_groups - 1}]] {
    lindex $entry 0
  }]]
  set other_points {}
  foreach point $spare_points {
    if {$point ni $fabric_points} {
      lappend other_points $point
    }
  }
  return [concat $fabric_points $other_points]
}

# ------------------------------------------------------------------------------
# Scripted registers
# ------------------------------------------------------------------------------

# The spine lies midway between the two bank columns' pin faces.
set spine_width 14.0

proc lane_end {direction} {
  global spine_width
  set banks [covariance_banks]
  set spine_centre [expr {([[[lindex $banks 0] getBBox] xMax] + [[[lindex $banks 4] getBBox] xMin]) / 2}]
  return [expr {$spine_centre - $direction * [dbu [expr {$spine_width / 2.0}]]}]
}

proc place_slice_registers {} {
  global row_pitch
  set lanes [dict create]
  foreach bank [covariance_banks] {
    dict lappend lanes [lane_of $bank] $bank
  }
  dict for {lane lane_banks} $lanes {
    set count [place_lane $lane_banks]
    puts "place: lane $lane, [llength $lane_banks] banks, $count slice registers"
  }

  # West port registers in pin order at the west edge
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

# The core's read data register goes into the south band under the bus
# pins, in four runs of eight bits, so that the register read logic and the
# revision cells that the ID reads are placed beside the bus slave.
proc place_band_registers {} {
  global row_pitch read_y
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
  for {set run 0} {$run < 4} {incr run} {
    set insts [lmap pair [lrange $read_data [expr {8 * $run}] [expr {8 * $run + 7}]] { lindex $pair 1 }]
    place_run $insts [expr {round([die_middle])}] [expr {$read_y + 2 * $run * $row_pitch}] "read data" FIRM
  }
}

# The eight pairs start as one run beside the read data register, which
# draws the gates that read them into the south band, and each pair then
# moves beside its own gate once those have their place.
proc place_revision_cells {} {
  global read_y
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
  place_run $revision_cells [expr {round([die_middle] - [dbu 12.0])}] $read_y "revision cells"
}

# Each pair moves beside the gate that reads its bit, inside the south band
# under the covariance banks. A gate that the placer left north of the band
# moves down beside its pair. The pair, its bit net and the unused cell then
# stay as they are through every later step.
proc place_revision_pairs {} {
  set south_band_top [expr {[tcl::mathfunc::min {*}[lmap bank [covariance_banks] { [$bank getBBox] yMin }]] - [dbu 3.0]}]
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
  }
  puts "place: revision pairs beside their gates at [join $revision_moves {, }]"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain takes a vertical strip of equal register count, climbs its west
# half and comes back down its east half, so that both ends lie at the south
# edge with the scan pins.
set chain_count 24

proc chain_strips {} {
  global chain_count
  set by_x {}
  foreach inst [registers] {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]

  set total   [llength $by_x]
  set base    [expr {$total / $chain_count}]
  set extra   [expr {$total % $chain_count}]
  set strips  {}
  set start   0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set strip {}
    foreach pair [lrange $by_x $start [expr {$start + $length - 1}]] {
      lappend strip [lindex $pair 1]
    }
    incr start $length
    lappend strips $strip
  }
  return $strips
}

proc strip_order {members} {
  set xs [lsort -integer [lmap inst $members { lindex [$inst getLocation] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    if {$x < $middle} {
      lappend up [list $y $inst]
    } else {
      lappend down [list $y $inst]
    }
  }
  set order {}
  foreach pair [lsort -integer -index 0 $up] {
    lappend order [lindex $pair 1]
  }
  foreach pair [lsort -integer -decreasing -index 0 $down] {
    lappend order [lindex $pair 1]
  }
  return $order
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
