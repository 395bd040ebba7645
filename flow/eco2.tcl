# ==============================================================================
# eco2.tcl: release 2.1 metal-only fix on release 2.0's layout
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 1
set_layers
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Layout of release 2.0
# ------------------------------------------------------------------------------

read_spef [env_needed BASE_SPEF]
report_stage 6_eco2_before

# Every cell must stay where it is, fill included.
set base_places [dict create]
foreach inst [[block] getInsts] {
  dict set base_places [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

proc fail {message} {
  error "eco2: $message"
}

# Registers by their RTL names
set register_insts [dict create]
foreach inst [registers] {
  dict set register_insts [register_name $inst] $inst
}

proc register {name} {
  global register_insts
  if {![dict exists $register_insts $name]} {
    fail "no register $name in the layout"
  }
  return [dict get $register_insts $name]
}

# The database keeps the netlist's escapes before brackets.
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc instance {name} {
  set inst [[block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail "no cell $name in the layout"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[plain_name $inst] has no pin $pin"
  }
  return $iterm
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "[pin_name $iterm] is on no net"
  }
  return $net
}

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

set touched_nets {}
set moved_pins   {}

proc touch {net} {
  global touched_nets
  if {$net ni $touched_nets} {
    lappend touched_nets $net
  }
}

# Spare and revision cells and their nets are dont_touch. An edit lifts the
# mark for its own cell and nets only, and sets it again.
proc with_touch {objects script} {
  set held {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $script
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# An input pin leaves its net for another one.
proc move_pin {iterm net} {
  global moved_pins
  set old [net_of $iterm]
  if {$old eq $net} {
    fail "[pin_name $iterm] is on [$net getName] already"
  }
  touch $old
  touch $net
  with_touch [list [$iterm getInst] $old $net] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend moved_pins "[pin_name $iterm]: [$old getName] -> [$net getName]"
}

# ------------------------------------------------------------------------------
# Signals of the design, found by structure
# ------------------------------------------------------------------------------

# Nets of the core reset with the sense of rst_n: the synchronizer's output
# and the nets behind its buffers and inverter pairs
set reset_nets [dict create]
set bypass [instance u_core_reset.u_bypass]
set queue [list [list [net_of [pin_of $bypass Y]] 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  if {[dict exists $reset_nets $net]} {
    continue
  }
  dict set reset_nets $net $inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer_or_inverter [$inst getMaster]]} {
      set flip [string match *INV* [[$inst getMaster] getName]]
      lappend queue [list [net_of [pin_of $inst Y]] [expr {$inverted ^ $flip}]]
    }
  }
}

proc is_reset_net {net} {
  global reset_nets
  return [dict exists $reset_nets $net]
}

# Reset net of the right sense whose driver lies nearest to a cell
proc reset_near {inst} {
  global reset_nets
  lassign [$inst getLocation] target_x target_y
  set best ""
  set best_distance 0
  dict for {net inverted} $reset_nets {
    set driver [lindex [net_drivers $net] 0]
    if {$inverted || $driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no core reset net of the right sense"
  }
  return $best
}

# Combinational gates in the fan-in of a register's D pin, up to a depth,
# stopping at registers, spare cells and the reset tree
proc cone_gates {inst depth} {
  set gates [dict create]
  set frontier [list [net_of [pin_of $inst D]]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      set driver [lindex [net_drivers $net] 0]
      if {$driver eq "" || [is_reset_net $net]} {
        continue
      }
      set gate [$driver getInst]
      if {[[$gate getMaster] isSequential] || [is_spare $gate] || [dict exists $gates $gate]} {
        continue
      }
      dict set gates $gate $level
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $gates
}

proc cone_nets {inst depth} {
  set nets {}
  dict for {gate level} [cone_gates $inst $depth] {
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $nets} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# Loads of a net whose gates lie in the cones that the fix moves, apart from
# those in the cones that keep the net. A gate in both stops the stage, and
# so does a gate in neither when the net must have no other load.
proc moved_loads {net moved_gates kept_gates name {others_allowed 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set gate [$iterm getInst]
    set moves [dict exists $moved_gates $gate]
    set stays [dict exists $kept_gates $gate]
    if {$moves && $stays} {
      fail "[pin_name $iterm] on $name serves both branches"
    }
    if {!$moves && !$stays && !$others_allowed} {
      fail "[pin_name $iterm] on $name belongs to neither branch"
    }
    if {$moves} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    fail "no pin of $name moves"
  }
  return $pins
}

# drift_go is the one net that the start flop, the drift phase and the
# pending request all decode within two gates. Its loads in the start flop's
# and the phase's cones are the branch that starts a step; the load in the
# pending request's cone clears the request and stays.
set start_flop   [register u_sequencer.drift_start_q]
set phase_flops  [list [register u_sequencer.drift_phase_q\[0\]] [register u_sequencer.drift_phase_q\[1\]]]
set pending_flop [register u_sequencer.drift_pending_q]

set common {}
set pending_nets [cone_nets $pending_flop 2]
set phase_nets [concat [cone_nets [lindex $phase_flops 0] 2] [cone_nets [lindex $phase_flops 1] 2]]
foreach net [cone_nets $start_flop 2] {
  if {$net in $pending_nets && $net in $phase_nets && ![is_reset_net $net]} {
    lappend common $net
  }
}
if {[llength $common] != 1} {
  fail "drift_go is not one net: [llength $common] candidates"
}
set drift_go [lindex $common 0]

set start_gates [cone_gates $start_flop 2]
foreach flop $phase_flops {
  set start_gates [dict merge $start_gates [cone_gates $flop 2]]
}
set drift_go_start_pins [moved_loads $drift_go $start_gates [cone_gates $pending_flop 2] drift_go]
puts "eco2: drift_go is [$drift_go getName], [llength $drift_go_start_pins] pins start a step"

# drift_last is the decode that drift_done_q registers. Its loads in T_ref's
# cones form the drift select of T_ref's load, which moves to drift_begin_q.
set done_flop [register u_coefficients.drift_done_q]
set done_driver [lindex [net_drivers [net_of [pin_of $done_flop D]]] 0]
set drift_last ""
foreach iterm [[$done_driver getInst] getITerms] {
  if {[$iterm isInputSignal] && ![is_reset_net [$iterm getNet]]} {
    if {$drift_last ne ""} {
      fail "drift_done_q's D gate decodes more than drift_last"
    }
    set drift_last [$iterm getNet]
  }
}
if {$drift_last eq ""} {
  fail "no drift_last net"
}

set tref_gates [dict create]
for {set bit 0} {$bit < 12} {incr bit} {
  set tref_gates [dict merge $tref_gates [cone_gates [register u_coefficients.tref_q\[$bit\]] 6]]
}
set tref_select_pins [moved_loads $drift_last $tref_gates [cone_gates $done_flop 6] drift_last 1]

# drift_begin_q in its true sense, behind an inverter on its QN
set drift_begin ""
foreach iterm [[net_of [pin_of [register u_coefficients.drift_begin_q] QN]] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    set drift_begin [net_of [pin_of $inst Y]]
    break
  }
}
if {$drift_begin eq ""} {
  fail "no inverter on drift_begin_q's QN"
}
puts "eco2: drift_last is [$drift_last getName], [llength $tref_select_pins] pins select T_ref; drift_begin_q is [$drift_begin getName]"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Rows of the list: cell, pin, kind and its arguments
set rows {}
set list_file [open [env_needed ECO_SPARES]]
while {[gets $list_file line] >= 0} {
  regsub {#.*$} $line {} line
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  lappend rows $line
}
close $list_file
if {[llength $rows] == 0} {
  fail "no spare cell in [env_needed ECO_SPARES]"
}

# The group's tie nets, from its two TIELO cells
proc group_ties {inst} {
  regexp {^(spare\[\d+\]\.u_group)\.} [plain_name $inst] -> group
  set ties {}
  foreach name {u_tielo_0 u_tielo_1} {
    lappend ties [net_of [pin_of [instance $group.$name] L]]
  }
  return $ties
}

set signals [dict create drift_go $drift_go]
set taken {}

# Outputs keep their own nets, and the inputs named after them join those.
foreach pass {output input} {
  foreach row $rows {
    set args [lassign $row cell pin kind]
    set inst [instance $cell]
    if {![is_spare $inst]} {
      fail "$cell is no spare cell"
    }
    if {$inst ni $taken} {
      lappend taken $inst
    }
    set iterm [pin_of $inst $pin]
    set is_output [$iterm isOutputSignal]
    if {($pass eq "output") != $is_output} {
      continue
    }
    switch -- $kind {
      register {
        set target [net_of [pin_of [register [lindex $args 0]] QN]]
      }
      reset {
        set target [reset_near $inst]
      }
      clock {
        if {[clock_source $inst] ne [lindex $args 0]} {
          fail "$cell/$pin is clocked by [clock_source $inst], not [lindex $args 0]"
        }
        continue
      }
      tie {
        if {[net_of $iterm] ni [group_ties $inst]} {
          fail "$cell/$pin is not on its group's tie"
        }
        continue
      }
      spare {
        set source [pin_of [instance [lindex $args 0]] [lindex $args 1]]
        if {!$is_output && ![$source isOutputSignal]} {
          fail "$cell/$pin must name an output, not [pin_name $source]"
        }
        set target [net_of $source]
      }
      signal {
        set name [lindex $args 0]
        if {$is_output} {
          dict set signals $name [net_of $iterm]
          continue
        }
        if {![dict exists $signals $name]} {
          fail "no signal $name"
        }
        set target [dict get $signals $name]
      }
      default {
        fail "unknown kind $kind for $cell/$pin"
      }
    }
    if {$is_output} {
      continue
    }
    move_pin $iterm $target
  }
}

# The branch of drift_go that starts a step now comes from the spare gate
# that also needs a valid reference.
if {![dict exists $signals drift_go_start]} {
  fail "the list names no output for drift_go_start"
}
foreach iterm $drift_go_start_pins {
  move_pin $iterm [dict get $signals drift_go_start]
}

# T_ref takes T_now in the cycle in which dT is formed.
foreach iterm $tref_select_pins {
  move_pin $iterm $drift_begin
}

# ------------------------------------------------------------------------------
# Version 0x04
# ------------------------------------------------------------------------------

# Each bit's net moves to the other cell of its pair where the bit changes.
# The cell that gives up the bit takes the other cell's open net.
set version 0x04
for {set bit 0} {$bit < 8} {incr bit} {
  set high [pin_of [instance u_registers.u_revision.u_bit${bit}_hi] H]
  set low  [pin_of [instance u_registers.u_revision.u_bit${bit}_lo] L]
  set bit_net [[block] findNet [db_name "u_registers.u_revision.version\[$bit\]"]]
  if {$bit_net eq "NULL"} {
    fail "no net u_registers.u_revision.version\[$bit\]"
  }
  set wanted [expr {($version >> $bit) & 1}]
  set driver [expr {$wanted ? $high : $low}]
  set other  [expr {$wanted ? $low : $high}]
  if {[$driver getNet] eq $bit_net} {
    continue
  }
  if {[$other getNet] ne $bit_net} {
    fail "version bit $bit is driven by neither cell of its pair"
  }
  set open_net [net_of $driver]
  touch $open_net
  touch $bit_net
  with_touch [list [$driver getInst] [$other getInst] $open_net $bit_net] {
    $driver disconnect
    $other disconnect
    $driver connect $bit_net
    $other connect $open_net
  }
  lappend moved_pins "version\[$bit\]: [pin_name $other] -> [pin_name $driver]"
}

puts "eco2: [llength $taken] spare cells taken, [llength $moved_pins] pins moved, [llength $touched_nets] nets touched"
foreach line $moved_pins {
  puts "eco2:   $line"
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# Only the touched nets lose their wires. The detailed router keeps every
# other wire unless it must move one to clear its first pass.
global_route -allow_congestion
global_route -start_incremental
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -output_drc $reports_dir/6_eco2_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1

# ------------------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------------------

set changed 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $base_places $name]} {
    puts "eco2: new cell [plain_name $inst]"
    incr changed
    continue
  }
  if {[dict get $base_places $name] ne [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]} {
    puts "eco2: cell [plain_name $inst] changed"
    incr changed
  }
}
if {$changed > 0 || [llength [[block] getInsts]] != [dict size $base_places]} {
  fail "$changed cells added, moved or resized"
}

read_extraction after
report_stage 6_eco2_after
save_stage
