rtl/r2c_clock_gate.sv
rtl/r2c_sram_256x64.sv
rtl/r2c_sram_128x64.sv
tb/models/fakeram_256x64.v
tb/models/fakeram7_128x64.v
tests/unit/models/ICGx4_ASAP7_75t_L.sv
