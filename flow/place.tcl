# ==============================================================================
# place.tcl: scan flops, slice registers, placement and scan chains
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage
set_layers

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# The kit's scan flop has QN only, as the plain flop does, so each register
# keeps its polarity and the chains invert at every stage.
proc scan_twin {master_name} {
  if {![regsub {^DFFHQN(x\d+)_} $master_name {SDFH\1_} twin_name]} {
    error "no scan twin for $master_name"
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no master $twin_name"
  }
  return $twin
}

set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
foreach inst [registers] {
  set name [$inst getName]
  set twin [scan_twin [[$inst getMaster] getName]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [is_signal $iterm]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create [block] $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "place: $swapped flops swapped for scan flops"

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

set row_step    [[lindex [[block] getRows] 0] getSpacing]
set row_pitch   [[[lindex [[block] getRows] 0] getSite] getHeight]
set first_row_y [[[lindex [[block] getRows] 0] getBBox] yMin]
set row_segments [dict create]
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set occupied [dict create]
proc occupy {x0 x1 y} {
  global occupied
  dict lappend occupied $y [list $x0 $x1]
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  occupy [$box xMin] [$box xMax] [$box yMin]
}

proc release {x0 x1 y} {
  global occupied
  if {[dict exists $occupied $y]} {
    dict set occupied $y [lmap span [dict get $occupied $y] {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} continue
      set span
    }]
  }
}

proc is_free {x0 x1 y} {
  global occupied
  if {![dict exists $occupied $y]} {
    return 1
  }
  foreach span [dict get $occupied $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Nearest free place for a cell of the given width: rows by distance from y,
# then sites from x in the given direction, within reach
proc free_site {x y width direction {reach 4.0}} {
  global row_segments row_step row_pitch first_row_y
  set centre [expr {$first_row_y + round(double($y - $first_row_y) / $row_pitch) * $row_pitch}]
  set reach_sites [expr {int([dbu $reach] / $row_step)}]
  for {set ring 0} {$ring <= 8} {incr ring} {
    foreach row_y [list [expr {$centre - $ring * $row_pitch}] [expr {$centre + $ring * $row_pitch}]] {
      if {![dict exists $row_segments $row_y]} {
        continue
      }
      foreach segment [dict get $row_segments $row_y] {
        lassign $segment left right orient
        set start [expr {$left + round(double($x - $left) / $row_step) * $row_step}]
        for {set step 0} {$step <= $reach_sites} {incr step} {
          set x0 [expr {$start + $direction * $step * $row_step}]
          set x1 [expr {$x0 + $width}]
          if {$x0 >= $left && $x1 <= $right && [is_free $x0 $x1 $row_y]} {
            return [list $x0 $row_y $orient]
          }
        }
      }
    }
  }
  return {}
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# One group at the centre of each cell of a 10 by 10 division of the core,
# as one run of cells in one row, locked before the logic is placed. Groups
# whose point is free take it ahead of the slice registers, which then step
# round them; the others, on a macro or its halo, take the nearest free run
# once the slice and port registers have their sites. The groups with a
# flop on hclk take the south row's points nearest the bus pins.
set spare_columns       10
set spare_rows          10
set spare_fabric_groups 5
set spare_cells {u_tielo_0 u_nand2_0 u_nand2_1 u_nor2_0 u_nor2_1 u_inv_0 u_inv_1 u_aoi22
                 u_dff_0 u_dff_1 u_oai22 u_xor2 u_ao21 u_buf u_tielo_1}

# Nearest free run of the given width to a centre point, within reach
proc free_run {x y width {reach 25.0}} {
  global row_segments row_step row_pitch first_row_y
  set best {}
  set best_distance [dbu $reach]
  set first [expr {int(floor(double($y - [dbu $reach] - $first_row_y) / $row_pitch))}]
  set last [expr {int(ceil(double($y + [dbu $reach] - $first_row_y) / $row_pitch))}]
  for {set row $first} {$row <= $last} {incr row} {
    set row_y [expr {$first_row_y + $row * $row_pitch}]
    if {![dict exists $row_segments $row_y]} {
      continue
    }
    set dy [expr {abs($row_y + $row_pitch / 2 - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    foreach segment [dict get $row_segments $row_y] {
      lassign $segment left right orient
      set start [expr {$left + round(double($x - $width / 2 - $left) / $row_step) * $row_step}]
      for {set step 0} {$step * $row_step + $dy < $best_distance} {incr step} {
        foreach x0 [list [expr {$start - $step * $row_step}] [expr {$start + $step * $row_step}]] {
          set x1 [expr {$x0 + $width}]
          if {$x0 >= $left && $x1 <= $right && [is_free $x0 $x1 $row_y]} {
            set distance [expr {abs($x0 + $width / 2 - $x) + $dy}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $x0 $row_y $orient]
            }
          }
        }
      }
    }
  }
  return $best
}

proc place_run {insts x y what {status LOCKED}} {
  global row_pitch
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set site [free_run $x $y $width]
  if {$site eq ""} {
    error "no free run near [micron $x] [micron $y] for $what"
  }
  lassign $site x0 y0 orient
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus $status
    set x0 [expr {$x0 + [[$inst getMaster] getWidth]}]
  }
  occupy [lindex $site 0] $x0 $y0
  return [expr {abs([lindex $site 0] + $width / 2 - $x) + abs($y0 + $row_pitch / 2 - $y)}]
}

set core [[block] getCoreArea]
set spare_pitch_x [expr {double([$core dx]) / $spare_columns}]
set spare_pitch_y [expr {double([$core dy]) / $spare_rows}]
set die_middle [expr {[[[block] getDieArea] xMax] / 2.0}]

set spare_points {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    lappend spare_points [list [expr {round([$core xMin] + ($column + 0.5) * $spare_pitch_x)}] \
                               [expr {round([$core yMin] + ($row + 0.5) * $spare_pitch_y)}]]
  }
}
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
set spare_points [concat $fabric_points $other_points]

proc spare_group_cells {group} {
  global spare_cells
  set insts {}
  foreach cell $spare_cells {
    set inst [[block] findInst "spare\\\[$group\\\].u_group.$cell"]
    if {$inst eq "NULL"} {
      error "spare group $group has no $cell"
    }
    lappend insts $inst
  }
  return $insts
}

set spare_groups 0
while {[[block] findInst "spare\\\[$spare_groups\\\].u_group.u_buf"] ne "NULL"} {
  incr spare_groups
}
if {$spare_groups != [llength $spare_points]} {
  error "the netlist holds $spare_groups spare groups for [llength $spare_points] grid points"
}

# First pass: groups on their own point
set spare_left {}
for {set group 0} {$group < $spare_groups} {incr group} {
  lassign [lindex $spare_points $group] x y
  set insts [spare_group_cells $group]
  set width [tcl::mathop::+ {*}[lmap inst $insts { [$inst getMaster] getWidth }]]
  if {[free_run $x $y $width 1.0] eq ""} {
    lappend spare_left $group
  } else {
    place_run $insts $x $y "spare group $group"
  }
}

# ------------------------------------------------------------------------------
# Slice registers
# ------------------------------------------------------------------------------

proc place_register {inst x y direction} {
  set width [[$inst getMaster] getWidth]
  set site [free_site $x $y $width $direction]
  if {$site eq ""} {
    error "no free site near [micron $x] [micron $y] for [plain_name $inst]"
  }
  lassign $site x0 y0 orient
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus FIRM
  odb::dbDoubleProperty_create $inst slice_site_x [micron $x0]
  odb::dbDoubleProperty_create $inst slice_site_y [micron $y0]
  occupy $x0 [expr {$x0 + $width}] $y0
}

# Bus name and bit of a register
proc register_bit {inst} {
  set name [register_name $inst]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name 0]
}

# Pins of the given macros that a register bit feeds or is fed from, through
# at most two small cells (buffers, inverters, the read-data select at four
# lanes); nets of more than eight pins are not followed.
proc linked_macro_pins {inst banks} {
  set found {}
  set seen [list $inst]
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [is_signal $iterm] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 3 && $frontier ne ""} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[llength [$net getITerms]] > 8} {
        continue
      }
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other in $banks} {
          lappend found $iterm
          continue
        }
        set master [$other getMaster]
        if {$other in $seen || [$master isBlock] || [$master isSequential] || [llength [$master getMTerms]] > 7} {
          continue
        }
        lappend seen $other
        foreach item [$other getITerms] {
          if {[$item getNet] ne "NULL" && [$item getNet] ne $net && [is_signal $item]} {
            lappend next [$item getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# The spine lies midway between the two bank columns' pin faces.
set halo          1.0
set spine_width   14.0
set banks         [covariance_banks]
set spine_centre  [expr {([[[lindex $banks 0] getBBox] xMax] + [[[lindex $banks 4] getBBox] xMin]) / 2}]

proc place_lane {banks} {
  global halo spine_width spine_centre row_pitch
  set lane_prefix [lane_prefix [lindex $banks 0]]
  set bottom [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] yMin }]]
  set top [tcl::mathfunc::max {*}[lmap bank $banks { [$bank getBBox] yMax }]]
  set box [[lindex $banks 0] getBBox]

  # Facing side of the banks: their pins, then the lane towards the spine
  if {[[lindex $banks 0] getOrient] eq "MY"} {
    set direction 1
    set pin_edge [$box xMax]
    set lane_end [expr {$spine_centre - [dbu [expr {$spine_width / 2.0}]]}]
  } else {
    set direction -1
    set pin_edge [$box xMin]
    set lane_end [expr {$spine_centre + [dbu [expr {$spine_width / 2.0}]]}]
  }

  set port_bits {}
  set column_buses [dict create]
  foreach inst [registers] {
    set name [plain_name $inst]
    if {[string first $lane_prefix $name] != 0} {
      continue
    }
    lassign [register_bit $inst] bus bit
    set leaf [lindex [split $bus .] end]
    if {[string match bank_*_q $leaf]} {
      set pins [linked_macro_pins $inst $banks]
      if {$pins ne ""} {
        lappend port_bits [list $inst $pins]
        continue
      }
    } elseif {![string match pipe_*_q $leaf] && ![string match acc_*_q $leaf]} {
      continue
    }
    dict lappend column_buses $bus [list $bit $inst]
  }

  # Bank-port registers face their pins, midway where a bit has a pin on
  # each of two banks
  set port_x [expr {$pin_edge + $direction * [dbu [expr {$halo + 0.2}]]}]
  foreach pair $port_bits {
    lassign $pair inst pins
    set pin_y 0
    foreach pin $pins {
      set pin_box [$pin getBBox]
      set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / [llength $pins]}]
    }
    set x $port_x
    if {$direction < 0} {
      set x [expr {$port_x - [[$inst getMaster] getWidth]}]
    }
    place_register $inst $x [expr {round($pin_y - $row_pitch / 2)}] $direction
  }

  # Pipeline and accumulator buses, bit-ordered, one column at a time from
  # the banks towards the spine; pipeline buses ahead of accumulators, and a
  # bus longer than the lane continues in the next column
  set rows_per_column [expr {($top - $bottom) / $row_pitch}]
  set columns {}
  set column {}
  set order {}
  foreach kind {bank_ pipe_ acc_} {
    foreach bus [lsort -dictionary [dict keys $column_buses]] {
      if {[string match $kind* [lindex [split $bus .] end]]} {
        lappend order $bus
      }
    }
  }
  foreach bus $order {
    set bits {}
    foreach pair [lsort -integer -index 0 [dict get $column_buses $bus]] {
      lappend bits [lindex $pair 1]
    }
    if {[llength $column] + [llength $bits] > $rows_per_column && $column ne ""} {
      lappend columns $column
      set column {}
    }
    while {[llength $bits] > $rows_per_column} {
      lappend columns [lrange $bits 0 [expr {$rows_per_column - 1}]]
      set bits [lrange $bits $rows_per_column end]
    }
    lappend column {*}$bits
  }
  if {$column ne ""} {
    lappend columns $column
  }
  if {$columns eq ""} {
    return [llength $port_bits]
  }

  set first_x [expr {$port_x + $direction * [dbu 4.0]}]
  set column_pitch [expr {($lane_end - $first_x) / double([llength $columns])}]
  set placed [llength $port_bits]
  set index 0
  foreach column $columns {
    set x [expr {round($first_x + $index * $column_pitch)}]
    set spread [expr {double($rows_per_column) / [llength $column]}]
    set position 0
    foreach inst $column {
      set y [expr {$bottom + int($position * $spread) * $row_pitch}]
      place_register $inst $x $y $direction
      incr position
      incr placed
    }
    incr index
  }
  return $placed
}

