rtl/ipm_pkg.sv
rtl/ipm_seq_delay.sv
rtl/ipm_seq.sv
rtl/ipm_step.sv
build/unit_seq/ipm_seq_rom.sv
tests/unit/seq/tb_seq.sv
