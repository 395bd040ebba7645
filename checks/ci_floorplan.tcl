# ==============================================================================
# ci_floorplan.tcl: floorplan and scan targets of the routed layout
# ==============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] common common.tcl]

set level [check_level]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The tile's utilization counts its cells and bank against its core, the
# top's the cells of every level and every SRAM against the die. The tile's
# outline is release 3.0's, 171 rows by 1,108 sites, and its utilization has
# no target of its own.
set level_targets {
  tile {
    utilization       {}
    pinned_core       {171 1108}
    aspect            {}
    top_signal_layer  M6
    supply_layer      M6
    chains            3
    pin_sides         {east}
  }
  top {
    utilization       64.0
    pinned_core       {}
    aspect            1.4
    top_signal_layer  M7
    supply_layer      M7
    chains            24
    pin_sides         {west south}
  }
}
dict with level_targets $level {}

set utilization_margin  2.0
set aspect_margin       0.01
set halo                1.0
set chain_spread        0.02
set tile_master         dpd_lane_tile
set time_limit          600

proc um {value} {
  return [micron $value]
}

proc plain {inst} {
  return [plain_name $inst]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Where the chain goes on from a net: scan inputs, lockup latches, the scan
# inputs of a tile and scan output ports, also behind buffers and inverters
# that repair put in
proc chain_steps {net {depth 0}} {
  global tile_master
  set steps {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master && [regexp {^scan_in\[(\d+)\]$} $pin -> segment]} {
      lappend steps [list tile $inst $segment]
    } elseif {$pin eq "SI"} {
      lappend steps [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend steps [list latch $inst]
    } elseif {[is_buffer_or_inverter [$inst getMaster]] && $depth < 12} {
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend steps {*}[chain_steps $output [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend steps [list port $bterm]
    }
  }
  return $steps
}

# Each chain from its scan input to its scan output: the flops of this
# level, the tile segments that it passes and its clock domains in order.
# The tile segments' lengths come from the tile's own layout.
proc trace_chains {count} {
  set chains [dict create]
  set chained [dict create]
  for {set chain 0} {$chain < $count} {incr chain} {
    set scan_in [[block] findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      fail "scan_in\[$chain\] drives no chain"
      continue
    }
    set net [$scan_in getNet]
    set flops 0
    set segments {}
    set domains {}
    set last ""
    set latched 0
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
      set steps [chain_steps $net]
      if {[llength $steps] != 1} {
        fail "chain $chain splits or stops after [expr {$last eq {} ? {its input} : $last}] ([llength $steps] ways on)"
        break
      }
      lassign [lindex $steps 0] kind object segment
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          fail "chain $chain ends on [$object getName]"
        }
        set ended 1
        break
      }
      if {$kind eq "latch"} {
        set latched 1
        set net [output_net $object]
        set last [plain $object]
        continue
      }
      if {$kind eq "tile"} {
        lappend segments [list [plain $object] $segment]
        set domain [clock_root [$object findITerm clk_core]]
        set last "[plain $object]/scan_out\[$segment\]"
        set net [[$object findITerm "scan_out\[$segment\]"] getNet]
      } else {
        incr flops
        if {[dict exists $chained $object]} {
          fail "[plain $object] lies on two chains"
        }
        dict set chained $object $chain
        set domain [clock_root [$object findITerm CLK]]
        set last [plain $object]
        set net [[$object findITerm QN] getNet]
      }
      if {$domain ne [lindex $domains end]} {
        if {$domains ne "" && !$latched} {
          fail "chain $chain changes clock domain at $last without a lockup latch"
        }
        lappend domains $domain
      }
      set latched 0
      if {$net eq "NULL"} {
        fail "chain $chain stops at $last"
        break
      }
    }
    if {!$ended} {
      continue
    }
    if {[llength $domains] > 2} {
      fail "chain $chain changes clock domain [expr {[llength $domains] - 1}] times: $domains"
    }
    if {[string match *stage1_q* $last]} {
      fail "chain $chain ends on the synchronizer stage $last"
    }
    dict set chains $chain [list $flops $segments]
  }

  set unchained 0
  foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $chained $inst]} {
      if {[incr unchained] <= 5} {
        fail "[plain $inst] is on no chain"
      }
    }
  }
  if {$unchained > 5} {
    fail "[expr {$unchained - 5}] more scan flops are on no chain"
  }
  return $chains
}

