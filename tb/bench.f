-DFUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
tb/sram/sram_model_pkg.sv
tb/sram/sram_model_check.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.sv
tb/sram/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sram_64x64.sv
rtl/sram_512x32.sv
rtl/link_rx.sv
rtl/coil_assign.sv
rtl/recip_seed.sv
rtl/mac_lane.sv
rtl/force_solver.sv
rtl/adc_reader.sv
rtl/current_loop.sv
rtl/pwm_bank.sv
rtl/period_timer.sv
rtl/ref_copy.sv
rtl/spi_regs.sv
rtl/mbist.sv
rtl/fault_ctrl.sv
rtl/init_clear.sv
rtl/scc_core.sv
rtl/nufenen_chip.sv
model/nufenen_model.sv
tb/nufenen_chip_tb.sv
