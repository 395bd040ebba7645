# ==============================================================================
# finish.tcl: fill, final checks, DEF, netlist, SPEF and GDS
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 1
set_layers

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage
write_def [env_needed FINAL_DEF]
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells [env_needed FINAL_NETLIST]

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner of both modes
# shares one SPEF.
extract_parasitics -ext_model_file [env_needed RCX_RULES]
write_spef [env_needed FINAL_SPEF]
read_spef [env_needed FINAL_SPEF]
read_port_budgets
report_stage 7_final

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The SRAMs are abstracts without a GDS of their own; a hardened level
# brings its own GDS.
exec [env_needed PYTHON_EXE] $flow_dir/gds.py --top $design --def [env_needed FINAL_DEF] \
  --tech $platform_dir/KLayout/asap7.lyt \
  --lef [env_needed TECH_LEF] {*}[env_needed SC_LEF] {*}[env_needed MACRO_LEFS] \
  --gds {*}[env_needed SC_GDS] {*}[env_or BLOCK_GDS {}] --allow-empty {fake.*} \
  --out [env_needed FINAL_GDS] >@ stdout 2>@ stderr
