# ==============================================================================
# flat_timing.tcl: tile and top timed as one netlist
# ==============================================================================

# Run as given, the script times each mode and corner in a session of its
# own, in which the top's final netlist links the tile's and the tile's
# parasitics are read once for each copy. The sessions print their figures
# on lines of their own, which the first run judges.

# The constraints run at the global level and set core_clock and others of
# their own, so the names here keep clear of theirs.
set top_module     dpd_adapter
set tile_module    dpd_lane_tile
set tile_names     {lane[0].u_tile lane[1].u_tile lane[2].u_tile lane[3].u_tile
                    lane[4].u_tile lane[5].u_tile lane[6].u_tile lane[7].u_tile}
set arrival_clock  clk_core
set time_limit     1800
set port_window    0.05

set modes   [dict create func FLAT_FUNC_SDC shift FLAT_SHIFT_SDC]
set corners [dict create ss FLAT_LIB_SS ff FLAT_LIB_FF]

# Port registers of the top, by their RTL names
set port_registers {cap_valid_q cap_data_q coef_valid_q coef_beat_q coef_data_q coef_commit_q
                    tdd_tx_strobe_q tdd_rx_strobe_q temp_code_q}

proc env_file {name {suffix ""}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)$suffix
}

# ------------------------------------------------------------------------------
# One mode and corner
# ------------------------------------------------------------------------------

# Register name without the hierarchy, the suffix of synthesis and the bit
proc register_name {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub {^.*/} $name {} name
  regsub {\$_[A-Za-z0-9_]+$} $name {} name
  regsub {\[\d+\]$} $name {} name
  return $name
}

# Midway between the early and the late arrival of the rising edge, in ps
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if {[info exists ::env(FLAT_TIMING_MODE)]} {
  set mode $::env(FLAT_TIMING_MODE)
  set corner $::env(FLAT_TIMING_CORNER)
  set report_file [file join [env_file FLAT_REPORTS] ${mode}_$corner.rpt]

  # No LEF is read, so the design links from Liberty alone and each tile
  # is its own netlist, where the tile's LEF would make it a macro.
  foreach file [env_file [dict get $corners $corner]] {
    read_liberty $file
  }
  read_verilog [env_file FLAT_TILE .v]
  read_verilog [env_file FLAT_TOP .v]
  link_design $top_module

  set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $tile_module" *] { get_full_name $cell }]]
  if {$tiles ne [lsort -dictionary $tile_names]} {
    error "the top holds the tiles {$tiles}, not {$tile_names}"
  }

  # Parasitics before the constraints, so that the mean clock arrival of
  # the port budgets counts the wires
  read_spef [env_file FLAT_TOP .spef]
  foreach tile $tiles {
    read_spef -path $tile [env_file FLAT_TILE .spef]
  }

  set ::clock_tree_built 1
  read_sdc [env_file [dict get $modes $mode]]
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation

  # Drivers without parasitics, leaving out those that load nothing
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  set unloaded 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    set pin [get_pins -quiet $line]
    if {$pin eq ""} {
      error "unparsed line of the parasitic annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ne ""} {
      with_output_to_variable net_text { report_net $net }
      if {![regexp -line {^\s*Number of loads: (\d+)$} $net_text -> loads]} {
        error "no load count for the net of $line"
      }
    }
    if {$loads == 0} {
      incr unloaded
    } else {
      lappend unannotated [get_full_name $pin]
    }
  }
  puts "result unannotated [llength $unannotated] $unloaded [lrange $unannotated 0 9]"

  # Endpoints without a check. The timer lists an input port that reads
  # nothing (hburst, hprot and htrans[0] of the register bus) as one, but no
  # path starts there, so such ports are counted apart.
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  set unconstrained {}
  set unread 0
  set count 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
      continue
    }
    set port [get_ports -quiet $line]
    if {$port ne "" && [get_property $port direction] eq "input"
        && [llength [get_fanout -from $port -levels 1]] == 1} {
      incr unread
    } else {
      lappend unconstrained $line
    }
  }
  if {[llength $unconstrained] + $unread != $count} {
    error "check_setup listed [expr {[llength $unconstrained] + $unread}] endpoints and counted $count"
  }
  puts "result unconstrained [llength $unconstrained] $unread [lrange $unconstrained 0 9]"

  # Slack
  set setup      [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold       [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns   [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  puts [format "result setup %.3f %.3f" $setup $setup_tns]
  puts [format "result hold %.3f %.3f" $hold $hold_tns]

  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $report_file
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $report_file

  # Clock arrival at the rising-edge flops of the core clock, by level; the
  # SRAMs and the clock gates are no flops of the tree
  set top_times {}
  set tile_times [dict create]
  set port_times {}
  foreach pin [all_registers -clock_pins -rise_clock $arrival_clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    set clock_output 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set clock_output 1
      }
    }
    if {$clock_output} {
      continue
    }
    set time [arrival $pin]
    set name [get_full_name $pin]
    if {[regexp {^([^/]+)/.+/} $name -> tile] && $tile in $tiles} {
      dict lappend tile_times $tile $time
    } elseif {[string first / [get_full_name $cell]] < 0} {
      lappend top_times $time
      if {[register_name $pin] in $port_registers} {
        lappend port_times [list [get_full_name $cell] $time]
      }
    } else {
      error "the flop $name lies in no tile and not at the top"
    }
  }
  if {$top_times eq "" || [dict size $tile_times] != [llength $tiles]} {
    error "no $arrival_clock flops at the top or in some tile"
  }

  # The mean is the plain average over every rising-edge flop of the clock
  # in the flat view, the top's and those of each of the eight tile copies,
  # so the tiles' 14,700 flops weigh against the top's 8,300. Each arrival is
  # midway between early and late. The port budgets of the constraints count
  # from the one register nearest the mean instead.
  set every [concat $top_times {*}[dict values $tile_times]]
  lassign [spread $every] - mean
  puts [format "result period %.3f" [get_property [get_clocks $arrival_clock] period]]
  puts [format "result clock every %d %.3f %.3f %.3f" {*}[spread $every]]
  puts [format "result clock top %d %.3f %.3f %.3f" {*}[spread $top_times]]
  puts [format "result clock tiles %d %.3f %.3f %.3f" {*}[spread [concat {*}[dict values $tile_times]]]]
  dict for {tile times} $tile_times {
    puts [format "result clock %s %d %.3f %.3f %.3f" $tile {*}[spread $times]]
  }

  foreach base $port_registers {
    if {[lsearch -glob -index 0 $port_times "$base*"] < 0} {
      error "no port register $base on $arrival_clock"
    }
  }
  set offsets [lsort -real -index 1 [lmap entry $port_times { list [lindex $entry 0] [expr {[lindex $entry 1] - $mean}] }]]
  puts [format "result ports %d %.3f %.3f %s %s" [llength $offsets] [lindex $offsets 0 1] [lindex $offsets end 1] \
          [lindex $offsets 0 0] [lindex $offsets end 0]]
  exit 0
}

