#!/usr/bin/env python3
# ============================================================================
# sram_clocks.py : SRAM clock pins under CONTROL[1], netlist
# ============================================================================
"""sram_clocks.py --work DIR --simulate CMD --netlist V

Exit 0 only when every case of scripts/sram_clock_tb.sv passes on the netlist.
"""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_flush  # noqa: E402

CASES = 9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--netlist", required=True)
    options = parser.parse_args()

    start = time.time()
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    if not os.path.isfile(options.netlist):
        print(f"sram_clocks: FAIL missing {options.netlist}")
        return 1
    cells = scan_flush.cell_models(work)
    macros = sorted(glob.glob(f"{ROOT}/tb/models/*.v"))

    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for name in [f"{ROOT}/scripts/sram_clock_tb.sv", os.path.abspath(options.netlist)] + macros:
            handle.write(name + "\n")
        for name in cells:
            handle.write(f"-v {name}\n")

    # Simulation
    log = os.path.join(work, "simulation.log")
    status = subprocess.call([options.simulate, "netlist", file_list, "sram_clock_tb", log])
    text = open(log, errors="replace").read() if os.path.isfile(log) else ""
    cases = re.findall(r"^sram_clock: \w+, .*: (?:PASS|FAIL).*$", text, flags=re.M)
    for line in re.findall(r"^sram_clock: .*$", text, flags=re.M):
        if not re.match(r"sram_clock: (PASS|FAIL) ", line):
            print(line)
    passed = re.search(r"^sram_clock: PASS (.*)$", text, flags=re.M)
    failed = re.search(r"sram_clock: FAIL (.*)$", text, flags=re.M)
    if status == 0 and passed and not failed and len(cases) == CASES:
        verdict, summary = "PASS", passed.group(1)
    elif failed:
        verdict, summary = "FAIL", failed.group(1)
    else:
        verdict, summary = "FAIL", f"simulator exit {status}, {len(cases)} of {CASES} cases, see {log}"
    print(f"sram_clocks netlist: {verdict} on {options.netlist}: {summary}, {time.time() - start:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
