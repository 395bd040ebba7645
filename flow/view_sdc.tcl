# ==============================================================================
# view_sdc.tcl: one mode's constraints with port delays as numbers
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] view_common.tcl]

set mode        [env_needed VIEW_MODE]
set corner      [string tolower [env_needed VIEW_CORNER]]
set working_sdc [env_needed VIEW_WORKING_SDC]
set view_sdc    [env_needed VIEW_SDC_OUTPUT]
set tolerance   0.01

proc read_layout {} {
  read_final_layout [env_needed VIEW_LIB_FILES]
  read_spef [env_needed VIEW_SPEF]
}

# A load that the constraints set after the parasitics is timed only once
# they are read again.
proc read_timing {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef [env_needed VIEW_SPEF]
}

# Worst setup and hold slack at every port, in ps
proc port_slacks {} {
  set slacks [dict create]
  foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
    dict set slacks $port [list [get_property [get_ports $port] slack_max] [get_property [get_ports $port] slack_min]]
  }
  foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
    dict set slacks $port [list [get_property [get_ports $port] slack_max] [get_property [get_ports $port] slack_min]]
  }
  return $slacks
}

proc write_slacks {file slacks} {
  set handle [open $file w]
  dict for {port pair} $slacks {
    puts $handle "$port [join $pair { }]"
  }
  close $handle
}

# ------------------------------------------------------------------------------
# Check session: the view constraints alone
# ------------------------------------------------------------------------------

# The parent session runs this script again with VIEW_SDC_SLACKS set. It reads
# the written view without the sign-off helper and writes its port slacks.
if {[info exists ::env(VIEW_SDC_SLACKS)]} {
  read_layout
  if {[info commands at_mean_arrival] ne ""} {
    error "the helper is loaded before the view is read"
  }
  puts "view_sdc: reading $view_sdc"
  read_timing $view_sdc
  puts "view_sdc: read $view_sdc"
  if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    error "$view_sdc loads the helper"
  }
  write_slacks $::env(VIEW_SDC_SLACKS) [port_slacks]
  exit 0
}

# ------------------------------------------------------------------------------
# Working constraints on the final layout
# ------------------------------------------------------------------------------

read_layout
read_timing $working_sdc

set handle [open $working_sdc]
set lines [split [read -nonewline $handle] \n]
close $handle

# Clock and reference register behind each at_mean_arrival in the constraints
set references [dict create]
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    set words [set ::$variable]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      error "at_mean_arrival $clock gave no reference register: $words"
    }
    set pin [lindex $words [expr {$index + 1}]]
    set vertex [lindex [$pin vertices] 0]
    set early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
    set late  [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
    dict set references $variable [dict create clock $clock pin [get_full_name $pin] early $early late $late]
    puts [format "view_sdc: %s %s reference %s, early %.3f ps, late %.3f ps" \
            $mode $corner [get_full_name $pin] $early $late]
  }
}
if {[dict size $references] == 0} {
  error "$working_sdc calls at_mean_arrival nowhere"
}

# Reconvergence credit of a port's worst path, in ps; zero where no path is
# timed through the port
proc port_credit {port direction min_max} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $min_max]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $min_max]
  }
  if {$ends eq ""} {
    return 0.0
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return [sta::time_sta_ui [$worst check_crpr]]
}

# ------------------------------------------------------------------------------
# View constraints
# ------------------------------------------------------------------------------

# An input delay from a reference register counts from its late arrival for
# setup and its early one for hold, an output delay the other way round. The
# timer also credits the clock path that the port's register shares with the
# reference register, so each number takes that credit too.
proc plain_delay {command min_max budget reference credit} {
  set side [expr {($command eq "set_input_delay") == ($min_max eq "max") ? "late" : "early"}]
  set arrival [dict get $reference $side]
  if {$command eq "set_input_delay"} {
    return [expr {$budget + $arrival - $credit}]
  }
  return [expr {$budget - $arrival - $credit}]
}

# Port list of one command, wrapped
proc port_list {ports} {
  set text ""
  set line ""
  foreach port $ports {
    if {[string length "$line $port"] > 60 && $line ne ""} {
      append text "$line \\\n    "
      set line ""
    }
    set line [string trim "$line $port"]
  }
  return "\[get_ports {$text$line}\]"
}

set mode_names  [dict create func functional shift "scan shift"]
set banner_rule [string repeat = 78]
set output [list \
  "# $banner_rule" \
  "# [file tail $view_sdc]: [dict get $mode_names $mode] mode constraints at [string toupper $corner], ps and fF" \
  "# $banner_rule" \
  "" \
  "# Written by flow/view_sdc.tcl from $working_sdc and the final layout." \
  "# The port delays are numbers for this layout and corner; do not edit."]

# The working banner gives way to the one above
set start 0
while {$start < [llength $lines] && [string match "#*" [lindex $lines $start]]} {
  incr start
}