# Standard-cell and macro area of the layout, fill and decaps left out
proc layout_areas {} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

# ------------------------------------------------------------------------------
# Tile figures for the top
# ------------------------------------------------------------------------------

# Run on the tile's final layout at the top's request, the script prints the
# tile's areas and the length of each of its chain segments.
if {[info exists ::env(CI_FLOORPLAN_TILE_DB)]} {
  read_lefs
  read_db $::env(CI_FLOORPLAN_TILE_DB)
  puts [format "result areas %.4f %.4f" {*}[layout_areas]]
  dict for {segment entry} [trace_chains $chain_count] {
    puts "result segment $segment [lindex $entry 0]"
  }
  exit [expr {$failures > 0}]
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/5_route.odb"}]
if {![file exists $database]} {
  error "no layout at $database"
}
read_lefs
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "check: $database at the $level level"

# The tile's areas and chain segments, from the final layout beside the
# views that the top read
if {$level eq "top"} {
  set tile_database [file join [file dirname [file dirname [tile_view .lef]]] 7_final.odb]
  if {![file exists $tile_database]} {
    error "no tile layout at $tile_database"
  }
  if {[catch {exec timeout $time_limit env LEVEL=tile CI_FLOORPLAN_TILE_DB=$tile_database \
                [info nameofexecutable] -exit -no_splash [info script] 2>@ stderr} tile_output]} {
    puts $tile_output
    error "the tile layout $tile_database gave no figures"
  }
  if {![regexp -line {^result areas (\S+) (\S+)$} $tile_output -> tile_cell_area tile_macro_area]} {
    error "no areas from the tile layout $tile_database"
  }
  set tile_segments [dict create]
  foreach {- segment length} [regexp -all -inline -line {^result segment (\d+) (\d+)$} $tile_output] {
    dict set tile_segments $segment $length
  }
  puts [format "tile: %s, %.0f um2 of cells, %.0f um2 of macros, segments of %s flops" $tile_database \
          $tile_cell_area $tile_macro_area [join [dict values $tile_segments] {, }]]
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

if {$pinned_core ne "" && $pinned_outline ne $pinned_core} {
  fail "outline pinned at {$pinned_outline} rows and sites, not {$pinned_core}"
}
if {$utilization ne "" && abs(100.0 * $target_utilization - $utilization) > 1e-6} {
  fail "outline sized for [expr {100.0 * $target_utilization}]% utilization, not $utilization%"
}
if {$aspect ne "" && ($aspect_ratio eq "" || abs($aspect_ratio - $aspect) > 1e-6)} {
  fail "outline sized for aspect $aspect_ratio, not $aspect"
}
if {$chain_count != $chains} {
  fail "scan stitching makes $chain_count chains, not $chains"
}
if {[lindex $signal_layers end] ne $top_signal_layer} {
  fail "signals routed on [join $signal_layers -], not up to $top_signal_layer"
}
if {$grid_pin_layer ne $supply_layer} {
  fail "supply pins on $grid_pin_layer, not $supply_layer"
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set outline [format "die %.3f x %.3f um" $die_width $die_height]
if {$aspect ne ""} {
  set measured [expr {$die_height / $die_width}]
  if {abs($measured - $aspect) > $aspect_margin * $aspect} {
    fail [format "%s has aspect %.4f, target %.1f with the west edge long" $outline $measured $aspect]
  } else {
    pass [format "%s, aspect %.4f, west edge long" $outline $measured]
  }
} else {
  set site [[lindex [$block getRows] 0] getSite]
  lassign $pinned_core pinned_rows pinned_sites
  set core_rows [expr {double([$core dy]) / [$site getHeight]}]
  set core_sites [expr {double([$core dx]) / [$site getWidth]}]
  if {$core_rows != $pinned_rows || $core_sites != $pinned_sites} {
    fail [format "%s, core of %g rows x %g sites, not the pinned %d x %d" $outline $core_rows $core_sites \
            $pinned_rows $pinned_sites]
  } else {
    pass [format "%s, core of %d rows x %d sites as pinned" $outline $pinned_rows $pinned_sites]
  }
}

# A pinned outline makes the tile's utilization an outcome of its netlist,
# so it is held within the margin of the figure that the floorplan stage
# gave for that outline: the synthesized cells at their scan twins' area,
# grown by the repair allowance, and the bank. A netlist or a repair that
# outgrows the allowance, or falls well short of it, then shows here.
lassign [layout_areas] cell_area macro_area
if {$level eq "tile"} {
  set area [expr {[um [$core dx]] * [um [$core dy]]}]
  set measured [expr {100.0 * ($cell_area + $macro_area) / $area}]
  set floorplan_log [file join $::env(RESULTS_DIR) logs floorplan.log]
  if {![file exists $floorplan_log]} {
    error "no floorplan log at $floorplan_log"
  }
  set handle [open $floorplan_log]
  set text [read $handle]
  close $handle
  if {![regexp -line {^outline: cells ([0-9.]+) um2 \(scan area\), macros ([0-9.]+) um2$} $text -> planned_cells planned_macros]
      || ![regexp -line {^outline: core (\d+) rows x (\d+) sites,} $text -> planned_rows planned_sites]} {
    error "no outline figures in $floorplan_log"
  }
  if {$planned_rows != $core_rows || $planned_sites != $core_sites} {
    fail "$floorplan_log is of a core of $planned_rows rows x $planned_sites sites, not of this layout"
  }
  set utilization [expr {100.0 * ($planned_cells * $repair_allowance + $planned_macros) / $area}]
  set report [format "utilization %.1f%% (cells %.0f um2, bank %.0f um2, core %.0f um2)" \
                $measured $cell_area $macro_area $area]
  set target [format "the floorplan's %.1f%%" $utilization]
} else {
  set area [expr {$die_width * $die_height}]
  set tile_area [expr {[um [[[$block findInst "lane\[0\].u_tile"] getMaster] getWidth]] \
                       * [um [[[$block findInst "lane\[0\].u_tile"] getMaster] getHeight]]}]
  set sram_area [expr {$macro_area - $tile_copies * $tile_area + $tile_copies * $tile_macro_area}]
  set all_cells [expr {$cell_area + $tile_copies * $tile_cell_area}]
  set measured [expr {100.0 * ($all_cells + $sram_area) / $area}]
  set report [format "utilization %.1f%% over both levels (cells %.0f um2 at the top and %d x %.0f um2 in the tiles,\
                      SRAMs %.0f um2, die %.0f um2)" \
                $measured $cell_area $tile_copies $tile_cell_area $sram_area $area]
  set target [format "%.1f%%" $utilization]
}
if {abs($measured - $utilization) > $utilization_margin} {
  miss floorplan-$level-utilization "$report, not within $utilization_margin points of $target"
} else {
  pass "$report, within $utilization_margin points of $target"
}

# ------------------------------------------------------------------------------
# Macros: orientation, pin faces, places, grid and keep-outs
# ------------------------------------------------------------------------------

# Side of its box that a macro's signal pins face
proc pin_face {inst} {
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]
    }
  }
  set west [expr {abs([tcl::mathfunc::min {*}$pin_x] - [$box xMin])}]
  set east [expr {abs([tcl::mathfunc::max {*}$pin_x] - [$box xMax])}]
  return [expr {$west < $east ? "west" : "east"}]
}

