${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
rtl/ipm_sram.sv
tests/unit/tile/tb_sram.sv
