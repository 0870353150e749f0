+define+MOU_LOW_POWER=1
rtl/mou_sync.sv
rtl/mou_reset_sync.sv
rtl/mou_clock_gate.sv
rtl/mou_sram_256x64.sv
rtl/mou_sram_256x128.sv
rtl/mou_regfile_32x46.sv
rtl/mou_alias.sv
rtl/mou_core_regs.sv
rtl/mou_apb.sv
rtl/mou_control.sv
rtl/mou_store_buffer.sv
rtl/mou_store_data.sv
rtl/mou_drain.sv
rtl/mou_bank_arbiter.sv
rtl/mou_data_array.sv
rtl/mou_load_pipe.sv
rtl/mou_fill.sv
rtl/mou_evict.sv
rtl/mou.sv
