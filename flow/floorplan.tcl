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

set halo 1.0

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

place_macros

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
    } elseif {$edge eq "east"} {
      set east [micron [[[block] getDieArea] xMax]]
      place_pin -pin_name $name -layer $layer -location [list $east $position] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position 0] -force_to_die_boundary
    }
    lappend placed_pins $name
    set position [expr {$position + $pitch}]
  }
}

set placed_pins {}
place_pins

foreach bterm [[block] getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place on the floorplan"
  }
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source $flow_dir/pdn.tcl

save_stage
