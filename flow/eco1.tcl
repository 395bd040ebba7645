# ==============================================================================
# eco1.tcl: release 1.1 gates on the released routed layout
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 1
set_layers
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Released layout
# ------------------------------------------------------------------------------

read_spef [env_needed BASE_SPEF]
report_stage 6_eco1_before

# Registers by their RTL names
set register_insts [dict create]
foreach inst [registers] {
  dict set register_insts [register_name $inst] $inst
}

proc register {name} {
  global register_insts
  if {![dict exists $register_insts $name]} {
    error "eco1: no register $name in the released layout"
  }
  return [dict get $register_insts $name]
}

# The kit's scan flops have only QN, so each register is read inverted.
proc inverted_output {name} {
  set iterm [[register $name] findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: register $name has no QN net"
  }
  touch [$iterm getNet]
  return [$iterm getNet]
}

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

set touched_nets {}
set added_insts  {}
set cell_flavour _ASAP7_75t_L

proc touch {net} {
  global touched_nets
  if {$net ni $touched_nets} {
    lappend touched_nets $net
  }
}

# A gate of the kit, its inputs on existing nets and its output on a new net
# named after the gate and its output pin
proc add_gate {name cell inputs} {
  global added_insts cell_flavour
  set master [[ord::get_db] findMaster $cell$cell_flavour]
  if {$master eq "NULL"} {
    error "eco1: no cell $cell$cell_flavour"
  }
  set inst [odb::dbInst_create [block] $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create [block] ${name}_y]
  [$inst findITerm Y] connect $output
  touch $output
  lappend added_insts $inst
  return $output
}

# The register's D pin moves from its old net to the gate's output.
proc reconnect_data {name gate_output} {
  set iterm [[register $name] findITerm D]
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  $iterm connect $gate_output
  return $old
}

