# ==============================================================================
# route.tcl: global route, repair on its wires, detailed route
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 1
set_layers
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

global_route -congestion_report_file $reports_dir/5_route_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
read_port_budgets
report_stage 5_global_route

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

set setup_margin  5.0
set hold_margin   5.0

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage 5_global_route_repaired

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set route_arguments [list -bottom_routing_layer [lindex $signal_layers 0] \
                           -top_routing_layer [lindex $signal_layers end] -verbose 1]
detailed_route -output_drc $reports_dir/5_route_drc_covered.rpt {*}$route_arguments

# The M4 covers over the register files' edges guided the router to their
# pins; without them a second pass checks the wires and mends what it finds.
foreach obstruction [[block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M4"} {
    odb::dbObstruction_destroy $obstruction
  }
}
detailed_route -output_drc $reports_dir/5_route_drc.rpt {*}$route_arguments

# ------------------------------------------------------------------------------
# Repair on the extracted wires
# ------------------------------------------------------------------------------

read_extraction 5_route_extracted
report_stage 5_route_extracted
if {[repair_routed 5_route_repaired $routed_setup_margin 3.0]} {
  file copy -force $reports_dir/5_route_repaired_drc.rpt $reports_dir/5_route_drc.rpt
}
report_stage 5_route

save_stage
