# ============================================================================
# write_def.tcl: DEF of a layout database, for sign-off
# ============================================================================

foreach library $::env(LIB_FILES) {
  read_liberty $library
}

read_db $::env(DATABASE)
write_def $::env(DEF_OUTPUT)
