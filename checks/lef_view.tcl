# ==============================================================================
# lef_view.tcl: pin sides, west pin order and layers of the LEF view
# ==============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] common common.tcl]

set level  [check_level]
set design $::env(DESIGN_NAME)

# The tile leaves M7 free for the top's wires across it, and the top leaves
# M8 and M9 to the chip's grid. Supply pins lie on the top layer.
set level_settings {
  tile {top_layer M6 obstructed_layers {M1 M2 M3 M4 M5 M6}    signal_sides {east}}
  top  {top_layer M7 obstructed_layers {M1 M2 M3 M4 M5 M6 M7} signal_sides {west south}}
}
dict with level_settings $level {}

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$::env(RESULTS_DIR)/views/$design.lef"}]
if {![file exists $lef]} {
  error "no LEF view at $lef"
}
read_lefs
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$lef holds no macro $design"
}
set tech [[ord::get_db] getTech]
set units [$tech getDbUnitsPerMicron]
proc um {value} {
  global units
  return [expr {double($value) / $units}]
}
set width [$master getWidth]
set height [$master getHeight]
puts "check: $lef, [um $width] x [um $height] um"

# Layers above the top signal layer, cut layers included
set top_number [[$tech findLayer $top_layer] getNumber]
proc above_top {layer} {
  global top_number
  return [expr {[$layer getNumber] > $top_number}]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Edge that a pin shape lies on, or nothing where it touches none or several
proc shape_side {box} {
  global width height
  set sides {}
  if {[$box xMin] == 0} { lappend sides west }
  if {[$box xMax] == $width} { lappend sides east }
  if {[$box yMin] == 0} { lappend sides south }
  if {[$box yMax] == $height} { lappend sides north }
  return [expr {[llength $sides] == 1 ? $sides : ""}]
}

set edge_pins [dict create]
set signal_pins 0
set supply_pins 0
set high_shapes 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes $box
      if {[above_top [$box getTechLayer]]} {
        fail "pin $name has a shape on [[$box getTechLayer] getName]"
        incr high_shapes
      }
    }
  }
  if {$shapes eq ""} {
    fail "pin $name has no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply_pins
    foreach box $shapes {
      if {[[$box getTechLayer] getName] ne $top_layer} {
        fail [format "supply pin %s has a shape on %s at %.3f %.3f um, not on %s" \
                $name [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] $top_layer]
      }
    }
    continue
  }
  incr signal_pins
  set sides {}
  foreach box $shapes {
    set side [shape_side $box]
    if {$side ni $signal_sides} {
      fail [format "pin %s has a shape at %.3f %.3f um, off the %s edges" \
              $name [um [$box xMin]] [um [$box yMin]] [join $signal_sides { and }]]
      set side off
    }
    lappend sides $side
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1} {
    fail "pin $name lies on several sides: $sides"
  } elseif {$sides ne "off"} {
    set box [lindex $shapes 0]
    dict lappend edge_pins $sides [list $name [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {$signal_pins == 0} {
  fail "no signal pins"
}
if {$supply_pins == 0} {
  fail "no supply pins"
}
set edge_figures [join [lmap side $signal_sides {
  string cat [llength [expr {[dict exists $edge_pins $side] ? [dict get $edge_pins $side] : {}}]] " on the $side edge"
}] {, }]
pass "$signal_pins signal pins, $edge_figures; $supply_pins supply pins on $top_layer"

# West edge of the top: the neighbor's order at one pitch
if {$level eq "top"} {
  set west_names {}
  set west_y {}
  foreach entry [lsort -integer -decreasing -index 1 [expr {[dict exists $edge_pins west] ? [dict get $edge_pins west] : {}}]] {
    lappend west_names [lindex $entry 0]
    lappend west_y [lindex $entry 1]
  }
  if {$west_names ne $west_order} {
    set index 0
    while {[lindex $west_names $index] eq [lindex $west_order $index]} {
      incr index
    }
    fail "west pins out of the neighbor's order from position $index from the north:\
          [lindex $west_names $index] where [lindex $west_order $index] belongs"
  } else {
    set pitches {}
    for {set index 1} {$index < [llength $west_y]} {incr index} {
      lappend pitches [expr {[lindex $west_y [expr {$index - 1}]] - [lindex $west_y $index]}]
    }
    set pitches [lsort -integer -unique $pitches]
    if {[llength $pitches] != 1} {
      fail "west pins at several pitches: [lmap pitch $pitches { um $pitch }] um"
    } else {
      pass "[llength $west_names] west pins in the neighbor's order at [um [lindex $pitches 0]] um"
    }
  }
}

# East edge of the tile: each bus in bit order
if {$level eq "tile"} {
  set buses [dict create]
  foreach entry [expr {[dict exists $edge_pins east] ? [dict get $edge_pins east] : {}}] {
    lassign $entry name y
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $bit $y]
    }
  }
  set disordered {}
  dict for {bus bits} $buses {
    set positions [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
    if {$positions ne [lsort -integer -increasing $positions] && $positions ne [lsort -integer -decreasing $positions]} {
      lappend disordered $bus
    }
  }
  if {[dict size $buses] == 0} {
    fail "no bus on the east edge"
  } elseif {$disordered ne ""} {
    fail "east pins out of bit order in [join $disordered {, }]"
  } else {
    pass "[dict size $buses] buses on the east edge, each in bit order"
  }
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[above_top $layer]} {
    fail [format "obstruction on %s at %.3f %.3f um" [$layer getName] [um [$box xMin]] [um [$box yMin]]]
    incr high_shapes
  }
  dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A layer is covered when every cell of the grid that the rectangles' edges
# cut the outline into lies inside one of them.
proc covers {rectangles width height} {
  set xs [list 0 $width]
  set ys [list 0 $height]
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    lappend xs [expr {max(0, min($width, $x0))}] [expr {max(0, min($width, $x1))}]
    lappend ys [expr {max(0, min($height, $y0))}] [expr {max(0, min($height, $y1))}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x [expr {([lindex $xs [expr {$i - 1}]] + [lindex $xs $i]) / 2.0}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y [expr {([lindex $ys [expr {$j - 1}]] + [lindex $ys $j]) / 2.0}]
      set inside 0
      foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return [list $x $y]
      }
    }
  }
  return {}
}

set failures_before $failures
foreach layer $obstructed_layers {
  if {![dict exists $obstructions $layer]} {
    fail "no obstruction on $layer"
    continue
  }
  set gap [covers [dict get $obstructions $layer] $width $height]
  if {$gap ne ""} {
    fail [format "the obstruction on %s leaves the outline open at %.3f %.3f um" $layer [um [lindex $gap 0]] [um [lindex $gap 1]]]
  }
}
if {$failures == $failures_before} {
  pass "obstructions cover [join $obstructed_layers {, }]"
}
if {$high_shapes == 0} {
  pass "no pin or obstruction above $top_layer"
}

if {$failures > 0} {
  puts "lef_view: $failures failures"
  exit 1
}
puts "lef_view: signal pins on the [join $signal_sides { and }] [expr {[llength $signal_sides] > 1 ? "edges" : "edge"}]\
      in order, [lindex $obstructed_layers 0] to $top_layer obstructed, the layers above free"
