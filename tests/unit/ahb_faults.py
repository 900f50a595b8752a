#!/usr/bin/env python3
# ============================================================================
# ahb_faults.py : show that ahb_tb fails on seeded faults of r2c_ahb
# ============================================================================
# Usage: python3 tests/unit/ahb_faults.py, from the repository root.
# Each fault is one text edit of rtl/r2c_ahb.sv, built apart in build/rtl_top.
# The exit status is 1 if ahb_tb passes with any of them.

import os
import subprocess
import sys

ROOT = os.getcwd()
BUILD = os.path.join(ROOT, "build/rtl_top/faults")

FAULTS = [
    ("request with the acknowledge still up",
     "core_running && !acknowledge_bus;", "core_running;"),
    ("GROUP of 64 refused",
     "(write_value <= MAX_GROUP)", "(write_value < MAX_GROUP)"),
    ("hrdata held after a read",
     "      reset_idle_q  <= 1'b0;\n      hrdata_q      <= '0;", "      reset_idle_q  <= 1'b0;"),
    ("address phase lost in the reset release",
     "if (address_phase && reset_idle_q) begin", "if (1'b0) begin"),
    ("address phase on the first reset edge taken",
     "if (address_phase && reset_idle_q) begin", "if (address_phase) begin"),
    ("change pulse on a descriptor read",
     "changed_q        <= command_write_q;", "changed_q        <= 1'b1;"),
    ("descriptor written while busy",
     "command_error = command_write_q && !idle;", "command_error = 1'b0;"),
    ("ERROR response of one cycle",
     "          hreadyout_q <= 1'b1;\n          hresp_q     <= 1'b1;\n        end\n      endcase",
     "          hreadyout_q <= 1'b1;\n          hresp_q     <= 1'b0;\n        end\n      endcase"),
    ("no abort on a core reset",
     "          if (!core_running) begin\n            bus_state_q <= BUS_ERROR;\n            request_q   <= 1'b0;",
     "          if (1'b0) begin\n            bus_state_q <= BUS_ERROR;\n            request_q   <= 1'b0;"),
    ("transfer size not checked",
     "transfer_size_ok_q <= (size_q == 3'd2);", "transfer_size_ok_q <= 1'b1;"),
    ("ERRORS without discards",
     "error_events = {2'd0, count_discard};", "error_events = 3'd0;"),
    ("STATUS without the drain",
     "build_idle && drain_idle;", "build_idle;"),
    ("STATUS without the walkers",
     "(&walker_idle) && ", ""),
]


def main():
    source = open(os.path.join(ROOT, "rtl/r2c_ahb.sv")).read()
    files = [line.strip() for line in open(os.path.join(ROOT, "tests/unit/ahb.f")) if line.strip()]
    survivors = 0

    for number, (name, old, new) in enumerate(FAULTS):
        if source.count(old) != 1:
            print(f"fault {number} ({name}): its text is not found once in r2c_ahb.sv")
            survivors += 1
            continue

        folder = os.path.join(BUILD, f"fault{number}")
        os.makedirs(folder, exist_ok=True)
        faulty = os.path.join(folder, "r2c_ahb.sv")
        with open(faulty, "w") as handle:
            handle.write(source.replace(old, new))
        sources = [faulty if path == "rtl/r2c_ahb.sv" else os.path.join(ROOT, path) for path in files]

        build = subprocess.run(
            ["verilator", "--binary", "--timing", "--assert", "-j", "4",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
             "--top-module", "ahb_tb", "-Mdir", os.path.join(folder, "obj")] + sources,
            capture_output=True, text=True)
        if build.returncode != 0:
            print(f"fault {number} ({name}): build failed")
            survivors += 1
            continue

        run = subprocess.run([os.path.join(folder, "obj", "Vahb_tb"), "+seed=1"],
                             capture_output=True, text=True, timeout=300)
        lines = run.stdout.splitlines() + run.stderr.splitlines()
        first = next((line for line in lines if line.startswith("FAIL") or "Assertion failed" in line), "")
        passed = run.returncode == 0 and any(line.startswith("TEST PASS") for line in lines)
        if passed:
            survivors += 1
            print(f"fault {number} ({name}): NOT DETECTED")
        else:
            print(f"fault {number} ({name}): detected, {first.strip()}")

    print(f"{len(FAULTS) - survivors} of {len(FAULTS)} faults detected")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
