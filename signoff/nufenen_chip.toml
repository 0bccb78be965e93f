# ===========================================================================
# nufenen_chip.toml  Sign-off configuration of the Nufenen-SCC die
# ===========================================================================

include = "signoff/nufenen_chip.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------

# The layout folder; another run's folder is given with -D layout=FOLDER
[vars]
layout = "build/nufenen_chip"

[files]
synth = "$layout/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------------------
# Macros and pads
# ---------------------------------------------------------------------------

# The pad cells join the kit's standard cells in the layout views
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"]

# The SRAM models wrap the PDK's behavioural core, and add a read bit that
# the testbench can hold and a check of the BIST port rule
[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram/sram_model_pkg.sv", "tb/sram/sram_model_check.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------------------
# Own rules
# ---------------------------------------------------------------------------

# The kit's deck holds the space beside wide TopMetal2 lines among its
# recommended rules, which the main and extra rules leave out
[decks]
own = ["flow/rules/topmetal2_space.drc"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nufenen_chip.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/nufenen_chip.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nufenen_chip.sdc"]

# ---------------------------------------------------------------------------
# Timing cases
# ---------------------------------------------------------------------------

# Scan input, static in operation, timed from the clk edge
[[timing.port]]
name     = ["scan_in"]
modes    = ["func", "bist"]
input_ns = [0.0, 0.0]

# The 16 mA output pads are characterized to 2.1 pF, below the 5 pF board
# load, while their tables reach far beyond it
[[timing.macro_pin]]
name   = ["g_pad_pwm_north*/pad", "g_pad_pwm_west*/pad", "u_pad_gate_en_*/pad",
          "u_pad_spi_miso/pad", "u_pad_adc_sclk/pad", "u_pad_adc_cnv/pad",
          "u_pad_fault_n/pad", "u_pad_scan_out/pad"]
reason = "board load of 5 pF beyond the pad's capacitance limit, inside its delay tables"

# Bond pads of the pad ring, from the layout platform; they carry no logic
[[macro]]
name  = "bondpad_70x70"
lef   = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds   = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib   = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.sv"]

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# The behaviour of release 1.0: the pwm output registers cleared from the
# first edge of a core soft reset, which breaks the two-cycle rule of the
# output pins
[[fault]]
name  = "soft_reset_clears_pins"
build = "sh tests/faults/soft_reset_clears_pins.sh"
fails = "bench"

# A core soft reset that selects the BIST port of the 64x64 macros, which
# only the port rule of the SRAM model sees
[[fault]]
name  = "bist_port_on_clear"
build = "sh tests/faults/bist_port_on_clear.sh"
fails = "bench"

# BIST that records no mismatch, so the held read bit of the testbench
# passes
[[fault]]
name  = "bist_fail_held_clear"
build = "sh tests/faults/bist_fail_held_clear.sh"
fails = "bench"

# ---------------------------------------------------------------------------
# Power window
# ---------------------------------------------------------------------------

# The workload run holds the peak load (four movers at full force in two
# sharing pairs) between the times it prints; before that it brings the
# die up and writes its tables
[power]
from_ns = "peak_from_ns"
to_ns   = "peak_to_ns"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out"]
stage  = "layout"
reason = "the scan flops are swapped in and the chain is stitched between scan_in and the scan_out gate after placement"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_regs.bit_q", "u_core.u_spi_regs.cmd_q", "u_core.u_spi_regs.miso_shift_q",
          "u_core.u_spi_regs.past_first_q", "u_core.u_spi_regs.req_addr_q", "u_core.u_spi_regs.req_data_q",
          "u_core.u_spi_regs.req_toggle_q", "u_core.u_spi_regs.req_write_q", "u_core.u_spi_regs.shift_q",
          "u_core.u_spi_regs.spi_miso", "u_core.u_spi_regs.reset_edge_q"]
modes  = ["func", "bist"]
reason = "the SPI side is cleared directly by rst_n (and its frame logic by spi_cs_n high), with no synchronizer, because spi_sclk runs only inside a frame and no clock edge may be needed to leave reset; a frame in which spi_sclk rose before rst_n rises is marked by frame_edge_q and frame_cut_q, which only spi_cs_n high clears, and takes no command; the one edge of a taken frame that can meet the release is the first edge of a frame whose spi_cs_n fell while rst_n was low, which the host gives at least 10 ns after rst_n rises (specification, section 11.2; testbench run resets)"

[[crossing]]
scheme   = "reset"
from     = ["rst_n"]
modes    = ["func", "bist"]
gated_by = ["u_core.u_spi_regs.link_soft_rst", "test_mode"]
reason   = "asserted asynchronously and released through a reset synchronizer in each clock domain; the link soft-reset pulse joins rst_n ahead of the link_clk synchronizer, and test mode selects the bypass; the core soft reset is a synchronous clear of the datapath and reaches no reset pin"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_spi_regs.link_soft_rst"]
modes  = ["func", "bist"]
reason = "the link soft-reset pulse, a clk register, resets the link_clk domain asynchronously and is released through its reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the resets follow rst_n directly; rst_n is held high while the chain shifts and captures"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_link_rx.rd_gray_q", "u_core.u_link_rx.wr_gray_q", "u_core.u_spi_regs.req_toggle_q"]
reason = "Gray-coded FIFO pointers and the SPI request toggle, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_link_rx.fifo_mem"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_regs.req_addr_q", "u_core.u_spi_regs.req_data_q", "u_core.u_spi_regs.req_write_q"]
reason = "held SPI request, taken by the register file only after the synchronized request toggle has changed"

[[crossing]]
scheme = "other"
from   = ["u_core.u_spi_regs.read_data_q"]
reason = "read data held stable by the register file from the turnaround on; the SPI side loads it into the shift register at a fixed bit of the frame, at least 16 clk cycles after it settles"
