# ==============================================================================
# common.tcl: settings and helpers shared by the layout stages
# ==============================================================================

# Every path and kit file comes from the environment that make sets up.
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc env_needed {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the layout scripts need $name in the environment"
  }
  return $::env($name)
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set design          [env_or DESIGN_NAME dpd_adapter]
set flow_dir        [file dirname [file normalize [info script]]]
set platform_dir    [env_needed PLATFORM_DIR]
set results_dir     [env_needed RESULTS_DIR]
set reports_dir     [env_or REPORTS_DIR $results_dir/reports]
set sdc_file        [env_needed SDC_FILE]

file mkdir $results_dir $reports_dir
set_thread_count [env_or THREADS 4]

# ------------------------------------------------------------------------------
# Kit cells
# ------------------------------------------------------------------------------

set site_name       asap7sc7p5t
set tap_master      TAPCELL_ASAP7_75t_R
set lockup_master   DLLx1_ASAP7_75t_R
# Each threshold flavour needs fill of its own implant.
set fill_cells      {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Repairs may use SLVT on the paths that miss. Barring it left 33 ps of setup
# open at the lanes' accumulators; with it the routed share is 13%, and
# checks/slvt_share.tcl holds it to the 25% budget.
set repair_dont_use {}

# Technology, cell and macro LEFs
proc read_lefs {} {
  read_lef [env_needed TECH_LEF]
  foreach file [concat [env_needed SC_LEF] [env_needed MACRO_LEFS]] {
    read_lef $file
  }
}

proc read_views {} {
  define_corners slow fast
  foreach file [env_needed LIB_FILES] {
    read_liberty -corner slow $file
  }
  foreach file [env_needed FAST_LIB_FILES] {
    read_liberty -corner fast $file
  }
  read_lefs
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Growth of the synthesized cells through repair that an outline allows for,
# and against which the floorplan check reads a pinned outline's utilization
set repair_allowance 1.10

# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------

# What differs between the lane tile and the top, as settings and procs of
# the same names in flow/level_tile.tcl and flow/level_top.tcl
set level [env_needed LEVEL]
source $flow_dir/level_$level.tcl

# ------------------------------------------------------------------------------
# Timing setup
# ------------------------------------------------------------------------------

proc read_constraints {} {
  global sdc_file repair_dont_use
  set_mode func
  read_sdc $sdc_file
  source [env_needed SETRC_FILE]
  set_dont_use [concat [env_needed DONT_USE_CELLS] $repair_dont_use]
}

# Behind the tree every repair also sees scan shift. Both clocks then run
# from one tester source, so the crossings between them carry hold checks
# that functional mode lacks; without this mode 45 of them missed hold by up
# to 160 ps at sign-off.
proc add_shift_mode {} {
  read_sdc -mode shift [env_needed SHIFT_SDC_FILE]
  define_scene shift_slow -mode shift -liberty [env_needed LIB_FILES]
  define_scene shift_fast -mode shift -liberty [env_needed FAST_LIB_FILES]
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# Stage checkpoints; behind the tree the constraints count port budgets from
# the clock's mean arrival.
proc load_stage {{tree_built 0}} {
  read_views
  read_db [env_needed STAGE_INPUT]
  set ::clock_tree_built $tree_built
  read_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
    add_shift_mode
  }

  # Settings of the layout tool beyond OpenROAD's commands
  if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
    source $::env(LAYOUT_HOOK)
  }
}

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
}

proc save_stage {} {
  write_db [env_needed STAGE_OUTPUT]
}

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc micron {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# Instance name as written in the RTL, without the netlist's escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# Register name without the suffix that synthesis gives a flop
proc register_name {inst} {
  regsub {\$_[A-Za-z0-9_]+$} [plain_name $inst] {} name
  regsub {_reg(\[\d+\])?$} $name {\1} name
  return $name
}

# Spare and revision cells, by instance name
proc is_spare {inst} {
  return [string match {spare\[*\].u_group.*} [plain_name $inst]]
}

proc is_revision {inst} {
  return [string match {u_registers.u_revision.*} [plain_name $inst]]
}

# The spare flops are no registers of the design: scan and the tree's
# offsets leave them out.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master getType] eq "CORE"
                && ![string match ICG* [$master getName]]
                && ![string match DLL* [$master getName]]
                && ![is_spare $inst]}]
}

proc registers {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[is_register $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc macros {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc macros_of {master} {
  set found {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [plain_name $inst] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc is_signal {iterm} {
  return [expr {[$iterm getSigType] ni {POWER GROUND}}]
}

# Output pins on a net
proc net_drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# A cell of one input and one output, which in the kit is a buffer or an
# inverter of some kind (BUF, INV, CKINVDC, HB)
proc is_buffer_or_inverter {master} {
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Clock port behind a register's clock pin, through clock gates, buffers and
# inverters; an odd count of inverters marks the falling edge
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return "[[lindex $bterms 0] getName][expr {$inverted ? {~} : {}}]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![is_buffer_or_inverter [$driver getMaster]]} {
      break
    }
    if {[string match *INV* $master_name]} {
      set inverted [expr {!$inverted}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "no clock port found for [plain_name $inst]"
}

# Routed parasitics into the timer at both corners, through a SPEF in the
# stage's report folder
proc read_extraction {name} {
  global reports_dir
  extract_parasitics -ext_model_file [env_needed RCX_RULES]
  write_spef $reports_dir/$name.spef
  # One set of extraction rules serves every corner and both modes' scenes
  read_spef $reports_dir/$name.spef
  read_port_budgets
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read before any wires, the
# pick fell on a register 12.6 ps (and on another layout 30 ps) later at SS
# than the one that sign-off and flat timing pick with the wires, so output
# setup looked that much better and input hold too, and hold repair padded
# the outputs. Both modes are read again once the wires are known.
proc read_port_budgets {} {
  global sdc_file
  set_mode func
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set_mode shift
  read_sdc -mode shift [env_needed SHIFT_SDC_FILE]
  set_propagated_clock [all_clocks]
  set_mode func
}

# Repair timed on the extracted wires of a routed layout, then routed again
# and extracted. Repairs timed on global routes missed by up to 10 ps once
# routed (the clock wires alone arrived 9 to 75 ps earlier when extracted,
# so skew moved by up to 66 ps). Here the untouched nets keep their
# extracted values and only the new and changed nets are estimated.
# Returns 1 if the layout was changed.
proc repair_routed {name setup_margin hold_margin} {
  global signal_layers reports_dir
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$setup >= $setup_margin && $hold >= $hold_margin} {
    puts [format "%s: setup %.1f ps and hold %.1f ps met on the extracted wires, no repair" $name $setup $hold]
    return 0
  }
  global_route -start_incremental
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports_dir/${name}_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -verbose 1
  read_extraction $name
  return 1
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_stage {name} {
  global reports_dir
  set file $reports_dir/$name.rpt
  report_worst_slack -max -digits 1 > $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $file
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [format "stage %s: setup %.1f ps, hold %.1f ps, tns %.1f ps" $name \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
          [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