# Core reset as the capture unit sees it: the net of the synchronizer's
# buffer tree, through buffers and inverter pairs, whose driver lies nearest
# to the register
proc reset_near {name} {
  set bypass [[block] findInst u_core_reset.u_bypass]
  if {$bypass eq "NULL"} {
    error "eco1: no core reset synchronizer"
  }
  set target [[register $name] getLocation]
  set queue [list [list [[$bypass findITerm Y] getNet] 0]]
  set best ""
  set best_distance 0
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && !$inverted} {
        set location [$inst getLocation]
        set distance [expr {abs([lindex $location 0] - [lindex $target 0])
                            + abs([lindex $location 1] - [lindex $target 1])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      if {[$iterm isInputSignal] && [is_buffer_or_inverter [$inst getMaster]]} {
        set flip [string match *INV* [[$inst getMaster] getName]]
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no reset net of the right sense"
  }
  touch $best
  return $best
}

# ------------------------------------------------------------------------------
# ARMED again after a drift step in the cycle after the last beat
# ------------------------------------------------------------------------------

# armed_q takes (rst_n & cap_discard & last_write) in addition, where
# last_write = (write_use_q[0] | write_use_q[1]) & (&write_addr_q) and
# cap_discard is the sequencer's drift_start_q.
set address_low [add_gate eco1_write_address_low OR4x1 [list \
  A [inverted_output u_capture.write_addr_q\[0\]] B [inverted_output u_capture.write_addr_q\[1\]] \
  C [inverted_output u_capture.write_addr_q\[2\]] D [inverted_output u_capture.write_addr_q\[3\]]]]
set address_high [add_gate eco1_write_address_high OR4x1 [list \
  A [inverted_output u_capture.write_addr_q\[4\]] B [inverted_output u_capture.write_addr_q\[5\]] \
  C [inverted_output u_capture.write_addr_q\[6\]] D [inverted_output u_capture.write_addr_q\[7\]]]]
set write_used [add_gate eco1_write_used NAND2x1 [list \
  A [inverted_output u_capture.write_use_q\[0\]] B [inverted_output u_capture.write_use_q\[1\]]]]
set last_discard [add_gate eco1_last_write_discard NOR3x1 [list \
  A $address_low B $address_high C [inverted_output u_sequencer.drift_start_q]]]

set armed_data [add_gate eco1_armed_data AO31x2 [list \
  A1 $write_used A2 $last_discard A3 [reset_near u_capture.armed_q] B [[[register u_capture.armed_q] findITerm D] getNet]]]
reconnect_data u_capture.armed_q $armed_data

# ------------------------------------------------------------------------------
# ID version 0x02
# ------------------------------------------------------------------------------

# rdata_q takes ID_VALUE when the registers read word 0 of page 0 in EXEC
# with no unit request: state_q = 1, access_write_q = 0, no cap, slope or
# coef request and access_addr_q = 0. Bit 8 then reads 0 and bit 9 reads 1.
set word_high [add_gate eco1_id_word_high AND4x1 [list \
  A [inverted_output u_registers.access_addr_q\[6\]] B [inverted_output u_registers.access_addr_q\[7\]] \
  C [inverted_output u_registers.access_addr_q\[8\]] D [inverted_output u_registers.access_addr_q\[9\]]]]
set word_middle [add_gate eco1_id_word_middle AND3x1 [list \
  A [inverted_output u_registers.access_addr_q\[3\]] B [inverted_output u_registers.access_addr_q\[4\]] \
  C [inverted_output u_registers.access_addr_q\[5\]]]]
set word_low [add_gate eco1_id_word_low AND4x1 [list \
  A [inverted_output u_registers.access_addr_q\[0\]] B [inverted_output u_registers.access_addr_q\[1\]] \
  C [inverted_output u_registers.access_addr_q\[2\]] D [inverted_output u_registers.access_write_q]]]
set no_request [add_gate eco1_id_no_request AND3x1 [list \
  A [inverted_output u_registers.cap_bus_req_q] B [inverted_output u_registers.slope_bus_req_q] \
  C [inverted_output u_registers.coef_bus_req_q]]]
set word_zero [add_gate eco1_id_word_zero AND4x1 [list \
  A $word_high B $word_middle C $word_low D $no_request]]

# The state register's outputs lie on the critical bus paths, so the state
# is decoded beside it and only the decode travels.
set state_one [add_gate eco1_id_state_one INVx1 [list \
  A [inverted_output u_registers.state_q\[0\]]]]
set state_exec [add_gate eco1_id_state_exec AND2x2 [list \
  A $state_one B [inverted_output u_registers.state_q\[1\]]]]
set id_read_n [add_gate eco1_id_read_n NAND2x1 [list \
  A $word_zero B $state_exec]]

set bit8_data [add_gate eco1_id_bit8 AND2x2 [list \
  A [[[register u_registers.rdata_q\[8\]] findITerm D] getNet] B $id_read_n]]
reconnect_data u_registers.rdata_q\[8\] $bit8_data
set bit9_data [add_gate eco1_id_bit9 AO21x1 [list \
  A1 $word_zero A2 $state_exec B [[[register u_registers.rdata_q\[9\]] findITerm D] getNet]]]
reconnect_data u_registers.rdata_q\[9\] $bit9_data

# ------------------------------------------------------------------------------
# Placement of the new gates
# ------------------------------------------------------------------------------

# Fill goes out, and the finish stage fills the rows again.
foreach inst [[block] getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
set released [dict create]
foreach inst [[block] getInsts] {
  if {$inst ni $added_insts} {
    dict set released $inst 1
  }
}

# Each gate starts at the middle of the drivers of its inputs and the loads of
# its output among the released cells, then among those and the gates already
# placed. The released cells stay locked until
# the repair is legalized, so only new cells move, onto free sites nearby.
proc gate_start {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![is_signal $iterm]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbor [$other getInst]
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
        continue
      }
      if {$neighbor ne $inst && [dict exists $placed $neighbor]} {
        lassign [$neighbor getLocation] neighbor_x neighbor_y
        incr x $neighbor_x
        incr y $neighbor_y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set placed $released
foreach pass {released all} {
  foreach inst $added_insts {
    if {[dict exists $placed $inst]} {
      continue
    }
    set start [gate_start $inst $placed]
    if {$start eq ""} {
      continue
    }
    $inst setLocation {*}$start
    $inst setPlacementStatus PLACED
    if {$pass eq "all"} {
      dict set placed $inst 1
    }
  }
  if {$pass eq "released"} {
    foreach inst $added_insts {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed $inst 1
      }
    }
  }
}

set released_status [dict create]
foreach inst [dict keys $released] {
  dict set released_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
check_placement -verbose

foreach inst $added_insts {
  puts "eco1: [$inst getName] [[$inst getMaster] getName] at [micron [lindex [$inst getLocation] 0]] [micron [lindex [$inst getLocation] 1]] um"
}

# ------------------------------------------------------------------------------
# Repair of the new nets
# ------------------------------------------------------------------------------

# Only the new gates may be sized or buffered. Every released cell and every
# net that the patch does not touch is held.
set held_insts {}
foreach inst [dict keys $released] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [[block] getNets] {
  if {$net ni $touched_nets && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
check_placement -verbose
dict for {inst status} $released_status {
  $inst setPlacementStatus $status
}

# Wires of every net whose pins changed or moved are planned again.
foreach inst [[block] getInsts] {
  if {![dict exists $released $inst] && $inst ni $added_insts} {
    lappend added_insts $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [is_signal $iterm]} {
        touch [$iterm getNet]
      }
    }
  }
}
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

puts "eco1: [llength $added_insts] cells added, [llength $touched_nets] nets rerouted"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports_dir/6_eco1_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1

read_extraction after
report_stage 6_eco1_after
save_stage