set written_delays 0
foreach line [lrange $lines $start end] {
  if {[string index $line end] eq "\\"} {
    error "$working_sdc continues a line, which this script does not read"
  }
  if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
    if {[file tail $file] ne "sdc.tcl"} {
      error "$working_sdc sources $file, which the view cannot carry"
    }
    lappend output \
      "# Each budget adds the clock's arrival at the register nearest its mean," \
      "# late for input setup and output hold, early for input hold and output" \
      "# setup. An output delay also takes the reconvergence credit of the clock" \
      "# path that its register shares with that register."
    foreach variable [dict keys $references] {
      set reference [dict get $references $variable]
      lappend output [format "#   %s %.3f ps early, %.3f ps late, %s" [dict get $reference clock] \
                        [dict get $reference early] [dict get $reference late] [file dirname [dict get $reference pin]]]
    }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $line]} {
    continue
  }
  if {$line eq "" && [lindex $output end] eq ""} {
    continue
  }
  if {[regexp {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+?)\s*$} \
         $line -> command variable min_max budget objects]} {
    if {![dict exists $references $variable]} {
      error "no reference for \$$variable in: $line"
    }
    set reference [dict get $references $variable]
    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
    set groups [dict create]
    foreach port [uplevel #0 [list subst $objects]] {
      set name [get_full_name $port]
      set value [format %.3f [plain_delay $command $min_max $budget $reference \
                                [port_credit $name $direction $min_max]]]
      dict lappend groups $value $name
      incr written_delays
    }
    if {[dict size $groups] == 1} {
      lappend output "[format %-16s $command] -clock [dict get $reference clock] -$min_max [lindex [dict keys $groups] 0] $objects"
    } else {
      foreach value [lsort -real [dict keys $groups]] {
        lappend output "[format %-16s $command] -clock [dict get $reference clock] -$min_max $value [port_list [lsort -dictionary [dict get $groups $value]]]"
      }
    }
    continue
  }
  if {[string match {*at_mean_arrival*} $line] || [string match {*\{\*\}\$*} $line]} {
    error "line of $working_sdc that this script does not read: $line"
  }
  lappend output $line
}
if {$written_delays == 0} {
  error "no port delay of $working_sdc counts from a reference register"
}

file mkdir [file dirname $view_sdc]
set handle [open $view_sdc w]
puts $handle [join $output \n]
close $handle

# ------------------------------------------------------------------------------
# Same port slacks from the view alone
# ------------------------------------------------------------------------------

set working_slacks [port_slacks]
write_slacks $reports_dir/working_slacks.txt $working_slacks

set ::env(VIEW_SDC_SLACKS) $reports_dir/view_slacks.txt
file delete $::env(VIEW_SDC_SLACKS)
set session [exec [info nameofexecutable] -exit -no_splash [info script] 2>@1]
unset ::env(VIEW_SDC_SLACKS)
set handle [open $reports_dir/view_session.log w]
puts $handle $session
close $handle

# The timer warns where a hardened block's Liberty model cannot tell pins
# that one net drives, or that ties hold, from independent ones. That is a
# limit of the block's model, which flat timing covers, and not of the
# view's constraints, so the warnings that VIEW_NOTED_WARNINGS names are
# only noted.
set noted_warnings [env_or VIEW_NOTED_WARNINGS {}]
set failures 0
if {![regexp {view_sdc: reading [^\n]*\n(.*)view_sdc: read } $session -> reading]} {
  error "the check session did not read $view_sdc, see $reports_dir/view_session.log"
}
foreach line [split $reading \n] {
  set noted 0
  foreach code $noted_warnings {
    if {[string match "*WARNING $code\]*" $line]} {
      set noted 1
    }
  }
  if {$noted} {
    puts "view_sdc: note: reading the view: $line"
    continue
  }
  if {[regexp {WARNING|ERROR|[Ww]arning|[Ee]rror} $line]} {
    puts "view_sdc: FAIL: reading the view: $line"
    incr failures
  }
}

set view_slacks [dict create]
set handle [open $reports_dir/view_slacks.txt]
foreach line [split [read -nonewline $handle] \n] {
  dict set view_slacks [lindex $line 0] [lrange $line 1 2]
}
close $handle

proc slack_difference {working view} {
  if {$working eq $view} {
    return 0.0
  }
  if {![string is double -strict $working] || ![string is double -strict $view]} {
    return INF
  }
  return [expr {abs($working - $view)}]
}

set report [open $reports_dir/port_slacks.txt w]
puts $report [format "%-20s %12s %12s %12s %12s" port setup_working setup_view hold_working hold_view]
set worst 0.0
dict for {port pair} $working_slacks {
  if {![dict exists $view_slacks $port]} {
    puts "view_sdc: FAIL: no slack of $port from the view"
    incr failures
    continue
  }
  lassign $pair setup hold
  lassign [dict get $view_slacks $port] view_setup view_hold
  puts $report [format "%-20s %12s %12s %12s %12s" $port $setup $view_setup $hold $view_hold]
  foreach {a b kind} [list $setup $view_setup setup $hold $view_hold hold] {
    set difference [slack_difference $a $b]
    if {$difference eq "INF" || $difference > $tolerance} {
      puts "view_sdc: FAIL: $port $kind slack $a ps with the working constraints, $b ps with the view"
      incr failures
    } else {
      set worst [expr {max($worst, $difference)}]
    }
  }
}
close $report

foreach port {cap_data[5] tdd_tx_strobe hwdata[3] haddr[2] coef_data[7] hrdata[3] scan_in[0] scan_out[0]} {
  if {[dict exists $working_slacks $port]} {
    lassign [dict get $working_slacks $port] setup hold
    lassign [dict get $view_slacks $port] view_setup view_hold
    puts [format "view_sdc: %s %s %-14s setup %s / %s ps, hold %s / %s ps (working / view)" \
            $mode $corner $port $setup $view_setup $hold $view_hold]
  }
}

if {$failures > 0} {
  file delete $view_sdc
  error "$view_sdc: $failures port slacks or warnings differ from the working constraints"
}
puts [format "view_sdc: %s %s: %d ports, %d port delays written, slacks within %.4f ps of the working constraints (tolerance %.2f ps), read without warnings" \
        $mode $corner [dict size $working_slacks] $written_delays $worst $tolerance]
