# ===========================================================================
# synth.tcl  gatesyn script: nufenen_chip to slow-corner gates
# ===========================================================================

# Run by tools.mk from the repository root:
#   gatesyn tools/synth.tcl OUT_DIR RTL_FILE..

if {[llength $argv] < 2} {
  error "usage: gatesyn tools/synth.tcl OUT_DIR RTL_FILE.."
}
set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir $out_dir/reports

set_thread_count 4

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# LIBERTY_SLOW comes from tools.mk: standard cells first, since the first
# library sets the units, then the SRAM and pad views as macros.
foreach lib $::env(LIBERTY_SLOW) {
  read_liberty $lib
}

# Without the technology LEF the wire load model of the library is taken,
# which grossly overestimates IHP wires.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Pads are never buffers. Scan flops are left for the scan swap after the
# floorplan, and the platform bars the bus holder and dfrbp_2.
set_dont_use {sg13g2_IOPad* sg13g2_sdfrbp* sg13g2_sighold sg13g2_dfrbp_2}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_rtl -top nufenen_chip {*}$rtl_files

# Registers keep their RTL names and polarity, so the netlist pairs one to
# one with the RTL in the equivalence and sign-off register checks. Without
# this, registers that are constant or equal from reset on are merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc constraints/nufenen_chip.sdc

# gatesyn cuts a path only at the pin under case analysis and carries no
# constant through logic, so in func it would time rst_n through the test
# bypass of reset_sync onto every reset pin. The reset tree is built and
# timed in layout, so rst_n is left untimed here.
set_false_path -from [get_ports rst_n]

# Every pad of the ring stays, read or not
set_dont_touch [get_cells {u_pad_* g_pad_*}]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Four builds from different seeds, the best by the estimate kept. One
# build moves the cell area by about 2% either way with any change of the
# text, which the 53% utilization of the L can't absorb.
synthesize -effort max -tries 4 -stages $out_dir/eq/stages
write_hints $out_dir/eq/hints

write_netlist $out_dir/synth.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_results > $out_dir/reports/synth_results.txt
report_cell_usage > $out_dir/reports/synth_cells.txt
report_design_area > $out_dir/reports/synth_area.txt
report_estimate > $out_dir/reports/synth_estimate.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
report_self_check > $out_dir/reports/synth_self_check.txt
