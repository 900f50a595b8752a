#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : scan chain trace and shift simulation of a netlist
# ============================================================================
"""scan_flush.py --netlist V --stitch-log LOG --work DIR --simulate CMD [--seed N] [--used-spares LIST]

Exit 0 only when the trace finds no fault and every chain shifts its
pattern through in the simulation.
"""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def cell_models(work):
    """The platform's cell models, and an LVT copy of them in work."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    regular = sorted(glob.glob(f"{folder}/asap7sc7p5t_*.v")) + [f"{folder}/empty.v"]
    missing = [name for name in regular if not os.path.isfile(name)]
    if missing or len(regular) < 2:
        sys.exit(f"scan-flush: FAIL no cell models in {folder}")

    # The platform has RVT models only. The LVT cells behave the same, so
    # the copy renames the modules and drops the primitives defined twice.
    low = os.path.join(work, "asap7_lvt.v")
    with open(low, "w") as handle:
        for name in regular:
            text = open(name, errors="replace").read()
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", text))
    return regular + [low]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--used-spares")
    options = parser.parse_args()

    start = time.time()
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    models = cell_models(work)
    macros = sorted(glob.glob(f"{ROOT}/tb/models/*.v"))

    # Trace
    chains, scan_flops, faults = scan_chains.check(options.netlist, models + macros, options.stitch_log, work,
                                                   options.used_spares)
    traced = sum(chain["length"] for chain in chains)

    # Shift simulation
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for name in [f"{ROOT}/tests/scan/scan_flush_tb.sv", os.path.abspath(options.netlist)] + models + macros:
            handle.write(name + "\n")
    arguments = open(os.path.join(work, "chains.args")).read().split()
    log = os.path.join(work, "simulation.log")
    status = subprocess.call([options.simulate, "netlist", file_list, "scan_flush_tb", log,
                              f"+seed={options.seed}"] + arguments)
    text = open(log, errors="replace").read() if os.path.isfile(log) else ""
    chain_lines = re.findall(r"^chain \d+: length .*$", text, flags=re.M)
    for line in re.findall(r"^chain \d+: .*$", text, flags=re.M):
        print(line)
    passed = re.search(r"^scan_flush: PASS .*$", text, flags=re.M)
    failed = re.search(r"^.*scan_flush: FAIL .*$", text, flags=re.M)
    if status != 0 or not passed or failed or len(chain_lines) != len(chains):
        reason = failed.group(0).strip() if failed else f"simulator exit {status}, see {log}"
        faults.append(f"simulation: {reason}")
        for line in text.splitlines():
            if re.search(r"error|fatal", line, flags=re.I):
                print(f"  {line}")
                break

    # Verdict
    compared = sum(int(value) for value in re.findall(r"(\d+) bits compared", " ".join(chain_lines)))
    mismatches = sum(int(value) for value in re.findall(r"(\d+) mismatches", " ".join(chain_lines)))
    unknowns = sum(int(value) for value in re.findall(r"(\d+) unknown", " ".join(chain_lines)))
    lengths = "/".join(str(chain["length"]) for chain in chains)
    verdict = "FAIL" if faults else "PASS"
    print(f"scan-flush: {verdict} {traced} of {scan_flops} scan flops on {len(chains)} chains ({lengths}), "
          f"{compared} bits compared, {mismatches} mismatches, {unknowns} unknown, "
          f"{len(faults)} faults, {time.time() - start:.0f} s")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
