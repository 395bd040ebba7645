# ==============================================================================
# floorplan.tcl: outline, macros, rows, taps, pins and power grid
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog [env_needed STAGE_INPUT]
link_design $design
read_constraints

# ------------------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------------------

source $flow_dir/outline.tcl

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core        [[block] getCoreArea]
set core_left   [micron [$core xMin]]
set core_bottom [micron [$core yMin]]
set core_right  [micron [$core xMax]]
set core_top    [micron [$core yMax]]

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

# West strip: the port register column and the capture channel
set halo            1.0
set capture_gap     1.0
set west_strip      11.0

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [micron [$master getWidth]] [micron [$master getHeight]]]
}

# Lowest pin centre of a macro master, to put its M4 pins on the M4 tracks
proc pin_offset {inst} {
  set offset {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set centre [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$offset eq "" || $centre < $offset} {
      set offset $centre
    }
  }
  return $offset
}

proc track_grid {layer_name direction} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {$direction eq "y"} {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  return [list [micron [lindex $lines 0]] [micron [expr {[lindex $lines 1] - [lindex $lines 0]}]]]
}

proc snap {value origin step mode} {
  set steps [expr {($value - $origin) / $step}]
  switch $mode {
    down    { set steps [expr {floor($steps + 1e-9)}] }
    up      { set steps [expr {ceil($steps - 1e-9)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$origin + $steps * $step}]
}

# x on the site grid, y with the macro's pins on M4 tracks
proc place_macro {inst x y orient {x_mode nearest} {y_mode nearest}} {
  global core_left site_width
  lassign [track_grid M4 y] track_origin track_step
  set x [snap $x $core_left $site_width $x_mode]
  set y [expr {[snap [expr {$y + [pin_offset $inst]}] $track_origin $track_step $y_mode] - [pin_offset $inst]}]
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIXED
}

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

# Keep-out around each macro
foreach inst [macros] {
  set box [$inst getBBox]
  set margin [dbu $halo]
  odb::dbBlockage_create [block] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# The register file's own M4 obstruction stops 0.1 um short of its edges,
# and the router then lands vias on its pins whose M4 pads come within
# 0.024 um of the ends of the macro's M4 supply stripes. Covering the edge
# strips, pins included, makes it reach the pins along M4 from outside, as it
# does at the capture banks, whose obstruction covers the whole macro. The
# routing stage takes these covers off again after the route.
set m4 [[[ord::get_db] getTech] findLayer M4]
foreach inst [macros] {
  set master [$inst getMaster]
  set width [$master getWidth]
  set covered_left $width
  set covered_right 0
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M4"} {
      set covered_left [expr {min($covered_left, [$obstruction xMin])}]
      set covered_right [expr {max($covered_right, [$obstruction xMax])}]
    }
  }
  set box [$inst getBBox]
  if {$covered_left > 0} {
    odb::dbObstruction_create [block] $m4 [$box xMin] [$box yMin] [expr {[$box xMin] + $covered_left}] [$box yMax]
  }
  if {$covered_right < $width} {
    odb::dbObstruction_create [block] $m4 [expr {[$box xMin] + $covered_right}] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ------------------------------------------------------------------------------
# Well taps
# ------------------------------------------------------------------------------

set tap_distance 25

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# The stock insertion leaves rows beside a macro that are narrower than
# 14 um without taps, the strip west of the capture column among them. Every
# place in a row must lie within the tap distance of a tap.
proc add_tap {row x} {
  global tap_master scripted_taps
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $tap_master] "TAP_SCRIPTED_$scripted_taps"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus LOCKED
  incr scripted_taps
}

set taps_by_row [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}

set tap_width       [[[ord::get_db] findMaster $tap_master] getWidth]
set tap_reach       [dbu $tap_distance]
set scripted_taps   0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set site_step [$row getSpacing]
  set taps {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x + $tap_width <= [$box xMax]} {
        lappend taps $x
      }
    }
  }
  if {$taps eq ""} {
    add_tap $row [$box xMin]
    add_tap $row [expr {[$box xMax] - $tap_width}]
    set taps [list [$box xMin] [expr {[$box xMax] - $tap_width}]]
  }
  set taps [lsort -integer $taps]
  set previous [lindex $taps 0]
  foreach x [lrange $taps 1 end] {
    if {$x - $previous > 2 * $tap_reach} {
      add_tap $row [expr {[$box xMin] + (($previous + $x) / 2 - [$box xMin]) / $site_step * $site_step}]
    }
    set previous $x
  }
}
puts "floorplan: $scripted_taps taps placed by script"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    if {$group eq ""} {
      error "no port matches $pattern"
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

proc place_row_of_pins {names layer edge start pitch} {
  global placed_pins
  set position $start
  foreach name $names {
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0 $position] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position 0] -force_to_die_boundary
    }
    lappend placed_pins $name
    set position [expr {$position + $pitch}]
  }
}

set placed_pins   {}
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

foreach bterm [[block] getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place on the floorplan"
  }
}
puts [format "floorplan: west pin pitch %.3f um, south pin pitch %.3f um" $west_pitch $south_pitch]

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source $flow_dir/pdn.tcl

save_stage
