# ==============================================================================
# ci_floorplan.tcl: floorplan and scan targets of the routed layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set utilization_target  64.0
set utilization_margin  2.0
set aspect_target       1.4
set aspect_margin       0.01
set halo                1.0
set pin_channel         14.0
set chain_count         24
set chain_spread        0.02
set top_signal_layer    M7

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] common common.tcl]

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
proc um {value} {
  global units
  return [expr {double($value) / $units}]
}
proc plain {inst} {
  return [string map {\\ {}} [$inst getName]]
}
puts "check: $database"

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

proc setting {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> value]} {
    error "no setting matching $pattern in $file"
  }
  return $value
}

set flow_utilization [expr {100.0 * [setting flow/outline.tcl {^set target_utilization\s+([\d.]+)}]}]
set flow_aspect [setting flow/outline.tcl {^set aspect_ratio\s+([\d.]+)}]
set flow_chains [setting flow/scan.tcl {^set chain_count\s+(\d+)}]
set flow_layers [setting flow/common.tcl {set_routing_layers -signal (\S+)}]
if {abs($flow_utilization - $utilization_target) > 1e-6} {
  fail "outline sized for $flow_utilization% utilization, not $utilization_target%"
}
if {abs($flow_aspect - $aspect_target) > 1e-6} {
  fail "outline sized for aspect $flow_aspect, not $aspect_target"
}
if {$flow_chains != $chain_count} {
  fail "scan stitching makes $flow_chains chains, not $chain_count"
}
if {[lindex [split $flow_layers -] end] ne $top_signal_layer} {
  fail "signals routed on $flow_layers, above $top_signal_layer"
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
if {abs($aspect - $aspect_target) > $aspect_margin * $aspect_target} {
  fail [format "die %.3f x %.3f um has aspect %.4f, target %.1f with the west edge long" $die_width $die_height $aspect $aspect_target]
} else {
  pass [format "die %.3f x %.3f um, aspect %.4f, west edge long" $die_width $die_height $aspect]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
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
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set report [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
              $utilization $cell_area $macro_area $core_area]
if {abs($utilization - $utilization_target) > $utilization_margin} {
  fail "$report, target $utilization_target +- $utilization_margin"
} else {
  pass $report
}

# ------------------------------------------------------------------------------
# Macros: orientation, pin faces, grid and keep-outs
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 13} {
  fail "[llength $macros] macros, not 13"
}

# Side of the die that a macro's signal pins face
proc pin_face {inst} {
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  set west [expr {abs([tcl::mathfunc::min {*}$pin_x] - [$box xMin])}]
  set east [expr {abs([tcl::mathfunc::max {*}$pin_x] - [$box xMax])}]
  return [expr {$west < $east ? "west" : "east"}]
}

# Capture banks in one column, or in two across a pin channel of 14 um
set capture_x {}
set capture_west_edge 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend capture_x [[$inst getBBox] xMin]
  }
}
set capture_x [lsort -integer -unique $capture_x]
if {[llength $capture_x] == 2} {
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [[$inst getBBox] xMin] == [lindex $capture_x 0]} {
      set capture_west_edge [[$inst getBBox] xMax]
    }
  }
  set channel [um [expr {[lindex $capture_x 1] - $capture_west_edge}]]
  if {$channel < $pin_channel} {
    fail "the capture banks' pin channel is $channel um, under $pin_channel um"
  }
} elseif {[llength $capture_x] != 1} {
  fail "the capture banks stand in [llength $capture_x] columns"
}