set macros {}
set counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict incr counts [[$inst getMaster] getName]
  }
}
set macro_failures $failures

# Wanted orientation and pin face of each macro, and its place
set wanted [dict create]
if {$level eq "tile"} {
  if {$counts ne [dict create fakeregfile_128x64 1]} {
    fail "the tile holds the macros {$counts}, not one fakeregfile_128x64"
  }
  foreach inst $macros {
    dict set wanted $inst {MY east}
    if {abs([[$inst getBBox] xMin] - [$core xMin]) > round($halo * $units)} {
      fail [format "%s stands %.3f um from the core's west edge" [plain $inst] [um [expr {[[$inst getBBox] xMin] - [$core xMin]}]]]
    }
  }
} else {
  set expected [dict create fakeram_256x64 4 fakeram_32x46 1 $tile_master $tile_copies]
  if {[lsort -stride 2 $counts] ne [lsort -stride 2 $expected]} {
    fail "the top holds the macros {$counts}, not {$expected}"
  }
  set columns [dict create]
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    switch $master {
      fakeram_256x64 {
        dict set wanted $inst {MY east}
        dict lappend columns capture [[$inst getBBox] xMin]
      }
      fakeram_32x46 {
        dict set wanted $inst {R0 west}
      }
      dpd_lane_tile {
        # Tiles 0 to 3 in column A, 4 to 7 mirrored in column B, so that
        # the pins of both columns face the spine between them
        if {![regexp {^lane\[(\d)\]\.u_tile$} [plain $inst] -> lane]} {
          fail "tile instance [plain $inst] is not one of lane\[0\].u_tile to lane\[7\].u_tile"
          continue
        }
        set column [expr {$lane < 4 ? "A" : "B"}]
        dict set wanted $inst [expr {$lane < 4 ? {R0 east} : {MY west}}]
        dict lappend columns $column [[$inst getBBox] xMin]
      }
      default {
        fail "[plain $inst] is a $master, which the top does not hold"
      }
    }
  }
  foreach column {capture A B} {
    if {![dict exists $columns $column]} {
      fail "no macro in column $column"
      dict set columns $column 0
    } elseif {[llength [lsort -unique [dict get $columns $column]]] != 1} {
      fail "the macros of column $column stand at [llength [lsort -unique [dict get $columns $column]]] places in x"
    }
  }
  set capture_x [lindex [dict get $columns capture] 0]
  set column_a_x [lindex [dict get $columns A] 0]
  set column_b_x [lindex [dict get $columns B] 0]
  if {!($capture_x < $column_a_x && $column_a_x < $column_b_x)} {
    fail [format "columns from west to east are not capture, A and B (x %.3f, %.3f and %.3f um)" \
            [um $capture_x] [um $column_a_x] [um $column_b_x]]
  }
}