# ------------------------------------------------------------------------------
# Every mode and corner
# ------------------------------------------------------------------------------

set failures 0
proc fail {message} {
  global failures
  puts "flat_timing: FAIL: $message"
  incr failures
}

set report_dir [env_file FLAT_REPORTS]
file mkdir $report_dir

set inputs [list [env_file FLAT_TILE .v] [env_file FLAT_TILE .spef] [env_file FLAT_TOP .v] [env_file FLAT_TOP .spef]]
foreach variable [concat [dict values $modes] [dict values $corners]] {
  lappend inputs {*}[env_file $variable]
}
set missing {}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {$missing ne ""} {
  foreach file $missing {
    fail "no file $file"
  }
  puts "flat_timing: $failures failures"
  exit 1
}
puts "flat_timing: tile [env_file FLAT_TILE], top [env_file FLAT_TOP], reports in $report_dir"

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set port_spreads [dict create]
set periods {}
dict for {mode sdc} $modes {
  dict for {corner libraries} $corners {
    set label "$mode [string toupper $corner]"
    set log [file join $report_dir ${mode}_$corner.log]
    if {[catch {exec timeout $time_limit env FLAT_TIMING_MODE=$mode FLAT_TIMING_CORNER=$corner \
                  [info nameofexecutable] -exit -no_splash -threads $threads [info script] > $log 2>@1} message]} {
      fail "$label: the session failed or ran past $time_limit s, see $log"
      set handle [open $log]
      set lines [split [string trimright [read $handle]] \n]
      close $handle
      puts [join [lrange $lines end-9 end] \n]
      continue
    }
    set handle [open $log]
    set text [read $handle]
    close $handle

    set parsed [expr {
      [regexp -line {^result setup (\S+) (\S+)$} $text -> setup setup_tns] &&
      [regexp -line {^result hold (\S+) (\S+)$} $text -> hold hold_tns] &&
      [regexp -line {^result unconstrained (\d+) (\d+) ?(.*)$} $text -> unconstrained unread unconstrained_list] &&
      [regexp -line {^result unannotated (\d+) (\d+) ?(.*)$} $text -> unannotated unloaded unannotated_list] &&
      [regexp -line {^result clock top (\d+) (\S+) (\S+) (\S+)$} $text -> top_count top_mean top_low top_high] &&
      [regexp -line {^result clock tiles (\d+) (\S+) (\S+) (\S+)$} $text -> tile_count tile_mean tile_low tile_high] &&
      [regexp -line {^result clock every \d+ (\S+)} $text -> mean] &&
      [regexp -line {^result period (\S+)$} $text -> period] &&
      [regexp -line {^result ports (\d+) (\S+) (\S+) (\S+) (\S+)$} $text -> ports early late early_pin late_pin]}]
    if {!$parsed} {
      fail "$label: the session gave no figures, see $log"
      continue
    }

    # Slack and constraints
    puts [format "flat_timing: %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
            $label $setup $setup_tns $hold $hold_tns]
    if {$setup < 0} {
      fail [format "%s: negative setup slack %.1f ps, paths in %s" $label $setup [file rootname $log].rpt]
    }
    if {$hold < 0} {
      fail [format "%s: negative hold slack %.1f ps, paths in %s" $label $hold [file rootname $log].rpt]
    }
    if {$unconstrained > 0} {
      fail "$label: $unconstrained unconstrained endpoints, such as $unconstrained_list"
    }
    if {$unannotated > 0} {
      fail "$label: $unannotated loaded drivers without parasitics, such as $unannotated_list"
    }
    puts "flat_timing: $label: $unconstrained unconstrained endpoints ($unread unread inputs),\
          $unannotated loaded drivers without parasitics ($unloaded unloaded)"

    # Clock between the levels and at the port registers
    set tile_means [dict create]
    foreach {- tile tile_mean_one} [regexp -all -inline -line {^result clock (\S+) \d+ (\S+) \S+ \S+$} $text] {
      if {$tile in $tile_names} {
        dict set tile_means $tile $tile_mean_one
      }
    }
    if {[dict size $tile_means] != [llength $tile_names]} {
      fail "$label: clock figures for [dict size $tile_means] of [llength $tile_names] tiles, see $log"
      set tile_means [dict create]
    }
    set tile_means [dict values $tile_means]
    puts [format "flat_timing: %s: %s insertion at %d top flops %.1f ps mean (%.1f to %.1f), at %d tile flops %.1f ps mean (%.1f to %.1f), tiles %+.1f ps from the top" \
            $label $arrival_clock $top_count $top_mean $top_low $top_high $tile_count $tile_mean $tile_low $tile_high \
            [expr {$tile_mean - $top_mean}]]
    if {$tile_means ne ""} {
      puts [format "flat_timing: %s: tile means %.1f to %.1f ps, mean of every flop %.1f ps, skew %.1f ps" \
              $label [tcl::mathfunc::min {*}$tile_means] [tcl::mathfunc::max {*}$tile_means] $mean \
              [expr {max($top_high, $tile_high) - min($top_low, $tile_low)}]]
    }
    puts [format "flat_timing: %s: %d port registers from %+.1f to %+.1f ps about the mean (%s, %s)" \
            $label $ports $early $late $early_pin $late_pin]
    dict set port_spreads $label [list $early $late $early_pin $late_pin]
    lappend periods $period
  }
}

# Port registers about the mean of every flop, within 5% of the shortest
# period of the clock (the functional one). Shift runs the same tree, so
# its arrivals are the functional ones and are held to the same window.
if {$periods ne ""} {
  set window [expr {$port_window * [tcl::mathfunc::min {*}$periods]}]
  puts [format "flat_timing: port registers judged against +-%.1f ps about the mean" $window]
  dict for {label entry} $port_spreads {
    lassign $entry early late early_pin late_pin
    if {-$early > $window} {
      fail [format "%s: port register %s %+.1f ps from the mean, over the %.1f ps window" $label $early_pin $early $window]
    }
    if {$late > $window} {
      fail [format "%s: port register %s %+.1f ps from the mean, over the %.1f ps window" $label $late_pin $late $window]
    }
  }
}

if {$failures > 0} {
  puts "flat_timing: $failures failures"
  exit 1
}
puts "flat_timing: both levels meet setup and hold at SS and FF in both modes, every endpoint constrained,\
      port registers within [format %.1f $window] ps of the mean"
