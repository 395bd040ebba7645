# ==============================================================================
# ci_revision.tcl: revision cells and the ID version they set
# ==============================================================================

set bits        8
set pair_reach  2.0
set load_reach  10.0
set high_master TIEHIx1_ASAP7_75t_R
set low_master  TIELOx1_ASAP7_75t_R
set prefix      u_registers.u_revision

source [file join [file dirname [info script]] common common.tcl]
serve_levels ci_revision top
source [file join [file dirname [info script]] .. flow common.tcl]

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

set database [latest_layout]
read_lefs
read_db $database
set block [ord::get_db_block]
puts "check: $database"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2.0}]] [micron [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# ------------------------------------------------------------------------------
# 1. Cells
# ------------------------------------------------------------------------------

set cells [dict create]
set nets [dict create]
foreach inst [$block getInsts] {
  if {[string match $prefix.* [plain_name $inst]]} {
    dict set cells [plain_name $inst] $inst
  }
}
foreach net [$block getNets] {
  if {[regexp {^u_registers\.u_revision\.version\[(\d+)\]$} [plain_name $net] -> bit]} {
    dict set nets $bit $net
  }
}

set findings {}
for {set bit 0} {$bit < $bits} {incr bit} {
  foreach {side master} [list hi $high_master lo $low_master] {
    set name $prefix.u_bit${bit}_$side
    if {![dict exists $cells $name]} {
      lappend findings "$name is missing"
    } elseif {[[[dict get $cells $name] getMaster] getName] ne $master} {
      lappend findings "$name is [[[dict get $cells $name] getMaster] getName], not $master"
    } elseif {![[dict get $cells $name] isPlaced]} {
      lappend findings "$name is not placed"
    }
  }
}
verdict $findings "[expr {2 * $bits}] revision cells present, $high_master and $low_master in pairs"

# ------------------------------------------------------------------------------
# 2. Bit nets
# ------------------------------------------------------------------------------

# Bit value from the cell that drives its net, or nothing where that fails
set version {}
set bit_loads [dict create]
set findings {}
for {set bit 0} {$bit < $bits} {incr bit} {
  set value ""
  if {![dict exists $nets $bit]} {
    lappend findings "net $prefix.version\[$bit\] is missing"
  } else {
    set net [dict get $nets $bit]
    set sources {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend sources $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $sources] != 1} {
      lappend findings "version\[$bit\] has [llength $sources] drivers"
    } else {
      set source [lindex $sources 0]
      set driver [plain_name [$source getInst]]
      set pin [[$source getMTerm] getName]
      if {"$driver/$pin" eq "$prefix.u_bit${bit}_hi/H"} {
        set value 1
      } elseif {"$driver/$pin" eq "$prefix.u_bit${bit}_lo/L"} {
        set value 0
      } else {
        lappend findings "version\[$bit\] is driven by $driver/$pin, not by its own pair"
      }
    }
    if {$loads eq ""} {
      lappend findings "version\[$bit\] has no load"
    }
    # An inverter that reads the bit is logic of the ID read like any gate,
    # and a metal change of the pair flips it too; a buffer would be a
    # repair's cell on the bit's net.
    foreach load $loads {
      set master [[$load getInst] getMaster]
      if {[is_buffer_or_inverter $master] && ![string match INV* [$master getName]]} {
        lappend findings "version\[$bit\] goes through the [$master getName] [plain_name [$load getInst]]"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend findings "version\[$bit\] reaches a port"
    }
    dict set bit_loads $bit $loads
  }

  # The other cell of the pair stays unloaded
  if {$value ne ""} {
    set other [expr {$value ? "$prefix.u_bit${bit}_lo" : "$prefix.u_bit${bit}_hi"}]
    set pin [expr {$value ? "L" : "H"}]
    if {[dict exists $cells $other]} {
      set iterm [[dict get $cells $other] findITerm $pin]
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [other_pins $net $iterm]] > 0 || [llength [$net getBTerms]] > 0)} {
        lappend findings "$other/$pin is loaded (net [plain_name $net])"
        set value ""
      }
    }
  }
  lappend version $value
}
verdict $findings "every version bit driven directly by one cell of its pair, the other cell unloaded"