foreach inst $macros {
  set name [plain $inst]
  set orient [$inst getOrient]
  set face [pin_face $inst]
  set box [$inst getBBox]
  if {[dict exists $wanted $inst] && [list $orient $face] ne [dict get $wanted $inst]} {
    fail "$name is $orient with pins $face, wants [lindex [dict get $wanted $inst] 0] with pins [lindex [dict get $wanted $inst] 1]"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  set grid [expr {round(0.001 * $units)}]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
}

# Keep-out: a placement blockage over each macro and its halo, and no cell in it
set margin [expr {round($halo * $units)}]
set halos {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo_box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                  [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lappend halos [list [plain $inst] {*}$halo_box]
  set covered 0
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$blocked xMin] <= [lindex $halo_box 0] && [$blocked yMin] <= [lindex $halo_box 1]
        && [$blocked xMax] >= [lindex $halo_box 2] && [$blocked yMax] >= [lindex $halo_box 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no placement blockage covers [plain $inst] and its $halo um halo"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $halos {
    lassign $entry name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {[incr intruders] <= 10} {
        fail "[plain $inst] lies in the keep-out of $name"
      }
    }
  }
}
if {$failures == $macro_failures} {
  pass "[llength $macros] macros: [join [lmap {master count} $counts { string cat "$count $master" }] {, }];\
        orientation, pin faces, places, grid and $halo um keep-outs"
}

# ------------------------------------------------------------------------------
# Pins: sides, order and pitch
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  return $sides
}

set edge_pins [dict create]
set supply_failures $failures
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0 || [$bterm getBBox] eq "NULL"} {
    fail "port $name has no pin"
    continue
  }
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          fail "supply port $name has a pin on [[$box getTechLayer] getName], not on $supply_layer"
        }
      }
    }
    continue
  }
  set side [pin_side $bterm]
  set box [$bterm getBBox]
  if {$side ni $pin_sides} {
    fail "port $name lies on the [expr {$side eq {} ? {inside} : $side}] side"
    continue
  }
  set along [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  dict lappend edge_pins $side [list $name $along]
}
if {$failures == $supply_failures} {
  pass "supply pins on $supply_layer"
}

