# ==============================================================================
# clock_slew.tcl: clock-tree slew at every pin, each mode and corner
# ==============================================================================

# Run as given, the script times each mode and corner of the final layout in
# a session of its own, so that no corner's slews mix with another's.

source [file join [file dirname [info script]] common common.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

set level   [check_level]
set modes   [dict create func [level_sdc func] shift [level_sdc shift]]
set corners [dict create slow LIB_FILES fast FAST_LIB_FILES]

# ------------------------------------------------------------------------------
# One mode and corner
# ------------------------------------------------------------------------------

if {[info exists ::env(CLOCK_SLEW_MODE)]} {
  set mode $::env(CLOCK_SLEW_MODE)
  set corner $::env(CLOCK_SLEW_CORNER)
  set database $::env(CLOCK_SLEW_DB)
  set spef [file rootname $database].spef
  foreach file [list $database $spef] {
    if {![file exists $file]} {
      error "no $file"
    }
  }
  read_timed_layout $::env([dict get $corners $corner]) $database [dict get $modes $mode] $spef

  # Every pin of the clock networks: from each clock port through buffers,
  # inverters, gates and muxes, down to the clock pins of flops and macros
  set block [ord::get_db_block]
  set frontier {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend frontier [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set pins {}
  set seen [dict create]
  while {$frontier ne ""} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![$iterm isInputSignal] || [$master isBlock]} {
          continue
        }
        set gate [string match ICG* [$master getName]]
        if {[$master isSequential] && !$gate} {
          continue
        }
        if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins "[$inst getName]/[[$output getMTerm] getName]"
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }

  set worst 0.0
  set worst_pin ""
  set output [open $::env(CLOCK_SLEW_REPORT) w]
  foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin actual_rise_transition_max], [get_property $pin actual_fall_transition_max])}]
    puts $output [format "%-60s %8.2f" $name $slew]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  close $output
  puts [format "result %s %s %d %.2f %s" $mode $corner [llength [lsort -unique $pins]] $worst $worst_pin]
  exit 0
}

# ------------------------------------------------------------------------------
# Every mode and corner
# ------------------------------------------------------------------------------

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/7_final.odb"}]
set report_dir $::env(RESULTS_DIR)/reports/clock_slew
file mkdir $report_dir
puts "check: $database at the $level level"

# The limit is the constraints' own, set_max_transition -clock_path, in ps
set limits [dict create]
dict for {mode sdc} $modes {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match *-clock_path* $arguments]} {
      regexp {(?:^|\s)(\d+(?:\.\d+)?)(?:\s|$)} $arguments -> value
      dict set limits $mode $value
    }
  }
}

set failures 0
dict for {mode sdc} $modes {
  dict for {corner libraries} $corners {
    set report $report_dir/${mode}_$corner.txt
    set result [exec env CLOCK_SLEW_MODE=$mode CLOCK_SLEW_CORNER=$corner \
                  CLOCK_SLEW_DB=$database CLOCK_SLEW_REPORT=$report \
                  [info nameofexecutable] -exit [info script] 2>@ stderr]
    if {![regexp -line {^result (\S+) (\S+) (\d+) ([\d.]+) (\S+)$} $result -> - - count worst pin]} {
      error "no slews for $mode at $corner"
    }
    if {[dict exists $limits $mode]} {
      set limit [dict get $limits $mode]
      if {$worst > $limit} {
        puts [format "FAIL: %s %s: %s at %.2f ps, over the %s ps limit (%s)" $mode $corner $pin $worst $limit $report]
        incr failures
      } else {
        puts [format "pass: %s %s: %d clock pins, slowest %.2f ps at %s, limit %s ps" $mode $corner $count $worst $pin $limit]
      }
    } else {
      puts [format "note: %s %s: %d clock pins, slowest %.2f ps at %s; the constraints set no clock-path limit" \
              $mode $corner $count $worst $pin]
    }
  }
}

if {$failures > 0} {
  puts "clock_slew: $failures mode and corner pairs over the limit"
  exit 1
}
puts "clock_slew: every clock pin within the limit at every mode and corner"
