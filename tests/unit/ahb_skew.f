rtl/r2c_pkg.sv
rtl/r2c_sync.sv
rtl/r2c_metal_bit.sv
tests/unit/models/tie_cells.sv
rtl/r2c_ahb.sv
tests/unit/ahb_skew_tb.sv
