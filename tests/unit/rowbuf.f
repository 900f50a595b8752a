rtl/r2c_pkg.sv
rtl/r2c_clock_gate.sv
tests/unit/models/ICGx4_ASAP7_75t_L.sv
rtl/r2c_sram_256x64.sv
tb/models/fakeram_256x64.v
rtl/r2c_rowbuf.sv
tests/unit/r2c_rowbuf_tb.sv
