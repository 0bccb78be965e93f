# ===========================================================================
# nufenen_chip.toml  Sign-off configuration of the Nufenen-SCC die
# ===========================================================================

include = "signoff/nufenen_chip.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------

[files]
synth = "build/nufenen_chip/synth.v"
def   = "build/nufenen_chip/final.def"
gds   = "build/nufenen_chip/final.gds"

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

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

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
