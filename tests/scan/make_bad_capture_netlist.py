#!/usr/bin/env python3
# ============================================================================
# make_bad_capture_netlist.py : netlist copy with one gate's SE on test_mode
# ============================================================================
"""make_bad_capture_netlist.py ingest|register WORK OUT

WORK is the folder of a scan-capture run (r2c.v and gates.json). The copy
OUT takes the SE pin of the first gate of that kind that was closed in the
run, had its SE from scan_en and a flop whose D differed from its loaded
value, and connects it to the port test_mode.
"""

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from make_bad_netlist import pin_pattern  # noqa: E402


def main():
    kind, work, out = sys.argv[1:]
    if kind not in ("ingest", "register"):
        sys.exit(f"make_bad_capture_netlist.py: unknown kind {kind} (ingest or register)")
    gates = json.load(open(f"{work}/gates.json"))["gates"]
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
