# ============================================================================
# settings.tcl  Layout settings of nufenen_chip by flow stage
# ============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set repo_dir  [file dirname $flow_dir]

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set design       nufenen_chip
set results_dir  [setting_from_env RESULTS_DIR $repo_dir/build/$design]
set netlist      [setting_from_env NETLIST $results_dir/synth.v]
set sdc_file     [setting_from_env SDC_FILE $repo_dir/constraints/$design.sdc]

set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $platform_dir/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  $sram_dir/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]

# Setup is judged at the slow corner
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $platform_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]

# Hold is repaired at the fast corner as well from the clock tree on
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $platform_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $platform_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib]

set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core box on the site grid (0.48 um) and the row grid (3.78 um)
set site_width    0.48
set row_height    3.78
set track_pitch_y 0.42
set core_width    1784.16
set core_height   1281.42

# Die edge to core box: seal ring, bond pad, pad cell, core margin
set seal_ring_room  70.0
set bond_pad_room   70.0
set pad_depth       180.0
set core_margin_x   30.40
set core_margin_y   171.40
set core_x0 [expr {$seal_ring_room + $bond_pad_room + $pad_depth + $core_margin_x}]
set core_y0 [expr {$seal_ring_room + $bond_pad_room + $pad_depth + $core_margin_y}]
set die_width  [expr {2 * $core_x0 + $core_width}]
set die_height [expr {2 * $core_y0 + $core_height}]

# Southeast keep-out, relative to the core box
set keepout_x0 1338.24
set keepout_y1 321.30

# Band between the rows and the keep-out that holds the core ring
set ring_band_x 24.00
set ring_band_y 22.68

# Macro placement: part of the instance name, orientation, core-relative
# origin. The force and back-EMF tables u_table0 to u_table2 are the
# generate copies g_table[0] to g_table[2].
set macro_halo 3.78
set macro_places {
  u_work.       MX  117.92   208.24
  u_calib.      R0  117.92   364.60
  u_loop1.      MX  117.92   733.84
  u_loop0.      R0  117.92   890.20
  g_table[2].   MX  1363.20  347.76
  g_table[1].   R0  1363.20  638.20
  g_table[0].   MX  1363.20  837.26
}

# Channels between facing pin edges, core-relative boxes
set channels {
  west_lower   0.00     272.60   960.00   364.60
  west_upper   0.00     798.20   960.00   890.20
  table_lower  1304.00  539.10   1784.16  638.20
  table_upper  1304.00  1028.60  1784.16  1100.00
}

# Routing corridors beside the east ends of the two SRAM pairs of the west
# column, core-relative boxes on the global-route grid. Each reaches two
# gcells past the back edges of its pair and over the end of the SRAMs, so
# that the nets turning round the corners find no cells there.
set column_corridors {
  888.00  192.60  960.00  444.60
  888.00  718.20  960.00  970.20
}

# West strip beside the upper SRAM of each pair, core-relative boxes. The
# global placer keeps out of them as out of the channels, so that the nets
# passing the column there keep their vertical tracks.
set column_ends {
  0.00  364.60  117.92  432.74
  0.00  890.20  117.92  958.34
}

# Utilization over the L: cells without fill and decap, plus the SRAMs
set utilization_target    53.0
set utilization_tolerance 5.0

set signal_layers Metal1-Metal5
set clock_layers  Metal2-Metal5

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

