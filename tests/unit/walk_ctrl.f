rtl/r2c_pkg.sv
rtl/r2c_clock_gate.sv
tests/unit/models/ICGx4_ASAP7_75t_L.sv
rtl/r2c_sram_64x28.sv
tb/models/fakeram7_64x28.v
rtl/r2c_schema.sv
rtl/r2c_walk_ctrl.sv
tests/unit/walk_ctrl_tb.sv
