rtl/ipm_pkg.sv
rtl/ipm_fp_round.sv
rtl/ipm_recip.sv
rtl/ipm_sqrt.sv
rtl/ipm_pivot.sv
tests/unit/fp/tb_ipm_pivot.sv
