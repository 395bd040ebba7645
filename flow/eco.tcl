# ==============================================================================
# eco.tcl: incremental repair of the routed layout
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 1
set_layers
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Misses on the routed wires
# ------------------------------------------------------------------------------

read_extraction before
report_stage 6_eco_before

# A routed layout that meets setup and hold on its extracted wires keeps
# them. The repairs here are judged on global routes, and at the top a
# round on a layout that met timing (+8.2 ps) left it at -14.0 ps once
# routed again.
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
if {$setup_before >= 0.0 && $hold_before >= 0.0} {
  puts "eco: setup and hold met on the routed wires, no repair"
  report_stage 6_eco_after
  save_stage
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The routes are planned again so that the repairs can be timed on them; the
# detailed route then keeps every wire that no change touched.
set setup_margin  0.0
set hold_margin   2.0

# The nets at the macro pins keep their routes. The route stage repaired
# them, and a buffer added here moves their pin access against the ends of
# the banks' M4 supply stripes, where the router cannot close again.
set kept_nets {}
foreach inst [macros] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[is_signal $iterm] && $net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }
}
puts "eco: [llength $kept_nets] nets at macro pins kept"

global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

foreach net $kept_nets {
  $net setDoNotTouch 0
}

detailed_route -output_drc $reports_dir/6_eco_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1

read_extraction after
report_stage 6_eco_after
save_stage
