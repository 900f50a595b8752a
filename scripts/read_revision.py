#!/usr/bin/env python3
# ============================================================================
# read_revision.py : REVISION read from an RTL copy or netlist
# ============================================================================
"""read_revision.py --work DIR --simulate CMD --expect HEX [--control BITS] (--netlist V | --sources LIST)

Exit 0 only when the simulator reads the expected REVISION after reset and,
with --control, CONTROL reads back the written bits that BITS holds, holds
them through other accesses and reads 0 after a core reset.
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--control")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--sources")
    options = parser.parse_args()

    start = time.time()
    expected = int(options.expect.replace("_", ""), 16)
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    if options.netlist:
        design = [os.path.abspath(options.netlist)]
        label = options.netlist
    else:
        design = [os.path.abspath(line.strip()) for line in open(options.sources) if line.strip()]
        label = options.sources
    missing = [name for name in design if not os.path.isfile(name)]
    if missing:
        print(f"read_revision: FAIL missing {' '.join(missing)}")
        return 1
    cells = scan_flush.cell_models(work)
    macros = sorted(glob.glob(f"{ROOT}/tb/models/*.v"))

    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for name in [f"{ROOT}/scripts/revision_tb.sv"] + design + macros:
            handle.write(name + "\n")
        for name in cells:
            handle.write(f"-v {name}\n")

    # Simulation
    log = os.path.join(work, "simulation.log")
    mode = "netlist" if options.netlist else "rtl"
    plusargs = [f"+expect={expected:08x}"]
    if options.control:
        plusargs.append(f"+control={int(options.control, 16):x}")
    status = subprocess.call([options.simulate, mode, file_list, "revision_tb", log] + plusargs)
    text = open(log, errors="replace").read() if os.path.isfile(log) else ""
    for line in re.findall(r"^control: .*(?:FAIL|ERROR)$", text, flags=re.M):
        print(line)
    passed = re.search(r"^revision: PASS read 0x([0-9a-f]{8})\b.*$", text, flags=re.M)
    failed = re.search(r"revision: FAIL (.*)$", text, flags=re.M)
    control_read = not options.control or (passed and ", CONTROL bits" in passed.group(0))
    if status == 0 and passed and not failed and int(passed.group(1), 16) == expected and control_read:
        verdict, summary = "PASS", passed.group(0).split(": ", 1)[1].removeprefix("PASS ")
    elif failed:
        verdict, summary = "FAIL", failed.group(1)
    else:
        verdict, summary = "FAIL", f"simulator exit {status} and no verdict, see {log}"
    print(f"read_revision {mode}: {verdict} on {label}, expected 0x{expected:08x}: {summary}, "
          f"{time.time() - start:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
