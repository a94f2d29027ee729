rtl/hts_clock_gate.sv
rtl/hts_sync.sv
rtl/hts_reset_sync.sv
rtl/hts_sram.sv
rtl/hts_weight.sv
rtl/hts_decision.sv
rtl/hts_locator.sv
rtl/hts_pixel_in.sv
rtl/hts_linebuf.sv
rtl/hts_drop_out.sv
rtl/hts_lane.sv
rtl/hts_regfile.sv
rtl/hts_regport.sv
rtl/hts_top.sv
