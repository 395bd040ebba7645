# ==============================================================================
# clock_report.tcl: clk_core insertion, skew, port registers and macro offset
# ==============================================================================

# Run as given, the script times each corner of the final layout in a session
# of its own and reports the figures that the sessions print. It judges only
# the macro clock tap, which must lead the flops' mean arrival at every
# corner; the port registers' spread about the mean is sign-off's to judge.

set macro_offset      60.0
set time_limit        1800
set corners [dict create slow LIB_FILES fast FAST_LIB_FILES]

source [file join [file dirname [info script]] common common.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

set level [check_level]
set sdc   [level_sdc func]

# Port registers of the top, by their RTL names. In the tile they are the
# registers that its data inputs reach and those that drive its outputs.
set port_registers {cap_valid_q cap_data_q coef_valid_q coef_beat_q coef_data_q coef_commit_q
                    tdd_tx_strobe_q tdd_rx_strobe_q temp_code_q}
set static_ports   {clk_core scan_en scan_in* scan_out* lane_index*}

# Each spare group has two flops, on clk_core but for the second flop of
# the top's first five groups, which is on hclk.
set fabric_flops [dict get {tile 0 top 5} $level]

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

proc plain {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc register_name {inst} {
  regsub {\$_[A-Za-z0-9_]+$} [plain $inst] {} name
  regsub {\[\d+\]$} $name {} name
  return $name
}

# Midway between the early and the late arrival of the rising edge, in ps
proc arrival {inst pin} {
  set timer_pin [get_pins [$inst getName]/$pin]
  return [expr {([get_property $timer_pin arrival_min_rise] + [get_property $timer_pin arrival_max_rise]) / 2.0}]
}

# Instance names of the registers on the tile's port paths
proc tile_port_registers {} {
  global static_ports
  set data_ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set static 0
    foreach pattern $static_ports {
      if {[string match $pattern [get_full_name $port]]} {
        set static 1
      }
    }
    if {!$static} {
      lappend data_ports $port
    }
  }
  set found [dict create]
  set cells [concat [get_fanout -from $data_ports -endpoints_only -only_cells] \
                    [get_fanin -to $data_ports -startpoints_only -only_cells]]
  foreach cell $cells {
    if {[get_full_name $cell] ne "" && [get_property $cell is_sequential] && ![get_property $cell is_macro]} {
      dict set found [get_full_name $cell] 1
    }
  }
  return $found
}

if {[info exists ::env(CLOCK_REPORT_CORNER)]} {
  set corner $::env(CLOCK_REPORT_CORNER)
  set database $::env(CLOCK_REPORT_DB)
  set spef [file rootname $database].spef
  foreach file [list $database $spef $sdc] {
    if {![file exists $file]} {
      error "no $file"
    }
  }
  read_timed_layout $::env([dict get $corners $corner]) $database $sdc $spef

  # Flops on clk_core, then the port registers, the macro clock pins and,
  # at the top, the tiles' clock pins
  set block [ord::get_db_block]
  set tile_ports [expr {$level eq "tile" ? [tile_port_registers] : {}}]
  set flops {}
  set macros {}
  set tiles {}
  set spares [dict create clk_core {} hclk {}]
  set spare_groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "dpd_lane_tile"} {
      lappend tiles [list [plain $inst] [arrival $inst clk_core]]
      continue
    }
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]] && [clock_root $iterm] eq "clk_core"} {
          lappend macros [list [plain $inst]/[[$iterm getMTerm] getName] [arrival $inst [[$iterm getMTerm] getName]]]
        }
      }
      continue
    }
    set name [$master getName]
    if {![$master isSequential] || [string match ICG* $name] || [string match DLL* $name]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set root [clock_root $clock_pin]
    if {[regexp {^spare\[(\d+)\]\.} [plain $inst] -> group]} {
      dict set spare_groups $group 1
    }
    if {[string match {spare\[*} [plain $inst]] && [dict exists $spares $root]} {
      dict lappend spares $root [arrival $inst CLK]
    }
    if {$root ne "clk_core"} {
      continue
    }
    set port [expr {$level eq "tile" ? [dict exists $tile_ports [plain $inst]] : [register_name $inst] in $port_registers}]
    lappend flops [list [plain $inst] [register_name $inst] [arrival $inst CLK] $port]
  }
  if {$flops eq ""} {
    error "no flops on clk_core in $database"
  }

  set arrivals [lmap flop $flops { lindex $flop 2 }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set sorted [lsort -real -index 2 $flops]
  puts [format "result insertion %s %d %.2f %.2f %.2f %s %s" $corner [llength $flops] $mean \
          [lindex $sorted 0 2] [lindex $sorted end 2] [lindex $sorted 0 0] [lindex $sorted end 0]]

  set report [open $::env(CLOCK_REPORT_FILE) w]
  puts $report [format "%-60s %10s %10s" "port register" "arrival" "from mean"]
  set ports {}
  foreach flop $sorted {
    lassign $flop name base time port
    if {$port} {
      lappend ports [list $name $base [expr {$time - $mean}]]
      puts $report [format "%-60s %10.2f %10.2f" $name $time [expr {$time - $mean}]]
    }
  }
  if {$level eq "top"} {
    foreach base $::port_registers {
      if {[lsearch -exact -index 1 $ports $base] < 0} {
        error "no port register $base on clk_core in $database"
      }
    }
  } elseif {$ports eq ""} {
    error "no register on a port path of the tile in $database"
  }
  set ports [lsort -real -index 2 $ports]
  puts [format "result ports %s %d %.2f %.2f %s %s" $corner [llength $ports] \
          [lindex $ports 0 2] [lindex $ports end 2] [lindex $ports 0 0] [lindex $ports end 0]]

  puts $report [format "\n%-60s %10s %10s" "macro clock pin" "arrival" "offset"]
  set offsets {}
  foreach macro [lsort -index 0 $macros] {
    lassign $macro pin time
    lappend offsets [expr {$mean - $time}]
    puts $report [format "%-60s %10.2f %10.2f" $pin $time [expr {$mean - $time}]]
  }
  puts $report [format "\n%-60s %10s %10s" "tile clock pin" "arrival" "from mean"]
  foreach tile [lsort -index 0 $tiles] {
    lassign $tile name time
    puts $report [format "%-60s %10.2f %10.2f" $name/clk_core $time [expr {$time - $mean}]]
  }
  close $report
  if {$tiles ne ""} {
    set times [lmap tile $tiles { lindex $tile 1 }]
    puts [format "result tiles %s %d %.2f %.2f" $corner [llength $times] \
            [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
  }
  puts "result groups $corner [dict size $spare_groups]"
  foreach root {clk_core hclk} {
    set times [dict get $spares $root]
    if {$times eq ""} {
      puts "result spares $corner $root 0 0 0"
    } else {
      puts [format "result spares %s %s %d %.2f %.2f" $corner $root [llength $times] \
              [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  if {$offsets eq ""} {
    error "no macro clock pins on clk_core in $database"
  }
  puts [format "result macros %s %d %.2f %.2f %.2f" $corner [llength $offsets] \
          [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}] \
          [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  exit 0
}

# ------------------------------------------------------------------------------
# Every corner
# ------------------------------------------------------------------------------

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/7_final.odb"}]
set report_dir $::env(RESULTS_DIR)/reports/clock_report
file mkdir $report_dir
puts "check: $database at the $level level"

set failures 0
dict for {corner libraries} $corners {
  set report $report_dir/$corner.txt
  set result [exec timeout $time_limit env CLOCK_REPORT_CORNER=$corner CLOCK_REPORT_DB=$database \
                CLOCK_REPORT_FILE=$report [info nameofexecutable] -exit [info script] 2>@ stderr]
  if {![regexp -line {^result insertion \S+ (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $result -> count mean low high low_pin high_pin]
      || ![regexp -line {^result ports \S+ (\d+) (\S+) (\S+) (\S+) (\S+)$} $result -> ports early late early_pin late_pin]
      || ![regexp -line {^result macros \S+ (\d+) (\S+) (\S+) (\S+)$} $result -> macros offset least most]} {
    error "no clock figures at $corner"
  }

  puts [format "%s: clk_core insertion at %d flops: mean %.1f ps, min %.1f ps, max %.1f ps, skew %.1f ps" \
          $corner $count $mean $low $high [expr {$high - $low}]]
  puts [format "%s: earliest %s, latest %s" $corner $low_pin $high_pin]
  puts [format "%s: %d port registers from %+.1f to %+.1f ps about the mean (%s, %s)" \
          $corner $ports $early $late $early_pin $late_pin]

  if {[regexp -line {^result tiles \S+ (\d+) (\S+) (\S+)$} $result -> tile_count tile_early tile_late]} {
    puts [format "%s: %d tile clock pins from %+.1f to %+.1f ps about the mean, before the tiles' own insertion" \
            $corner $tile_count $tile_early $tile_late]
  }

  # Spare flops hang on the trees of their own clock.
  if {![regexp -line {^result groups \S+ (\d+)$} $result -> groups]} {
    error "no spare group count at $corner"
  }
  set spare_flops [dict create clk_core [expr {2 * $groups - $fabric_flops}] hclk $fabric_flops]
  dict for {root wanted} $spare_flops {
    if {$root eq "hclk" && $level eq "tile"} {
      continue
    }
    if {![regexp -line "^result spares \\S+ $root (\\d+) (\\S+) (\\S+)\$" $result -> count_root low_root high_root]} {
      error "no spare flop figures for $root at $corner"
    }
    set line [format "%s: %d spare flops on the %s tree, arrival %.1f to %.1f ps, %d expected from %d groups" \
                $corner $count_root $root $low_root $high_root $wanted $groups]
    if {$count_root != $wanted} {
      puts "FAIL: $line"
      incr failures
    } else {
      puts "pass: $line"
    }
  }

  set line [format "%s: macro clock %.1f ps ahead of the flop mean at %d pins (%.1f to %.1f ps), designed %.0f ps" \
              $corner $offset $macros $least $most $macro_offset]
  if {$least <= 0.0} {
    puts "FAIL: $line, a macro is clocked at or after the mean ($report)"
    incr failures
  } else {
    puts "pass: $line"
  }
}

if {$failures > 0} {
  puts "clock_report: $failures failures"
  exit 1
}
puts "clock_report: every macro clock leads the flops' mean arrival and every spare flop is on a tree, at every corner"
