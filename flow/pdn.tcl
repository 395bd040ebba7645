# ==============================================================================
# pdn.tcl: power grid from M1 rails to M7 supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The deck wants 45 nm between V6 cuts, where the generated arrays leave 34.
set v6_cut_pitch {0.08 0.08}

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.8 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macros' supply pins are M4 stripes across their width; M5 straps take
# them up to the M6 and M7 straps of the core.
set macro_cells {}
foreach inst [macros] {
  lappend macro_cells [[$inst getMaster] getName]
}

# The grid's halo stops at the macros' north and south faces, so that the
# core straps reach the rails of the rows next to them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_cells] \
  -halo {1.0 0.0 1.0 0.0}
add_pdn_stripe  -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.600
add_pdn_stripe  -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen
