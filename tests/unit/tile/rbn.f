rtl/ipm_pkg.sv
rtl/ipm_fp_lzc.sv
rtl/ipm_fp_round.sv
rtl/ipm_add4.sv
rtl/ipm_rbn.sv
tests/unit/tile/tb_rbn.sv
