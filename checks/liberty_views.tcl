# ==============================================================================
# liberty_views.tcl: Liberty views of each corner against flat timing
# ==============================================================================

# Run as given, the script measures named port arcs at each corner twice, in
# sessions of their own: on the routed block with its parasitics, and on the
# corner's Liberty view alone. Both are read without port drivers, as the
# views were written, so an input arc starts at a zero slew.

# The output arcs are read from the view at the constraints' 4 fF load
# between its table points, and derated as a whole where flat timing derates
# each cell and net, which is worth up to about 1 ps. The tolerance is a
# quarter of the 8 ps hold uncertainty. Another corner's view misses most
# of these arcs by 14 ps or more.
set tolerance 2.0

source [file join [file dirname [info script]] common common.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

set level  [check_level]
set design $::env(DESIGN_NAME)

# Port, kind and related clock of each arc, and the clock ports, at each level
set level_arcs {
  tile {
    bcast_q[5]      setup  clk_core
    bcast_q[5]      hold   clk_core
    seq_p1_valid    setup  clk_core
    seq_p1_valid    hold   clk_core
    v_mant[3]       setup  clk_core
    v_mant[3]       hold   clk_core
    lane_g[7]       late   clk_core
    lane_g[7]       early  clk_core
    lane_alpha[3]   late   clk_core
    lane_alpha[3]   early  clk_core
  }
  top {
    cap_data[5]     setup  clk_core
    cap_data[5]     hold   clk_core
    tdd_tx_strobe   setup  clk_core
    tdd_tx_strobe   hold   clk_core
    hwdata[3]       setup  clk_fabric
    hwdata[3]       hold   clk_fabric
    coef_data[7]    late   clk_core
    coef_data[7]    early  clk_core
    hrdata[3]       late   clk_fabric
    hrdata[3]       early  clk_fabric
  }
}
set level_clocks {
  tile {clk_core clk_core}
  top  {clk_core clk_core clk_fabric hclk}
}
set arcs       [dict get $level_arcs $level]
set clocks     [dict get $level_clocks $level]
set arc_names  {setup "setup" hold "hold" late "clock to output, late" early "clock to output, early"}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Arc of one port and data edge, in ps, from the paths that the timer finds.
# An input arc is the setup or hold constraint that a register behind the
# port puts on the port, against the clock at its port. An output arc is the
# delay from the clock port's edge to the port.
proc measure_arc {port kind clock edge} {
  set object [get_ports $port]
  switch $kind {
    setup   { set ends [find_timing_paths -${edge}_from $object -path_delay max -group_path_count 100 -endpoint_path_count 10] }
    hold    { set ends [find_timing_paths -${edge}_from $object -path_delay min -group_path_count 100 -endpoint_path_count 10] }
    late    { set ends [find_timing_paths -${edge}_to $object -path_delay max -group_path_count 100 -endpoint_path_count 10] }
    early   { set ends [find_timing_paths -${edge}_to $object -path_delay min -group_path_count 100 -endpoint_path_count 10] }
  }
  set values {}
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set path [$end path]
    switch $kind {
      setup {
        if {[get_name [$end endpoint_clock]] ne $clock} { continue }
        set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
        lappend values [ps [expr {$delay + [$end margin] - [$end target_clk_delay] - [$end check_crpr]}]]
      }
      hold {
        if {[get_name [$end endpoint_clock]] ne $clock} { continue }
        set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
        lappend values [ps [expr {[$end target_clk_delay] + [$end margin] + [$end check_crpr] - $delay}]]
      }
      late - early {
        set source [$end startpoint_clock]
        if {[get_name $source] ne $clock} { continue }
        lappend values [ps [expr {[$path arrival] - [lindex [$source waveform] 0]}]]
      }
    }
  }
  if {$values eq ""} {
    error "no timed path for $kind at $port ($edge)"
  }
  return [expr {$kind eq "early" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
}

proc measure_all {} {
  global arcs
  foreach {port kind clock} $arcs {
    foreach edge {rise fall} {
      puts [format "arc %s %s %s %.3f" $port $kind $edge [measure_arc $port $kind $clock $edge]]
    }
  }
}

proc file_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# ------------------------------------------------------------------------------
# Flat session: the routed block at one corner
# ------------------------------------------------------------------------------

if {[info exists ::env(LIBERTY_VIEWS_SESSION)] && $::env(LIBERTY_VIEWS_SESSION) eq "flat"} {
  read_timed_layout $::env($::env(LIBERTY_VIEWS_LIBS)) $::env(LIBERTY_VIEWS_DB) $::env(LIBERTY_VIEWS_SDC) \
    $::env(LIBERTY_VIEWS_SPEF)
  measure_all
  exit 0
}

# ------------------------------------------------------------------------------
# View session: the corner's Liberty view in a one-instance top
# ------------------------------------------------------------------------------

if {[info exists ::env(LIBERTY_VIEWS_SESSION)] && $::env(LIBERTY_VIEWS_SESSION) eq "view"} {
  set liberty $::env(LIBERTY_VIEWS_VIEW)
  read_liberty $liberty

  # Buses of the view, from its own type groups
  set ranges [dict create]
  foreach {- name from to} [regexp -all -inline {type \("(\w+)"\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} [file_text $liberty]] {
    dict set ranges $name "\[$from:$to\]"
  }

  set directions [dict create]
  foreach {clock port} $clocks {
    dict set directions $port input
  }
  foreach {port kind clock} $arcs {
    regsub {\[\d+\]$} $port {} base
    dict set directions $base [expr {$kind in {setup hold} ? "input" : "output"}]
  }
  set ports [lsort [dict keys $directions]]
  set declarations {}
  set connections {}
  foreach port $ports {
    set direction [dict get $directions $port]
    set range [expr {[dict exists $ranges $port] ? "[dict get $ranges $port] " : ""}]
    lappend declarations "  $direction $range$port;"
    lappend connections "    .$port\($port\)"
  }
  set top $::env(LIBERTY_VIEWS_TOP)
  set handle [open $top w]
  puts $handle "module ${design}_view_top ([join $ports {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $design u_block (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle
  read_verilog $top
  link_design ${design}_view_top

  # Clocks at the ports, propagated so that the view's own insertion delay
  # stays in its arcs, and the views' own output load
  set periods {clk_core 678.168 clk_fabric 2500}
  foreach {clock port} $clocks {
    create_clock -name $clock -period [dict get $periods $clock] [get_ports $port]
  }
  set_propagated_clock [all_clocks]

  # The view's setup and hold constraints already carry the derates of the
  # constraints it was written from, but its delays do not. The chip derates
  # the block's instance as every other cell, so the session does too.
  foreach {side factor kind} $::env(LIBERTY_VIEWS_DERATES) {
    set_timing_derate $side $factor $kind
  }
  foreach {port kind clock} $arcs {
    if {$kind in {setup hold}} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load $::env(LIBERTY_VIEWS_LOAD) [get_ports $port]
    }
  }
  measure_all
  exit 0
}

# ------------------------------------------------------------------------------
# Every corner
# ------------------------------------------------------------------------------

set results_dir $::env(RESULTS_DIR)
set views_dir [file join $results_dir views]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results_dir/7_final.odb"}]
set spef [file rootname $database].spef
set view_sdc [expr {[info exists ::env(CHECK_VIEW_SDC)] ? $::env(CHECK_VIEW_SDC) : "$results_dir/${design}_view.sdc"}]
set report_dir $results_dir/reports/liberty_views
file mkdir $report_dir
puts "check: $database and the views of $design at the $level level"

# The views of every corner that the levels hand on
set corners [dict create]
foreach {corner libraries} {ss LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES} {
  set variable CHECK_LIB_[string toupper $corner]
  set liberty [expr {[info exists ::env($variable)] ? $::env($variable) : "$views_dir/${design}_$corner.lib"}]
  dict set corners $corner [list $libraries $liberty]
}
foreach file [list $database $spef $view_sdc {*}[lmap {corner pair} $corners { lindex $pair 1 }]] {
  if {![file exists $file]} {
    error "no $file"
  }
}
set sdc_text [file_text $view_sdc]
if {[regexp -line {^\s*set_driving_cell} $sdc_text]} {
  error "$view_sdc sets port drivers, which the views are written without"
}
if {![regexp -line {^\s*set_load\s+(\S+)\s+\[all_outputs\]} $sdc_text -> load]} {
  error "$view_sdc sets no load on the outputs"
}
set derates {}
foreach {- side factor kind} [regexp -all -inline -line {^\s*set_timing_derate\s+(-early|-late)\s+([\d.]+)\s+(-cell_delay|-net_delay)\s*$} $sdc_text] {
  lappend derates $side $factor $kind
}
if {[llength $derates] != 12} {
  error "$view_sdc sets no early and late derates on cells and nets"
}

proc session {kind arguments} {
  set output [exec env LIBERTY_VIEWS_SESSION=$kind {*}$arguments \
                [info nameofexecutable] -exit -no_splash [info script] 2>@1]
  set values [dict create]
  foreach line [split $output \n] {
    if {[regexp {^arc (\S+) (\S+) (\S+) (-?[\d.]+)$} $line -> port kind edge value]} {
      dict set values "$port $kind $edge" $value
    }
  }
  return $values
}

set failures 0
set rows {}
dict for {corner pair} $corners {
  lassign $pair libraries liberty
  set flat [session flat [list LIBERTY_VIEWS_LIBS=$libraries LIBERTY_VIEWS_DB=$database \
                            LIBERTY_VIEWS_SPEF=$spef LIBERTY_VIEWS_SDC=$view_sdc]]
  set view [session view [list LIBERTY_VIEWS_VIEW=$liberty LIBERTY_VIEWS_LOAD=$load LIBERTY_VIEWS_DERATES=$derates \
                            LIBERTY_VIEWS_TOP=$report_dir/top_$corner.v]]
  foreach {port kind clock} $arcs {
    foreach edge {rise fall} {
      set key "$port $kind $edge"
      foreach {session values} [list flat $flat view $view] {
        if {![dict exists $values $key]} {
          error "the $session session at $corner gave no value for $key"
        }
      }
      set liberty_value [dict get $view $key]
      set flat_value [dict get $flat $key]
      set difference [expr {$liberty_value - $flat_value}]
      set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failures
      }
      lappend rows [format "%-14s %-24s %-4s %-6s %10.2f %10.2f %8.2f  %s" $port \
                      [dict get $arc_names $kind] $edge [string toupper $corner] \
                      $liberty_value $flat_value $difference $verdict]
    }
  }
}

set header [format "%-14s %-24s %-4s %-6s %10s %10s %8s" port arc edge corner liberty flat diff]
set handle [open $report_dir/arcs.txt w]
puts $handle $header
puts $handle [join $rows \n]
close $handle
puts $header
puts [join $rows \n]

if {$failures > 0} {
  puts "liberty_views: $failures arcs differ from flat timing by more than $tolerance ps"
  exit 1
}
puts "liberty_views: [llength $rows] arcs within $tolerance ps of flat timing at SS, TT and FF"