set io_filler_cells {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                     sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Sites per edge in ring order (north and south west to east, west and east
# south to north). A dash is a site that holds I/O filler.
set pad_sites(north) {
  g_pad_pwm_north[0].u_pad g_pad_pwm_north[1].u_pad g_pad_pwm_north[2].u_pad
  g_pad_pwm_north[3].u_pad g_pad_pwm_north[4].u_pad g_pad_pwm_north[5].u_pad
  u_pad_iovdd_north u_pad_vdd_north u_pad_vss_north u_pad_iovss_north
  g_pad_pwm_north[6].u_pad g_pad_pwm_north[7].u_pad g_pad_pwm_north[8].u_pad
  g_pad_pwm_north[9].u_pad g_pad_pwm_north[10].u_pad g_pad_pwm_north[11].u_pad
  u_pad_gate_en_0
}
set pad_sites(west) {
  g_pad_pwm_west[12].u_pad g_pad_pwm_west[13].u_pad g_pad_pwm_west[14].u_pad
  g_pad_pwm_west[15].u_pad g_pad_pwm_west[16].u_pad g_pad_pwm_west[17].u_pad
  u_pad_iovdd_west u_pad_vdd_west u_pad_vss_west u_pad_iovss_west
  g_pad_pwm_west[18].u_pad g_pad_pwm_west[19].u_pad g_pad_pwm_west[20].u_pad
  g_pad_pwm_west[21].u_pad g_pad_pwm_west[22].u_pad g_pad_pwm_west[23].u_pad
  u_pad_gate_en_1
}
set pad_sites(south) {
  u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
  u_pad_vdd_south u_pad_vss_south u_pad_clk u_pad_link_clk u_pad_link_frame
  g_pad_link_data[0].u_pad g_pad_link_data[1].u_pad g_pad_link_data[2].u_pad
  g_pad_link_data[3].u_pad
  - - - - -
}
set pad_sites(east) {
  - - - - - -
  u_pad_rst_n u_pad_test_mode u_pad_scan_en u_pad_scan_in u_pad_scan_out
  u_pad_vdd_east u_pad_vss_east u_pad_fault_n
  g_pad_adc_sdo[0].u_pad g_pad_adc_sdo[1].u_pad g_pad_adc_sdo[2].u_pad
  u_pad_adc_cnv u_pad_adc_sclk
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Ring widths and spacings on TopMetal1 (vertical) and TopMetal2
# (horizontal). TopMetal2 lines wider than 5 um need 5 um of space along a
# run of over 50 um, so its sides are 6.5 um wide, which still has less
# resistance than the 8 um of TopMetal1, and keeps the ring within 22 um.
set ring_widths        {8.0 6.5}
set ring_spacings      {2.0 5.0}
set ring_core_offset   4.0
set rail_width         0.44
set top_strap_width    2.2
set top_strap_pitch    75.6
set top_strap_offset   13.6
set macro_strap_width  2.2
set macro_strap_pitch  20.0

# Metal5 core straps lie in the middle of a row, VDD and VSS rows counted
# from the core origin within each pitch of 20 rows
set metal5_strap_width 1.2
set metal5_strap_pitch 75.6
set metal5_vdd_row     5
set metal5_vss_row     14

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Global placement without timing weights. With the RTL of release 2.3 a
# placement with them ended 1,900 um2 larger and 0.37 ns worse in setup.
set place_density       0.50
set place_timing_driven 0
set place_seed          1
set scan_band           60.0
set port_buffer         sg13g2_buf_4

# Timing-driven placement repairs on its way and keeps none of it. Kept, the
# repair at an overflow of 0.3 added 81,311 um2 of buffers for wires of a
# placement still in heaps (run r19).
set place_keep_repair_overflow 0

# Tied SRAM input pins share a tie cell by groups of this many along their
# edge. Repair would give every pin a cell of its own, 352 for the BIST
# mask pins alone.
set sram_tie_group 8

# Nets with more loads than this, other than clocks and ties, get a
# balanced tree of groups of fanout_tree_size sinks, a cell each level
set fanout_tree_loads   512
set fanout_tree_size    8
set fanout_tree_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Share of every slew limit, in percent, that design repair keeps in hand
# for the wires still to come, at every stage up to the last repair
set slew_margin         10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on clock nets too. Without a bound on
# the buffer distance the tree over the whole core stays at about nine
# levels. A leaf of eight clock pins needs no more than a buf_4 for the
# slew limit, and buf_8 leaves took 7,000 um2 more (run r20, trial K
# against L).
set cts_cluster_size 8
set cts_max_skew     0.15
set cts_root_buffer  sg13g2_buf_16
set cts_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_leaf_buffer  sg13g2_buf_4

# SRAM clock pins run ahead of the register clock pins (slow corner)
set sram_clock_advance 0.60
set sram_clock_window  0.08
set sram_clock_buffer  sg13g2_buf_8
set clock_delay_buffer sg13g2_buf_2
set sram_wire_delay    0.0004
set sram_clock_span    250.0

# Registers in front of these output pins run ahead too (slow corner). The
# sign-off holds them within 0.5 ns of the mean register clock, and the tap
# lands within the window of its target at the tree while routing and the
# last repair moved the earliest one by a further 0.16 ns.
set port_clock_ports   {pwm* gate_en* fault_n}
set port_clock_advance 0.25

# Timing repair aims at the setup margin from the tree on. The margin is
# the release's setup goal (+0.30 ns) plus 0.05 ns for the wires
# that routing and extraction still change, so that a path of slow nets is
# repaired where it would end under the goal (floorplan, section 5.2).
set setup_margin    0.35
set hold_margin     0.10
set eco_hold_margin 0.05

set eco_setup_margin 0.05

# Clock pins above this slew at the slow corner get a stronger driver, or a
# buffer halfway along their wire, in the last repair. A buf_16 with six
# buffer loads up to 340 um away gave 0.231 ns there, over the 0.22 ns limit
# on clock paths, and neither a bound on the buffer distance (latency 5.5 ns)
# nor a slew aim of the tree builder (0.47 ns lost at the output ports)
# served.
set eco_clock_slew   0.20
set eco_clock_buffer sg13g2_buf_16

# Wire capacitance of each corner over the nominal extraction rules. Sign-off
# times the slow corner with 12 % more and the fast one with 12 % less, and a
# solver path of weak gates on long wires lost 0.65 ns to that.
array set wire_cap_scale {
  slow 1.12
  typ  1.00
  fast 0.88
}
set hold_delay_cell sg13g2_dlygate4sd1_1

# OpenROAD itself extracts routed layouts for the sign-off's parasitics
# (extract_routed in load.tcl), on one thread, as the sign-off does
set routed_extractor [list [setting_from_env ROUTED_EXTRACTOR openroad] -no_splash -no_init -threads 1 -exit]

# ----------------------------------------------------------------------------
# Spare cells and decap
# ----------------------------------------------------------------------------

# A grid pitch of at most 240 um keeps every point of the rows within
# 200 um of a group, also where a group moves off an SRAM
set spare_pitch    240.0
set spare_share    0.02
set spare_tie_cell sg13g2_tielo
set spare_masters  {sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_buf_4
                    sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_and2_1 sg13g2_or2_1
                    sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_nand2_2 sg13g2_inv_4}
set spare_radius   200.0

# Two flops with reset in each group, D tied low and RESET_B high
set spare_flop_cell  sg13g2_dfrbp_1
set spare_flop_count 2
set spare_high_cell  sg13g2_tiehi

set decap_cell     sg13g2_decap_8
set decap_share    0.05
set decap_minimum  0.04

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Share of the tracks held back on each layer. Heavier cuts on Metal2 and
# Metal3 overflow at both ends of the west SRAM column, where every
# vertical net of the west half passes. The router rounds each share down
# to whole tracks of a gcell: of 15 vertical tracks, Metal2 holds back five
# and Metal4 one (0.40 and 0.10 held back six and two). Of 17 horizontal
# Metal3 tracks 0.25 holds back four. With the clock-gated banks the
# slew-repair buffers between the west column and the east arm left two
# horizontal edges north of the centre one track over with five held back.
set route_adjustments {
  Metal2 0.33
  Metal3 0.25
  Metal4 0.06
  Metal5 0.10
}

# No timing weights in global routing. Weighted, the nets of least slack
# kept their shortest routes around the ends of the SRAM pairs, and three
# gcell edges there stayed over by one track.
set route_critical_nets 0

set antenna_diode  sg13g2_antennanp
set antenna_margin 20

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

set route_iterations 64
set route_seed       1
set filler_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
