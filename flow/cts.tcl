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

# The tree is built for the flops alone; the macros are hung on it afterwards
# at a designed offset, or the builder would balance them with the flops.
set core_clock_net [[[block] findBTerm clk_core] getNet]
set macro_clock_pins {}
foreach iterm [$core_clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off clk_core"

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
# Early taps for the macro clocks
# ------------------------------------------------------------------------------

# The macros are clocked 60 ps ahead of the flops' mean arrival. That covers
# their 50 ps input hold and the 8 ps hold uncertainty without delay cells,
# and the bank read (218 ps) gains the same time.
set macro_offset      60.0
set tap_buffer        BUFx4f_ASAP7_75t_R
set tap_buffer_delay  18.0

proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set arrivals {}
foreach inst [registers] {
  if {[clock_source $inst] ne "clk_core"} {
    continue
  }
  lappend arrivals [rise_arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]]
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set target [expr {$mean_arrival - $macro_offset - $tap_buffer_delay}]

# Tap candidates: outputs of the ungated clk_core tree's buffers
set candidates {}
set frontier [list $core_clock_net]
while {$frontier ne ""} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer_or_inverter [$inst getMaster]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
          lappend candidates [list [$output getNet] [rise_arrival $pin] [$inst getLocation]]
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

# Each macro's clock buffer hangs on the tap that brings it nearest the
# target; wire to the buffer is reckoned at 0.4 ps/um ahead and then timed.
set tap_master    [[ord::get_db] findMaster $tap_buffer]
set wire_delay    0.4
set tap_tolerance 10.0
set macro_nets [dict create]
foreach iterm $macro_clock_pins {
  dict lappend macro_nets [$iterm getInst] $iterm
}

proc macro_arrival {macro pins} {
  set pin [get_pins [$macro getName]/[[[lindex $pins 0] getMTerm] getName]]
  return [rise_arrival $pin]
}

set index 0
dict for {macro pins} $macro_nets {
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrival location
    set distance [micron [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]]
    lappend ranked [list [expr {$arrival + $wire_delay * $distance}] $net]
  }
  if {$ranked eq ""} {
    error "no clock tap for [plain_name $macro]"
  }

  set buffer [odb::dbInst_create [block] $tap_master "clock_macro_tap_$index"]
  set net [odb::dbNet_create [block] "clock_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set macro_box [$macro getBBox]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set buffer_x [expr {[$macro_box xMin] - [dbu 1.5] - [$tap_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + [dbu 1.5]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  global_connect

  # Each timed try corrects the reckoning of the taps still to try.
  set best_tap ""
  set best_miss 1e30
  set correction 0.0
  for {set attempt 0} {$attempt < 8 && $ranked ne ""} {incr attempt} {
    set ranked [lsort -real -index 0 [lmap entry $ranked {
      lassign $entry predicted net
      list [expr {abs($predicted + $correction - $target)}] $predicted $net
    }]]
    lassign [lindex $ranked 0] cost predicted tap
    set ranked [lmap entry [lrange $ranked 1 end] { lrange $entry 1 2 }]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set arrival [macro_arrival $macro $pins]
    set miss [expr {abs($arrival - ($mean_arrival - $macro_offset))}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best_tap $tap
    }
    if {$miss <= $tap_tolerance} {
      break
    }
    set correction [expr {$arrival - $tap_buffer_delay - $predicted}]
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best_tap
  incr index
}
detailed_placement
estimate_parasitics -placement

set report [open $reports_dir/macro_clock.rpt w]
puts $report [format "flop mean arrival %.1f ps, macro target %.1f ps" $mean_arrival \
                [expr {$mean_arrival - $macro_offset}]]
dict for {macro pins} $macro_nets {
  foreach iterm $pins {
    set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
    puts $report [format "%-40s %8.1f ps  offset %6.1f ps" [plain_name $macro]/[[$iterm getMTerm] getName] \
                    [rise_arrival $pin] [expr {$mean_arrival - [rise_arrival $pin]}]]
  }
}
close $report

# ------------------------------------------------------------------------------
# Timing repair behind the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the constraints read
# once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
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
