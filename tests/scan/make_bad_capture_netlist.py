#!/usr/bin/env python3
# ============================================================================
# make_bad_capture_netlist.py : netlist copy with broken gate test enables
# ============================================================================
"""make_bad_capture_netlist.py ingest|register|masked WORK OUT

WORK is the folder of a scan-capture run (r2c.v and gates.json). For
ingest or register, the copy OUT takes the SE pin of the first gate of that
kind that was closed in the run, had its SE from scan_en and a flop whose D
differed from its loaded value, and connects it to the port test_mode.

masked edits the netlist of metal revision 1 in three gates: the schema
store's gate takes sram_clock_on before its test_mode mask, row bank 0's
gate goes back to the scan enable tree, and the first register gate with
its SE from scan_en takes row bank 0's OR.
"""

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from make_bad_netlist import pin_pattern  # noqa: E402


def connect(text, instance, pin, net):
    text, count = pin_pattern(instance, pin).subn(lambda match: match.group(1) + net + match.group(3), text, count=1)
    if count != 1:
        sys.exit(f"make_bad_capture_netlist.py: no {pin} pin changed on {instance}")
    return text


def net_of(text, instance, pin):
    match = pin_pattern(instance, pin).search(text)
    if not match:
        sys.exit(f"make_bad_capture_netlist.py: no {pin} pin on {instance}")
    return match.group(2).strip()


def masked(gates, work, out):
    text = open(f"{work}/r2c.v").read()
    bank_or = "spare_c1r1_ao22x1_r_9"
    bit_low = net_of(text, "spare_c2r7_nor2x1_r_12", "A")
    scan_enable = net_of(text, bank_or, "A1")
    bank_enable = net_of(text, bank_or, "Y")
    register = [gate["name"] for gate in gates if gate["kind"] == "register" and gate["test_enable"] == "scan_en"]
    if not register:
        sys.exit(f"make_bad_capture_netlist.py: no register gate with SE from scan_en in {work}")

    for pin in ("B1", "B2"):
        text = connect(text, "spare_c3r7_ao22x1_r_19", pin, bit_low)
    text = connect(text, "u_rowbuf.g_bank[0].u_sram.u_clock_gate.u_icg", "SE", scan_enable)
    text = connect(text, register[0], "SE", bank_enable)
    open(out, "w").write(text)
    for name in ("u_schema.u_sram.u_clock_gate.u_icg", "u_rowbuf.g_bank[0].u_sram.u_clock_gate.u_icg", register[0]):
        print(f"gate {name}")


def main():
    kind, work, out = sys.argv[1:]
    if kind not in ("ingest", "register", "masked"):
        sys.exit(f"make_bad_capture_netlist.py: unknown kind {kind} (ingest, register or masked)")
    gates = json.load(open(f"{work}/gates.json"))["gates"]
    if kind == "masked":
        masked(gates, work, out)
        return
    chosen = [gate for gate in gates if gate["kind"] == kind and gate["enable"] == "0"
              and gate["test_enable"] == "scan_en" and gate["differing"] > 0]
    if not chosen:
        sys.exit(f"make_bad_capture_netlist.py: no closed {kind} gate with SE from scan_en in {work}")
    target = chosen[0]["name"]

    text = open(f"{work}/r2c.v").read()
    text, count = pin_pattern(target, "SE").subn(lambda match: match.group(1) + "test_mode" + match.group(3),
                                                  text, count=1)
    if count != 1:
        sys.exit(f"make_bad_capture_netlist.py: no SE pin changed on {target}")
    open(out, "w").write(text)
    print(f"gate {target}")


if __name__ == "__main__":
    main()
