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

# Synthesis ties the test enable of each clock gate that it adds low. In
# shift every gate must pass the clock, so those test enables join scan_en.
set gate_enables 0
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set tied 1
  if {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      set tied 0
    }
    foreach driver [net_drivers $net] {
      if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tied 0
      }
    }
  }
  if {$tied} {
    if {$net ne "NULL"} {
      $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr gate_enables
  }
}
global_connect
puts "place: $swapped flops swapped for scan flops, $gate_enables clock gate test enables joined to scan_en"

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

# One group at the centre of each cell of the level's spare grid, as one
# run of cells in one row, locked before the logic is placed. Groups whose
# point is free take it ahead of the slice registers, which then step round
# them; the others, on a macro or its halo, take the nearest free run once
# the slice and port registers have their sites.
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

proc place_run {insts x y what {status LOCKED} {reach 25.0}} {
  global row_pitch
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set site [free_run $x $y $width $reach]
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

lassign [spare_region] region_left region_bottom region_right region_top
set spare_pitch_x [expr {double($region_right - $region_left) / $spare_columns}]
set spare_pitch_y [expr {double($region_top - $region_bottom) / $spare_rows}]

set spare_points {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    lappend spare_points [list [expr {round($region_left + ($column + 0.5) * $spare_pitch_x)}] \
                               [expr {round($region_bottom + ($row + 0.5) * $spare_pitch_y)}]]
  }
}
set spare_points [order_spare_points $spare_points]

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

set halo 1.0

proc place_lane {banks} {
  global halo row_pitch
  set lane_prefix [lane_prefix [lindex $banks 0]]
  set bottom [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] yMin }]]
  set top [tcl::mathfunc::max {*}[lmap bank $banks { [$bank getBBox] yMax }]]
  set box [[lindex $banks 0] getBBox]

  # Facing side of the banks: their pins, then the lane towards its end
  if {[[lindex $banks 0] getOrient] eq "MY"} {
    set direction 1
    set pin_edge [$box xMax]
  } else {
    set direction -1
    set pin_edge [$box xMin]
  }
  set lane_end [lane_end $direction]

  set port_bits {}
  set column_buses [dict create]
  foreach inst [registers] {
    set name [plain_name $inst]
    if {[string first $lane_prefix $name] != 0 || [$inst isPlaced]} {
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
  # the banks towards the lane's end; pipeline buses ahead of accumulators, and a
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

place_slice_registers

# ------------------------------------------------------------------------------
# Band registers
# ------------------------------------------------------------------------------

place_band_registers

# ------------------------------------------------------------------------------
# Spare groups off the macros
# ------------------------------------------------------------------------------

# A group that no row near its point takes whole, such as one in the top's
# port column, which is narrower than a group, goes in two halves in
# neighbouring rows; failing that, it takes the nearest whole run.
set largest_move 0
set split_groups 0
foreach group $spare_left {
  lassign [lindex $spare_points $group] x y
  set insts [spare_group_cells $group]
  set widths [lmap inst $insts { [$inst getMaster] getWidth }]
  set width [tcl::mathop::+ {*}$widths]
  set half 0
  set half_width 0
  while {2 * ($half_width + [lindex $widths $half]) <= $width + [lindex $widths $half]} {
    incr half_width [lindex $widths $half]
    incr half
  }
  if {[free_run $x $y $width 2.0] eq "" && [free_run $x $y [expr {max($half_width, $width - $half_width)}] 2.0] ne ""} {
    set move [place_run [lrange $insts 0 [expr {$half - 1}]] $x $y "spare group $group" LOCKED 2.0]
    set first_row [[lindex $insts 0] getLocation]
    set second ""
    foreach row_y [list [expr {[lindex $first_row 1] + $row_pitch}] [expr {[lindex $first_row 1] - $row_pitch}]] {
      set site [free_run $x [expr {$row_y + $row_pitch / 2}] [expr {$width - $half_width}] 4.0]
      if {$site ne "" && [lindex $site 1] == $row_y} {
        set second $row_y
        break
      }
    }
    if {$second eq ""} {
      error "no room in the rows beside the first half of spare group $group"
    }
    set move [expr {max($move, [place_run [lrange $insts $half end] $x [expr {$second + $row_pitch / 2}] "spare group $group" LOCKED 4.0])}]
    incr split_groups
  } else {
    set move [place_run $insts $x $y "spare group $group"]
  }
  set largest_move [expr {max($largest_move, $move)}]
}
puts [format "place: %d spare groups, %d off their point, %d of them in two rows, largest move %.2f um" \
        $spare_groups [llength $spare_left] $split_groups [micron $largest_move]]

# ------------------------------------------------------------------------------
# Revision cells
# ------------------------------------------------------------------------------

place_revision_cells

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

place_revision_pairs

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

# Cells that the level keeps where they are from here on, once legal
if {[info exists kept_in_place]} {
  foreach inst $kept_in_place {
    $inst setPlacementStatus LOCKED
  }
}

report_stage 3_place
save_stage
