# ==============================================================================
# lef_view.tcl: pin sides, west pin order and layers of the LEF view
# ==============================================================================

set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}
set top_layer         M7

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] common common.tcl]

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$::env(RESULTS_DIR)/views/dpd_adapter.lef"}]
if {![file exists $lef]} {
  error "no LEF view at $lef"
}
read_lefs
read_lef $lef
set master [[ord::get_db] findMaster dpd_adapter]
if {$master eq "NULL"} {
  error "$lef holds no macro dpd_adapter"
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

set west {}
set signal_pins 0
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
    continue
  }
  incr signal_pins
  set sides {}
  foreach box $shapes {
    set side ""
    if {[$box xMin] == 0} {
      set side west
    } elseif {[$box yMin] == 0} {
      set side south
    }
    if {$side eq "" || [$box xMax] >= $width || [$box yMax] >= $height} {
      fail [format "pin %s has a shape at %.3f %.3f um, off the west and south edges" \
              $name [um [$box xMin]] [um [$box yMin]]]
      set side off
    }
    lappend sides $side
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1} {
    fail "pin $name lies on several sides: $sides"
  } elseif {$sides eq "west"} {
    set box [lindex $shapes 0]
    lappend west [list $name [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {$signal_pins == 0} {
  fail "no signal pins"
}

# West edge order and pitch
set west_names {}
set west_y {}
foreach entry [lsort -integer -decreasing -index 1 $west] {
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
pass "$signal_pins signal pins, [expr {$signal_pins - [llength $west]}] of them on the south edge"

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
puts "lef_view: pins on the west and south edges, west pins in order, M1 to M7 obstructed, M8 and M9 free"
