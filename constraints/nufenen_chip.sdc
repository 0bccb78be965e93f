# ===========================================================================
# nufenen_chip.sdc  Die timing constraints for func, bist and shift
# ===========================================================================

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func bist shift}} {
  error "nufenen_chip.sdc: unknown mode '$sdc_mode'"
}

# Ideal clocks until the tree is built
set sdc_propagated [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
} else {
  create_clock -name clk      -period 8.5106 [get_ports clk]
  create_clock -name link_clk -period 20.0   [get_ports link_clk]
  create_clock -name spi_sclk -period 50.0   [get_ports spi_sclk]

  # The ADC clocks its data with adc_sclk as it arrives at the pad, so the
  # divided clock is forwarded to the output port and the ADC ports are timed
  # from that pin, with the divider flop and both pads in its latency.
  create_generated_clock -name adc_sclk -source [get_ports clk] -divide_by 4 \
    [get_ports adc_sclk]
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Clock network slew at every corner. The tree is built to stay inside it at
# the slow corner, which keeps the clock pins under 150 ps at typical.
set_max_transition -clock_path 0.22 [all_clocks]

# Data nets keep Liberty's limits (2.507 ns on the cells, 0.595 ns on the
# SRAM inputs), the last points of their tables. The paths that a slow net
# makes late are repaired by timing repair, which aims at the setup margin
# of the flow settings (floorplan, section 5.2).

if {$sdc_propagated} {
  set_propagated_clock [all_clocks]
} elseif {$sdc_mode ne "shift"} {
  # Before the tree the forwarded clock would reach its pad at once. It is
  # given the divider flop and the loaded output pad instead (about 4 ns at
  # the slow corner), which the adc_cnv path also carries.
  set_clock_latency -source 4.0 [get_clocks adc_sclk]
}

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Mode pins
# ---------------------------------------------------------------------------

# The BIST enables get no case analysis. They are register outputs, and with
# them free the func timing already holds every BIST path, so bist times the
# same paths as func.

if {$sdc_mode eq "shift"} {
  # Test mode puts the link and SPI registers on clk and bypasses the reset
  # synchronizers. scan_en stays free: shift and capture cycles both run on
  # the 40 ns clk, so the link and SPI crossings, which are same-clock paths
  # in capture, get their setup and hold checks here.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Test mode is off in operation and in at-speed BIST
  set_case_analysis 0 [get_ports test_mode]
  # No scan shift in operation and in at-speed BIST
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

# Every port sits on a pad, so its delays count from the edge at the clock
# pin, and the clock latency to the registers is part of each port path.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# ---------------------------------------------------------------------------
# Scan shift ports
# ---------------------------------------------------------------------------

# Every port in shift is timed against the clk pin, 16 ns of the 40 ns
# cycle. The pwm and gate_en pins are held low by test_mode and drop out.
# rst_n is among them, since test mode bypasses the reset synchronizers and
# the pin clears the registers of clk directly, with recovery and removal
# checked at every one of them.

if {$sdc_mode eq "shift"} {
  set shift_inputs [get_ports {rst_n link_frame link_data[*] spi_cs_n spi_mosi adc_sdo[*] scan_en scan_in}]
  set shift_outputs [all_outputs]

  set_input_delay  -clock clk -max 16.0 $shift_inputs
  set_input_delay  -clock clk -min  0.0 $shift_inputs
  set_output_delay -clock clk -max 16.0 $shift_outputs
  set_output_delay -clock clk -min  0.0 $shift_outputs
} else {
  # scan_in feeds only the chain's scan inputs, which scan_en holds off in
  # operation, so the pin is static there and timed from the clk edge alone
  set_input_delay -clock clk 0.0 [get_ports scan_in]
}

# ---------------------------------------------------------------------------
# Host link (link_clk)
# ---------------------------------------------------------------------------

if {$sdc_mode ne "shift"} {
  set link_inputs [get_ports {link_frame link_data[*]}]

  set_input_delay -clock link_clk -max 9.0 $link_inputs
  set_input_delay -clock link_clk -min 1.0 $link_inputs
}

# ---------------------------------------------------------------------------
# SPI port (spi_sclk)
# ---------------------------------------------------------------------------

# The mode-0 host drives spi_mosi and spi_cs_n after the falling edge, so
# their 20 ns leave the chip 5 ns to the rising edge that samples them.
# spi_miso is launched on the rising edge that samples the previous bit, so
# the host's 20 ns of setup leave 30 ns of the 50 ns cycle to the chip.

if {$sdc_mode ne "shift"} {
  set spi_inputs [get_ports {spi_mosi spi_cs_n}]

  set_input_delay  -clock spi_sclk -clock_fall -max 20.0 $spi_inputs
  set_input_delay  -clock spi_sclk -clock_fall -min  0.0 $spi_inputs
  set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
  set_output_delay -clock spi_sclk -min  0.0 [get_ports spi_miso]
}

# ---------------------------------------------------------------------------
# ADC ports (adc_sclk)
# ---------------------------------------------------------------------------

if {$sdc_mode ne "shift"} {
  set_input_delay  -clock adc_sclk -max 17.0 [get_ports {adc_sdo[*]}]
  set_input_delay  -clock adc_sclk -min  0.0 [get_ports {adc_sdo[*]}]
  set_output_delay -clock adc_sclk -max 14.0 [get_ports adc_cnv]
  set_output_delay -clock adc_sclk -min  0.0 [get_ports adc_cnv]

  # Bit b leaves the ADC after rising edge b of adc_sclk and is sampled by a
  # clk flop at the clk edge that launches rising edge b+1, four clk cycles
  # after the edge that launched edge b. A formal proof on the ADC reader
  # (make formal) shows that every bit is taken from that sample.
  set_multicycle_path -setup -end 4 -from [get_ports {adc_sdo[*]}]
  # Hold stays at the launching edge of the same bit
  set_multicycle_path -hold -end 3 -from [get_ports {adc_sdo[*]}]

  # adc_cnv changes only at period cycles 0 and 32, and adc_sclk rises only
  # from ADC_WAIT on, in steps of four cycles. With ADC_WAIT of 34 or more a
  # change of adc_cnv is launched at least two clk cycles before the next
  # rising edge of adc_sclk, which a testbench assertion checks.
  set_multicycle_path -setup -start 2 -to [get_ports adc_cnv]
  # Hold is checked against the adc_sclk edge launched by the same clk edge
  set_multicycle_path -hold -start 1 -to [get_ports adc_cnv]
}

# ---------------------------------------------------------------------------
# Gate driver outputs (clk)
# ---------------------------------------------------------------------------

if {$sdc_mode ne "shift"} {
  set drive_outputs [get_ports {pwm[*] gate_en[*] fault_n}]

  set_output_delay -clock clk -max 7.5 $drive_outputs
  set_output_delay -clock clk -min 0.0 $drive_outputs

  # Each of these pins holds every level for at least two clk cycles (the
  # output register defers a change that follows a change), so the gate
  # driver sees a level over two cycles. A testbench assertion checks the
  # two-cycle hold on every pin.
  set_multicycle_path -setup 2 -to $drive_outputs
  # Hold stays at the launching edge
  set_multicycle_path -hold 1 -to $drive_outputs
}

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

if {$sdc_mode ne "shift"} {
  # Link to core: Gray-coded FIFO pointers and sync_2ff bits, with the FIFO
  # words held until the pointer has passed. The bound keeps their skew
  # within one clk cycle.
  set_max_delay 8.5 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]
  # Link and core clocks are unrelated, so no hold check applies
  set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]

  # Core to link: read pointer and soft reset, through sync_2ff
  set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]
  # Core and link clocks are unrelated, so no hold check applies
  set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]

  # SPI to core: request toggle through sync_2ff, with address, data and
  # command held until the core has taken them
  set_max_delay 8.5 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
  # SPI and core clocks are unrelated, so no hold check applies
  set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]

  # Core to SPI: read data held from the turnaround on, and the acknowledge
  set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
  # Core and SPI clocks are unrelated, so no hold check applies
  set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
}

# ---------------------------------------------------------------------------
# Asynchronous reset
# ---------------------------------------------------------------------------

# rst_n asserts asynchronously and is released through reset_sync. The
# release keeps the crossing bound, but only to the asynchronous pins, which
# are the sole endpoints of a reset. A data path from rst_n is then left to
# the crossing check instead of being bounded. The pad passes a falling edge
# 2.3 ns slower than a rising one at the slow corner, and shift needs the
# release late enough for removal at the registers (see above), so a bound
# on the assertion, which takes effect at once with no clock to meet, would
# leave the tree no window.
if {$sdc_mode ne "shift"} {
  set reset_pins [all_registers -async_pins]
  set_max_delay 8.5 -ignore_clock_latency -rise_from [get_ports rst_n] -to $reset_pins
  # The release is synchronized, so no removal check applies at the pad
  set_false_path -hold -from [get_ports rst_n] -to $reset_pins
}
