rtl/ipm_pkg.sv
rtl/ipm_fp_lzc.sv
rtl/ipm_fp_round.sv
rtl/ipm_fma.sv
tests/unit/fp/tb_ipm_fma.sv