# Tile: every signal pin on the east edge, each bus in bit order
if {$level eq "tile"} {
  set buses [dict create]
  set east [expr {[dict exists $edge_pins east] ? [dict get $edge_pins east] : {}}]
  foreach entry $east {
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
  if {$east eq ""} {
    fail "no signal pin on the east edge"
  } elseif {$disordered ne ""} {
    fail "east pins out of bit order in [join $disordered {, }]"
  } else {
    pass "[llength $east] signal pins on the east edge, [dict size $buses] buses each in bit order"
  }
}

# Top, west: the neighbour's order from the north end, at one pitch
if {$level eq "top"} {
  set west_names {}
  set west_y {}
  foreach entry [lsort -integer -decreasing -index 1 [expr {[dict exists $edge_pins west] ? [dict get $edge_pins west] : {}}]] {
    lappend west_names [lindex $entry 0]
    lappend west_y [lindex $entry 1]
  }
  if {$west_names ne $west_order} {
    fail "west pins out of order: [lrange $west_names 0 5] ..."
  } else {
    set pitches {}
    for {set index 1} {$index < [llength $west_y]} {incr index} {
      lappend pitches [expr {[lindex $west_y [expr {$index - 1}]] - [lindex $west_y $index]}]
    }
    set pitches [lsort -integer -unique $pitches]
    if {[llength $pitches] != 1} {
      fail "west pins at several pitches: [lmap pitch $pitches { um $pitch }] um"
    } else {
      pass "[llength $west_names] west pins in order at [um [lindex $pitches 0]] um"
    }
  }

  # South: slot timing, then the register bus in the middle, then test, clock and reset
  proc south_group {name} {
    if {[regexp {^(tdd_|temp_code)} $name]} { return 0 }
    if {[regexp {^(h|irq$)} $name]} { return 1 }
    if {[regexp {^(clk_core|rst_core_n|scan_)} $name]} { return 2 }
    return -1
  }
  set south [expr {[dict exists $edge_pins south] ? [dict get $edge_pins south] : {}}]
  set previous 0
  set bus_x {}
  foreach entry [lsort -integer -index 1 $south] {
    set group [south_group [lindex $entry 0]]
    if {$group < 0} {
      fail "port [lindex $entry 0] does not belong on the south edge"
    } elseif {$group < $previous} {
      fail "south pin [lindex $entry 0] is out of its group's order"
    } else {
      set previous $group
    }
    if {$group == 1} {
      lappend bus_x [lindex $entry 1]
    }
  }
  if {$bus_x eq ""} {
    fail "no register bus pin on the south edge"
  } else {
    set bus_middle [expr {([tcl::mathfunc::min {*}$bus_x] + [tcl::mathfunc::max {*}$bus_x]) / 2.0}]
    set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    if {abs($bus_middle - $die_middle) > 0.05 * [$die dx]} {
      fail [format "register bus centred at %.1f um, the die's middle is %.1f um" [um $bus_middle] [um $die_middle]]
    } else {
      pass "[llength $south] south pins: slot timing, register bus in the middle, test, clock and reset"
    }
  }
}

# ------------------------------------------------------------------------------
# Signal layers
# ------------------------------------------------------------------------------

set top_level [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      if {[incr high] <= 5} {
        fail "net [$net getName] has wire on [$layer getName]"
      }
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        incr high
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {$high == 0} {
  pass "signal wires and pins on $top_signal_layer and below"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The tile's segments are of equal length, one flop apart at most. Each of
# the top's chains holds one tile segment, chain k the segment k mod 3 of
# tile k / 3, and the whole chains lie within the spread of each other.
set chain_failures $failures
set chains [trace_chains $chain_count]
set lengths {}
dict for {chain entry} $chains {
  lassign $entry flops segments
  if {$level eq "tile"} {
    lappend lengths $flops
    continue
  }
  set wanted [list [list "lane\[[expr {$chain / 3}]\].u_tile" [expr {$chain % 3}]]]
  if {$segments ne $wanted} {
    fail "chain $chain passes the tile segments {$segments}, not {$wanted}"
    continue
  }
  lassign [lindex $segments 0] tile segment
  if {![dict exists $tile_segments $segment]} {
    fail "no length for the tile's segment $segment"
    continue
  }
  lappend lengths [expr {$flops + [dict get $tile_segments $segment]}]
}
if {[llength $lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$level eq "tile" && $longest - $shortest > 1} {
    fail "segments of $shortest to $longest flops"
  } elseif {$level eq "top" && $longest > $shortest * (1.0 + $chain_spread)} {
    fail "chains of $shortest to $longest flops differ by over [expr {100 * $chain_spread}]%"
  } elseif {$failures == $chain_failures} {
    set kind [expr {$level eq "tile" ? "segments" : "chains through the tiles"}]
    pass "$chain_count $kind of $shortest to $longest flops, every scan flop on one"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
  puts "ci_floorplan: $failures failures"
  exit 1
}
puts "ci_floorplan: all targets held at the $level level"