set lanes [dict create]
foreach bank $banks {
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

# ------------------------------------------------------------------------------
# Register read data
# ------------------------------------------------------------------------------

# The core's read data register goes into the south band under the bus
# pins, in four runs of eight bits, so that the register read logic and the
# revision cells that the ID reads are placed beside the bus slave.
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
set read_y [expr {[$core yMin] + [dbu 6.0]}]
for {set run 0} {$run < 4} {incr run} {
  set insts [lmap pair [lrange $read_data [expr {8 * $run}] [expr {8 * $run + 7}]] { lindex $pair 1 }]
  place_run $insts [expr {round($die_middle)}] [expr {$read_y + 2 * $run * $row_pitch}] "read data" FIRM
}

# ------------------------------------------------------------------------------
# Spare groups off the macros
# ------------------------------------------------------------------------------

set largest_move 0
foreach group $spare_left {
  lassign [lindex $spare_points $group] x y
  set move [place_run [spare_group_cells $group] $x $y "spare group $group"]
  set largest_move [expr {max($largest_move, $move)}]
}
puts [format "place: %d spare groups on a %d by %d grid of %.2f by %.2f um, %d off their point, largest move %.2f um" \
        $spare_groups $spare_columns $spare_rows [micron $spare_pitch_x] [micron $spare_pitch_y] \
        [llength $spare_left] [micron $largest_move]]

# ------------------------------------------------------------------------------
# Revision cells
# ------------------------------------------------------------------------------

# The eight pairs start as one run beside the read data register, which
# draws the gates that read them into the south band, and each pair then
# moves beside its own gate once those have their place.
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
place_run $revision_cells [expr {round($die_middle - [dbu 12.0])}] $read_y "revision cells"

# Every later repair leaves the spare gates and ties alone. The flops stay
# free of dont_touch, which the tree builder refuses at a sink, and keep
# their cell because nothing times through them.
foreach inst [[block] getInsts] {
  if {![is_spare $inst] || [[$inst getMaster] isSequential]} {
    continue
  }
  $inst setDoNotTouch 1
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    [[$inst findITerm L] getNet] setDoNotTouch 1
  }
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set place_density 0.70

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Revision pairs
# ------------------------------------------------------------------------------

# Each pair moves beside the gate that reads its bit, inside the south band
# under the covariance banks. A gate that the placer left north of the band
# moves down beside its pair. The pair, its bit net and the unused cell then
# stay as they are through every later step.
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

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source $flow_dir/scan.tcl

# ------------------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------------------

# The slice registers stay FIRM and are not marked dont_touch, which would
# bar hold buffers and port buffers at their pins; the scan flops are barred
# from resizing, so nothing moves them off their sites.
buffer_ports

# Buffer trees for scan_en and the other wide nets
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design

detailed_placement
check_placement -verbose

report_stage 3_place
save_stage
