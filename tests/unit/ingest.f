rtl/r2c_pkg.sv
rtl/r2c_ingest.sv
tests/unit/r2c_ingest_tb.sv
