rtl/r2c_pkg.sv
rtl/r2c_clock_gate.sv
tests/unit/models/ICGx4_ASAP7_75t_L.sv
rtl/r2c_ingest.sv
tests/unit/r2c_ingest_tb.sv
