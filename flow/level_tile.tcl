# ==============================================================================
# level_tile.tcl: settings and procs of the lane tile
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline is release 3.0's, 171 rows by 1,108 sites (61.992 by 48.330
# um), pinned rather than derived from the cell area, because the top places
# the tile at 3.0's sites and routes to its pins. The width is half of what the die at 64%
# overall leaves after the port column, the capture column and its logic,
# the spine and the east margin. The height leaves the top's north band over
# the coefficient store its 20.3 um, and 3.0's cells held 78.6% of it after
# routing.
set pinned_outline {171 1108}

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

proc lane_prefix {bank} {
  if {![regexp {^(u_lane\.)} [plain_name $bank] -> prefix]} {
    error "[plain_name $bank] lies outside the lane"
  }
  return $prefix
}

# No hardened level stands inside the tile.
set block_masters {}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# SLVT buffers, because the lane's clock gate sits ahead of the whole tree
# and its enable, a port with the usual budget, must meet the gate's setup
# that much before the flops' mean arrival. With RVT buffers the enable
# missed by 39 ps; SLVT ones shorten the gated tree by about 65 ps.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# The tile's port registers are judged by sign-off alone and keep the tree's
# arrivals.
set port_register_names {}
set port_clock_buffers  {}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set routed_setup_margin 0.0

# The top crosses the tile on M7, so the tile keeps to M6.
set signal_layers {M2 M6}
set clock_layers  {M4 M6}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The bank stands at the west edge, mirrored so that its pins face east
# into the tile.
proc place_macros {} {
  global core_left core_bottom core_top
  set banks [macros_of fakeregfile_128x64]
  if {[llength $banks] != 1 || [llength [macros]] != 1} {
    error "the tile holds one register file and no other macro"
  }
  set bank [lindex $banks 0]
  lassign [master_size $bank] bank_width bank_height
  place_macro $bank $core_left [expr {($core_bottom + $core_top - $bank_height) / 2.0}] MY up nearest
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every signal pin on the east edge, which faces the spine, south to north:
# lane terms, sequencer, reset, test and clock in the middle, then the
# initial P, v and the broadcast operand, each bus in bit order.
proc place_pins {} {
  set pin_keepout   2.0
  set die_height    [micron [[[block] getDieArea] yMax]]

  set east_pins [ports_matching {lane_alpha* lane_g* lane_limit lane_row_valid
                                 seq_lane_enable seq_p1_valid seq_p2_valid seq_init_valid seq_group* seq_col* seq_s*
                                 rst_n scan_en scan_in* clk_core scan_out* lane_index*
                                 seq_p0* v_valid v_mant* v_tshift* v_hshift* v_limit bcast_q*}]
  lassign [track_grid M4 y] track_origin track_step
  set east_pitch [snap [expr {($die_height - 2.0 * $pin_keepout) / [llength $east_pins]}] 0 $track_step down]
  set east_start [expr {($die_height - ([llength $east_pins] - 1) * $east_pitch) / 2.0}]
  place_row_of_pins $east_pins M4 east [snap $east_start $track_origin $track_step nearest] $east_pitch
  puts [format "floorplan: east pin pitch %.3f um" $east_pitch]
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Supply pins on M6, where the top's M7 straps land
set grid_pin_layer M6

proc add_core_straps {} {
  add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
  add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
}

# The bank's supply pins are M4 stripes across its width. The tile has no
# M7 to join a grid of the bank's own, so the bank's M5 straps rise to the
# core's M6 straps, which run on over the bank.
proc add_macro_straps {} {
  add_pdn_stripe  -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.600
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}

# ------------------------------------------------------------------------------
# Spare grid
# ------------------------------------------------------------------------------

# Four by four groups about 15 um apart over the core, so that every point
# of the cell area lies within 15 um of a group. All are on clk_core.
set spare_columns       4
set spare_rows          4
set spare_fabric_groups 0

proc spare_region {} {
  set core [[block] getCoreArea]
  return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

proc order_spare_points {spare_points} {
  return $spare_points
}

# ------------------------------------------------------------------------------
# Scripted registers
# ------------------------------------------------------------------------------

# The lane's columns end short of the east edge, where the boundary
# registers stand at their pins.
set boundary_strip 6.0

proc lane_end {direction} {
  global boundary_strip
  return [expr {[[[block] getCoreArea] xMax] - [dbu $boundary_strip]}]
}

# Sequential cells that an input reaches through at most three gates, and
# the register behind each output's buffers and inverters. The clock, the
# scan ports and the static lane number are left out.
proc boundary_cells {} {
  set found [dict create]
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [regexp {^(clk_core|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|lane_index\[\d+\])$} [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$bterm getIoType] eq "INPUT"} {
      set reached [input_cells $net]
    } else {
      set reached [output_register $net]
    }
    foreach inst $reached {
      dict lappend found $inst [list $pin_y [llength $reached]]
    }
  }
  return $found
}

proc input_cells {net} {
  set found {}
  set seen {}
  set frontier [list $net]
  for {set depth 0} {$depth <= 3 && $frontier ne ""} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || $inst in $seen || [$master isBlock]} {
          continue
        }
        lappend seen $inst
        if {[$master isSequential]} {
          if {![is_spare $inst]} {
            lappend found $inst
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc output_register {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} {
      return {}
    }
    set inst [[lindex $drivers 0] getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $inst]
    }
    if {![is_buffer_or_inverter [$inst getMaster]]} {
      return {}
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# Each boundary register stands at the mean height of the pins that feed
# it, where an input that reaches more than eight registers (a valid or a
# select) counts only for a register that no narrower input reaches. The
# bank's port registers stay at the bank.
proc place_boundary_registers {bank} {
  global row_pitch
  set core_right [[[block] getCoreArea] xMax]
  set targets {}
  dict for {inst pins} [boundary_cells] {
    if {[linked_macro_pins $inst [list $bank]] ne ""} {
      continue
    }
    set narrow {}
    foreach pin $pins {
      if {[lindex $pin 1] <= 8} {
        lappend narrow $pin
      }
    }
    if {$narrow eq ""} {
      set narrow $pins
    }
    set pin_y [expr {[tcl::mathop::+ {*}[lmap pin $narrow { lindex $pin 0 }]] / double([llength $narrow])}]
    lappend targets [list $pin_y $inst]
  }
  foreach target [lsort -real -index 0 $targets] {
    lassign $target pin_y inst
    set x [expr {$core_right - [[$inst getMaster] getWidth]}]
    place_register $inst $x [expr {round($pin_y - $row_pitch / 2)}] -1
  }
  return [llength $targets]
}

proc place_slice_registers {} {
  set banks [macros_of fakeregfile_128x64]
  set count [place_boundary_registers [lindex $banks 0]]
  puts "place: $count boundary registers at their pins"
  set count [place_lane $banks]
  puts "place: lane, 1 bank, $count slice registers"
}

# The tile holds no register read data and no revision cells.
proc place_band_registers {} {
}

proc place_revision_cells {} {
}

proc place_revision_pairs {} {
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain takes a horizontal strip of equal register count, runs west
# along its south half and comes back east along its north half, so that
# both ends lie at the east edge with the scan pins.
set chain_count     3
set chain_axis      y
set chain_first_run decreasing

# No chain passes through a hardened block.
proc chain_segment {chain} {
  return {}
}

# ------------------------------------------------------------------------------
# Placement view
# ------------------------------------------------------------------------------

# Group of a scripted register in the placement script
proc scripted_group {inst} {
  if {[lindex [$inst getLocation] 0] >= [lane_end 1]} {
    return "Boundary registers"
  }
  return "Lane"
}
