# ============================================================================
# synth.tcl: gatesyn synthesis of the block, SS corner
# ============================================================================

# The make include passes every input and output by environment variable.
foreach name {SYNTH_TOP SYNTH_RTL SYNTH_SDC SYNTH_LIBS SYNTH_LEFS SYNTH_DONT_USE
              SYNTH_THREADS SYNTH_NETLIST SYNTH_REPORTS SYNTH_STAGES SYNTH_LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "synth.tcl: $name is not set"
    exit 1
  }
}

set top     $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the units (ps, fF), and the macros come last.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}

foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# The leakier flavours cost more area by this share, to hold the SLVT count.
if {[info exists ::env(SYNTH_LEAK_PRICE)] && $::env(SYNTH_LEAK_PRICE) ne ""} {
  set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that sign-off and equivalence
# pair them with the RTL, and constant or equal registers are not merged.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

# Clock gates of the wrappers, kept also where always enabled
set clock_gates [get_cells -quiet *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Spare groups and revision cells drive nothing, and the version nets carry
# constants, so without dont_touch their cells are removed and the version
# folds into the read logic.
set spare_groups [get_cells -quiet spare*.u_group]
set revision [get_cells -quiet *u_revision]
set version_nets [get_nets -quiet *u_registers.u_revision.version*]
puts "synth.tcl: [llength $spare_groups] spare groups, [llength $revision] revision blocks, [llength $version_nets] version nets"

# The revision cells stand at the top level only.
set revision_blocks [expr {$::env(SYNTH_LEVEL) eq "top" ? 1 : 0}]
if {![llength $spare_groups] || [llength $revision] != $revision_blocks
    || [llength $version_nets] != 8 * $revision_blocks} {
  puts stderr "synth.tcl: spare groups, the revision block or the version nets not found"
  exit 1
}
set_dont_touch $spare_groups
set_dont_touch $revision
set_dont_touch $version_nets

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Register clock gating
# ----------------------------------------------------------------------------

# Registers that load under one enable, eight bits or more, are gated by the
# kit's clock gate in place of their hold multiplexers. The port registers,
# whose clock arrival sets the port budgets, stay ungated, and so do the
# synchronizers, the registers on both sides of the register bus crossing and
# the bus slave, whose structure the crossing check reads. The spare flops
# are under dont_touch.
set register_gate ICGx4_ASAP7_75t_R
unset_dont_use $register_gate

set ungated_registers [dict get {
  tile {rst_n_q u_lane.bank_rd_addr_q u_lane.bank_rd_en_q u_lane.init_p0_q
        u_lane.lane_alpha_q u_lane.lane_row_valid_q u_lane.limit_q u_lane.pipe_bcast_q
        u_lane.pipe_scale_left_q u_lane.slot_s_q u_lane.stage_address_q u_lane.stage_init_q
        u_lane.stage_p1_q u_lane.stage_p2_q u_lane.v_digits_q u_lane.v_hshift_q u_lane.v_limit_q
        u_lane.v_top_q u_lane.v_tshift_q}
  top  {cap_valid_q cap_data_q coef_valid_q coef_beat_q coef_data_q coef_commit_q
        tdd_tx_strobe_q tdd_rx_strobe_q temp_code_q *stage1_q *stage2_q
        u_ahb_slave.* u_registers.access_* u_registers.rdata_q}
} $::env(SYNTH_LEVEL)]

set_clock_gating -cells $register_gate -min_bits 8 -max_bits 24 -except $ungated_registers

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort high -stages $::env(SYNTH_STAGES)

write_netlist $::env(SYNTH_NETLIST)

# The equivalence check pairs each gated register through these hints.
write_hints $::env(SYNTH_STAGES)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results              > $reports/results.txt
report_cell_usage           > $reports/cell_usage.txt
report_design_area          > $reports/area.txt
report_checks -path_count 20 > $reports/checks.txt
report_estimate             > $reports/estimate.txt
report_self_check           > $reports/self_check.txt

# Threshold share, from each cell's name suffix
set counts [dict create R 0 L 0 SL 0 other 0]
set total 0
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    continue
  }
  incr total
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $reference -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}

set summary [open $reports/threshold.txt w]
puts $summary [format "%-8s %8s %7s" flavour cells share]
foreach flavour {R L SL other} {
  set count [dict get $counts $flavour]
  set share [expr {$total ? 100.0 * $count / $total : 0.0}]
  puts $summary [format "%-8s %8d %6.1f%%" $flavour $count $share]
}
puts $summary [format "%-8s %8d" total $total]
close $summary
