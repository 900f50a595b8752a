rtl/r2c_pkg.sv
rtl/r2c_colbuild.sv
rtl/r2c_colbuf.sv
rtl/r2c_drain.sv
tests/unit/r2c_col_tb.sv