# ------------------------------------------------------------------------------
# 3. Version against the testbench's ID
# ------------------------------------------------------------------------------

# The testbench is the one that the build's design description names, which
# in the build of a fix is the patched copy.
set root [file normalize [file join [file dirname [info script]] ..]]
set design_json [env_or DESIGN_JSON design.json]
set id ""
set bench ""
set bench_files {}
if {[catch {exec python3 -c {import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))} \
              [file join $root $design_json]} listed]} {
  fail "no testbench files read from $design_json: $listed"
} else {
  set bench_files [split $listed "\n"]
}
set found {}
foreach file $bench_files {
  if {[catch {open [file join $root $file]} handle]} {
    fail "testbench file $file of $design_json: $handle"
    continue
  }
  set text [read $handle]
  close $handle
  foreach {match digits} [regexp -all -inline {localparam\s+logic\s+\[31:0\]\s+ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;} $text] {
    lappend found $file [expr {"0x[string map {_ {}} $digits]"}]
  }
}
if {[llength $found] == 2} {
  lassign $found bench id
} else {
  fail "[expr {[llength $found] / 2}] ID_VALUE parameters in the testbench files of $design_json, not one"
}
if {$id eq ""} {
  puts "  version not compared"
} elseif {"" in $version} {
  fail [format "version not set by the layout (bits 7 to 0: %s), testbench ID 0x%08X in %s" \
          [join [lmap value [lreverse $version] { expr {$value eq "" ? "?" : $value} }] ""] $id $bench]
} else {
  set layout_version 0
  for {set bit 0} {$bit < $bits} {incr bit} {
    incr layout_version [expr {[lindex $version $bit] << $bit}]
  }
  set bench_version [expr {($id >> 8) & 0xFF}]
  set report [format "layout version 0x%02X, testbench ID 0x%08X (version 0x%02X) in %s" $layout_version $id $bench_version $bench]
  if {$layout_version != $bench_version} {
    fail $report
  } else {
    pass $report
  }
}

# ------------------------------------------------------------------------------
# 4. Placement
# ------------------------------------------------------------------------------

set findings {}
set pair_worst 0.0
set load_worst 0.0
for {set bit 0} {$bit < $bits} {incr bit} {
  set high $prefix.u_bit${bit}_hi
  set low $prefix.u_bit${bit}_lo
  if {![dict exists $cells $high] || ![dict exists $cells $low]} {
    lappend findings "bit $bit: pair incomplete"
    continue
  }
  set high_centre [centre [dict get $cells $high]]
  set low_centre [centre [dict get $cells $low]]
  set pair_centre [list [expr {([lindex $high_centre 0] + [lindex $low_centre 0]) / 2}] \
                        [expr {([lindex $high_centre 1] + [lindex $low_centre 1]) / 2}]]
  set apart [manhattan $high_centre $low_centre]
  set nearest ""
  if {[dict exists $bit_loads $bit]} {
    foreach load [dict get $bit_loads $bit] {
      set distance [manhattan $pair_centre [centre [$load getInst]]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  puts [format "bit %d: pair at (%.2f, %.2f), cells %.2f um apart, nearest load %s" $bit {*}$pair_centre $apart \
          [expr {$nearest eq "" ? "none" : [format "%.2f um" $nearest]}]]
  set pair_worst [expr {max($pair_worst, $apart)}]
  if {$apart > $pair_reach} {
    lappend findings [format "bit %d: cells %.2f um apart" $bit $apart]
  }
  if {$nearest eq ""} {
    lappend findings "bit $bit: no load to measure from"
  } else {
    set load_worst [expr {max($load_worst, $nearest)}]
    if {$nearest > $load_reach} {
      lappend findings [format "bit %d: nearest load %.2f um away" $bit $nearest]
    }
  }
}
verdict $findings "pairs within $pair_reach um, each within $load_reach um of a load of its bit" \
  [format "largest %.2f um and %.2f um" $pair_worst $load_worst]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
  puts "ci_revision: $failures failures"
  exit 1
}
puts "ci_revision: every revision pair in place, version matches the ID"
