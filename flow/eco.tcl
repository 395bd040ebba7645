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

# The route stage already repairs on its extracted wires, so this round
# finds work only where that one left some. An earlier round that timed its
# repairs on global routes took a met layout from +8.2 to -14.0 ps.
repair_routed 6_eco 0.0 2.0
report_stage 6_eco_after
save_stage
