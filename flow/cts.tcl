# ==============================================================================
# cts.tcl: clock trees, early macro clock taps and timing repair
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage
set_layers

# M5 carries the trunks, and the platform's default clock wire is far more
# resistive than M5.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree is built for the flops alone; the SRAMs are hung on it afterwards
# at a designed offset, or the builder would balance them with the flops.
# Hardened levels stay on the tree: their models give the insertion delay
# of their own trees, which the builder balances against the flops.
# Each SRAM clock pin is driven by a clock gate of its own, so the gate's
# clock pin takes the SRAM pin's place on the branch, and the offset is
# measured at the SRAM pin, with the gate's delay in it.
set core_clock_net [[[block] findBTerm clk_core] getNet]

proc is_memory {inst} {
  global block_masters
  set master [$inst getMaster]
  return [expr {[$master isBlock] && [$master getName] ni $block_masters}]
}

set macro_clock_pins {}
set macro_pins {}
foreach iterm [$core_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[is_memory $inst]} {
    lappend macro_clock_pins $iterm
    lappend macro_pins $iterm
    continue
  }
  if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set gated_memory_pins {}
  foreach load [$gated_net getITerms] {
    if {[is_memory [$load getInst]]} {
      lappend gated_memory_pins $load
    }
  }
  if {$gated_memory_pins ne ""} {
    lappend macro_clock_pins $iterm
    lappend macro_pins {*}$gated_memory_pins
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock sinks taken off clk_core, [llength $macro_pins] macro clock pins behind them"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

set cts_arguments [env_or CTS_ARGS {}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  {*}$cts_arguments
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock branch
# ------------------------------------------------------------------------------

# The macros get a balanced tree of their own from one root buffer, and the
# root is hung on the core tree where the macros then arrive 60 ps ahead of
# the flops' mean. That covers their 50 ps input hold and the 8 ps hold
# uncertainty without delay cells, and the bank read (218 ps) gains the same.
set macro_offset  60.0
set tap_reach     80.0
set tap_tolerance 8.0
set wire_delay    0.4

proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set core_clock_pins {}
foreach inst [registers] {
  if {[clock_source $inst] eq "clk_core"} {
    lappend core_clock_pins [get_pins [$inst getName]/CLK]
  }
}

proc flop_mean_arrival {} {
  global core_clock_pins
  return [mean [lmap pin $core_clock_pins { rise_arrival $pin }]]
}

proc macro_mean_arrival {} {
  global macro_pins
  set arrivals {}
  foreach iterm $macro_pins {
    lappend arrivals [rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
  return [mean $arrivals]
}

# Tap candidates: every pin on the ungated clk_core tree, each with its
# arrival and place, so that the root joins a net where it already runs
set candidates {}
set frontier [list $core_clock_net]
while {$frontier ne ""} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend candidates [list $net [rise_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
                            [$inst getLocation]]
      if {![is_buffer_or_inverter [$inst getMaster]]} {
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

# Root buffer at the middle of the macro clock pins, first on the earliest
# tap within reach
set xs {}
set ys {}
foreach iterm $macro_clock_pins {
  set box [$iterm getBBox]
  lappend xs [$box xMin]
  lappend ys [$box yMin]
}
set root_x [expr {round([mean $xs])}]
set root_y [expr {round([mean $ys])}]
set nearby {}
foreach candidate $candidates {
  lassign $candidate net arrival location
  set distance [micron [expr {abs([lindex $location 0] - $root_x) + abs([lindex $location 1] - $root_y)}]]
  if {$distance <= $tap_reach} {
    lappend nearby [list [expr {$arrival + $wire_delay * $distance}] $net]
  }
}
if {$nearby eq ""} {
  error "no clk_core tree pin within $tap_reach um of the macro clock root"
}
set nearby [lsort -real -index 0 $nearby]

set root [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $clock_buffers end]] clock_macro_root]
set macro_net [odb::dbNet_create [block] clock_macro]
$macro_net setSigType CLOCK
[$root findITerm Y] connect $macro_net
foreach iterm $macro_clock_pins {
  $iterm connect $macro_net
}
[$root findITerm A] connect [lindex $nearby 0 1]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
global_connect
detailed_placement

clock_tree_synthesis -clk_nets clock_macro -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable {*}$cts_arguments
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Then the root moves to the tap whose arrival brings the macros to the
# target; wire to the root is reckoned at 0.4 ps/um, and each timed try
# corrects the reckoning of the next.
set target [expr {[flop_mean_arrival] - $macro_offset}]
set best_tap [lindex $nearby 0 1]
set best_miss [expr {abs([macro_mean_arrival] - $target)}]
set correction [expr {[rise_arrival [get_pins clock_macro_root/A]] - [lindex $nearby 0 0]}]
set wanted [expr {[rise_arrival [get_pins clock_macro_root/A]] + $target - [macro_mean_arrival]}]
for {set attempt 0} {$attempt < 16 && $best_miss > $tap_tolerance && [llength $nearby] > 1} {incr attempt} {
  set nearby [lrange $nearby 1 end]
  set nearby [lsort -real -index 2 [lmap entry $nearby {
    list [lindex $entry 0] [lindex $entry 1] [expr {abs([lindex $entry 0] + $correction - $wanted)}]
  }]]
  lassign [lindex $nearby 0] predicted tap
  [$root findITerm A] disconnect
  [$root findITerm A] connect $tap
  estimate_parasitics -placement
  set target [expr {[flop_mean_arrival] - $macro_offset}]
  set miss [expr {[macro_mean_arrival] - $target}]
  puts [format "cts: macro root on %s, macros %.1f ps from the target" [$tap getName] $miss]
  if {abs($miss) < $best_miss} {
    set best_miss [expr {abs($miss)}]
    set best_tap $tap
  }
  set correction [expr {[rise_arrival [get_pins clock_macro_root/A]] - $predicted}]
  set wanted [expr {[rise_arrival [get_pins clock_macro_root/A]] - $miss}]
}
[$root findITerm A] disconnect
[$root findITerm A] connect $best_tap

# The root's load slows the other sinks behind its tap, which in a small
# tree can be a port register (the tile's reset register came 39 ps late).
# The tap's driver therefore takes the clock buffer at which the flops'
# arrivals spread least.
proc flop_spread {} {
  global core_clock_pins
  set arrivals [lmap pin $core_clock_pins { rise_arrival $pin }]
  set centre [mean $arrivals]
  return [tcl::mathfunc::max {*}[lmap arrival $arrivals { expr {abs($arrival - $centre)} }]]
}

# Gives driver, of the masters named, the one at which the command cost
# returns least, keeping the present master unless another is at least
# margin better, and returns that master and its cost.
proc size_for_least {driver master_names margin cost} {
  set best_master [$driver getMaster]
  set best_cost [{*}$cost]
  foreach name $master_names {
    $driver swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    set value [{*}$cost]
    if {$value < $best_cost - $margin} {
      set best_cost $value
      set best_master [$driver getMaster]
    }
  }
  $driver swapMaster $best_master
  estimate_parasitics -placement
  return [list $best_master $best_cost]
}

set tap_drivers [net_drivers $best_tap]
set tap_driver [expr {[llength $tap_drivers] == 1 ? [[lindex $tap_drivers 0] getInst] : ""}]
if {$tap_driver ne "" && [[$tap_driver getMaster] getName] in $clock_buffers} {
  lassign [size_for_least $tap_driver $clock_buffers 1.0 flop_spread] best_master best_spread
  puts [format "cts: tap driver %s is %s, flops within %.1f ps of their mean" [$tap_driver getName] \
          [$best_master getName] $best_spread]
}

# ------------------------------------------------------------------------------
# Port registers at the mean arrival
# ------------------------------------------------------------------------------

# The port budgets count from the flops' mean arrival. The register gates
# put about a third of the flops behind a gate's delay, which draws the mean
# late, while the ungated port registers near the root stay early (31 ps
# at SS on the first routed 3.1 top). Where a leaf net's port registers lie
# more than port_tolerance from the mean, its buffer takes the size that
# brings them nearest; the other flops of the leaf move with them.
set port_tolerance 6.0

proc port_register_base {inst} {
  regsub {\[\d+\]$} [register_name $inst] {} base
  return $base
}

set port_leaves [dict create]
foreach inst [registers] {
  if {[port_register_base $inst] in $port_register_names} {
    dict lappend port_leaves [[$inst findITerm CLK] getNet] $inst
  }
}

proc port_mean_arrival {insts} {
  return [mean [lmap inst $insts { rise_arrival [get_pins [$inst getName]/CLK] }]]
}

set port_target [flop_mean_arrival]
set port_report {}
dict for {net insts} $port_leaves {
  set before [port_mean_arrival $insts]
  set driver [[lindex [net_drivers $net] 0] getInst]
  set original [$driver getMaster]
  set line [format "%-28s %2d of %2d sinks  %-20s %6.1f ps" [$net getName] [llength $insts] \
              [llength [$net getITerms]] [$original getName] [expr {$before - $port_target}]]
  if {abs($before - $port_target) <= $port_tolerance} {
    lappend port_report $line
    continue
  }
  if {![string match BUF* [$original getName]]} {
    error "port registers on [$net getName] are driven by [$driver getName], no buffer"
  }
  set miss [list apply {{insts target} { expr {abs([port_mean_arrival $insts] - $target)} }} \
              $insts $port_target]
  set best_master [lindex [size_for_least $driver $port_clock_buffers 0.0 $miss] 0]
  lappend port_report [format "%s  -> %-20s %6.1f ps" $line [$best_master getName] \
                         [expr {[port_mean_arrival $insts] - $port_target}]]
}

detailed_placement
estimate_parasitics -placement
set mean_arrival [flop_mean_arrival]

set report [open $reports_dir/macro_clock.rpt w]
puts $report [format "flop mean arrival %.1f ps, macro target %.1f ps" $mean_arrival \
                [expr {$mean_arrival - $macro_offset}]]
foreach iterm $macro_pins {
  set macro [$iterm getInst]
  set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
  puts $report [format "%-40s %8.1f ps  offset %6.1f ps" [plain_name $macro]/[[$iterm getMTerm] getName] \
                  [rise_arrival $pin] [expr {$mean_arrival - [rise_arrival $pin]}]]
}
close $report

set report [open $reports_dir/port_clock.rpt w]
puts $report [format "flop mean arrival %.1f ps before the port leaves were sized, %.1f ps after" $port_target $mean_arrival]
puts $report "leaf net                     port registers  leaf buffer          from the mean"
puts $report [join $port_report \n]
close $report

# ------------------------------------------------------------------------------
# Timing repair behind the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the constraints read
# once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement

set setup_margin  10.0
set hold_margin   10.0

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_clock_skew > $reports_dir/4_cts_skew.rpt
report_stage 4_cts
save_stage
