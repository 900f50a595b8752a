#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state reset check of the RTL or a netlist
# ============================================================================
"""xcheck.py --work DIR --simulate CMD [--sources LIST | --netlist V] [--bench TB]

Without --netlist the RTL runs, from design.json's files or from LIST (one
path a line). Exit 0 only when the testbench sees every control output known.
"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_flush  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--sources")
    parser.add_argument("--netlist")
    parser.add_argument("--bench", default="xcheck_tb")
    options = parser.parse_args()

    start = time.time()
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    # Design sources, the SRAM models and the kit cells (the RTL has the
    # clock gate cell only, the netlist every cell)
    if options.netlist:
        design = [os.path.abspath(options.netlist)]
        label = options.netlist
    elif options.sources:
        design = [os.path.abspath(line.strip()) for line in open(options.sources) if line.strip()]
        label = options.sources
    else:
        design = [os.path.join(ROOT, name) for name in json.load(open(os.path.join(ROOT, "design.json")))["files"]]
        label = "design.json"
    missing = [name for name in design if not os.path.isfile(name)]
    if missing:
        print(f"xcheck: FAIL missing {' '.join(missing)}")
        return 1
    cells = scan_flush.cell_models(work)
    macros = sorted(glob.glob(f"{ROOT}/tb/models/*.v"))

    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for name in [f"{ROOT}/tests/xcheck/{options.bench}.sv"] + design + macros:
            handle.write(name + "\n")
        for name in cells:
            handle.write(f"-v {name}\n")

    # Simulation
    log = os.path.join(work, "simulation.log")
    mode = "netlist" if options.netlist else "rtl"
    status = subprocess.call([options.simulate, mode, file_list, options.bench, log])
    text = open(log, errors="replace").read() if os.path.isfile(log) else ""
    for line in re.findall(r"^xcheck: .*(?:unknown in|under core_rst_n|hresetn|no access).*$", text, flags=re.M):
        print(line)
    passed = re.search(r"^xcheck: PASS (.*)$", text, flags=re.M)
    failed = re.search(r"xcheck: FAIL (\d+) unknown samples, (\d+) forced", text)
    other = re.search(r"xcheck: FAIL (.*)$", text, flags=re.M)
    verdict = "PASS" if status == 0 and passed and not other else "FAIL"
    if passed:
        summary = passed.group(1)
    elif other and not failed:
        summary = other.group(1)
    elif failed:
        outputs = re.findall(r"^xcheck: (\w+) +unknown in (\d+) samples", text, flags=re.M)
        summary = (f"{failed.group(1)} unknown samples ({', '.join(f'{name} {count}' for name, count in outputs)}), "
                   f"{failed.group(2)} reset-forced outputs not low")
    else:
        summary = f"simulator exit {status} and no verdict, see {log}"
        for line in [line for line in text.splitlines() if re.search(r"\berror\b|fatal", line, flags=re.I)][:5]:
            print(f"  {line}")
    print(f"xcheck {mode}: {verdict} {options.bench} on {label}: {summary}, {time.time() - start:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
