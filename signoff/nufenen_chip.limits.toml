# ============================================================================
# nufenen_chip.limits.toml  Specification limits of the Nufenen-SCC die
# ============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Planned size about 32,000 placed cells; this is the ceiling at twice that
cells = 64000

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# ----------------------------------------------------------------------------
# Power, routing and decks
# ----------------------------------------------------------------------------

# 2% per rail at 1.25 times the peak load is 1.6% at the peak-load workload,
# because static drop is linear in current
[limits]
ir_drop_pct = 1.6

[power]
workload = "test=workload"

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# The kit's full deck, extra rules included
[decks]
density     = true
extra_rules = true

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 8.5

# Core clock
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "bist"]
period_ns      = 8.5106
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# ADC serial clock, core / 4
[[timing.clock]]
name           = ["adc_sclk"]
modes          = ["func", "bist"]
period_ns      = 34.043
uncertainty_ns = [0.05, 0.26]

# Host link, forwarded
[[timing.clock]]
name           = ["link_clk"]
modes          = ["func", "bist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.26]

# SPI register port
[[timing.clock]]
name           = ["spi_sclk"]
modes          = ["func", "bist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.26]

# Host link lanes
[[timing.port]]
name     = ["link_data*", "link_frame"]
modes    = ["func", "bist"]
input_ns = [1.0, 9.0]

# ADC data
[[timing.port]]
name     = ["adc_sdo*"]
modes    = ["func", "bist"]
input_ns = [0.0, 17.0]

# ADC clock and convert
[[timing.port]]
name      = ["adc_sclk", "adc_cnv"]
modes     = ["func", "bist"]
output_ns = [0.0, 14.0]

# SPI
[[timing.port]]
name     = ["spi_mosi", "spi_cs_n"]
modes    = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = ["spi_miso"]
modes     = ["func", "bist"]
output_ns = [0.0, 20.0]

# Gate driver outputs, timed over two core cycles
[[timing.port]]
name      = ["pwm*", "gate_en*", "fault_n"]
modes     = ["func", "bist"]
output_ns = [0.0, 7.5]
load_ff   = 5000.0

# Scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Every port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 5000.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Last host word to the last current reference written, for the build with
# one MAC lane (900 cycles would hold with two lanes)
[[goal]]
figure = "bench_max_solve_cycles"
max    = 1400

# Last ADC word to all 24 shadow duties
[[goal]]
figure = "bench_max_duty_latency_cycles"
max    = 64

# PWM period at the pins
[[goal]]
figure = "bench_pwm_period_cycles"
min    = 2350
max    = 2350

# Outline at RTL freeze: 53% utilization over the L gives a die of
# 2,484.96 x 2,264.22 um
[[goal]]
figure = "die_area_um2"
max    = 5626497

# Power at the peak-load workload, within 2% of the 17.46 mW of release 2.1
[[goal]]
figure = "power_mw"
max    = 17.8

# Standard-cell area at 53.0% utilization over the L: 0.530 of its
# 2,142,984 um2, less the 441,116 um2 of the seven SRAMs
[[goal]]
figure = "cell_area_um2"
max    = 694665