set macro_failures $failures
set bank_centres {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend bank_centres [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set bank_middle [expr {([tcl::mathfunc::min {*}$bank_centres] + [tcl::mathfunc::max {*}$bank_centres]) / 2}]
foreach inst $macros {
  set name [plain $inst]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set face [pin_face $inst]
  set box [$inst getBBox]
  switch $master {
    fakeram_256x64 {
      # One column with pins west, or two that face across a pin channel
      set wanted {R0 west}
      if {[$box xMin] < [lindex [lsort -integer $capture_x] end]} {
        set wanted {MY east}
      }
    }
    fakeram_32x46 {
      set wanted {R0 west}
    }
    fakeregfile_128x64 {
      # Column A, the western one, faces east to its lanes
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set wanted [expr {$centre < $bank_middle ? {MY east} : {R0 west}}]
    }
    default {
      set wanted {R0 west}
    }
  }
  if {[list $orient $face] ne $wanted} {
    fail "$name is $orient with pins $face, wants [lindex $wanted 0] with pins [lindex $wanted 1]"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED" && [$inst getPlacementStatus] ne "LOCKED"} {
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
  pass "13 macros: orientation, pin faces, grid and $halo um keep-outs"
}

# ------------------------------------------------------------------------------
# Pins: sides, west order and pitch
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

set west {}
set south {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  if {[llength [$bterm getBPins]] == 0 || [$bterm getBBox] eq "NULL"} {
    fail "port $name has no pin"
    continue
  }
  set box [$bterm getBBox]
  switch $side {
    west    { lappend west [list $name [expr {([$box yMin] + [$box yMax]) / 2}]] }
    south   { lappend south [list $name [expr {([$box xMin] + [$box xMax]) / 2}]] }
    default { fail "port $name lies on the [expr {$side eq {} ? {inside} : $side}] side" }
  }
}

# West: the neighbour's order from the north end, at one pitch
set west_names {}
set west_y {}
foreach entry [lsort -integer -decreasing -index 1 $west] {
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
set bus_middle [expr {([tcl::mathfunc::min {*}$bus_x] + [tcl::mathfunc::max {*}$bus_x]) / 2.0}]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {abs($bus_middle - $die_middle) > 0.05 * [$die dx]} {
  fail [format "register bus centred at %.1f um, the die's middle is %.1f um" [um $bus_middle] [um $die_middle]]
} else {
  pass "[llength $south] south pins: slot timing, register bus in the middle, test, clock and reset"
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

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL"}]
}

# Where the chain goes on from a net: scan inputs, lockup latches and scan
# output ports, also behind buffers and inverters that repair put in
proc chain_steps {net {depth 0}} {
  set steps {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return "unknown"
}

set chained [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives no chain"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set domains {}
  set last ""
  set ended 0
  set latched 0
  for {set step 0} {$step < 100000} {incr step} {
    set steps [chain_steps $net]
    if {[llength $steps] != 1} {
      fail "chain $chain splits or stops after [expr {$last eq {} ? {its input} : [plain $last]}] ([llength $steps] ways on)"
      break
    }
    lassign [lindex $steps 0] kind object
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
    } elseif {$kind eq "flop"} {
      incr length
      if {[dict exists $chained $object]} {
        fail "[plain $object] lies on two chains"
      }
      dict set chained $object $chain
      set domain [clock_root $object]
      if {$domain ne [lindex $domains end]} {
        if {$domains ne "" && !$latched} {
          fail "chain $chain changes clock domain at [plain $object] without a lockup latch"
        }
        lappend domains $domain
      }
      set latched 0
      set last $object
      set net [[$object findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      fail "chain $chain stops at [plain $object]"
      break
    }
  }
  if {!$ended} {
    continue
  }
  lappend lengths $length
  if {[llength $domains] > 2} {
    fail "chain $chain changes clock domain [expr {[llength $domains] - 1}] times: $domains"
  }
  if {[string match *stage1_q* [plain $last]]} {
    fail "chain $chain ends on the synchronizer stage [plain $last]"
  }
}

set unchained 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $chained $inst]} {
    if {[incr unchained] <= 5} {
      fail "[plain $inst] is on no chain"
    }
  }
}
if {[llength $lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > $shortest * (1.0 + $chain_spread)} {
    fail "chains of $shortest to $longest flops differ by over [expr {100 * $chain_spread}]%"
  } elseif {$unchained == 0} {
    pass "$chain_count chains of $shortest to $longest flops, every scan flop on one"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
  puts "ci_floorplan: $failures failures"
  exit 1
}
puts "ci_floorplan: all targets held"
