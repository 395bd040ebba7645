# ==============================================================================
# outline.tcl: die outline, pinned or sized from the cell area
# ==============================================================================

set core_margin 1.08

# ------------------------------------------------------------------------------
# Measured areas
# ------------------------------------------------------------------------------

# Every flop is counted at the area of its scan twin, which it becomes after
# the floorplan.
proc scan_twin_area {master} {
  set name [$master getName]
  if {[regsub {^DFFHQN(x\d+)_} $name {SDFH\1_} twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "no scan twin $twin_name for $name"
    }
    set master $twin
  }
  return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}

set cell_area   0.0
set macro_area  0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  } else {
    set cell_area [expr {$cell_area + [scan_twin_area $master]}]
  }
}

# ------------------------------------------------------------------------------
# Core and die
# ------------------------------------------------------------------------------

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [micron [$site getWidth]]
set row_height  [micron [$site getHeight]]

# Core area at the target. With the die's width given, the rows follow from
# the area; otherwise the die width W comes from (W - 2m) (a W - 2m) = core
# area, with a the aspect ratio and m the margin. A pinned outline gives the
# rows and sites itself.
set m            $core_margin
set planned_area [expr {$cell_area * $repair_allowance + $macro_area}]
if {[llength $pinned_outline] == 2} {
  lassign $pinned_outline core_rows core_sites
} elseif {$outline_width ne ""} {
  set core_area   [expr {$planned_area / $target_utilization}]
  set core_sites  [expr {round(($outline_width - 2.0 * $m) / $site_width)}]
  set core_rows   [expr {int(ceil($core_area / ($core_sites * $site_width) / $row_height))}]
} else {
  set core_area   [expr {$planned_area / $target_utilization}]
  set a           $aspect_ratio
  set b           [expr {2.0 * $m * (1.0 + $a)}]
  set c           [expr {4.0 * $m * $m - $core_area}]
  set die_width   [expr {($b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set core_sites  [expr {round(($die_width - 2.0 * $m) / $site_width)}]
  set core_rows   [expr {round(($a * $die_width - 2.0 * $m) / $row_height)}]
}

# A level whose outline follows from its macros gives it itself.
if {[info procs level_outline] ne ""} {
  lassign [level_outline $site_width $row_height $m] core_rows core_sites
}

puts [format "outline: cells %.1f um2 (scan area), macros %.1f um2" $cell_area $macro_area]
puts [format "outline: core %d rows x %d sites, die %.3f x %.3f um" $core_rows $core_sites \
        [expr {$core_sites * $site_width + 2.0 * $m}] [expr {$core_rows * $row_height + 2.0 * $m}]]
if {[llength $pinned_outline] == 2} {
  puts [format "outline: pinned, %.1f%% utilization with the repair allowance" \
          [expr {100.0 * $planned_area / ($core_rows * $row_height * $core_sites * $site_width)}]]
}
